// East coefficient port
module pst_coef (
  input  logic         clk,
  input  logic         rst,
  input  logic         grant_result_valid,
  input  logic [9:0]   grant_result_source,
  input  logic [63:0]  grant_result_matrix,
  input  logic         coarse_valid,
  input  logic [9:0]   coarse_source,
  input  logic [63:0]  coarse_matrix,
  input  logic         refined_valid,
  input  logic [9:0]   refined_source,
  input  logic [143:0] refined_matrix,
  input  logic         reply_valid,
  input  logic [9:0]   reply_source,
  input  logic [63:0]  reply_data,
  input  logic         reply_entry_valid,
  input  logic         reply_entry_stale,
  input  logic         reply_error,
  input  logic [7:0]   reply_opcode,
  input  logic [7:0]   reply_tag,
  output logic         reply_full,
  output logic [111:0] coef_data,
  output logic [9:0]   coef_source,
  output logic         coef_valid,
  output logic [1:0]   coef_type
);

  import pst_pkg::*;

  localparam int REPLY = 93;

  logic             coarse_pending;
  logic [9:0]       coarse_pending_source;
  logic             refined_pending;
  logic [9:0]       refined_pending_source;
  logic [REPLY-1:0] queue [8];
  logic [2:0]       head;
  logic [2:0]       tail;
  logic [3:0]       count;
  logic [REPLY-1:0] oldest;
  logic             send_grant;
  logic             send_coarse;
  logic             send_refined;
  logic             send_reply;
  logic             send;
  logic [111:0]     grant_terms;
  logic [111:0]     coarse_terms;
  logic [111:0]     refined_terms;
  logic [111:0]     reply_terms;

  // Negate and narrow a Q1.14 part
  function automatic logic [13:0] narrow_negated(input logic signed [15:0] x);
    logic signed [16:0] negated;
    logic signed [14:0] shifted;
    negated = -17'(x);
    shifted = 15'(negated >>> 2);
    if (shifted == 15'sd8192) begin
      return 14'sd8191;
    end
    return shifted[13:0];
  endfunction

  // Saturate a shifted Q3.14 part
  function automatic logic [13:0] narrow_loop(input logic [15:0] shifted);
    if (shifted[15:13] == 3'b000 || shifted[15:13] == 3'b111) begin
      return shifted[13:0];
    end
    return shifted[15] ? 14'h2000 : 14'h1fff;
  endfunction

  // Expand a unitary pair
  function automatic logic [111:0] expand(input logic [63:0] unitary);
    return {
      narrow_negated(unitary[31:16]),
      unitary[15:2],
      unitary[63:50],
      unitary[47:34],
      unitary[63:50],
      narrow_negated(unitary[47:32]),
      unitary[31:18],
      unitary[15:2]
    };
  endfunction

  // Hold types 1 and 2 until sent
  always_ff @(posedge clk) begin
    if (rst) begin
      coarse_pending <= 1'b0;
      refined_pending <= 1'b0;
    end else begin
      if (coarse_valid) begin
        coarse_pending <= 1'b1;
      end else if (send_coarse) begin
        coarse_pending <= 1'b0;
      end
      if (refined_valid) begin
        refined_pending <= 1'b1;
      end else if (send_refined) begin
        refined_pending <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (coarse_valid) begin
      coarse_pending_source <= coarse_source;
    end
    if (refined_valid) begin
      refined_pending_source <= refined_source;
    end
  end

  // Queue replies
  assign reply_full = count == 4'd8;
  assign oldest = queue[head];

  always_ff @(posedge clk) begin
    if (reply_valid) begin
      queue[tail] <= {reply_tag, reply_opcode, reply_error, reply_entry_stale, reply_entry_valid, reply_data, reply_source};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      head <= 3'd0;
      tail <= 3'd0;
      count <= 4'd0;
    end else begin
      if (reply_valid) begin
        tail <= tail + 3'd1;
      end
      if (send_reply) begin
        head <= head + 3'd1;
      end
      if (reply_valid & ~send_reply) begin
        count <= count + 4'd1;
      end else if (send_reply & ~reply_valid) begin
        count <= count - 4'd1;
      end
    end
  end

  // Pick one transfer. Types 1 and 2 never wait together: a type 2 leaves
  // within two cycles of loop end, long before the next solve can finish.
  assign send_grant = grant_result_valid;
  assign send_coarse = ~grant_result_valid & coarse_pending;
  assign send_refined = ~grant_result_valid & ~coarse_pending & refined_pending;
  assign send_reply = ~grant_result_valid & ~coarse_pending & ~refined_pending & (count != 4'd0);
  assign send = send_grant | send_coarse | send_refined | send_reply;

  // Expand both unitary pairs
  // Each source has its own expansion, so the late grant valid only picks one.
  assign grant_terms = expand(grant_result_matrix);
  assign coarse_terms = expand(coarse_matrix);

  // Narrow the loop matrix
  for (genvar k = 0; k < 8; k++) begin : g_refined
    assign refined_terms[14*k +: 14] = narrow_loop(refined_matrix[18*k+2 +: 16]);
  end

  // Format a reply
  assign reply_terms = {oldest[92:77], 29'd0, oldest[76:74], oldest[73:10]};

  // Output registers
  always_ff @(posedge clk) begin
    if (rst) begin
      coef_valid <= 1'b0;
    end else begin
      coef_valid <= send;
    end
  end

  always_ff @(posedge clk) begin
    if (send) begin
      if (send_grant) begin
        coef_data <= grant_terms;
        coef_type <= COEF_EXTRAPOLATED;
        coef_source <= grant_result_source;
      end else if (send_coarse) begin
        coef_data <= coarse_terms;
        coef_type <= COEF_COARSE;
        coef_source <= coarse_pending_source;
      end else if (send_refined) begin
        coef_data <= refined_terms;
        coef_type <= COEF_REFINED;
        coef_source <= refined_pending_source;
      end else begin
        coef_data <= reply_terms;
        coef_type <= COEF_REPLY;
        coef_source <= oldest[9:0];
      end
    end
  end

endmodule
