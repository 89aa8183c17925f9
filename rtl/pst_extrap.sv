// Extrapolator
module pst_extrap (
  input  logic        clk,
  input  logic        rst,
  input  logic [3:0]  drift_scale,
  input  logic        read_valid,
  input  logic        read_context,
  input  logic [9:0]  read_source,
  input  logic [23:0] read_time,
  input  logic [63:0] read_u,
  input  logic [63:0] read_d,
  input  logic [23:0] read_t_last,
  input  logic        read_entry_valid,
  input  logic        read_stale,
  output logic        age_context,
  output logic [22:0] age,
  output logic        raw_context,
  output logic [63:0] u_raw,
  output logic        result_valid,
  output logic        result_context,
  output logic [9:0]  result_source,
  output logic [63:0] result_matrix,
  output logic        busy
);

  localparam logic signed [14:0] PART_LIMIT = 15'sd16383;
  // a zero entry's parts: the identity at half length, whose norm 2^26 is
  // what a zero norm selects in G8
  localparam logic signed [14:0] HALF_IDENTITY = 15'sd8192;

  // tags of stages G3 to G11
  logic valid_at [3:11];
  logic context_at [3:11];
  logic [9:0] source_at [3:11];

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int k = 3; k <= 11; k++) begin
        valid_at[k] <= 1'b0;
      end
      result_valid <= 1'b0;
    end else begin
      valid_at[3] <= read_valid;
      for (int k = 4; k <= 11; k++) begin
        valid_at[k] <= valid_at[k-1];
      end
      result_valid <= valid_at[11];
    end
  end

  always_ff @(posedge clk) begin
    context_at[3] <= read_context;
    source_at[3] <= read_source;
    for (int k = 4; k <= 11; k++) begin
      context_at[k] <= context_at[k-1];
      source_at[k] <= source_at[k-1];
    end
    result_context <= context_at[11];
    result_source <= source_at[11];
  end

  always_comb begin
    busy = result_valid;
    for (int k = 3; k <= 11; k++) begin
      busy = busy | valid_at[k];
    end
  end

  // G2: raw age
  logic [23:0] g3_age;
  logic [63:0] g3_u;
  logic [63:0] g3_d;
  logic g3_entry_valid;
  logic g3_stale;

  always_ff @(posedge clk) begin
    g3_age <= read_time - read_t_last;
    g3_u <= read_u;
    g3_d <= read_d;
    g3_entry_valid <= read_entry_valid;
    g3_stale <= read_stale;
  end

  // G3: saturate age
  always_comb begin
    if (!g3_entry_valid) begin
      age = '0;
    end else if (g3_stale || g3_age[23] || g3_age[22]) begin
      age = 23'h40_0000;
    end else begin
      age = {1'b0, g3_age[21:0]};
    end
  end

  assign age_context = valid_at[3] & context_at[3];

  // G3: reduce the unsaturated age to 16 bits
  logic [21:0] age_kept;

  always_comb begin
    age_kept = g3_age[21:0];
    for (int i = 0; i < 6; i++) begin
      if ((g3_age[21:0] >> (i + 16)) != 22'd0) begin
        age_kept[i] = 1'b0;
      end
    end
  end

  // G3: drift product rows
  // The saturated and invalid cases pick their product after the rows,
  // which keeps the saturation off the wide multiplicand fanout.
  logic age_saturated;
  logic product_normal;
  logic product_saturated;
  logic [38:0] g4_sum [0:3];
  logic [38:0] g4_carry [0:3];
  logic [63:0] g4_u;

  assign age_saturated = g3_stale | g3_age[23] | g3_age[22];
  assign product_normal = g3_entry_valid & ~age_saturated;
  assign product_saturated = g3_entry_valid & age_saturated;

  for (genvar k = 0; k < 4; k++) begin : g_drift
    logic [38:0] sum;
    logic [38:0] carry;
    logic [38:0] saturated;

    pst_extrap_multiplier #(
      .MULTIPLIER_WIDTH   (16),
      .MULTIPLICAND_WIDTH (23),
      .WIDTH              (39)
    ) u_product (
      .multiplier   (g3_d[16*k +: 16]),
      .multiplicand ({1'b0, age_kept}),
      .sum          (sum),
      .carry        (carry)
    );

    // D * 2^22
    assign saturated = {g3_d[16*k+15], g3_d[16*k +: 16], 22'd0};

    always_ff @(posedge clk) begin
      g4_sum[k] <= ({39{product_normal}} & sum) | ({39{product_saturated}} & saturated);
      g4_carry[k] <= {39{product_normal}} & carry;
    end
  end

  always_ff @(posedge clk) begin
    g4_u <= g3_u;
  end

  // G4: carry, shift by the upper two bits of the drift scale
  logic signed [38:0] g5_shifted [0:3];
  logic [1:0] g5_scale_low;
  logic [63:0] g5_u;

  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      g5_shifted[k] <= $signed(g4_sum[k] + g4_carry[k]) >>> {drift_scale[3:2], 2'b00};
    end
    g5_scale_low <= drift_scale[1:0];
    g5_u <= g4_u;
  end

  // G5: add drift and saturate for each fine shift, then pick one
  // The low scale bits select after the adders, so that their fanout to
  // every part is buffered while the sums settle.
  logic signed [14:0] raw [0:3];

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      logic signed [14:0] candidate [4];

      for (int fine = 0; fine < 4; fine++) begin
        logic signed [38:0] scaled;
        logic signed [18:0] total;
        logic beyond_above;
        logic beyond_below;
        logic above;
        logic below;

        // A delta beyond 18 bits saturates the sum either way, so test it beside the add.
        scaled = g5_shifted[k] >>> fine;
        beyond_above = !scaled[38] && (scaled[37:17] != 21'd0);
        beyond_below = scaled[38] && (scaled[37:17] != 21'h1F_FFFF);
        total = 19'($signed(g5_u[16*k +: 16])) + 19'($signed(scaled[17:0]));
        above = !total[18] && (total[17:14] != 4'd0);
        below = total[18] && ((total[17:14] != 4'hF) || (total[13:0] == 14'd0));
        if (beyond_above) begin
          candidate[fine] = PART_LIMIT;
        end else if (beyond_below) begin
          candidate[fine] = -PART_LIMIT;
        end else if (above) begin
          candidate[fine] = PART_LIMIT;
        end else if (below) begin
          candidate[fine] = -PART_LIMIT;
        end else begin
          candidate[fine] = total[14:0];
        end
      end

      raw[k] = candidate[g5_scale_low];
      u_raw[16*k +: 16] = 16'(raw[k]);
    end
  end

  assign raw_context = valid_at[5] & context_at[5];

  // G6: square rows
  logic signed [14:0] g6_raw [0:3];
  logic [29:0] square_rows [0:1][4];
  logic [29:0] square_sum [0:1];
  logic [29:0] square_carry [0:1];

  always_ff @(posedge clk) begin
    g6_raw <= raw;
  end

  // G6: prescale, the common left shift that brings the largest part
  // magnitude into [2^13, 2^14), so that the norm of the shifted parts is
  // 0.25 or more; it runs beside the squares and acts in G7.
  logic [13:0] magnitude_or;
  logic [3:0] prescale;
  logic parts_zero;

  always_comb begin
    magnitude_or = '0;
    for (int k = 0; k < 4; k++) begin
      magnitude_or = magnitude_or | 14'(g6_raw[k][14] ? -g6_raw[k] : g6_raw[k]);
    end
    parts_zero = magnitude_or == 14'd0;
    prescale = 4'd0;
    for (int i = 0; i < 14; i++) begin
      if (magnitude_or[i]) begin
        prescale = 4'(13 - i);
      end
    end
  end

  for (genvar k = 0; k < 4; k++) begin : g_square
    pst_extrap_multiplier #(
      .MULTIPLIER_WIDTH   (16),
      .MULTIPLICAND_WIDTH (15),
      .WIDTH              (30)
    ) u_square (
      .multiplier   (16'(g6_raw[k])),
      .multiplicand (g6_raw[k]),
      .sum          (square_rows[k/2][2*(k%2)]),
      .carry        (square_rows[k/2][2*(k%2)+1])
    );
  end

  for (genvar j = 0; j < 2; j++) begin : g_pair
    pst_extrap_compress #(
      .ROWS  (4),
      .WIDTH (30)
    ) u_pair (
      .rows  (square_rows[j]),
      .sum   (square_sum[j]),
      .carry (square_carry[j])
    );
  end

  // G7: norm, prescale and octave

  logic [29:0] g7_square_rows [4];
  logic signed [14:0] g7_raw [0:3];
  logic [3:0] g7_prescale;
  logic g7_zero;
  logic [29:0] norm_sum;
  logic [29:0] norm_carry;
  logic [29:0] norm_exact;
  logic [29:0] norm_scaled;
  logic [29:11] norm;
  logic [3:0] lead;
  logic shift;

  always_ff @(posedge clk) begin
    g7_square_rows <= '{square_sum[0], square_carry[0], square_sum[1], square_carry[1]};
    g7_raw <= g6_raw;
    g7_prescale <= prescale;
    g7_zero <= parts_zero;
  end

  pst_extrap_compress #(
    .ROWS  (4),
    .WIDTH (30)
  ) u_norm (
    .rows  (g7_square_rows),
    .sum   (norm_sum),
    .carry (norm_carry)
  );

  // The norm of the prescaled parts is the exact norm times 4^p, below 2^30.
  // Drop the bits below 2^-17, they never reach the mantissa. A zero entry
  // has a zero norm, which selects the seed of 2^26 with the octave shift,
  // the norm of the half-length identity that G8 takes for it.
  assign norm_exact = norm_sum + norm_carry;
  assign norm_scaled = norm_exact << {g7_prescale, 1'b0};
  assign norm = norm_scaled[29:11];

  // leading one of n at 2^29 down to 2^26, where the prescale puts it
  assign lead[3] = norm[29];
  assign lead[2] = !norm[29] && norm[28];
  assign lead[1] = norm[29:28] == 2'b00 && norm[27];
  assign lead[0] = norm[29:27] == 3'b000 && norm[26];
  assign shift = norm[29:28] == 2'b00;

  // G8: seed lookup
  logic [3:0] g8_lead;
  logic [28:11] g8_norm;
  logic g8_shift;
  logic signed [14:0] g8_raw [0:3];
  logic [6:0] seed_index;
  logic [9:0] below_index;
  logic [8:0] seed;
  logic [10:0] seed_square;
  logic [9:0] seed_check;

  always_ff @(posedge clk) begin
    g8_lead <= lead;
    g8_norm <= norm[28:11];
    g8_shift <= shift;
    for (int k = 0; k < 4; k++) begin
      if (g7_zero) begin
        g8_raw[k] <= (k == 0) ? HALF_IDENTITY : 15'sd0;
      end else begin
        g8_raw[k] <= g7_raw[k] <<< g7_prescale;
      end
    end
  end

  // Select the octave bit, the six bits after the leading one of M and the
  // bits below them in one step.
  assign seed_index = ({7{g8_lead[3]}} & {1'b1, g8_norm[28:23]})
                    | ({7{g8_lead[2]}} & {1'b0, g8_norm[27:22]})
                    | ({7{g8_lead[1]}} & {1'b1, g8_norm[26:21]})
                    | ({7{g8_lead[0]}} & {1'b0, g8_norm[25:20]});
  assign below_index = ({10{g8_lead[3]}} & g8_norm[22:13])
                     | ({10{g8_lead[2]}} & {1'b0, g8_norm[21:13]})
                     | ({10{g8_lead[1]}} & g8_norm[20:11])
                     | ({10{g8_lead[0]}} & {1'b0, g8_norm[19:11]});

  pst_rsqrt_seed u_seed (
    .index       (seed_index),
    .seed        (seed),
    .seed_square (seed_square),
    .seed_check  (seed_check)
  );

  // G8: Newton correction rows
  logic [21:0] correction_sum;
  logic [21:0] correction_carry;
  logic [21:0] g9_correction_sum;
  logic [21:0] g9_correction_carry;
  logic [9:0] g9_seed_check;

  // Negate the product through the Booth digits rather than negate S after the table.
  pst_extrap_multiplier #(
    .MULTIPLIER_WIDTH   (12),
    .MULTIPLICAND_WIDTH (12),
    .WIDTH              (22),
    .NEGATE             (1'b1)
  ) u_correction (
    .multiplier   ({2'b00, below_index}),
    .multiplicand ({1'b0, seed_square}),
    .sum          (correction_sum),
    .carry        (correction_carry)
  );

  always_ff @(posedge clk) begin
    g9_correction_sum <= correction_sum;
    g9_correction_carry <= correction_carry;
    g9_seed_check <= seed_check;
  end

  // G8: a * y0 rows
  logic [25:0] g9_scaled_sum [0:3];
  logic [25:0] g9_scaled_carry [0:3];

  for (genvar k = 0; k < 4; k++) begin : g_scale
    logic [25:0] sum;
    logic [25:0] carry;

    pst_extrap_multiplier #(
      .MULTIPLIER_WIDTH   (10),
      .MULTIPLICAND_WIDTH (16),
      .WIDTH              (26)
    ) u_scale (
      .multiplier   ({1'b0, seed}),
      .multiplicand (16'(g8_raw[k]) <<< g8_shift),
      .sum          (sum),
      .carry        (carry)
    );

    always_ff @(posedge clk) begin
      g9_scaled_sum[k] <= sum;
      g9_scaled_carry[k] <= carry;
    end
  end

  // G9: carry the sums
  logic signed [10:0] g10_correction;
  logic signed [17:0] g10_scaled [0:3];

  always_ff @(posedge clk) begin
    g10_correction <= 11'((g9_correction_sum + g9_correction_carry + {2'b00, g9_seed_check, 10'h3FF}) >> 10);
    for (int k = 0; k < 4; k++) begin
      g10_scaled[k] <= 18'((g9_scaled_sum[k] + g9_scaled_carry[k]) >> 7);
    end
  end

  // G10: Newton product rows
  // The rounding term joins the rows here, so that G11 is a single add.
  // Round by 7/8 LSB for positive and 3/8 LSB for negative parts, which
  // centres the one-sided Newton and truncation errors.
  logic [36:0] g11_sum [0:3];
  logic [36:0] g11_carry [0:3];

  for (genvar k = 0; k < 4; k++) begin : g_newton
    logic [36:0] rows [3];
    logic [36:0] sum;
    logic [36:0] carry;

    pst_extrap_multiplier #(
      .MULTIPLIER_WIDTH   (12),
      .MULTIPLICAND_WIDTH (18),
      .WIDTH              (37)
    ) u_newton (
      .multiplier   (12'(g10_correction)),
      .multiplicand (g10_scaled[k]),
      .sum          (rows[0]),
      .carry        (rows[1])
    );

    assign rows[2] = (37'(g10_scaled[k]) << 17) + 37'({!g10_scaled[k][17], 2'b11, 16'd0});

    pst_extrap_compress #(
      .ROWS  (3),
      .WIDTH (37)
    ) u_round (
      .rows  (rows),
      .sum   (sum),
      .carry (carry)
    );

    always_ff @(posedge clk) begin
      g11_sum[k] <= sum;
      g11_carry[k] <= carry;
    end
  end

  // G11: add and round
  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      result_matrix[16*k +: 16] <= 16'((g11_sum[k] + g11_carry[k]) >> 19);
    end
  end

endmodule
