// Burst sequencer
module pst_ctrl (
  input  logic         clk,
  input  logic         rst,
  input  logic         event_valid,
  input  logic         event_grant,
  input  logic         event_start,
  input  logic [9:0]   event_source,
  input  logic [23:0]  event_time,
  input  logic         grant_wake,
  input  logic         tap_wake,
  input  logic         burst_start,
  input  logic         preamble_beat,
  input  logic         preamble_end,
  input  logic [8:0]   preamble_length,
  input  logic [4:0]   mu_first_setting,
  input  logic [4:0]   mu_next_setting,
  input  logic [3:0]   block_log2_setting,
  input  logic [3:0]   passes_setting,
  input  logic [3:0]   quality_shift_setting,
  input  logic [31:0]  ref_seed_setting,
  input  logic [15:0]  ref_taps_setting,
  input  logic [15:0]  ref_amp_setting,
  input  logic [47:0]  s_ref_setting,
  output logic [15:0]  slot_drops,
  output logic [15:0]  unbound,
  output logic         context_request,
  output logic [9:0]   context_source,
  output logic [23:0]  context_time,
  output logic         context_default,
  input  logic         context_accept,
  input  logic         context_valid,
  input  logic [63:0]  context_u_last,
  input  logic [63:0]  context_d,
  input  logic [63:0]  context_u_raw,
  input  logic [63:0]  context_u_ext,
  input  logic [22:0]  context_age,
  input  logic         context_entry_valid,
  output logic [63:0]  burst_u_last,
  output logic [63:0]  burst_d,
  output logic [63:0]  burst_u_raw,
  output logic [63:0]  burst_u_ext,
  output logic [22:0]  burst_age,
  output logic         burst_entry_valid,
  output logic [9:0]   burst_source,
  output logic [23:0]  burst_time,
  input  logic         cache_busy,
  input  logic         cache_wake,
  input  logic         writeback_request,
  input  logic         writeback_accept,
  output logic         writeback_start,
  output logic         stokes_solve,
  output logic         stokes_abort,
  output logic [47:0]  stokes_s_ref,
  input  logic         stokes_done,
  input  logic [63:0]  stokes_w0,
  input  logic         stokes_busy,
  output logic         loop_start,
  output logic         loop_cut,
  output logic [63:0]  loop_w0,
  output logic [8:0]   loop_preamble_beats,
  output logic [3:0]   loop_passes,
  output logic [3:0]   loop_block_log2,
  output logic [4:0]   loop_mu_first,
  output logic [4:0]   loop_mu_next,
  output logic [3:0]   loop_quality_shift,
  output logic [31:0]  loop_ref_seed,
  output logic [15:0]  loop_ref_taps,
  output logic [15:0]  loop_ref_amp,
  input  logic         loop_done,
  input  logic         loop_done_refined,
  input  logic         loop_busy,
  input  logic         tbuf_busy,
  output logic         coarse_valid,
  output logic         refined_valid,
  output logic         tbuf_enable,
  output logic         stokes_enable,
  output logic         loop_enable,
  output logic         cache_enable
);

  import pst_pkg::*;

  // pst_lms reads its first symbol this many cycles after start
  localparam int LOOP_LEAD = 1;
  localparam int START_OFFSET = L_START - LOOP_LEAD;
  localparam logic [9:0] ARM_COUNT = 10'(START_OFFSET - 2);

  typedef enum logic [2:0] {
    CONTEXT_IDLE,
    CONTEXT_WAIT,
    CONTEXT_REQUEST,
    CONTEXT_PENDING,
    CONTEXT_READY
  } context_state_t;

  typedef enum logic [1:0] {
    SOLVE_IDLE,
    SOLVE_WAKE,
    SOLVE_RUN,
    SOLVE_DONE
  } solve_state_t;

  context_state_t context_state;
  solve_state_t   solve_state;
  logic           context_stale;
  logic           context_finish;
  logic           capture;
  logic           bind_bound;
  logic [9:0]     bind_source;
  logic [23:0]    bind_time;
  logic           burst_bound;
  logic           preamble_done;
  logic           solve_ready;
  logic [9:0]     since_beat;
  logic           arm;
  logic           loop_armed;
  logic           loop_started;
  logic           loop_active;
  logic           writeback_pending;
  logic [4:0]     mu_first;
  logic [4:0]     mu_next;
  logic [3:0]     block_log2;
  logic [3:0]     passes;
  logic [3:0]     quality_shift;
  logic [31:0]    ref_seed;
  logic [15:0]    ref_taps;
  logic [15:0]    ref_amp;
  logic           loop_wake;

  // Slots
  pst_ctrl_slots u_slots (
    .clk          (clk),
    .rst          (rst),
    .event_grant  (event_grant),
    .event_start  (event_start),
    .event_source (event_source),
    .event_time   (event_time),
    .burst_start  (burst_start),
    .bind_bound   (bind_bound),
    .bind_source  (bind_source),
    .bind_time    (bind_time),
    .slot_drops   (slot_drops),
    .unbound      (unbound)
  );

  // Sample burst settings
  always_ff @(posedge clk) begin
    if (burst_start) begin
      mu_first <= mu_first_setting;
      mu_next <= mu_next_setting;
      block_log2 <= block_log2_setting;
      passes <= passes_setting;
      quality_shift <= quality_shift_setting;
      ref_seed <= ref_seed_setting;
      ref_taps <= ref_taps_setting;
      ref_amp <= ref_amp_setting;
      stokes_s_ref <= s_ref_setting;
    end
  end

  // Read the context after the previous write-back
  assign context_finish = context_valid & ((context_state == CONTEXT_REQUEST) | (context_state == CONTEXT_PENDING));
  assign capture = context_finish & ~context_stale & ~burst_start;

  // The request is a register kept equal to the REQUEST state, so that the
  // cache's arbitration and valid-bit lookup start from a flop.
  always_ff @(posedge clk) begin
    if (rst) begin
      context_state <= CONTEXT_IDLE;
      context_request <= 1'b0;
      context_stale <= 1'b0;
    end else begin
      case (context_state)
        CONTEXT_IDLE: begin
          if (burst_start) begin
            context_state <= CONTEXT_WAIT;
          end
        end
        CONTEXT_WAIT: begin
          if (~burst_start & ~loop_active & ~writeback_pending) begin
            context_state <= CONTEXT_REQUEST;
            context_request <= 1'b1;
          end
        end
        CONTEXT_REQUEST,
        CONTEXT_PENDING: begin
          if (context_finish) begin
            context_state <= capture ? CONTEXT_READY : CONTEXT_WAIT;
            context_request <= 1'b0;
            context_stale <= 1'b0;
          end else begin
            if (context_accept) begin
              context_state <= CONTEXT_PENDING;
              context_request <= 1'b0;
            end
            if (burst_start) begin
              context_stale <= 1'b1;
            end
          end
        end
        default: begin
          if (burst_start) begin
            context_state <= CONTEXT_WAIT;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (context_state == CONTEXT_WAIT) begin
      context_source <= bind_source;
      context_time <= bind_time;
      context_default <= ~bind_bound;
    end
  end

  // Hold the burst context
  always_ff @(posedge clk) begin
    if (capture) begin
      burst_u_last <= context_u_last;
      burst_d <= context_d;
      burst_u_raw <= context_u_raw;
      burst_u_ext <= context_u_ext;
      burst_age <= context_age;
      burst_entry_valid <= context_entry_valid;
      burst_source <= context_source;
      burst_time <= context_time;
      burst_bound <= ~context_default;
    end
  end

  // Track the preamble
  always_ff @(posedge clk) begin
    if (rst) begin
      preamble_done <= 1'b0;
    end else if (burst_start) begin
      preamble_done <= preamble_end;
    end else if (preamble_end) begin
      preamble_done <= 1'b1;
    end
  end

  // Solve once the preamble and context are in
  assign solve_ready = (solve_state == SOLVE_IDLE) & (context_state == CONTEXT_READY) & preamble_done & ~burst_start;
  assign stokes_solve = (solve_state == SOLVE_WAKE) & ~burst_start;
  assign stokes_abort = (solve_state == SOLVE_RUN) & ~stokes_done & burst_start;
  assign coarse_valid = (solve_state == SOLVE_RUN) & stokes_done & ~burst_start;

  always_ff @(posedge clk) begin
    if (rst | burst_start) begin
      solve_state <= SOLVE_IDLE;
    end else begin
      case (solve_state)
        SOLVE_IDLE: begin
          if (solve_ready) begin
            solve_state <= SOLVE_WAKE;
          end
        end
        SOLVE_WAKE: solve_state <= SOLVE_RUN;
        SOLVE_RUN: begin
          if (stokes_done) begin
            solve_state <= SOLVE_DONE;
          end
        end
        default: begin
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (coarse_valid) begin
      loop_w0 <= stokes_w0;
    end
  end

  // Count cycles since the last preamble beat
  always_ff @(posedge clk) begin
    if (rst | preamble_beat) begin
      since_beat <= 10'd0;
    end else if (since_beat != ARM_COUNT) begin
      since_beat <= since_beat + 10'd1;
    end
  end

  // Start the loop L_START cycles after the last beat
  assign arm = (since_beat == ARM_COUNT) & ~preamble_beat & preamble_done & (solve_state == SOLVE_DONE) & ~loop_started & ~loop_armed & ~burst_start;
  assign loop_start = loop_armed & ~burst_start;
  assign loop_cut = loop_active & ~loop_done & burst_start;

  always_ff @(posedge clk) begin
    if (rst | burst_start) begin
      loop_armed <= 1'b0;
      loop_started <= 1'b0;
    end else begin
      loop_armed <= arm;
      if (loop_armed) begin
        loop_started <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      loop_active <= 1'b0;
    end else if (loop_start) begin
      loop_active <= 1'b1;
    end else if (loop_done) begin
      loop_active <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (arm) begin
      loop_preamble_beats <= preamble_length;
      loop_passes <= passes;
      loop_block_log2 <= block_log2;
      loop_mu_first <= mu_first;
      loop_mu_next <= mu_next;
      loop_quality_shift <= quality_shift;
      loop_ref_seed <= ref_seed;
      loop_ref_taps <= ref_taps;
      loop_ref_amp <= ref_amp;
    end
  end

  // Finish the burst
  assign refined_valid = loop_done & loop_done_refined;
  assign writeback_start = refined_valid & burst_bound;

  always_ff @(posedge clk) begin
    if (rst) begin
      writeback_pending <= 1'b0;
    end else if (writeback_start) begin
      writeback_pending <= 1'b1;
    end else if (writeback_request & writeback_accept) begin
      writeback_pending <= 1'b0;
    end
  end

  // Root gate enables, a cycle ahead
  assign loop_wake = arm | loop_armed | loop_active | loop_busy;

  always_ff @(posedge clk) begin
    if (rst) begin
      tbuf_enable <= 1'b1;
      stokes_enable <= 1'b1;
      loop_enable <= 1'b1;
      cache_enable <= 1'b1;
    end else begin
      tbuf_enable <= tap_wake | tbuf_busy | loop_wake;
      stokes_enable <= tap_wake | stokes_busy | burst_start | preamble_beat | solve_ready | (solve_state == SOLVE_WAKE) | (solve_state == SOLVE_RUN);
      loop_enable <= loop_wake;
      cache_enable <= grant_wake | event_valid | cache_wake | cache_busy;
    end
  end

endmodule
