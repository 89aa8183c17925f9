// Jones cache unit bench
module tb_cache;

  localparam int DEPTH = 1 << 14;
  localparam int GRANT_LATENCY = 11;
  localparam int CONTEXT_LATENCY = 11;
  localparam int PACKET_LATENCY = 2;
  localparam int WAIT_LIMIT = 4000;

  // commands
  localparam logic [7:0] OP_GRANT = 8'd1;
  localparam logic [7:0] OP_CONTEXT = 8'd2;
  localparam logic [7:0] OP_WRITEBACK = 8'd3;
  localparam logic [7:0] OP_PACKET_READ = 8'd4;
  localparam logic [7:0] OP_PACKET_WRITE = 8'd5;
  localparam logic [7:0] OP_QUARTER = 8'd6;
  localparam logic [7:0] OP_IDLE = 8'd7;
  localparam logic [7:0] OP_RESET = 8'd8;
  localparam logic [7:0] OP_WAIT = 8'd9;
  localparam logic [7:0] OP_CASE = 8'd10;
  localparam logic [7:0] OP_END = 8'd11;
  localparam logic [7:0] OP_SCALE = 8'd12;
  localparam logic [7:0] OP_COVER = 8'd13;

  logic clk_free = 1'b0;
  logic gate_enable = 1'b1;
  logic gate_latch = 1'b1;
  logic clk;
  logic rst = 1'b1;

  always #5 clk_free = ~clk_free;

  // root clock gate: enable register, latch, and gate
  always @(negedge clk_free) begin
    gate_latch <= gate_enable;
  end

  assign clk = clk_free & gate_latch;

  // ports
  logic [3:0]  drift_scale = 4'd4;
  logic        grant_valid = 1'b0;
  logic [9:0]  grant_source = '0;
  logic [23:0] grant_time = '0;
  logic        context_request = 1'b0;
  logic [9:0]  context_source = '0;
  logic [23:0] context_time = '0;
  logic        context_default = 1'b0;
  logic        context_accept;
  logic        writeback_request = 1'b0;
  logic [9:0]  writeback_source = '0;
  logic [63:0] writeback_u = '0;
  logic [63:0] writeback_d = '0;
  logic [31:0] writeback_tq = '0;
  logic        writeback_accept;
  logic        packet_request = 1'b0;
  logic        packet_write = 1'b0;
  logic [1:0]  packet_field = '0;
  logic [9:0]  packet_entry = '0;
  logic [63:0] packet_data = '0;
  logic        packet_accept;
  logic        packet_done;
  logic [63:0] packet_read_data;
  logic        packet_read_valid_bit;
  logic        packet_read_stale_bit;
  logic        quarter_event = 1'b0;
  logic [1:0]  quarter = '0;
  logic        grant_result_valid;
  logic [9:0]  grant_result_source;
  logic [63:0] grant_result_matrix;
  logic        context_valid;
  logic [63:0] context_u_last;
  logic [63:0] context_d;
  logic [63:0] context_u_raw;
  logic [63:0] context_u_ext;
  logic [31:0] context_tq;
  logic [22:0] context_age;
  logic        context_entry_valid;
  logic        busy;
  logic        wake;

  pst_cache dut (
    .clk                   (clk),
    .clk_free              (clk_free),
    .rst                   (rst),
    .scan_en               (1'b0),
    .clock_enable          (gate_enable),
    .drift_scale           (drift_scale),
    .grant_valid           (grant_valid),
    .grant_source          (grant_source),
    .grant_time            (grant_time),
    .context_request       (context_request),
    .context_source        (context_source),
    .context_time          (context_time),
    .context_default       (context_default),
    .context_accept        (context_accept),
    .writeback_request     (writeback_request),
    .writeback_source      (writeback_source),
    .writeback_u           (writeback_u),
    .writeback_d           (writeback_d),
    .writeback_tq          (writeback_tq),
    .writeback_accept      (writeback_accept),
    .packet_request        (packet_request),
    .packet_write          (packet_write),
    .packet_field          (packet_field),
    .packet_entry          (packet_entry),
    .packet_data           (packet_data),
    .packet_accept         (packet_accept),
    .packet_done           (packet_done),
    .packet_read_data      (packet_read_data),
    .packet_read_valid_bit (packet_read_valid_bit),
    .packet_read_stale_bit (packet_read_stale_bit),
    .quarter_event         (quarter_event),
    .quarter               (quarter),
    .grant_result_valid    (grant_result_valid),
    .grant_result_source   (grant_result_source),
    .grant_result_matrix   (grant_result_matrix),
    .context_valid         (context_valid),
    .context_u_last        (context_u_last),
    .context_d             (context_d),
    .context_u_raw         (context_u_raw),
    .context_u_ext         (context_u_ext),
    .context_tq            (context_tq),
    .context_age           (context_age),
    .context_entry_valid   (context_entry_valid),
    .busy                  (busy),
    .wake                  (wake)
  );

  // command records, 12 words of 64 bits
  logic [767:0] commands [DEPTH];
  int command_count;

  typedef struct {
    int          due;
    logic [9:0]  source;
    logic [63:0] matrix;
    logic [63:0] u_last;
    logic [63:0] d;
    logic [63:0] u_raw;
    logic [31:0] tq;
    logic        valid;
    logic        stale;
    logic [22:0] age;
  } expected_t;

  expected_t grants [$];
  expected_t contexts [$];
  expected_t packets [$];
  logic [767:0] context_waiting;
  logic [767:0] packet_waiting;

  // coverage of hazards the cases aim at
  int cover_grant_forward;
  int cover_context_forward;
  int cover_scrub_buffered;
  int cover_clear_beats_mark;
  int cover_load_beside_mark;
  int cover_accept_waits_for_edge;
  int cover_first_after_reset;
  logic reset_before = 1'b1;

  // case bookkeeping
  int errors;
  int case_errors;
  int case_failures;
  int case_count;
  string case_name;
  int cycle;

  function automatic string name_of(logic [127:0] text);
    string name;
    name = "";
    for (int i = 0; i < 16; i++) begin
      if (text[8*i +: 8] != 8'd0) begin
        name = {name, string'(text[8*i +: 8])};
      end
    end
    return name;
  endfunction

  function automatic expected_t expected_of(logic [767:0] command, int due);
    expected_t item;
    item.due = due;
    item.source = command[25:16];
    item.matrix = command[5*64 +: 64];
    item.u_last = command[6*64 +: 64];
    item.d = command[7*64 +: 64];
    item.u_raw = command[8*64 +: 64];
    item.tq = command[9*64 +: 32];
    item.valid = command[9*64+32];
    item.stale = command[9*64+33];
    item.age = command[9*64+40 +: 23];
    return item;
  endfunction

  task automatic fail(string message);
    if (case_errors < 6) begin
      $display("  cycle %0d: %s", cycle, message);
    end
    case_errors++;
    errors++;
  endtask

  task automatic close_case();
    if (case_name != "") begin
      if (case_errors == 0) begin
        $display("PASS %s", case_name);
      end else begin
        $display("FAIL %s (%0d mismatches)", case_name, case_errors);
        case_failures++;
      end
    end
    case_errors = 0;
  endtask

  // interpreter state
  int ip = 1;
  int hold = 0;
  int waited = 0;
  int stalled = 0;
  logic finished = 1'b0;
  logic immediate_context = 1'b0;
  logic immediate_writeback = 1'b0;
  logic immediate_packet = 1'b0;

  initial begin
    string path;
    if (!$value$plusargs("vectors=%s", path)) begin
      $display("FAIL cache_bench: no +vectors= file");
      $finish;
    end
    $readmemh(path, commands);
    command_count = int'(commands[0][31:0]);
    if (command_count == 0 || command_count >= DEPTH) begin
      $display("FAIL cache_bench: bad command count %0d", command_count);
      $finish;
    end
    $display("cache_bench: %0d commands", command_count);
  end

  always @(posedge clk_free) begin
    logic next_grant;
    logic next_quarter;
    logic issue;
    logic outstanding;

    cycle <= cycle + 1;

    // accepts only in cycles that end with a clock edge
    if ((context_accept | writeback_accept | packet_accept) && !gate_enable) begin
      fail("accept without a clock edge");
    end
    if ((context_request | writeback_request | packet_request) && !gate_enable) begin
      cover_accept_waits_for_edge++;
    end

    // coverage probes
    reset_before <= rst;
    if (reset_before && !rst && (grant_valid || packet_accept)) begin
      cover_first_after_reset++;
    end
    if (dut.g2_valid && |dut.g2_hit && dut.g2_entry_valid && gate_enable) begin
      if (dut.g2_context) begin
        cover_context_forward++;
      end else begin
        cover_grant_forward++;
      end
    end
    for (int b = 0; b < 4; b++) begin
      if (dut.g2_scrub && dut.buffer_full && dut.buffer_mask[2] && dut.buffer_source == {dut.g2_scrub_row, 2'(b)} && gate_enable) begin
        cover_scrub_buffered++;
      end
    end
    if (dut.load && dut.scrub_mark[dut.load_source[1:0]] && dut.g2_scrub_row == dut.load_source[9:2]) begin
      cover_clear_beats_mark++;
    end
    if (dut.load && dut.g2_scrub && gate_enable && dut.g2_scrub_row[7:3] != dut.load_source[9:5]
        && dut.entry_stale[{dut.g2_scrub_row[7:3], dut.load_source[4:0]}]) begin
      cover_load_beside_mark++;
    end

    // grant results; outputs mean nothing while the cache is in reset
    if (grant_result_valid && !rst) begin
      if (grants.size() == 0) begin
        fail("unexpected grant result");
      end else begin
        expected_t item;
        item = grants.pop_front();
        if (item.due != cycle) begin
          fail($sformatf("grant %0d after %0d cycles, expected %0d", item.source, cycle - item.due + GRANT_LATENCY, GRANT_LATENCY));
        end
        if (grant_result_source != item.source || grant_result_matrix != item.matrix) begin
          fail($sformatf("grant %0d: %h, expected %0d %h", grant_result_source, grant_result_matrix, item.source, item.matrix));
        end
      end
    end
    if (grants.size() != 0 && grants[0].due < cycle) begin
      fail($sformatf("grant %0d result missing", grants[0].source));
      void'(grants.pop_front());
    end

    // context results
    if (context_valid && !rst) begin
      if (contexts.size() == 0) begin
        fail("unexpected context result");
      end else begin
        expected_t item;
        item = contexts.pop_front();
        if (item.due != cycle) begin
          fail($sformatf("context %0d after %0d cycles", item.source, cycle - item.due + CONTEXT_LATENCY));
        end
        if (context_u_ext != item.matrix || context_u_last != item.u_last || context_d != item.d
            || context_u_raw != item.u_raw || context_tq != item.tq || context_entry_valid != item.valid
            || context_age != item.age) begin
          fail($sformatf("context %0d: ext %h last %h d %h raw %h tq %h valid %b age %h", item.source,
                         context_u_ext, context_u_last, context_d, context_u_raw, context_tq, context_entry_valid, context_age));
          fail($sformatf("  expected ext %h last %h d %h raw %h tq %h valid %b age %h",
                         item.matrix, item.u_last, item.d, item.u_raw, item.tq, item.valid, item.age));
        end
      end
    end
    if (contexts.size() != 0 && contexts[0].due < cycle) begin
      fail($sformatf("context %0d result missing", contexts[0].source));
      void'(contexts.pop_front());
    end

    // packet replies
    if (packet_done && !rst) begin
      if (packets.size() == 0) begin
        fail("unexpected packet reply");
      end else begin
        expected_t item;
        item = packets.pop_front();
        if (item.due != cycle) begin
          fail($sformatf("packet %0d after %0d cycles", item.source, cycle - item.due + PACKET_LATENCY));
        end
        if (packet_read_data != item.matrix || packet_read_valid_bit != item.valid || packet_read_stale_bit != item.stale) begin
          fail($sformatf("packet %0d: %h valid %b stale %b, expected %h valid %b stale %b", item.source,
                         packet_read_data, packet_read_valid_bit, packet_read_stale_bit, item.matrix, item.valid, item.stale));
        end
      end
    end
    if (packets.size() != 0 && packets[0].due < cycle) begin
      fail($sformatf("packet %0d reply missing", packets[0].source));
      void'(packets.pop_front());
    end

    // handshakes
    if (context_request && context_accept) begin
      contexts.push_back(expected_of(context_waiting, cycle + CONTEXT_LATENCY));
      context_request <= 1'b0;
    end else if (context_request && immediate_context) begin
      fail("context not accepted in its cycle");
    end
    if (writeback_request && writeback_accept) begin
      writeback_request <= 1'b0;
    end else if (writeback_request && immediate_writeback) begin
      fail("write-back not accepted in its cycle");
    end
    if (packet_request && packet_accept) begin
      packets.push_back(expected_of(packet_waiting, cycle + PACKET_LATENCY));
      packet_request <= 1'b0;
    end else if (packet_request && immediate_packet) begin
      fail("packet not accepted in its cycle");
    end
    immediate_context <= 1'b0;
    immediate_writeback <= 1'b0;
    immediate_packet <= 1'b0;

    // issue the commands of the next cycle; a held request blocks until accepted
    next_grant = 1'b0;
    next_quarter = 1'b0;
    outstanding = (context_request && !context_accept) || (writeback_request && !writeback_accept)
                  || (packet_request && !packet_accept);
    issue = !finished;
    if (!outstanding) begin
      stalled = 0;
    end
    if (hold > 0) begin
      hold--;
      issue = 1'b0;
    end else if (outstanding) begin
      issue = 1'b0;
      // A request that is never accepted would hang the bench, so end it here.
      stalled++;
      if (stalled > WAIT_LIMIT) begin
        fail("request never accepted");
        close_case();
        $display("FAIL cache_bench: request held for %0d cycles", WAIT_LIMIT);
        $finish;
      end
    end else if (rst && commands[ip-1][7:0] == OP_RESET) begin
      rst <= 1'b0;
    end
    while (issue) begin
      logic [767:0] command;
      logic immediate;
      command = commands[ip];
      immediate = command[9];
      // commands flagged together share the next cycle
      issue = command[8];
      case (command[7:0])
        OP_GRANT: begin
          next_grant = 1'b1;
          grant_source <= command[25:16];
          grant_time <= command[64 +: 24];
          grants.push_back(expected_of(command, cycle + 1 + GRANT_LATENCY));
        end
        OP_CONTEXT: begin
          context_request <= 1'b1;
          context_source <= command[25:16];
          context_time <= command[64 +: 24];
          context_default <= command[28];
          context_waiting <= command;
          immediate_context <= immediate;
        end
        OP_WRITEBACK: begin
          writeback_request <= 1'b1;
          writeback_source <= command[25:16];
          writeback_u <= command[2*64 +: 64];
          writeback_d <= command[3*64 +: 64];
          writeback_tq <= command[4*64 +: 32];
          immediate_writeback <= immediate;
        end
        OP_PACKET_READ, OP_PACKET_WRITE: begin
          packet_request <= 1'b1;
          packet_write <= command[7:0] == OP_PACKET_WRITE;
          packet_field <= command[27:26];
          packet_entry <= command[25:16];
          packet_data <= command[2*64 +: 64];
          packet_waiting <= command;
          immediate_packet <= immediate;
        end
        OP_QUARTER: begin
          next_quarter = 1'b1;
          quarter <= command[31:30];
        end
        OP_IDLE: begin
          hold = int'(command[63:32]) - 1;
        end
        OP_RESET: begin
          rst <= 1'b1;
          hold = int'(command[63:32]) - 1;
        end
        OP_SCALE: begin
          drift_scale <= command[4*64+32 +: 4];
        end
        OP_WAIT: begin
          // every handshake and result done, then busy low
          if (grants.size() != 0 || contexts.size() != 0 || packets.size() != 0 || busy || grant_valid || quarter_event) begin
            waited++;
            if (waited > WAIT_LIMIT) begin
              fail("busy never dropped");
              waited = 0;
            end else begin
              ip--;
            end
          end else begin
            waited = 0;
          end
        end
        OP_COVER: begin
          int count;
          case (int'(command[63:32]))
            0: count = cover_grant_forward;
            1: count = cover_context_forward;
            2: count = cover_scrub_buffered;
            3: count = cover_clear_beats_mark;
            4: count = cover_accept_waits_for_edge;
            5: count = cover_first_after_reset;
            default: count = cover_load_beside_mark;
          endcase
          $display("  cover %s: %0d", name_of(command[10*64 +: 128]), count);
          if (count == 0) begin
            fail($sformatf("%s never happened", name_of(command[10*64 +: 128])));
          end
        end
        OP_CASE: begin
          close_case();
          case_name = name_of(command[10*64 +: 128]);
          case_count++;
          $display("case %s", case_name);
        end
        OP_END: begin
          close_case();
          finished = 1'b1;
          issue = 1'b0;
          $display("cache_bench: %0d cases, %0d failed, %0d mismatches", case_count, case_failures, errors);
          if (case_failures == 0 && errors == 0) begin
            $display("PASS cache_bench");
          end else begin
            $display("FAIL cache_bench");
          end
          $finish;
        end
        default: begin
          $display("FAIL cache_bench: unknown command %0d at %0d", command[7:0], ip);
          $finish;
        end
      endcase
      ip++;
    end

    grant_valid <= next_grant;
    quarter_event <= next_quarter;
    // the enable register sees a grant or quarter event one cycle ahead, as from the synchroniser
    gate_enable <= rst | busy | wake | next_grant | next_quarter;
  end

endmodule
