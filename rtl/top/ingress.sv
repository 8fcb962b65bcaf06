// Ingress on the west edge: pin register E0, the frame machine and the frame checks.
// The machine decides on the pin values at the edge where a beat is taken, so
// the registered ig_ready and snap_req already account for that beat: its
// one-bit registers take next values worked out from registered state for the
// three pin cases (no beat, a beat, a beat with ig_sof), and the pins only
// select among them. The beat index and the idle counter run one cycle behind,
// from E0's copy of ig_valid and the registered write and bind, and their
// present values and compares are rebuilt from registers. Beats of a requested
// frame go to E0 with their index and capture half, other beats are dropped,
// and bind, completion and abort reach the sequencer one cycle later as events.
module ingress
  import lpm_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         assert_rst_n,
  input  logic         ig_valid,
  input  logic         ig_sof,
  input  logic [BEAT_W-1:0] ig_data,
  output logic         ig_ready,
  output logic         snap_req,
  input  logic         frame_request,
  input  logic         capture_en,
  input  logic         blackout,
  input  logic         fill_half,
  input  logic [15:0]  frame_timeout,
  output logic         e0_valid,
  output logic [7:0]   e0_beat,
  output logic         e0_half,
  output logic [BEAT_W-1:0] e0_data,
  output logic         bind_event,
  output logic         done_event,
  output logic         abort_event,
  output logic         event_half,
  output logic         frame_owed,
  output logic         ingress_idle,
  output logic         frame_error,
  output logic [31:0]  err_count
);

  typedef enum logic [1:0] {
    IDLE    = 2'd0,
    WAIT    = 2'd1,
    FRAME   = 2'd2,
    DISCARD = 2'd3
  } state_t;

  // decisions of the frame machine for one cycle
  typedef struct packed {
    state_t state;
    logic   owed;
    logic   write;
    logic   start_frame;
    logic   done;
    logic   abort_frame;
    logic   drop;
    logic   request_out;
    logic   rerequest;
  } step_t;

  // next values of the one-bit registers that the pins reach
  typedef struct packed {
    state_t      state;
    logic        owed;
    logic        ready;
    logic        snap_req;
    logic        req_pending;
    logic        write;
    logic        start_frame;
    logic        done;
    logic        abort_frame;
    logic        drop;
    logic        event_half;
  } next_t;

  localparam next_t NEXT_RESET = '{state: DISCARD, default: 1'b0};

  // one-bit registers behind the pin select
  state_t       state_q;
  logic         owed_q;
  logic         ig_ready_q;
  logic         snap_req_q;
  logic         req_pending_q;
  logic         e0_valid_q;
  logic         bind_q;
  logic         done_q;
  logic         abort_q;
  logic         event_half_q;
  logic         frame_error_q;

  // E0: pin copies
  logic [BEAT_W-1:0] e0_data_q;
  logic         e0_ig_valid_q;
  logic [7:0]   e0_beat_q;
  logic         e0_half_q;

  // beat index, one cycle behind
  logic [7:0]   beat_lag_q;
  logic         beat_lag_254_q;
  logic         beat_lag_255_q;

  // idle counter, one cycle behind
  logic [15:0]  idle_lag_q;
  logic         idle_clear_beat_q;
  logic         idle_clear_none_q;
  logic         idle_step_none_q;
  logic         limit_beat_q;
  logic         limit_none_q;

  logic         timeout_on_q;
  logic [31:0]  err_count_q;

  logic [7:0]   beat_now;
  logic [15:0]  idle_now;
  logic         count_at_limit;
  logic         last_beat;
  logic         request_out;
  logic [15:0]  timeout_last;
  logic         idle_clear_beat;
  logic         idle_clear_none;
  logic         idle_step_none;
  logic [15:0]  idle_after_beat;
  logic [15:0]  idle_after_none;
  step_t        step_none;
  step_t        step_beat;
  step_t        step_start;
  next_t        next_none;
  next_t        next_beat;
  next_t        next_start;
  next_t        next;
  logic         take;
  logic         idle_offer;

  // one cycle of the frame machine; a beat is taken when beat_taken is set, and an
  // idle cycle is one with ig_ready high and no beat offered
  function automatic step_t frame_step(input state_t state, input logic owed, input logic beat_taken,
                                       input logic sof, input logic idle_cycle);
    step_t step;
    logic timeout_hit;
    logic drain_end;

    // With the timeout disabled, a drain with no frame owed ends at the first idle cycle.
    timeout_hit = idle_cycle && timeout_on_q && count_at_limit;
    drain_end = idle_cycle && (!timeout_on_q || count_at_limit);

    step.state = state;
    step.owed = owed;
    step.write = 1'b0;
    step.start_frame = 1'b0;
    step.done = 1'b0;
    step.abort_frame = 1'b0;
    step.drop = 1'b0;
    step.request_out = 1'b0;
    step.rerequest = 1'b0;

    unique case (state)
      IDLE: begin
        if (frame_request) begin
          step.request_out = 1'b1;
          step.state = WAIT;
        end
      end

      WAIT: begin
        if (beat_taken && sof && capture_en) begin
          step.start_frame = 1'b1;
          step.write = 1'b1;
          step.state = FRAME;
        end else if (beat_taken && sof) begin
          step.state = DISCARD;
          step.owed = 1'b0;
        end else if (beat_taken && capture_en) begin
          step.drop = 1'b1;
          step.rerequest = 1'b1;
          step.state = DISCARD;
          step.owed = 1'b1;
        end else if (timeout_hit) begin
          step.drop = 1'b1;
          step.rerequest = capture_en;
          step.state = DISCARD;
          step.owed = capture_en;
        end else if (!capture_en) begin
          step.state = DISCARD;
          step.owed = 1'b1;
        end
      end

      FRAME: begin
        if (!capture_en) begin
          step.abort_frame = 1'b1;
          step.state = DISCARD;
          step.owed = 1'b0;
        end else if (beat_taken && sof) begin
          step.drop = 1'b1;
          step.abort_frame = 1'b1;
          step.rerequest = 1'b1;
          step.state = DISCARD;
          step.owed = 1'b1;
        end else if (beat_taken) begin
          step.write = 1'b1;
          if (last_beat) begin
            step.done = 1'b1;
            step.state = IDLE;
          end
        end else if (timeout_hit) begin
          step.drop = 1'b1;
          step.abort_frame = 1'b1;
          step.rerequest = 1'b1;
          step.state = DISCARD;
          step.owed = 1'b1;
        end
      end

      DISCARD: begin
        if (owed) begin
          if (beat_taken && sof && capture_en) begin
            step.start_frame = 1'b1;
            step.write = 1'b1;
            step.state = FRAME;
            step.owed = 1'b0;
          end else if (beat_taken && sof) begin
            step.owed = 1'b0;
          end else if (timeout_hit) begin
            step.drop = 1'b1;
            step.rerequest = capture_en;
            step.owed = capture_en;
          end
        end else if (drain_end) begin
          step.state = IDLE;
        end
      end

      default: begin
        step.state = DISCARD;
        step.owed = 1'b0;
      end
    endcase
    return step;
  endfunction

  // next one-bit register values after one step
  function automatic next_t next_of(input step_t step);
    next_t after;
    logic req_any;

    // A request that follows the previous pulse at once is held back one
    // cycle, so that every request is a separate one-cycle pulse.
    req_any = step.request_out || step.rerequest || req_pending_q;

    after.state = step.state;
    after.owed = step.owed;
    after.ready = (step.state != IDLE) && !blackout;
    after.snap_req = req_any && !snap_req_q;
    after.req_pending = req_any && snap_req_q;
    after.write = step.write;
    after.start_frame = step.start_frame;
    after.done = step.done;
    after.abort_frame = step.abort_frame;
    after.drop = step.drop;
    after.event_half = step.start_frame ? fill_half : event_half_q;
    return after;
  endfunction

  // FRAME_TIMEOUT applies one cycle after its write: the enable is
  // registered, and the limit enters the compares worked out a cycle ahead.
  assign timeout_last = frame_timeout - 16'd1;

  always_ff @(posedge clk) begin
    timeout_on_q <= frame_timeout != 16'd0;
  end

  // Present beat index: the lagging index plus the registered write or bind.
  assign beat_now = bind_q ? 8'd1 : (e0_valid_q ? beat_lag_q + 8'd1 : beat_lag_q);
  assign last_beat = !bind_q && (e0_valid_q ? beat_lag_254_q : beat_lag_255_q);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_lag_q <= 8'd0;
      beat_lag_254_q <= 1'b0;
      beat_lag_255_q <= 1'b0;
    end else begin
      beat_lag_q <= beat_now;
      beat_lag_254_q <= beat_now == 8'd254;
      beat_lag_255_q <= beat_now == 8'd255;
    end
  end

  // Present idle count: the lagging count plus the registered update for the
  // ig_valid that E0 took. A request, a beat taken or a timeout clears it, and
  // an idle ready cycle counts.
  assign idle_now = e0_ig_valid_q ? (idle_clear_beat_q ? 16'd0 : idle_lag_q)
                  : (idle_clear_none_q ? 16'd0 : (idle_step_none_q ? idle_lag_q + 16'd1 : idle_lag_q));
  assign count_at_limit = e0_ig_valid_q ? limit_beat_q : limit_none_q;
  assign request_out = (state_q == IDLE) && frame_request;

  // next count for each value of ig_valid, and its compare one cycle ahead
  always_comb begin
    idle_clear_beat = !rst_n || request_out || ig_ready_q;
    idle_clear_none = !rst_n || request_out || (ig_ready_q && count_at_limit);
    idle_step_none = ig_ready_q;
    idle_after_beat = idle_clear_beat ? 16'd0 : idle_now;
    if (idle_clear_none) begin
      idle_after_none = 16'd0;
    end else if (idle_step_none) begin
      idle_after_none = idle_now + 16'd1;
    end else begin
      idle_after_none = idle_now;
    end
  end

  // E0's copy of ig_valid, and the idle counter; its reset acts through
  // the clear flags
  always_ff @(posedge clk) begin
    e0_ig_valid_q <= ig_valid;
    idle_lag_q <= idle_now;
    idle_clear_beat_q <= idle_clear_beat;
    idle_clear_none_q <= idle_clear_none;
    idle_step_none_q <= idle_step_none;
    limit_beat_q <= idle_after_beat >= timeout_last;
    limit_none_q <= idle_after_none >= timeout_last;
  end

  // The three pin cases, from registered state alone, with the reset folded
  // in, so that the pins' select is the last logic before the registers. The
  // functions read module signals, which always_comb follows and a
  // continuous assignment would not.
  always_comb begin
    step_none = frame_step(state_q, owed_q, 1'b0, 1'b0, ig_ready_q);
    step_beat = frame_step(state_q, owed_q, ig_ready_q, 1'b0, 1'b0);
    step_start = frame_step(state_q, owed_q, ig_ready_q, 1'b1, 1'b0);
    if (!rst_n) begin
      next_none = NEXT_RESET;
      next_beat = NEXT_RESET;
      next_start = NEXT_RESET;
    end else begin
      next_none = next_of(step_none);
      next_beat = next_of(step_beat);
      next_start = next_of(step_start);
    end

    // The unit's own reset comes two edges after the synchronizer's. Ready
    // and request drop at the first edge, so that no beat is taken after it.
    if (!assert_rst_n) begin
      next_none.ready = 1'b0;
      next_none.snap_req = 1'b0;
      next_beat.ready = 1'b0;
      next_beat.snap_req = 1'b0;
      next_start.ready = 1'b0;
      next_start.snap_req = 1'b0;
    end
  end

  // The pins arrive late in the cycle, so they only select.
  ingress_pin_sel #(
    .W ($bits(next_t))
  ) u_pin_sel (
    .ig_valid   (ig_valid),
    .ig_sof     (ig_sof),
    .next_none  (next_none),
    .next_beat  (next_beat),
    .next_start (next_start),
    .next       (next)
  );

  assign take = ig_valid && ig_ready_q;
  assign idle_offer = ig_ready_q && !ig_valid;

  // state, ready and request; their reset is in next
  always_ff @(posedge clk) begin
    state_q <= next.state;
    owed_q <= next.owed;
    ig_ready_q <= next.ready;
    snap_req_q <= next.snap_req;
    req_pending_q <= next.req_pending;
  end

  // E0 pin register
  always_ff @(posedge clk) begin
    e0_valid_q <= next.write;
  end

  always_ff @(posedge clk) begin
    e0_data_q <= ig_data;
    e0_beat_q <= (state_q == FRAME) ? beat_now : 8'd0;
    e0_half_q <= (state_q == FRAME) ? event_half_q : fill_half;
  end

  // events and errors; event_half_q also holds the bound half of the frame
  always_ff @(posedge clk) begin
    bind_q <= next.start_frame;
    done_q <= next.done;
    abort_q <= next.abort_frame;
    event_half_q <= next.event_half;
    frame_error_q <= next.drop;
  end

  // The error count follows the registered drop, one cycle after the beat.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      err_count_q <= 32'd0;
    end else if (frame_error_q && (err_count_q != 32'hFFFF_FFFF)) begin
      err_count_q <= err_count_q + 32'd1;
    end
  end

  assign ig_ready = ig_ready_q;
  assign snap_req = snap_req_q;
  assign e0_valid = e0_valid_q;
  assign e0_beat = e0_beat_q;
  assign e0_half = e0_half_q;
  assign e0_data = e0_data_q;
  assign bind_event = bind_q;
  assign done_event = done_q;
  assign abort_event = abort_q;
  assign event_half = event_half_q;
  assign frame_owed = (state_q == WAIT) || ((state_q == DISCARD) && owed_q);
  assign ingress_idle = state_q == IDLE;
  assign frame_error = frame_error_q;
  assign err_count = err_count_q;

  // The checks arm at the first reset: before it every register holds an
  // arbitrary value, as in a gate-level run from a random start.
  bit checks_armed;

  initial checks_armed = 1'b0;

  always @(posedge clk) begin
    if (rst_n !== 1'b1) begin
      checks_armed <= 1'b1;
    end
  end

  // pins to E0
  a_pin_to_e0: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_armed)
    (take && next.write) |=> e0_valid_q && (e0_data_q == $past(ig_data))
      && (e0_beat_q == ($past(next.start_frame) ? 8'd0 : $past(beat_now))));

  a_blackout_ready: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_armed)
    blackout |=> !ig_ready_q);

  a_request_pulse: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_armed)
    snap_req_q |=> !snap_req_q);

  // the compares worked out a cycle ahead equal those of the present counts
  a_last_beat: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_armed)
    last_beat == (beat_now == 8'd255));

  a_count_at_limit: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_armed)
    count_at_limit == (idle_now >= $past(timeout_last)));

  // the present counts follow their rules: a write or bind moves the index,
  // an idle ready cycle counts, a beat taken or a request clears
  a_beat_step: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_armed)
    $past(rst_n) |-> beat_now == ($past(next.start_frame) ? 8'd1 : ($past(next.write) ? $past(beat_now) + 8'd1 : $past(beat_now))));

  a_idle_step: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_armed)
    $past(rst_n) |-> idle_now == (($past(take) || $past(request_out) || ($past(idle_offer) && $past(count_at_limit))) ? 16'd0
                     : ($past(idle_offer) ? $past(idle_now) + 16'd1 : $past(idle_now))));

endmodule
