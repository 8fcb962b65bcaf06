`timescale 1ns/1ps
// Lock-step test of the ingress: release 1.4's unit (ingress_r14) and the
// present one (ingress) run on the same constrained-random stimulus, and every
// output of the two is compared at every edge from the first reset on. The
// stimulus is a DSP model that answers snap_req with frames, with gaps, faults
// (missing, late and early ig_sof, short and long frames, unrequested beats)
// and phases of random inputs, while capture_en, blackout, fill_half,
// frame_request, FRAME_TIMEOUT (small values, changed while counting) and the
// reset (also in mid-frame) change. In a wait with ig_ready low, capture_en
// now and then drops for the one cycle in which an ig_sof beat is offered and
// the blackout ends, and a beat without ig_sof follows.
// The reset comes as in the top: assert_rst_n falls with the bench's reset
// source and rst_n, which both units get, is that signal two edges later, on
// the fall and on the rise. After each edge at which the present unit sees
// assert_rst_n low and rst_n high, its ig_ready and snap_req must be 0, and
// the outputs that this changes are compared only where the comparison
// block below states. Coverage counters end the run: any one at zero fails
// it. With LOCKSTEP_LATE defined the present unit's outputs are compared one
// cycle late, which must fail.
// Plusargs: +seed=N (default 1), +cycles=N (default 200000).
module lockstep_tb;
  import lpm_pkg::*;

  localparam int unsigned N_COV = 27;

  // outputs of one unit
  typedef struct packed {
    logic              ig_ready;
    logic              snap_req;
    logic              e0_valid;
    logic [7:0]        e0_beat;
    logic              e0_half;
    logic [BEAT_W-1:0] e0_data;
    logic              bind_event;
    logic              done_event;
    logic              abort_event;
    logic              event_half;
    logic              frame_owed;
    logic              ingress_idle;
    logic              frame_error;
    logic [31:0]       err_count;
  } outs_t;

  // DSP model states
  typedef enum logic [1:0] {
    SRC_IDLE  = 2'd0,
    SRC_DELAY = 2'd1,
    SRC_SEND  = 2'd2
  } src_t;

  // stimulus profiles
  typedef enum logic [1:0] {
    P_CLEAN  = 2'd0,
    P_FAULTY = 2'd1,
    P_CHAOS  = 2'd2,
    P_EDGE   = 2'd3
  } profile_t;

  logic clk = 1'b0;
  always #0.4 clk = ~clk;

  // inputs; rst_src is the bench's reset source, which assert_rst_n follows
  logic              rst_src;
  logic              assert_rst_n;
  logic              rst_n = 1'b0;
  logic              rst_spine_q = 1'b0;
  logic              ig_valid;
  logic              ig_sof;
  logic [BEAT_W-1:0] ig_data;
  logic              frame_request;
  logic              capture_en;
  logic              blackout;
  logic              fill_half;
  logic [15:0]       frame_timeout;

  outs_t ref_o;
  outs_t dut_o;
  outs_t cmp_o;

  ingress_r14 u_ref (
    .clk           (clk),
    .rst_n         (rst_n),
    .ig_valid      (ig_valid),
    .ig_sof        (ig_sof),
    .ig_data       (ig_data),
    .ig_ready      (ref_o.ig_ready),
    .snap_req      (ref_o.snap_req),
    .frame_request (frame_request),
    .capture_en    (capture_en),
    .blackout      (blackout),
    .fill_half     (fill_half),
    .frame_timeout (frame_timeout),
    .e0_valid      (ref_o.e0_valid),
    .e0_beat       (ref_o.e0_beat),
    .e0_half       (ref_o.e0_half),
    .e0_data       (ref_o.e0_data),
    .bind_event    (ref_o.bind_event),
    .done_event    (ref_o.done_event),
    .abort_event   (ref_o.abort_event),
    .event_half    (ref_o.event_half),
    .frame_owed    (ref_o.frame_owed),
    .ingress_idle  (ref_o.ingress_idle),
    .frame_error   (ref_o.frame_error),
    .err_count     (ref_o.err_count)
  );

  ingress u_dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .assert_rst_n  (assert_rst_n),
    .ig_valid      (ig_valid),
    .ig_sof        (ig_sof),
    .ig_data       (ig_data),
    .ig_ready      (dut_o.ig_ready),
    .snap_req      (dut_o.snap_req),
    .frame_request (frame_request),
    .capture_en    (capture_en),
    .blackout      (blackout),
    .fill_half     (fill_half),
    .frame_timeout (frame_timeout),
    .e0_valid      (dut_o.e0_valid),
    .e0_beat       (dut_o.e0_beat),
    .e0_half       (dut_o.e0_half),
    .e0_data       (dut_o.e0_data),
    .bind_event    (dut_o.bind_event),
    .done_event    (dut_o.done_event),
    .abort_event   (dut_o.abort_event),
    .event_half    (dut_o.event_half),
    .frame_owed    (dut_o.frame_owed),
    .ingress_idle  (dut_o.ingress_idle),
    .frame_error   (dut_o.frame_error),
    .err_count     (dut_o.err_count)
  );

  // random numbers: xorshift64
  longint unsigned rng_q;

  function automatic logic [31:0] rnd();
    rng_q = rng_q ^ (rng_q << 13);
    rng_q = rng_q ^ (rng_q >> 7);
    rng_q = rng_q ^ (rng_q << 17);
    return rng_q[63:32];
  endfunction

  // true with probability num/den
  function automatic bit chance(input int unsigned num, input int unsigned den);
    return (rnd() % den) < num;
  endfunction

  function automatic int unsigned pick(input int unsigned lo, input int unsigned hi);
    return lo + (rnd() % (hi - lo + 1));
  endfunction

  // run length
  int unsigned seed;
  int unsigned cycles;
  int unsigned cycle;

  // profile
  profile_t    profile;
  int unsigned phase_left;
  int unsigned gap_pct;
  int unsigned long_gap_den;
  int unsigned fault_pct;
  int unsigned req_pct;
  int unsigned cap_flip_den;
  int unsigned blackout_den;
  int unsigned timeout_change_den;
  int unsigned reset_den;

  // DSP model
  src_t        src;
  int unsigned src_delay;
  int unsigned pending_frames;
  int unsigned beat_index;
  int unsigned frame_len;
  int          sof_at;
  int          extra_sof_at;
  bit          withdraw_ok;
  int unsigned gap_left;
  int unsigned blackout_left;
  int unsigned reset_left;
  bit          taken_q;
  bit          after_drop;

  // comparison
  bit          armed;
  int unsigned armed_edges;
  outs_t       dut_late_q;
  bit          early_q;
  bit          step_all_q;
  bit          step_req_q;
  bit          e0_late_q;

  // coverage counters
  int unsigned cov [N_COV];
  string       cov_name [N_COV];
  bit          offer_idle_q;
  bit          offer_beat_q;
  bit          offer_sof_q;
  bit          idle_prev_q;
  logic [15:0] timeout_prev_q;
  logic [15:0] timeout_prev2_q;
  logic [1:0]  state_prev_q;
  bit          sof_wait_off_q;

  initial begin
    cov_name[0] = "frames_done";
    cov_name[1] = "binds";
    cov_name[2] = "aborts";
    cov_name[3] = "drops";
    cov_name[4] = "timeout_drops";
    cov_name[5] = "timeout_drops_at_1";
    cov_name[6] = "timeout_drops_at_2";
    cov_name[7] = "missing_sof_drops";
    cov_name[8] = "early_sof_drops";
    cov_name[9] = "aborts_capture_off";
    cov_name[10] = "drain_ends";
    cov_name[11] = "drain_ends_timeout_off";
    cov_name[12] = "silent_beats";
    cov_name[13] = "requests";
    cov_name[14] = "requests_held";
    cov_name[15] = "blackout_in_frame";
    cov_name[16] = "resets_in_frame";
    cov_name[17] = "timeout_changes_counting";
    cov_name[18] = "sof_at_done";
    cov_name[19] = "owed_frame_starts";
    cov_name[20] = "timeouts_in_frame";
    cov_name[21] = "sof_waits_capture_off";
    cov_name[22] = "owed_beats_after_it";
    cov_name[23] = "assert_windows";
    cov_name[24] = "assert_windows_one_edge";
    cov_name[25] = "beats_refused_early";
    cov_name[26] = "snap_req_suppressed";
    for (int i = 0; i < N_COV; i++) begin
      cov[i] = 0;
    end
  end

  // a new profile for the next phase
  task automatic new_phase();
    int unsigned roll;

    roll = pick(0, 99);
    if (roll < 40) begin
      profile = P_CLEAN;
    end else if (roll < 65) begin
      profile = P_FAULTY;
    end else if (roll < 80) begin
      profile = P_CHAOS;
    end else begin
      profile = P_EDGE;
    end
    phase_left = pick(500, 8000);
    unique case (profile)
      P_CLEAN: begin
        gap_pct = pick(0, 10);
        long_gap_den = 3000;
        fault_pct = 0;
        req_pct = pick(10, 100);
        cap_flip_den = 40000;
        blackout_den = 3000;
        timeout_change_den = 50000;
        reset_den = 60000;
        frame_timeout = chance(1, 3) ? 16'd0 : 16'(pick(40, 400));
        capture_en = 1'b1;
      end
      P_FAULTY: begin
        gap_pct = pick(0, 30);
        long_gap_den = 8;
        fault_pct = pick(10, 60);
        req_pct = pick(5, 60);
        cap_flip_den = 1500;
        blackout_den = 1500;
        timeout_change_den = 300;
        reset_den = 15000;
        frame_timeout = 16'(pick(0, 6));
      end
      P_CHAOS: begin
        gap_pct = pick(20, 80);
        long_gap_den = 8;
        fault_pct = 100;
        req_pct = pick(0, 100);
        cap_flip_den = 40;
        blackout_den = 60;
        timeout_change_den = 8;
        reset_den = 3000;
        frame_timeout = 16'(pick(0, 3));
      end
      default: begin
        gap_pct = pick(5, 40);
        long_gap_den = 4;
        fault_pct = pick(0, 20);
        req_pct = pick(20, 100);
        cap_flip_den = 8000;
        blackout_den = 5000;
        timeout_change_den = 40;
        reset_den = 30000;
        frame_timeout = 16'(pick(0, 12));
      end
    endcase
  endtask

  // FRAME_TIMEOUT values of the profile
  function automatic logic [15:0] timeout_value();
    unique case (profile)
      P_CLEAN: return chance(1, 4) ? 16'd0 : 16'(pick(40, 2048));
      P_FAULTY: return chance(1, 20) ? 16'(pick(7, 40)) : 16'(pick(0, 6));
      P_CHAOS: return chance(1, 50) ? 16'(rnd()) : 16'(pick(0, 4));
      default: return 16'(pick(0, 12));
    endcase
  endfunction

  // the next frame of the DSP model: requested or not, with or without a fault
  task automatic start_frame(input bit requested);
    int unsigned kind;

    src = SRC_SEND;
    beat_index = 0;
    frame_len = 256;
    sof_at = 0;
    extra_sof_at = -1;
    withdraw_ok = profile == P_CHAOS;
    if (!requested || chance(fault_pct, 100)) begin
      kind = pick(0, 5);
      unique case (kind)
        0: sof_at = -1;
        1: sof_at = int'(pick(1, 3));
        2: extra_sof_at = int'(pick(1, 255));
        3: frame_len = pick(1, 255);
        4: frame_len = pick(257, 262);
        default: begin
          frame_len = pick(1, 4);
          sof_at = chance(1, 2) ? 0 : -1;
        end
      endcase
    end
  endtask

  // DSP model and the other inputs, one cycle; runs at the falling edge
  task automatic drive();
    bit offer;

    // phase
    if (phase_left == 0) begin
      new_phase();
    end else begin
      phase_left--;
    end

    // reset, also in mid-frame
    if (reset_left > 0) begin
      reset_left--;
    end else if (chance(1, reset_den) || ((u_ref.state_q == 2'd2) && chance(1, reset_den / 4 + 1))) begin
      reset_left = pick(1, 4);
    end
    rst_src = reset_left == 0;

    // DSP side: requests seen, beats taken
    if (taken_q && (src == SRC_SEND)) begin
      beat_index++;
      if (beat_index >= frame_len) begin
        src = SRC_IDLE;
        if (pending_frames > 0 && chance(1, 2)) begin
          pending_frames--;
          start_frame(1'b1);
        end
      end
    end
    if (src == SRC_IDLE) begin
      if (pending_frames > 0) begin
        pending_frames--;
        src = SRC_DELAY;
        src_delay = pick(0, 12);
      end else if (chance(fault_pct, 2000)) begin
        start_frame(1'b0);
      end
    end
    if (src == SRC_DELAY) begin
      if (src_delay == 0) begin
        start_frame(1'b1);
      end else begin
        src_delay--;
      end
    end

    // valid: gaps, long gaps near the timeout, withdrawn beats
    if (src == SRC_SEND) begin
      if (gap_left > 0) begin
        gap_left--;
        offer = 1'b0;
      end else if (chance(gap_pct, 100)) begin
        offer = 1'b0;
        if (chance(1, long_gap_den)) begin
          gap_left = pick(0, (frame_timeout < 16'd300) ? 2 * int'(frame_timeout) + 3 : 600);
        end
      end else begin
        offer = 1'b1;
      end
      if (withdraw_ok && ig_valid && !taken_q && chance(1, 3)) begin
        offer = 1'b0;
      end
      ig_valid = offer;
      ig_sof = offer ? ((int'(beat_index) == sof_at) || (int'(beat_index) == extra_sof_at)) : chance(1, 4);
    end else begin
      ig_valid = chance(fault_pct, 400);
      ig_sof = chance(1, 3);
    end
    if (profile == P_CHAOS && chance(1, 10)) begin
      ig_valid = chance(1, 2);
      ig_sof = chance(1, 2);
    end

    for (int w = 0; w < BEAT_W / 32; w++) begin
      ig_data[32 * w +: 32] = rnd();
    end

    // sequencer side
    if (ref_o.ingress_idle) begin
      frame_request = chance(req_pct, 100);
    end else begin
      frame_request = chance(1, 50);
    end
    if (chance(1, capture_en ? cap_flip_den : cap_flip_den / 8 + 1)) begin
      capture_en = !capture_en;
    end
    if (blackout_left > 0) begin
      blackout_left--;
      blackout = blackout_left != 0;
    end else if (chance(1, blackout_den)) begin
      blackout = 1'b1;
      blackout_left = chance(3, 4) ? 259 : pick(1, 300);
    end else begin
      blackout = 1'b0;
    end
    if (chance(1, 16)) begin
      fill_half = !fill_half;
    end
    if (chance(1, timeout_change_den)) begin
      frame_timeout = timeout_value();
    end

    // now and then a reset source that falls as a request leaves IDLE, so
    // that the first edge of the reset is the one that raises snap_req
    if (rst_src && ref_o.ingress_idle && frame_request && chance(1, 40)) begin
      reset_left = pick(1, 4);
      rst_src = 1'b0;
    end

    // capture_en drop at an ig_sof offer in a wait with ig_ready low, at the
    // blackout's end; then a beat without ig_sof with capture_en high
    if (after_drop) begin
      after_drop = 1'b0;
      capture_en = 1'b1;
      ig_valid = 1'b1;
      ig_sof = 1'b0;
    end else if ((profile != P_CLEAN) && rst_n && (u_ref.state_q == 2'd1) && !ref_o.ig_ready && chance(1, 4)) begin
      after_drop = 1'b1;
      capture_en = 1'b0;
      blackout = 1'b0;
      blackout_left = 0;
      ig_valid = 1'b1;
      ig_sof = 1'b1;
    end
  endtask

  function automatic string diff_name(input outs_t a, input outs_t b);
    if (a.ig_ready !== b.ig_ready) return "ig_ready";
    if (a.snap_req !== b.snap_req) return "snap_req";
    if (a.e0_valid !== b.e0_valid) return "e0_valid";
    if (a.e0_beat !== b.e0_beat) return "e0_beat";
    if (a.e0_half !== b.e0_half) return "e0_half";
    if (a.e0_data !== b.e0_data) return "e0_data";
    if (a.bind_event !== b.bind_event) return "bind_event";
    if (a.done_event !== b.done_event) return "done_event";
    if (a.abort_event !== b.abort_event) return "abort_event";
    if (a.event_half !== b.event_half) return "event_half";
    if (a.frame_owed !== b.frame_owed) return "frame_owed";
    if (a.ingress_idle !== b.ingress_idle) return "ingress_idle";
    if (a.frame_error !== b.frame_error) return "frame_error";
    if (a.err_count !== b.err_count) return "err_count";
    return "";
  endfunction

  // the value of one output as text, for the report of a mismatch
  function automatic string field_text(input outs_t o, input string name);
    unique case (name)
      "ig_ready": return $sformatf("%0d", o.ig_ready);
      "snap_req": return $sformatf("%0d", o.snap_req);
      "e0_valid": return $sformatf("%0d", o.e0_valid);
      "e0_beat": return $sformatf("%0d", o.e0_beat);
      "e0_half": return $sformatf("%0d", o.e0_half);
      "e0_data": return $sformatf("%h", o.e0_data[63:0]);
      "bind_event": return $sformatf("%0d", o.bind_event);
      "done_event": return $sformatf("%0d", o.done_event);
      "abort_event": return $sformatf("%0d", o.abort_event);
      "event_half": return $sformatf("%0d", o.event_half);
      "frame_owed": return $sformatf("%0d", o.frame_owed);
      "ingress_idle": return $sformatf("%0d", o.ingress_idle);
      "frame_error": return $sformatf("%0d", o.frame_error);
      default: return $sformatf("%0d", o.err_count);
    endcase
  endfunction

  // reset as in the top: assert_rst_n at once, rst_n two edges later
  assign assert_rst_n = rst_src;

  always @(posedge clk) begin
    rst_spine_q <= rst_src;
    rst_n <= rst_spine_q;
  end

`ifdef LOCKSTEP_LATE
  assign cmp_o = dut_late_q;
`else
  assign cmp_o = dut_o;
`endif

  // Outputs that the early reset lets differ, after the edge that the flags
  // describe. At an early edge (assert_rst_n low, rst_n high) the present
  // unit loads 0 into ig_ready and snap_req, which is checked, and every
  // other register of the two units loads the same value. At the next edge
  // the units step from a different ig_ready or snap_req. A different
  // ig_ready decides whether a beat is taken and whether an idle cycle
  // counts, so every output of that step may differ: ig_ready, snap_req,
  // e0_valid, the four events, frame_owed, ingress_idle and frame_error. A
  // different snap_req alone changes only snap_req. rst_n is low at the edge
  // after that step, since it follows assert_rst_n by two edges, and both
  // units load their reset values there, except e0_beat and e0_half, which
  // load from the state that the step left, for that one cycle. err_count is
  // cleared at that edge before it counts the step's frame_error, and e0_data
  // follows the pins, so both are compared at every edge.
  function automatic outs_t reset_mask(input bit early, input bit step_all, input bit step_req, input bit e0_late);
    outs_t mask;

    mask = '0;
    if (early || step_all || step_req) begin
      mask.snap_req = 1'b1;
    end
    if (early || step_all) begin
      mask.ig_ready = 1'b1;
    end
    if (step_all) begin
      mask.e0_valid = 1'b1;
      mask.bind_event = 1'b1;
      mask.done_event = 1'b1;
      mask.abort_event = 1'b1;
      mask.event_half = 1'b1;
      mask.frame_owed = 1'b1;
      mask.ingress_idle = 1'b1;
      mask.frame_error = 1'b1;
    end
    if (e0_late) begin
      mask.e0_beat = '1;
      mask.e0_half = 1'b1;
    end
    return mask;
  endfunction

  // compare at every edge, from the second edge after the first reset
  always @(posedge clk) begin
    string name;
    outs_t mask;
    outs_t seen;

    dut_late_q <= dut_o;
    if (rst_n !== 1'b1) begin
      armed <= 1'b1;
    end
    if (armed) begin
      if (armed_edges < 2) begin
        armed_edges <= armed_edges + 1;
      end else begin
        if (early_q && (cmp_o.ig_ready !== 1'b0 || cmp_o.snap_req !== 1'b0)) begin
          name = (cmp_o.ig_ready !== 1'b0) ? "ig_ready" : "snap_req";
          $display("LOCKSTEP FAIL cycle %0d signal %s: present %s after an edge with assert_rst_n low and rst_n high, must be 0 (seed %0d)",
                   cycle, name, field_text(cmp_o, name), seed);
          $finish;
        end
        mask = reset_mask(early_q, step_all_q, step_req_q, e0_late_q);
        seen = (cmp_o & ~mask) | (ref_o & mask);
        name = diff_name(ref_o, seen);
        if (name != "") begin
          $display("LOCKSTEP FAIL cycle %0d signal %s: release 1.4 %s, present %s (seed %0d)",
                   cycle, name, field_text(ref_o, name), field_text(cmp_o, name), seed);
          $finish;
        end
      end
    end
    // what the present unit sees at this edge, for the next comparison
    early_q <= !assert_rst_n && rst_n;
    step_all_q <= early_q && rst_n && (ref_o.ig_ready !== dut_o.ig_ready);
    step_req_q <= early_q && rst_n && (ref_o.ig_ready === dut_o.ig_ready) && (ref_o.snap_req !== dut_o.snap_req);
    e0_late_q <= step_all_q;
  end

  // coverage of the early reset
  always @(posedge clk) begin
    if (armed) begin
      if (!assert_rst_n && rst_n && !early_q) cov[23]++;
      if (early_q && assert_rst_n && rst_n) cov[24]++;
      if (early_q && rst_n && ig_valid && ref_o.ig_ready && !dut_o.ig_ready) cov[25]++;
      if (early_q && ref_o.snap_req && !dut_o.snap_req) cov[26]++;
    end
  end

  // coverage, read from the released unit's outputs and the stimulus
  always @(posedge clk) begin
    if (armed && rst_n) begin
      if (ref_o.done_event) cov[0]++;
      if (ref_o.bind_event) cov[1]++;
      if (ref_o.abort_event) cov[2]++;
      if (ref_o.frame_error) cov[3]++;
      if (ref_o.frame_error && offer_idle_q) begin
        cov[4]++;
        if (timeout_prev2_q == 16'd1) cov[5]++;
        if (timeout_prev2_q == 16'd2) cov[6]++;
      end
      if (ref_o.frame_error && offer_beat_q && !offer_sof_q && !ref_o.abort_event) cov[7]++;
      if (ref_o.frame_error && offer_beat_q && offer_sof_q && ref_o.abort_event) cov[8]++;
      if (ref_o.abort_event && !ref_o.frame_error) cov[9]++;
      if (ref_o.ingress_idle && !idle_prev_q && !ref_o.done_event) begin
        cov[10]++;
        if (timeout_prev2_q == 16'd0) cov[11]++;
      end
      if (ig_valid && ref_o.ig_ready && (u_ref.state_q == 2'd3) && !ref_o.frame_owed) cov[12]++;
      if (ref_o.snap_req) cov[13]++;
      if (u_ref.req_pending_q) cov[14]++;
      if (blackout && (u_ref.state_q == 2'd2)) cov[15]++;
      if ((frame_timeout != timeout_prev_q) && (u_ref.idle_count_q != 16'd0)) cov[17]++;
      if (ref_o.done_event && ig_valid && ig_sof) cov[18]++;
      if (ref_o.bind_event && (u_ref.owed_q == 1'b0) && (state_prev_q == 2'd3)) cov[19]++;
      if (ref_o.frame_error && ref_o.abort_event && offer_idle_q) cov[20]++;
      if (sof_wait_off_q && ig_valid && !ig_sof && capture_en && ref_o.ig_ready && (u_ref.state_q == 2'd3) &&
          u_ref.owed_q) cov[22]++;
    end
    if (armed && !rst_n && (u_ref.state_q == 2'd2)) cov[16]++;
    sof_wait_off_q <= armed && rst_n && (u_ref.state_q == 2'd1) && !ref_o.ig_ready && !capture_en && ig_valid && ig_sof;
    if (armed && rst_n && (u_ref.state_q == 2'd1) && !ref_o.ig_ready && !capture_en && ig_valid && ig_sof) cov[21]++;
    offer_idle_q <= ref_o.ig_ready && !ig_valid;
    offer_beat_q <= ref_o.ig_ready && ig_valid;
    offer_sof_q <= ig_sof;
    idle_prev_q <= ref_o.ingress_idle;
    timeout_prev_q <= frame_timeout;
    timeout_prev2_q <= timeout_prev_q;
    state_prev_q <= u_ref.state_q;
  end

  // beats taken, for the DSP model
  always @(posedge clk) begin
    taken_q <= ig_valid && ref_o.ig_ready;
  end

  initial begin
    bit all_reached;

    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("cycles=%d", cycles)) cycles = 200000;
    rng_q = 64'h9E37_79B9_7F4A_7C15 ^ (64'(seed) * 64'hBF58_476D_1CE4_E5B9);
    for (int i = 0; i < 8; i++) begin
      void'(rnd());
    end

    armed = 1'b0;
    armed_edges = 0;
    early_q = 1'b0;
    step_all_q = 1'b0;
    step_req_q = 1'b0;
    e0_late_q = 1'b0;
    taken_q = 1'b0;
    after_drop = 1'b0;
    sof_wait_off_q = 1'b0;
    src = SRC_IDLE;
    src_delay = 0;
    pending_frames = 0;
    beat_index = 0;
    frame_len = 256;
    sof_at = 0;
    extra_sof_at = -1;
    withdraw_ok = 1'b0;
    gap_left = 0;
    blackout_left = 0;
    reset_left = 3;
    phase_left = 0;
    rst_src = 1'b0;
    ig_valid = 1'b0;
    ig_sof = 1'b0;
    ig_data = '0;
    frame_request = 1'b0;
    capture_en = 1'b1;
    blackout = 1'b0;
    fill_half = 1'b0;
    frame_timeout = 16'd2;

    for (cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      drive();
      if (ref_o.snap_req && rst_n && (pending_frames < 3)) begin
        pending_frames++;
      end
    end
    @(negedge clk);

    all_reached = 1'b1;
    for (int i = 0; i < N_COV; i++) begin
      $display("coverage %-26s %0d", cov_name[i], cov[i]);
      if (cov[i] == 0) all_reached = 1'b0;
    end
    $display("cycles %0d, seed %0d, err_count %0d", cycles, seed, ref_o.err_count);
    if (!all_reached) begin
      $display("LOCKSTEP FAIL coverage: a counter is zero, the stimulus is too weak (seed %0d)", seed);
    end else begin
      $display("LOCKSTEP PASS");
    end
    $finish;
  end

endmodule
