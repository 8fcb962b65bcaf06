// Ingress on the west edge: pin register E0, the frame machine and the frame checks.
// The machine decides on the pin values at the edge where a beat is taken, so
// the registered ig_ready and snap_req already account for that beat. Beats of
// a requested frame go to E0 with their index and capture half; every other
// beat is taken and dropped. Bind, completion and abort of a frame are passed
// to the sequencer one cycle later as events.
module ingress
  import lpm_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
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

  state_t       state_q;
  state_t       state_next;
  logic         owed_q;
  logic         owed_next;
  logic         ig_ready_q;
  logic         snap_req_q;
  logic         req_pending_q;
  logic [7:0]   beat_q;
  logic         frame_half_q;
  logic [15:0]  idle_count_q;
  logic         e0_valid_q;
  logic [7:0]   e0_beat_q;
  logic         e0_half_q;
  logic [BEAT_W-1:0] e0_data_q;
  logic         bind_q;
  logic         done_q;
  logic         abort_q;
  logic         event_half_q;
  logic         frame_error_q;
  logic [31:0]  err_count_q;

  logic         take;
  logic         idle_cycle;
  logic         timeout_on;
  logic [15:0]  timeout_last;
  logic         count_at_limit;
  logic         timeout_hit;
  logic         drain_end;
  logic         last_beat;
  logic         write;
  logic         start_frame;
  logic         done;
  logic         abort;
  logic         drop;
  logic         request_out;
  logic         rerequest;
  logic         req_any;

  // beat and timeout
  assign take = ig_valid && ig_ready_q;
  assign idle_cycle = ig_ready_q && !ig_valid;
  assign timeout_on = frame_timeout != 16'd0;
  assign timeout_last = frame_timeout - 16'd1;
  assign count_at_limit = idle_count_q >= timeout_last;
  assign timeout_hit = idle_cycle && timeout_on && count_at_limit;
  assign last_beat = beat_q == 8'd255;

  // With the timeout disabled, a drain with no frame owed ends at the first idle cycle.
  assign drain_end = idle_cycle && (!timeout_on || count_at_limit);

  // frame machine
  always_comb begin
    state_next = state_q;
    owed_next = owed_q;
    write = 1'b0;
    start_frame = 1'b0;
    done = 1'b0;
    abort = 1'b0;
    drop = 1'b0;
    request_out = 1'b0;
    rerequest = 1'b0;

    unique case (state_q)
      IDLE: begin
        if (frame_request) begin
          request_out = 1'b1;
          state_next = WAIT;
        end
      end

      WAIT: begin
        if (take && ig_sof && capture_en) begin
          start_frame = 1'b1;
          write = 1'b1;
          state_next = FRAME;
        end else if (take && ig_sof) begin
          state_next = DISCARD;
          owed_next = 1'b0;
        end else if (take && capture_en) begin
          drop = 1'b1;
          rerequest = 1'b1;
          state_next = DISCARD;
          owed_next = 1'b1;
        end else if (timeout_hit) begin
          drop = 1'b1;
          rerequest = capture_en;
          state_next = DISCARD;
          owed_next = capture_en;
        end else if (!capture_en) begin
          state_next = DISCARD;
          owed_next = 1'b1;
        end
      end

      FRAME: begin
        if (!capture_en) begin
          abort = 1'b1;
          state_next = DISCARD;
          owed_next = 1'b0;
        end else if (take && ig_sof) begin
          drop = 1'b1;
          abort = 1'b1;
          rerequest = 1'b1;
          state_next = DISCARD;
          owed_next = 1'b1;
        end else if (take) begin
          write = 1'b1;
          if (last_beat) begin
            done = 1'b1;
            state_next = IDLE;
          end
        end else if (timeout_hit) begin
          drop = 1'b1;
          abort = 1'b1;
          rerequest = 1'b1;
          state_next = DISCARD;
          owed_next = 1'b1;
        end
      end

      DISCARD: begin
        if (owed_q) begin
          if (take && ig_sof && capture_en) begin
            start_frame = 1'b1;
            write = 1'b1;
            state_next = FRAME;
            owed_next = 1'b0;
          end else if (take && ig_sof) begin
            owed_next = 1'b0;
          end else if (timeout_hit) begin
            drop = 1'b1;
            rerequest = capture_en;
            owed_next = capture_en;
          end
        end else if (drain_end) begin
          state_next = IDLE;
        end
      end

      default: begin
        state_next = DISCARD;
        owed_next = 1'b0;
      end
    endcase
  end

  // A request that follows the previous pulse at once is held back one
  // cycle, so that every request is a separate one-cycle pulse.
  assign req_any = request_out || rerequest || req_pending_q;

  // state, ready and request
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_q <= DISCARD;
      owed_q <= 1'b0;
      ig_ready_q <= 1'b0;
      snap_req_q <= 1'b0;
      req_pending_q <= 1'b0;
    end else begin
      state_q <= state_next;
      owed_q <= owed_next;
      ig_ready_q <= (state_next != IDLE) && !blackout;
      snap_req_q <= req_any && !snap_req_q;
      req_pending_q <= req_any && snap_req_q;
    end
  end

  // beat index and bound half
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_q <= 8'd0;
      frame_half_q <= 1'b0;
    end else if (start_frame) begin
      beat_q <= 8'd1;
      frame_half_q <= fill_half;
    end else if (write) begin
      beat_q <= beat_q + 8'd1;
    end
  end

  // idle counter
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      idle_count_q <= 16'd0;
    end else if (take || request_out || (idle_cycle && count_at_limit)) begin
      idle_count_q <= 16'd0;
    end else if (idle_cycle) begin
      idle_count_q <= idle_count_q + 16'd1;
    end
  end

  // E0 pin register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      e0_valid_q <= 1'b0;
    end else begin
      e0_valid_q <= write;
    end
  end

  always_ff @(posedge clk) begin
    e0_data_q <= ig_data;
    e0_beat_q <= (state_q == FRAME) ? beat_q : 8'd0;
    e0_half_q <= (state_q == FRAME) ? frame_half_q : fill_half;
  end

  // events and errors
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bind_q <= 1'b0;
      done_q <= 1'b0;
      abort_q <= 1'b0;
      event_half_q <= 1'b0;
      frame_error_q <= 1'b0;
      err_count_q <= 32'd0;
    end else begin
      bind_q <= start_frame;
      done_q <= done;
      abort_q <= abort;
      event_half_q <= start_frame ? fill_half : frame_half_q;
      frame_error_q <= drop;
      if (drop && (err_count_q != 32'hFFFF_FFFF)) begin
        err_count_q <= err_count_q + 32'd1;
      end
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

  // pins to E0
  a_pin_to_e0: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    (take && write) |=> e0_valid_q && (e0_data_q == $past(ig_data)) && (e0_beat_q == $past(beat_q) || $past(start_frame)));

  a_blackout_ready: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    blackout |=> !ig_ready_q);

  a_request_pulse: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    snap_req_q |=> !snap_req_q);

endmodule
