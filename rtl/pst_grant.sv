// Slot grant crossing
module pst_grant (
  input  logic        clk_slot,
  input  logic        rst_slot,
  input  logic        clk,
  input  logic        rst,
  input  logic [9:0]  slot_source,
  input  logic [31:0] slot_time,
  input  logic        slot_start,
  input  logic        slot_valid,
  output logic        event_valid,
  output logic        event_grant,
  output logic        event_start,
  output logic        event_quarter,
  output logic [9:0]  event_source,
  output logic [23:0] event_time,
  output logic [1:0]  event_quarter_value,
  output logic        wake
);

  localparam int WORD = 39;

  // Slot side
  logic [9:0]      source_q;
  logic [31:0]     time_q;
  logic            start_q;
  logic            valid_q;
  logic            reset_q;
  logic            grant;
  logic            start;
  logic [31:0]     network_time;
  logic [31:0]     network_time_next;
  logic            quarter;
  logic            write;
  logic            full;
  logic [WORD-1:0] word_in;
  logic [WORD-1:0] storage [4];
  logic [2:0]      write_binary;
  logic [2:0]      write_binary_next;
  logic [2:0]      write_gray;
  logic [2:0]      read_gray_slot;
  logic [7:0]      overflows;

  // Read side
  logic [2:0]      write_gray_dsp;
  logic [2:0]      read_binary;
  logic [2:0]      read_binary_next;
  logic [2:0]      read_gray;
  logic            pop;
  logic [WORD-1:0] word_out;

  // Port registers
  always_ff @(posedge clk_slot) begin
    source_q <= slot_source;
    time_q <= slot_time;
    start_q <= slot_start;
    valid_q <= slot_valid;
    reset_q <= rst_slot;
  end

  assign grant = valid_q & ~reset_q;
  assign start = start_q & ~reset_q;

  // Count network time
  assign network_time_next = grant ? time_q + 32'd1 : network_time + 32'd1;
  assign quarter = network_time_next[31:30] != network_time[31:30];

  always_ff @(posedge clk_slot) begin
    if (rst_slot) begin
      network_time <= 32'd0;
    end else begin
      network_time <= network_time_next;
    end
  end

  // Write one word per event cycle
  assign word_in = {grant, start, quarter, network_time_next[31:30], source_q, time_q[31:8]};
  assign full = write_gray == {~read_gray_slot[2:1], read_gray_slot[0]};
  assign write = (grant | start | quarter) & ~rst_slot & ~full;
  assign write_binary_next = write_binary + 3'd1;

  always_ff @(posedge clk_slot) begin
    if (write) begin
      storage[write_binary[1:0]] <= word_in;
    end
  end

  always_ff @(posedge clk_slot) begin
    if (rst_slot) begin
      write_binary <= 3'd0;
      write_gray <= 3'd0;
    end else if (write) begin
      write_binary <= write_binary_next;
      write_gray <= write_binary_next ^ (write_binary_next >> 1);
    end
  end

  // Count overflows for the testbench. The read side pops faster than one
  // word per clk_slot cycle, so this stays 0.
  always_ff @(posedge clk_slot) begin
    if (rst_slot) begin
      overflows <= 8'd0;
    end else if ((grant | start | quarter) & full & (overflows != 8'hff)) begin
      overflows <= overflows + 8'd1;
    end
  end

  // Synchronise the pointers
  pst_sync #(.WIDTH(3)) u_write_sync (
    .clk (clk),
    .d   (write_gray),
    .q   (write_gray_dsp)
  );

  pst_sync #(.WIDTH(3)) u_read_sync (
    .clk (clk_slot),
    .d   (read_gray),
    .q   (read_gray_slot)
  );

  // Pop one word a cycle
  assign pop = (write_gray_dsp != read_gray) & ~rst;
  assign read_binary_next = read_binary + 3'd1;
  assign word_out = storage[read_binary[1:0]];

  always_ff @(posedge clk) begin
    if (rst) begin
      read_binary <= 3'd0;
      read_gray <= 3'd0;
    end else if (pop) begin
      read_binary <= read_binary_next;
      read_gray <= read_binary_next ^ (read_binary_next >> 1);
    end
  end

  // G0 register
  always_ff @(posedge clk) begin
    if (rst) begin
      event_valid <= 1'b0;
      event_grant <= 1'b0;
      event_start <= 1'b0;
      event_quarter <= 1'b0;
    end else begin
      event_valid <= pop;
      event_grant <= pop & word_out[38];
      event_start <= pop & word_out[37];
      event_quarter <= pop & word_out[36];
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      event_quarter_value <= word_out[35:34];
      event_source <= word_out[33:24];
      event_time <= word_out[23:0];
    end
  end

  // Wake the cache with the pop
  // The gate enable loads at E1, in time for E2, the first cache edge that
  // a grant needs.
  assign wake = pop;

endmodule
