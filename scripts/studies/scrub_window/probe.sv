// Scrub window probe: clk_dsp cycles from a quarter event's E0 to the
// scrub's test of row 255, with every other cache requester loaded.
//
// Plusargs:
//   +spacing=S   a burst start beat every S cycles, preamble beats between
//                (0: no bursts)
//   +packets=K   0 none, 1 cache reads, 2 cache writes, each sent in the
//                cycle the packet handler turns idle, so none is dropped
//   +packet_gap=D  and at least D cycles after the previous packet
//   +grants=G    1: a grant and a slot start in every clk_slot cycle;
//                0: only the grant that makes the quarter event
//   +events=N    quarter events, each after a warm-up of another length
//   +phase=P     shifts the burst phase and the warm-up lengths
//
// A cycle is counted between clk_dsp edges. E0 is the edge after which the
// grant FIFO presents the quarter event's word (pop with the quarter bit).
// The result is the edge that writes row 255's marks, the end of the G2
// cycle of the scrub's read of that row, minus E0.
`timescale 1ps / 1ps

module scrub_probe;

  import pst_pkg::*;

  localparam real DSP_PS = 888.889;
  localparam int SLOT_TENTHS = 36;       // clk_slot period in tenths of clk_dsp
  localparam int IDLE_CYCLES = 259;      // E0 to the mark with nothing else in the cache
  localparam int EVENT_LIMIT = 200;      // cycles from the jump grant to E0
  localparam int SCRUB_LIMIT = 4000;     // cycles from E0 to the mark
  localparam logic [23:0] OLD_T_LAST = 24'hBF_FFFB;  // 2^23 + 5 units before quarter 1

  // ports
  logic          clk_dsp = 1'b0;
  logic          clk_slot = 1'b0;
  logic          clk_scan = 1'b0;
  logic          rst_n = 1'b0;
  logic          test_mode = 1'b0;
  logic          scan_en = 1'b0;
  logic [15:0]   scan_in = '0;
  logic [15:0]   scan_out;
  logic [255:0]  tap_data = '0;
  logic          tap_valid = 1'b0;
  logic          tap_burst_start = 1'b0;
  logic [1:0]    tap_type = TAP_IDLE;
  logic [111:0]  coef_data;
  logic [9:0]    coef_source;
  logic          coef_valid;
  logic [1:0]    coef_type;
  logic [9:0]    slot_source = '0;
  logic [31:0]   slot_time = '0;
  logic          slot_valid = 1'b0;
  logic          slot_start = 1'b0;

  pst dut (
    .clk_dsp         (clk_dsp),
    .clk_slot        (clk_slot),
    .clk_scan        (clk_scan),
    .rst_n           (rst_n),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out),
    .tap_data        (tap_data),
    .tap_valid       (tap_valid),
    .tap_burst_start (tap_burst_start),
    .tap_type        (tap_type),
    .coef_data       (coef_data),
    .coef_source     (coef_source),
    .coef_valid      (coef_valid),
    .coef_type       (coef_type),
    .slot_source     (slot_source),
    .slot_time       (slot_time),
    .slot_valid      (slot_valid),
    .slot_start      (slot_start)
  );

  // settings
  int spacing = 0;
  int packets = 0;
  int packet_gap = 0;
  int grants = 1;
  int events = 12;
  int phase = 0;

  // stimulus state
  bit        load = 1'b0;
  int        load_cycle = 0;
  bit        jump_request = 1'b0;
  logic [1:0] quarter = 2'd0;
  int        grant_step = 0;
  int        packet_count = 0;
  int        last_packet = -1000;
  bit        setup_packet = 1'b0;
  logic [127:0] setup_word;

  // edge bookkeeping
  int dsp_edge = 0;
  int slot_edge = 0;
  int jump_c0 = -1;
  int jump_c1_dsp = -1;

  // measurement of one event
  bit measuring = 1'b0;
  bit event_seen = 1'b0;
  bit row_seen = 1'b0;
  int e0 = 0;
  int mark_edge = 0;
  int n_grant, n_context, n_bound_context, n_drain, n_cache_packet, n_packet_in;
  int n_burst, n_bound_burst, n_take, n_held, n_drop_start;

  // worst event
  int worst = -1;
  int worst_event = -1;
  int worst_counts [8];

  task automatic fail(string reason);
    $display("PROBE FAIL spacing=%0d packets=%0d grants=%0d phase=%0d at cycle %0d: %s",
             spacing, packets, grants, phase, dsp_edge, reason);
    $fatal(1, "scrub_probe failed");
  endtask

  function automatic longint to_ps(longint tenths);
    return longint'(real'(tenths) * DSP_PS / 10.0 + 0.5);
  endfunction

  task automatic wait_until(longint tenths);
    longint target;
    target = to_ps(tenths);
    if (target > longint'($time)) begin
      #(target - longint'($time));
    end
  endtask

  // clocks as in tb/pst_tb.sv: clk_slot rises 0.1 clk_dsp period after a
  // clk_dsp edge at the closest, so E0 is the second edge after C1
  initial begin
    #1;
    for (longint k = 1; ; k++) begin
      wait_until(10 * k);
      clk_dsp = 1'b1;
      wait_until(10 * k + 5);
      clk_dsp = 1'b0;
    end
  end

  initial begin
    #1;
    for (longint m = 0; ; m++) begin
      wait_until(SLOT_TENTHS * m + 1);
      clk_slot = 1'b1;
      wait_until(SLOT_TENTHS * m + 19);
      clk_slot = 1'b0;
    end
  end

  initial begin
    forever #5000 clk_scan = ~clk_scan;
  end

  always @(posedge clk_dsp) dsp_edge = dsp_edge + 1;

  always @(posedge clk_slot) begin
    slot_edge = slot_edge + 1;
    if (slot_edge == jump_c0 + 1) begin
      jump_c1_dsp = dsp_edge;
    end
  end

  // slot port: a grant and a slot start every clk_slot cycle under load, so
  // that every burst at least a clk_slot cycle after the previous one binds
  always @(negedge clk_slot) begin
    slot_valid <= 1'b0;
    slot_start <= 1'b0;
    if ((load && grants != 0) || jump_request) begin
      if (jump_request) begin
        quarter = quarter + 2'd1;
        grant_step = 0;
        jump_c0 = slot_edge + 1;
        jump_request = 1'b0;
      end
      slot_valid <= 1'b1;
      slot_start <= load && grants != 0;
      slot_source <= 10'((grant_step * 37) % 1020);
      slot_time <= {quarter, 30'(grant_step * 256 + 256)};
      grant_step++;
    end
  end

  // tap: burst starts every spacing cycles, preamble beats between them,
  // and a cache packet in each cycle the handler turns idle
  function automatic logic [127:0] packet_word(logic [7:0] opcode, int entry, logic [63:0] data);
    return {data, 32'd0, 6'd0, 10'(entry), 8'(packet_count), opcode};
  endfunction

  function automatic bit handler_idle_next();
    // state after the coming edge, from the state and requests now
    return (dut.u_pkt.state == 2'd0 && !dut.u_pkt.packet_valid) || dut.u_pkt.cache_finish
           || (dut.u_pkt.execute && !dut.u_pkt.cache_op);
  endfunction

  always @(negedge clk_dsp) begin
    bit start;
    bit send;
    start = load && spacing > 0 && (load_cycle + phase) % spacing == 0;
    send = load && packets != 0 && handler_idle_next() && load_cycle - last_packet >= packet_gap;
    tap_valid <= 1'b0;
    tap_burst_start <= 1'b0;
    tap_type <= TAP_IDLE;
    if (setup_packet) begin
      tap_valid <= 1'b1;
      tap_type <= TAP_PACKET;
      tap_data <= {128'd0, setup_word};
      setup_packet = 1'b0;
    end else if (load) begin
      tap_valid <= 1'b1;
      tap_burst_start <= start;
      if (send) begin
        // entries 1020 to 1023 stay as the setup wrote them
        tap_type <= TAP_PACKET;
        tap_data <= {128'd0, packet_word(8'(packets == 2 ? 8'h20 : 8'h10) + 8'(packet_count % 3),
                                         packet_count % 1020,
                                         {$urandom, $urandom})};
        packet_count++;
        last_packet = load_cycle;
      end else begin
        tap_type <= spacing > 0 ? TAP_PREAMBLE : TAP_IDLE;
        tap_data <= {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
      end
      load_cycle++;
    end
  end

  // probes, sampled between edges: the values are those of the cycle that
  // begins at edge dsp_edge
  always @(negedge clk_dsp) begin
    logic pop_quarter;
    logic enable;
    if (rst_n && dsp_edge > 200) begin
      if ($isunknown({dut.u_grant.pop, dut.u_grant.word_out[36], dut.u_cache.scrub_active,
                      dut.u_cache.scrub_take, dut.u_cache.scrub_row, dut.u_cache.g2_scrub,
                      dut.u_cache.g2_scrub_row, dut.u_cache.clock_enable, dut.u_cache.grant_valid,
                      dut.u_cache.context_accept, dut.u_cache.drain, dut.u_cache.packet_accept})) begin
        fail("a probe signal is unknown");
      end
      pop_quarter = dut.u_grant.pop & dut.u_grant.word_out[36];
      enable = dut.u_cache.clock_enable;
      if (measuring && pop_quarter) begin
        if (event_seen) begin
          fail("a second quarter event inside the measurement");
        end
        event_seen = 1'b1;
        e0 = dsp_edge;
        n_grant = 0;
        n_context = 0;
        n_bound_context = 0;
        n_drain = 0;
        n_cache_packet = 0;
        n_packet_in = 0;
        n_burst = 0;
        n_bound_burst = 0;
        n_take = 0;
        n_held = 0;
        n_drop_start = int'(dut.u_pkt.packet_drops);
      end
      if (measuring && event_seen && !row_seen) begin
        n_grant += int'(dut.u_cache.grant_valid & enable);
        n_context += int'(dut.u_cache.context_accept);
        n_bound_context += int'(dut.u_cache.context_accept & ~dut.u_cache.context_default);
        n_drain += int'(dut.u_cache.drain & enable);
        n_cache_packet += int'(dut.u_cache.packet_accept);
        n_packet_in += int'(dut.u_pkt.state == 2'd0 && dut.u_pkt.packet_valid);
        n_burst += int'(dut.u_ctrl.burst_start);
        n_bound_burst += int'(dut.u_ctrl.burst_start & dut.u_ctrl.u_slots.current_open);
        n_take += int'(dut.u_cache.scrub_take & enable);
        n_held += int'(dut.u_cache.scrub_active & ~(dut.u_cache.scrub_take & enable));
        if (dut.u_cache.g2_scrub && enable && dut.u_cache.g2_scrub_row == 8'd255) begin
          row_seen = 1'b1;
          mark_edge = dsp_edge + 1;
        end
      end
    end
  end

  // setup: entries 1020 to 1023 valid with a t_last that quarter 1 marks
  task automatic send_setup(logic [7:0] opcode, int entry, logic [63:0] data);
    @(negedge clk_dsp);
    setup_word = packet_word(opcode, entry, data);
    setup_packet = 1'b1;
    repeat (40) @(negedge clk_dsp);
  endtask

  function automatic bit row_255_stale();
    return &dut.u_cache.entry_stale[1023:1020];
  endfunction

  // one quarter event: warm up, jump, measure
  task automatic measure_event(int index);
    int warm;
    int waited;
    int window;
    warm = 300 + (index * 61 + phase * 29) % 257;
    repeat (warm) @(negedge clk_dsp);
    measuring = 1'b1;
    event_seen = 1'b0;
    row_seen = 1'b0;
    jump_c1_dsp = -1;
    jump_request = 1'b1;
    waited = 0;
    while (!event_seen) begin
      @(negedge clk_dsp);
      if (++waited > EVENT_LIMIT) fail("the quarter event never reached clk_dsp");
    end
    if (jump_c1_dsp < 0 || e0 != jump_c1_dsp + 2) begin
      fail($sformatf("E0 at edge %0d, not the second edge after C1 (edge %0d)", e0, jump_c1_dsp));
    end
    if (index == 0 && row_255_stale()) fail("row 255 marked before the sweep");
    waited = 0;
    while (!row_seen) begin
      @(negedge clk_dsp);
      if (++waited > SCRUB_LIMIT) fail($sformatf("row 255 not tested %0d cycles after E0", SCRUB_LIMIT));
    end
    measuring = 1'b0;
    @(negedge clk_dsp);
    window = mark_edge - e0;

    // the counts must account for the window, and the stimulus must be at its rate
    if (n_take != 256) fail($sformatf("%0d scrub reads in the window, 256 expected", n_take));
    if (window != IDLE_CYCLES + n_held) begin
      fail($sformatf("window %0d cycles, but %0d + %0d held cycles", window, IDLE_CYCLES, n_held));
    end
    if (index == 0 && !row_255_stale()) fail("entries 1020 to 1023 not marked by the sweep");
    if (grants != 0 && n_grant * SLOT_TENTHS < window * 10 - 2 * SLOT_TENTHS) begin
      fail($sformatf("%0d grants in %0d cycles, below one a clk_slot cycle", n_grant, window));
    end
    if (packets != 0 && n_packet_in * (packet_gap > 6 ? packet_gap + 1 : 6) < window - 2 * packet_gap - 12) begin
      fail($sformatf("%0d packets in %0d cycles, below the rate asked", n_packet_in, window));
    end
    if (packets == 2 && n_drain + 1 < n_cache_packet) begin
      fail($sformatf("%0d drains for %0d packet writes", n_drain, n_cache_packet));
    end
    if (spacing > 0 && (n_burst + 1) * spacing < window) begin
      fail($sformatf("%0d burst starts in %0d cycles at spacing %0d", n_burst, window, spacing));
    end
    if (spacing > 0 && n_burst == 0) fail("no burst started");
    if (spacing > 0 && n_bound_burst == 0) fail("no burst bound to a slot");
    // A start beat in every cycle holds the context request in its wait
    // state (pst_ctrl CONTEXT_WAIT needs a cycle without a start), so only
    // spacings of 2 or more must read contexts.
    if (spacing > 1 && n_bound_context == 0) fail("bursts made no context read of the memory");
    if (int'(dut.u_pkt.packet_drops) != n_drop_start) fail("a packet was dropped");

    $display("event %2d q=%0d E0=%0d cycles=%0d held=%0d grants=%0d packets=%0d cache_packets=%0d contexts=%0d bound_contexts=%0d drains=%0d bursts=%0d bound_bursts=%0d",
             index, quarter, e0, window, n_held, n_grant, n_packet_in, n_cache_packet, n_context,
             n_bound_context, n_drain, n_burst, n_bound_burst);
    if (window > worst) begin
      worst = window;
      worst_event = index;
      worst_counts = '{n_grant, n_packet_in, n_context, n_bound_context, n_drain, n_burst,
                       n_bound_burst, n_held};
    end
  endtask

  initial begin
    void'($value$plusargs("spacing=%d", spacing));
    void'($value$plusargs("packets=%d", packets));
    void'($value$plusargs("packet_gap=%d", packet_gap));
    void'($value$plusargs("grants=%d", grants));
    void'($value$plusargs("events=%d", events));
    void'($value$plusargs("phase=%d", phase));
    $display("probe: spacing %0d, packets %0d, packet gap %0d, grants %0d, %0d events, phase %0d",
             spacing, packets, packet_gap, grants, events, phase);

    // reset: 100 cycles low with both clocks running
    rst_n = 1'b0;
    repeat (100) @(posedge clk_dsp);
    @(negedge clk_dsp);
    rst_n = 1'b1;
    repeat (20) @(negedge clk_dsp);

    for (int entry = 1020; entry < 1024; entry++) begin
      send_setup(8'h22, entry, {32'd0, OLD_T_LAST, 8'h55});
    end
    if (&dut.u_cache.entry_valid[1023:1020] !== 1'b1) fail("setup writes of row 255 did not land");

    load = 1'b1;
    for (int index = 0; index < events; index++) begin
      measure_event(index);
    end
    $display("RESULT spacing=%0d packets=%0d gap=%0d grants=%0d phase=%0d worst=%0d event=%0d grants_in=%0d packets_in=%0d contexts=%0d bound_contexts=%0d drains=%0d bursts=%0d bound_bursts=%0d held=%0d",
             spacing, packets, packet_gap, grants, phase, worst, worst_event, worst_counts[0], worst_counts[1],
             worst_counts[2], worst_counts[3], worst_counts[4], worst_counts[5], worst_counts[6],
             worst_counts[7]);
    $display("PROBE PASS");
    $finish;
  end

endmodule
