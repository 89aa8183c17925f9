// Jones cache
module pst_cache (
  input  logic        clk,
  input  logic        clk_free,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        clock_enable,
  input  logic [3:0]  drift_scale,
  input  logic        grant_valid,
  input  logic [9:0]  grant_source,
  input  logic [23:0] grant_time,
  input  logic        context_request,
  input  logic [9:0]  context_source,
  input  logic [23:0] context_time,
  input  logic        context_default,
  output logic        context_accept,
  input  logic        writeback_request,
  input  logic [9:0]  writeback_source,
  input  logic [63:0] writeback_u,
  input  logic [63:0] writeback_d,
  input  logic [31:0] writeback_tq,
  output logic        writeback_accept,
  input  logic        packet_request,
  input  logic        packet_write,
  input  logic [1:0]  packet_field,
  input  logic [9:0]  packet_entry,
  input  logic [63:0] packet_data,
  output logic        packet_accept,
  output logic        packet_done,
  output logic [63:0] packet_read_data,
  output logic        packet_read_valid_bit,
  output logic        packet_read_stale_bit,
  input  logic        quarter_event,
  input  logic [1:0]  quarter,
  output logic        grant_result_valid,
  output logic [9:0]  grant_result_source,
  output logic [63:0] grant_result_matrix,
  output logic        context_valid,
  output logic [63:0] context_u_last,
  output logic [63:0] context_d,
  output logic [63:0] context_u_raw,
  output logic [63:0] context_u_ext,
  output logic [31:0] context_tq,
  output logic [22:0] context_age,
  output logic        context_entry_valid,
  output logic        busy,
  output logic        wake
);

  localparam logic [63:0] IDENTITY_U = 64'h0000_0000_0000_4000;

  // write buffer
  logic        buffer_full;
  logic [9:0]  buffer_source;
  logic        buffer_packet;
  logic [1:0]  buffer_field;
  logic [3:0]  buffer_row_valid;
  logic [2:0]  buffer_mask;
  logic [63:0] buffer_u;
  logic [63:0] buffer_d;
  logic [31:0] buffer_tq;

  // valid and age-saturated bits
  logic [1023:0] entry_valid;
  logic [1023:0] entry_stale;

  // scrub state
  logic       scrub_active;
  logic [7:0] scrub_row;
  logic [1:0] scrub_quarter;

  // fixed priority arbitration
  logic context_pending;
  logic context_select;
  logic context_take;
  logic memory_read;
  logic lookup_busy;
  logic drain;
  logic buffer_free;
  logic writeback_select;
  logic writeback_take;
  logic packet_read_select;
  logic packet_read_take;
  logic packet_write_select;
  logic packet_write_take;
  logic scrub_take;

  // Arbitrate as if the clock runs. The gated clock has no edge in a cycle
  // without clock_enable, so its registers and macros ignore the choice
  // made then, and clock_enable stays off the lookup of the valid bits.
  assign context_select = context_request & ~grant_valid & ~context_pending;
  assign memory_read = grant_valid | (context_select & ~context_default);
  assign lookup_busy = grant_valid | context_select;
  assign drain = buffer_full & ~memory_read;
  assign buffer_free = ~buffer_full | drain;
  assign writeback_select = writeback_request & buffer_free;
  assign packet_read_select = packet_request & ~packet_write & ~lookup_busy & ~drain;
  assign packet_write_select = packet_request & packet_write & ~lookup_busy & buffer_free & ~writeback_select;
  assign scrub_take = scrub_active & ~lookup_busy & ~drain & ~packet_request;

  // Accept only in cycles whose end has a clock edge, because the
  // requesters and the valid bits run on the free clock.
  assign context_take = context_select & clock_enable;
  assign writeback_take = writeback_select & clock_enable;
  assign packet_read_take = packet_read_select & clock_enable;
  assign packet_write_take = packet_write_select & clock_enable;

  assign context_accept = context_take;
  assign writeback_accept = writeback_take;
  assign packet_accept = packet_read_take | packet_write_take;
  assign wake = context_request | writeback_request | packet_request;

  // lookup entry
  // The grant's row and the row of any other request are looked up side by
  // side, and the grant picks between them after the G1 register, so that
  // the grant's arbitration stays off the wide row lookup. The other row is
  // the arbitration's choice for a cycle without a grant.
  logic       other_context;
  logic       other_drain;
  logic       other_scrub;
  logic [9:0] other_source;
  logic [7:0] other_row;
  logic [7:0] grant_row;
  logic [9:0] lookup_source;
  logic [3:0] grant_row_valid;
  logic [3:0] grant_row_stale;
  logic [3:0] other_row_valid;
  logic [3:0] other_row_stale;
  logic [2:0] lookup_hit;

  assign other_context = context_request & ~context_pending;
  assign other_drain = buffer_full & ~(other_context & ~context_default);
  assign other_scrub = scrub_active & ~other_context & ~other_drain & ~packet_request;
  assign other_source = other_context ? context_source : packet_entry;
  assign other_row = other_scrub ? scrub_row : other_source[9:2];
  assign grant_row = grant_source[9:2];

  assign lookup_source = grant_valid ? grant_source : other_source;
  assign grant_row_valid = entry_valid[4*grant_row +: 4];
  assign grant_row_stale = entry_stale[4*grant_row +: 4];
  assign other_row_valid = entry_valid[4*other_row +: 4];
  assign other_row_stale = entry_stale[4*other_row +: 4];
  assign lookup_hit = {3{buffer_full & (buffer_source == lookup_source)}} & buffer_mask;

  // macro controls
  logic [7:0] memory_row;
  logic [3:0] bank_read;
  logic [3:0] bank_drain;
  logic [3:0] u_enable;
  logic [3:0] d_enable;
  logic [3:0] tq_enable;

  assign memory_row = grant_valid ? grant_row : (other_drain ? buffer_source[9:2] : other_row);

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      bank_read[b] = lookup_source[1:0] == 2'(b);
      bank_drain[b] = drain & (buffer_source[1:0] == 2'(b));
      u_enable[b] = (bank_read[b] & (memory_read | (packet_read_select & (packet_field == 2'd0)))) | (bank_drain[b] & buffer_mask[0]);
      d_enable[b] = (bank_read[b] & (memory_read | (packet_read_select & (packet_field == 2'd1)))) | (bank_drain[b] & buffer_mask[1]);
      tq_enable[b] = (bank_read[b] & (memory_read | (packet_read_select & (packet_field == 2'd2)))) | (bank_drain[b] & buffer_mask[2]) | scrub_take;
    end
  end

  logic [63:0] read_u [4];
  logic [63:0] read_d [4];
  logic [31:0] read_tq [4];

  for (genvar b = 0; b < 4; b++) begin : g_bank
    pst_sram_256x64 u_u (
      .clk          (clk),
      .scan_en      (scan_en),
      .chip_enable  (u_enable[b]),
      .write_enable (drain),
      .address      (memory_row),
      .write_data   (buffer_u),
      .read_data    (read_u[b])
    );

    pst_sram_256x64 u_d (
      .clk          (clk),
      .scan_en      (scan_en),
      .chip_enable  (d_enable[b]),
      .write_enable (drain),
      .address      (memory_row),
      .write_data   (buffer_d),
      .read_data    (read_d[b])
    );

    pst_sram_256x32 u_tq (
      .clk          (clk),
      .scan_en      (scan_en),
      .chip_enable  (tq_enable[b]),
      .write_enable (drain),
      .address      (memory_row),
      .write_data   (buffer_tq),
      .read_data    (read_tq[b])
    );
  end

  // G1 registers
  logic        g2_valid;
  logic        g2_packet_read;
  logic        g2_packet_write;
  logic        g2_scrub;
  logic        g2_context;
  logic [9:0]  g2_source;
  logic [23:0] g2_time;
  logic [3:0]  g2_grant_row_valid;
  logic [3:0]  g2_grant_row_stale;
  logic [3:0]  g2_other_row_valid;
  logic [3:0]  g2_other_row_stale;
  logic        g2_default;
  logic [2:0]  g2_hit;
  logic [1:0]  g2_field;
  logic [7:0]  g2_scrub_row;

  always_ff @(posedge clk) begin
    if (rst) begin
      g2_valid <= 1'b0;
      g2_packet_read <= 1'b0;
      g2_packet_write <= 1'b0;
      g2_scrub <= 1'b0;
    end else begin
      g2_valid <= lookup_busy;
      g2_packet_read <= packet_read_select;
      g2_packet_write <= packet_write_select;
      g2_scrub <= scrub_take;
    end
  end

  always_ff @(posedge clk) begin
    g2_context <= ~grant_valid;
    g2_source <= lookup_source;
    g2_time <= grant_valid ? grant_time : context_time;
    g2_grant_row_valid <= grant_row_valid;
    g2_grant_row_stale <= grant_row_stale;
    g2_other_row_valid <= other_row_valid;
    g2_other_row_stale <= other_row_stale;
    g2_default <= context_select & context_default;
    g2_hit <= lookup_hit;
    g2_field <= packet_field;
    g2_scrub_row <= scrub_row;
  end

  // G2: pick the row, then the bank's valid and age-saturated bits
  logic [3:0] g2_row_valid;
  logic [3:0] g2_row_stale;
  logic g2_entry_valid;
  logic g2_stale;

  assign g2_row_valid = g2_context ? g2_other_row_valid : g2_grant_row_valid;
  assign g2_row_stale = g2_context ? g2_other_row_stale : g2_grant_row_stale;

  assign g2_entry_valid = g2_row_valid[g2_source[1:0]] & ~g2_default;
  assign g2_stale = g2_row_stale[g2_source[1:0]];

  // G2: forward and default
  logic [63:0] field_u;
  logic [63:0] field_d;
  logic [31:0] field_tq;
  logic [63:0] entry_u;
  logic [63:0] entry_d;
  logic [31:0] entry_tq;
  logic        entry_stale_bit;

  assign field_u = g2_hit[0] ? buffer_u : read_u[g2_source[1:0]];
  assign field_d = g2_hit[1] ? buffer_d : read_d[g2_source[1:0]];
  assign field_tq = g2_hit[2] ? buffer_tq : read_tq[g2_source[1:0]];
  assign entry_u = g2_entry_valid ? field_u : IDENTITY_U;
  assign entry_d = g2_entry_valid ? field_d : 64'd0;
  assign entry_tq = g2_entry_valid ? field_tq : 32'd0;
  assign entry_stale_bit = g2_entry_valid & g2_stale;

  // extrapolator
  logic        age_context;
  logic [22:0] age;
  logic        raw_context;
  logic [63:0] u_raw;
  logic        result_valid;
  logic        result_context;
  logic        extrap_busy;

  // The age of an invalid entry is forced to 0, so t_last skips the defaults.
  pst_extrap u_extrap (
    .clk              (clk),
    .rst              (rst),
    .drift_scale      (drift_scale),
    .read_valid       (g2_valid),
    .read_context     (g2_context),
    .read_source      (g2_source),
    .read_time        (g2_time),
    .read_u           (entry_u),
    .read_d           (entry_d),
    .read_t_last      (field_tq[31:8]),
    .read_entry_valid (g2_entry_valid),
    .read_stale       (entry_stale_bit),
    .age_context      (age_context),
    .age              (age),
    .raw_context      (raw_context),
    .u_raw            (u_raw),
    .result_valid     (result_valid),
    .result_context   (result_context),
    .result_source    (grant_result_source),
    .result_matrix    (grant_result_matrix),
    .busy             (extrap_busy)
  );

  assign grant_result_valid = result_valid & ~result_context;
  assign context_valid = result_valid & result_context;
  assign context_u_ext = grant_result_matrix;

  // burst context
  always_ff @(posedge clk) begin
    if (rst) begin
      context_pending <= 1'b0;
    end else if (context_select) begin
      context_pending <= 1'b1;
    end else if (context_valid) begin
      context_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (g2_valid & g2_context) begin
      context_u_last <= entry_u;
      context_d <= entry_d;
      context_tq <= entry_tq;
      context_entry_valid <= g2_entry_valid;
    end
    if (age_context) begin
      context_age <= age;
    end
    if (raw_context) begin
      context_u_raw <= u_raw;
    end
  end

  // packet replies
  always_ff @(posedge clk) begin
    if (rst) begin
      packet_done <= 1'b0;
    end else begin
      packet_done <= g2_packet_read | g2_packet_write;
    end
  end

  always_ff @(posedge clk) begin
    if (g2_packet_read) begin
      case (g2_field)
        2'd0: packet_read_data <= entry_u;
        2'd1: packet_read_data <= entry_d;
        default: packet_read_data <= {32'd0, entry_tq};
      endcase
      packet_read_valid_bit <= g2_entry_valid;
      packet_read_stale_bit <= entry_stale_bit;
    end else begin
      packet_read_data <= 64'd0;
      packet_read_valid_bit <= 1'b0;
      packet_read_stale_bit <= 1'b0;
    end
  end

  // write buffer fill
  // A packet write keeps the valid bits of its row, and the mask is formed
  // from them after the register, so that G1 ends at the row lookup.
  always_comb begin
    buffer_mask = 3'b111;
    if (buffer_packet && buffer_row_valid[buffer_source[1:0]]) begin
      buffer_mask = 3'b000;
      buffer_mask[buffer_field] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      buffer_full <= 1'b0;
    end else if (writeback_select | packet_write_select) begin
      buffer_full <= 1'b1;
    end else if (drain) begin
      buffer_full <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (writeback_select) begin
      buffer_source <= writeback_source;
      buffer_packet <= 1'b0;
      buffer_u <= writeback_u;
      buffer_d <= writeback_d;
      buffer_tq <= writeback_tq;
    end else if (packet_write_select) begin
      buffer_source <= packet_entry;
      buffer_packet <= 1'b1;
      buffer_field <= packet_field;
      buffer_row_valid <= other_row_valid;
      buffer_u <= (packet_field == 2'd0) ? packet_data : IDENTITY_U;
      buffer_d <= (packet_field == 2'd1) ? packet_data : 64'd0;
      buffer_tq <= (packet_field == 2'd2) ? packet_data[31:0] : 32'd0;
    end
  end

  // scrub sweep
  always_ff @(posedge clk) begin
    if (rst) begin
      scrub_active <= 1'b0;
    end else if (quarter_event) begin
      scrub_active <= 1'b1;
    end else if (scrub_take && scrub_row == 8'd255) begin
      scrub_active <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (quarter_event) begin
      scrub_row <= 8'd0;
      scrub_quarter <= quarter;
    end else if (scrub_take) begin
      scrub_row <= scrub_row + 8'd1;
    end
  end

  // scrub test
  // An entry in the write buffer is judged by its buffered TQ, because the
  // memory still holds the old one.
  logic [3:0] scrub_mark;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      logic buffered;
      logic [23:0] t_last;
      logic [23:0] elapsed;

      buffered = buffer_full && buffer_source == {g2_scrub_row, 2'(b)};
      t_last = (buffered && buffer_mask[2]) ? buffer_tq[31:8] : read_tq[b][31:8];
      elapsed = {scrub_quarter, 22'd0} - t_last;
      scrub_mark[b] = g2_scrub & clock_enable & (g2_row_valid[b] | buffered) & elapsed[23] & (elapsed[22:0] != 23'd0);
    end
  end

  // valid and age-saturated updates
  // A write clears the age-saturated bit even when the scrub marks it in the same cycle.
  logic       load;
  logic [9:0] load_source;

  assign load = writeback_take | packet_write_take;
  assign load_source = writeback_take ? writeback_source : packet_entry;

  // group and bit decode
  // The bits are written in groups of 32 entries (eight rows), each under one
  // enable that covers every cause of change, so that synthesis gates each
  // group's clock. The enable of a valid group includes reset.
  logic [31:0] load_group;
  logic [31:0] mark_group;
  logic [31:0] load_bit;
  logic [31:0] mark_bit;

  always_comb begin
    for (int g = 0; g < 32; g++) begin
      load_group[g] = load && load_source[9:5] == 5'(g);
      mark_group[g] = g2_scrub && clock_enable && g2_scrub_row[7:3] == 5'(g);
    end
  end

  always_comb begin
    for (int j = 0; j < 32; j++) begin
      load_bit[j] = load_source[4:0] == 5'(j);
      mark_bit[j] = scrub_mark[j%4] && g2_scrub_row[2:0] == 3'(j / 4);
    end
  end

  // valid groups
  // Outside reset an enabled group is the loaded one, so the load bit needs no group term.
  always_ff @(posedge clk_free) begin
    for (int g = 0; g < 32; g++) begin
      if (rst || load_group[g]) begin
        entry_valid[32*g +: 32] <= rst ? 32'd0 : entry_valid[32*g +: 32] | load_bit;
      end
    end
  end

  // age-saturated groups
  always_ff @(posedge clk_free) begin
    for (int g = 0; g < 32; g++) begin
      if (load_group[g] || mark_group[g]) begin
        entry_stale[32*g +: 32] <= (entry_stale[32*g +: 32] | ({32{mark_group[g]}} & mark_bit)) & ~({32{load_group[g]}} & load_bit);
      end
    end
  end

  assign busy = grant_valid | quarter_event | g2_valid | g2_packet_read | g2_packet_write | g2_scrub
              | packet_done | extrap_busy | context_pending | buffer_full | scrub_active;

endmodule
