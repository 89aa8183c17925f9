// Booth product in carry-save form
module pst_extrap_multiplier #(
  parameter int MULTIPLIER_WIDTH = 16,
  parameter int MULTIPLICAND_WIDTH = 17,
  parameter int WIDTH = 32,
  parameter bit NEGATE = 1'b0
) (
  input  logic signed [MULTIPLIER_WIDTH-1:0]   multiplier,
  input  logic signed [MULTIPLICAND_WIDTH-1:0] multiplicand,
  output logic [WIDTH-1:0]                     sum,
  output logic [WIDTH-1:0]                     carry
);

  localparam int DIGITS = MULTIPLIER_WIDTH / 2;
  localparam int ROWS = DIGITS + 1;

  logic [MULTIPLIER_WIDTH:0] bits;
  logic [WIDTH-1:0] single;
  logic [WIDTH-1:0] double;
  logic [WIDTH-1:0] rows [ROWS];
  logic [WIDTH-1:0] negative;

  assign bits = {multiplier, 1'b0};
  assign single = WIDTH'(multiplicand);
  assign double = WIDTH'(multiplicand) << 1;

  // radix-4 digits of the multiplier
  for (genvar i = 0; i < DIGITS; i++) begin : g_digit
    logic [2:0] digit;
    logic one;
    logic two;
    logic minus;

    assign digit = bits[2*i+2:2*i];
    assign one = digit[0] ^ digit[1];
    assign two = (digit == 3'b100) | (digit == 3'b011);
    assign minus = digit[2] ^ NEGATE;

    // Negative digits take the ones' complement here, the missing one goes into the last row.
    assign rows[i] = ({WIDTH{minus}} ^ (({WIDTH{one}} & single) | ({WIDTH{two}} & double))) << (2 * i);
  end

  always_comb begin
    negative = '0;
    for (int i = 0; i < DIGITS; i++) begin
      negative[2*i] = bits[2*i+2] ^ NEGATE;
    end
  end

  assign rows[DIGITS] = negative;

  pst_extrap_compress #(
    .ROWS  (ROWS),
    .WIDTH (WIDTH)
  ) u_compress (
    .rows  (rows),
    .sum   (sum),
    .carry (carry)
  );

endmodule
