// Stokes sums

module pst_stokes_sums (
  input  logic               clk,
  input  logic               rst,
  input  logic               clear,
  input  logic               accumulate,
  input  logic [255:0]       beat,
  input  logic               normalize,
  output logic signed [16:0] vector1,
  output logic signed [16:0] vector2,
  output logic signed [16:0] vector3,
  output logic [16:0]        power_top,
  output logic               power_overflow,
  output logic               busy
);

  logic               input_valid;
  logic               product_valid;
  logic               pair_valid;
  logic               beat_valid;
  logic [255:0]       beat_q;

  logic [14:0]        square_xi [8];
  logic [14:0]        square_xq [8];
  logic [14:0]        square_yi [8];
  logic [14:0]        square_yq [8];
  logic signed [15:0] cross_ii [8];
  logic signed [15:0] cross_qq [8];
  logic signed [15:0] cross_iq [8];
  logic signed [15:0] cross_qi [8];

  logic [16:0]        pair_x [4];
  logic [16:0]        pair_y [4];
  logic signed [17:0] pair_real [4];
  logic signed [17:0] pair_imag [4];

  logic [18:0]        beat_x;
  logic [18:0]        beat_y;
  logic signed [19:0] beat_real;
  logic signed [19:0] beat_imag;

  logic [31:0]        power;
  logic signed [27:0] stokes1;
  logic signed [27:0] half2;
  logic signed [26:0] half3;
  logic               below_range;

  // valid pipeline
  always_ff @(posedge clk) begin
    if (rst) begin
      input_valid <= 1'b0;
      product_valid <= 1'b0;
      pair_valid <= 1'b0;
      beat_valid <= 1'b0;
    end else begin
      input_valid <= accumulate;
      product_valid <= input_valid && !clear;
      pair_valid <= product_valid && !clear;
      beat_valid <= pair_valid && !clear;
    end
  end

  // input register
  always_ff @(posedge clk) begin
    if (accumulate) begin
      beat_q <= beat;
    end
  end

  // products
  // The product, pair and beat registers load every cycle. Their results
  // are used only under the valid that follows them, and a held input beat
  // keeps them still, so a load enable would only add a select to each path.
  for (genvar k = 0; k < 8; k++) begin : gen_symbol
    logic signed [7:0]  xi;
    logic signed [7:0]  xq;
    logic signed [7:0]  yi;
    logic signed [7:0]  yq;

    assign xi = beat_q[32*k +: 8];
    assign xq = beat_q[32*k + 8 +: 8];
    assign yi = beat_q[32*k + 16 +: 8];
    assign yq = beat_q[32*k + 24 +: 8];

    always_ff @(posedge clk) begin
      square_xi[k] <= 15'(xi * xi);
      square_xq[k] <= 15'(xq * xq);
      square_yi[k] <= 15'(yi * yi);
      square_yq[k] <= 15'(yq * yq);
      cross_ii[k] <= xi * yi;
      cross_qq[k] <= xq * yq;
      cross_iq[k] <= xi * yq;
      cross_qi[k] <= xq * yi;
    end
  end

  // sums over symbol pairs
  for (genvar j = 0; j < 4; j++) begin : gen_pair
    always_ff @(posedge clk) begin
      pair_x[j] <= 17'(square_xi[2*j]) + 17'(square_xq[2*j]) + 17'(square_xi[2*j+1]) + 17'(square_xq[2*j+1]);
      pair_y[j] <= 17'(square_yi[2*j]) + 17'(square_yq[2*j]) + 17'(square_yi[2*j+1]) + 17'(square_yq[2*j+1]);
      pair_real[j] <= 18'(cross_ii[2*j]) + 18'(cross_qq[2*j]) + 18'(cross_ii[2*j+1]) + 18'(cross_qq[2*j+1]);
      pair_imag[j] <= 18'(cross_iq[2*j]) - 18'(cross_qi[2*j]) + 18'(cross_iq[2*j+1]) - 18'(cross_qi[2*j+1]);
    end
  end

  // sums over the beat
  always_ff @(posedge clk) begin
    beat_x <= 19'(pair_x[0]) + 19'(pair_x[1]) + 19'(pair_x[2]) + 19'(pair_x[3]);
    beat_y <= 19'(pair_y[0]) + 19'(pair_y[1]) + 19'(pair_y[2]) + 19'(pair_y[3]);
    beat_real <= 20'(pair_real[0]) + 20'(pair_real[1]) + 20'(pair_real[2]) + 20'(pair_real[3]);
    beat_imag <= 20'(pair_imag[0]) + 20'(pair_imag[1]) + 20'(pair_imag[2]) + 20'(pair_imag[3]);
  end

  // normalization test
  assign below_range = stokes1[27] == stokes1[26]
                    && (half2[27:25] == 3'b000 || half2[27:25] == 3'b111)
                    && half3[26] == half3[25];

  // accumulators, shifted in place by the solver
  always_ff @(posedge clk) begin
    if (clear) begin
      power <= '0;
      stokes1 <= '0;
      half2 <= '0;
      half3 <= '0;
    end else if (beat_valid) begin
      power <= {4'b0000, power[27:0] + 28'(beat_x) + 28'(beat_y)};
      stokes1 <= stokes1 + 28'(beat_x) - 28'(beat_y);
      half2 <= half2 + 28'(beat_real);
      half3 <= half3 + 27'(beat_imag);
    end else if (normalize && below_range) begin
      power <= power << 1;
      stokes1 <= stokes1 <<< 1;
      half2 <= half2 <<< 1;
      half3 <= half3 <<< 1;
    end
  end

  // power bits lost by the shift
  always_ff @(posedge clk) begin
    if (rst || clear) begin
      power_overflow <= 1'b0;
    end else if (!beat_valid && normalize && below_range && power[31]) begin
      power_overflow <= 1'b1;
    end
  end

  assign vector1 = 17'(signed'(stokes1[27:12]));
  assign vector2 = half2[27:11];
  assign vector3 = 17'(signed'(half3[26:11]));
  assign power_top = power[31:15];
  assign busy = input_valid || product_valid || pair_valid || beat_valid;

endmodule
