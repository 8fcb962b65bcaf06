`timescale 1ns/1ps
// Port bench of lpm_top for four rules of the interface: GRID reads during a
// publish pass (run grid_publish), STATUS.busy after a stop (busy_stop),
// ig_ready and snap_req from the first core edge of a reset (reset_assert), and
// the registers' reset values after a reset in mid-traffic (register_reset).
// It drives and judges the ports alone. Probes into the design only time the
// stimulus (which clk_mgmt edge places a read in a given core cycle) and count
// where reads landed; no verdict reads them.
// Plusargs: +test=NAME, +period_ns=P (clk_core, required), +seed=N (default 1).
module ports_tb;

  // register map

  localparam logic [15:0] ADDR_ID = 16'h0000;
  localparam logic [15:0] ADDR_CTRL = 16'h0004;
  localparam logic [15:0] ADDR_STATUS = 16'h0008;
  localparam logic [15:0] ADDR_DISP_STEP = 16'h000C;
  localparam logic [15:0] ADDR_AVG_LOG2 = 16'h0010;
  localparam logic [15:0] ADDR_RESULT_SHIFT = 16'h0014;
  localparam logic [15:0] ADDR_SNAP_COUNT = 16'h0018;
  localparam logic [15:0] ADDR_ERR_COUNT = 16'h001C;
  localparam logic [15:0] ADDR_LAST_CYCLES = 16'h0020;
  localparam logic [15:0] ADDR_RESULT_SEQ = 16'h0024;
  localparam logic [15:0] ADDR_FRAME_TIMEOUT = 16'h0028;
  localparam logic [15:0] ADDR_GRID = 16'h0100;

  localparam logic [31:0] CTRL_RUN = 32'h1;
  localparam int GRID_POINTS = 32;
  localparam int BEATS = 256;

  // timing

  localparam longint MGMT_HALF_PS = 2500;
  localparam longint MGMT_PHASE_PS = 1130;
  localparam longint MGMT_FIRST_RISE_PS = MGMT_PHASE_PS + MGMT_HALF_PS;
  localparam longint RESET_PS = 40000;
  localparam int ACCESS_LIMIT_MGMT = 400;
  // time that one access needs at most, so that a free access ends before a planned one
  localparam longint ACCESS_SPAN_PS = 20 * 2 * MGMT_HALF_PS;
  localparam int ERROR_LIMIT = 64;

  // run grid_publish
  localparam int GRID_PASSES = 6;
  localparam int PASS_CYCLES = 34;

  // run busy_stop
  localparam int STOP_AFTER_CYCLES = 10000;
  localparam int QUIET_CYCLES = 4000;
  localparam int STOP_SCENARIOS = 4;

  // run reset_assert
  localparam int RESETS = 16;

  // run register_reset
  localparam int SNAPSHOTS_BEFORE_RESET = 4;

  // clocks and core edges

  real period_ns = 0.0;
  longint core_half_ps = 400;
  logic clk_core = 1'b0;
  logic clk_mgmt = 1'b0;
  logic rst_n = 1'b0;

  // posedges of clk_core so far; cycle n is the one that edge n starts
  longint core_edge = 0;

  // through a real variable: the simulator truncates $realtime in a wider expression
  function automatic longint now_ps();
    real now_ns;
    now_ns = $realtime;
    return longint'(now_ns * 1000.0);
  endfunction

  function automatic longint edge_ps(input longint n);
    return (2 * n - 1) * core_half_ps;
  endfunction

  // the first clk_core posedge after time t, which is never an edge itself
  function automatic longint first_edge_after(input longint t);
    return (t + core_half_ps) / (2 * core_half_ps) + 1;
  endfunction

  task automatic wait_until_ps(input longint t);
    if (t > now_ps()) begin
      #((t - now_ps()) / 1000.0);
    end
  endtask

  initial begin : core_clock
    if ($value$plusargs("period_ns=%f", period_ns)) begin
      core_half_ps = longint'(period_ns * 500.0);
      forever begin
        #(core_half_ps / 1000.0);
        clk_core = ~clk_core;
      end
    end
  end

  initial begin : mgmt_clock
    #(MGMT_PHASE_PS / 1000.0);
    forever begin
      #(MGMT_HALF_PS / 1000.0);
      clk_mgmt = ~clk_mgmt;
    end
  end

  always @(posedge clk_core) begin
    core_edge = core_edge + 1;
  end

  // design under test

  logic ig_valid = 1'b0;
  logic ig_sof = 1'b0;
  logic [255:0] ig_data = '0;
  logic ig_ready;
  logic snap_req;
  logic reg_req = 1'b0;
  logic reg_we = 1'b0;
  logic [15:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic [8:0] scan_out;

  lpm_top dut (
    .clk_core  (clk_core),
    .clk_mgmt  (clk_mgmt),
    .rst_n     (rst_n),
    .ig_valid  (ig_valid),
    .ig_sof    (ig_sof),
    .ig_data   (ig_data),
    .ig_ready  (ig_ready),
    .snap_req  (snap_req),
    .reg_req   (reg_req),
    .reg_we    (reg_we),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_ack   (reg_ack),
    .reg_rdata (reg_rdata),
    .scan_en   (1'b0),
    .scan_in   (9'd0),
    .scan_out  (scan_out)
  );

  // verdicts

  int errors = 0;

  task automatic finish_run();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // a breach of the rule under test
  task automatic fail(input string message);
    errors++;
    $display("ERROR cycle %0d: %s", core_edge, message);
    if (errors >= ERROR_LIMIT) begin
      $display("too many errors, stopping");
      finish_run();
    end
  endtask

  // the bench could not set up or place what the run needs
  task automatic bench_fail(input string message);
    errors++;
    $display("ERROR bench cycle %0d: %s", core_edge, message);
    if (errors >= ERROR_LIMIT) begin
      $display("too many errors, stopping");
      finish_run();
    end
  endtask

  // no edge of one clock may meet an edge of the other
  always @(clk_mgmt) begin
    if (now_ps() > 0 && now_ps() % core_half_ps == 0) begin
      bench_fail("a clk_mgmt edge meets a clk_core edge");
    end
  end

  // Random numbers (xorshift32): one stream for the plan (times, beats, grid
  // points) and one for beat data, so that the plan does not depend on how
  // many beats the design takes.

  int unsigned plan_state = 32'h1234_5678;
  int unsigned data_state = 32'h8765_4321;

  function automatic int unsigned xorshift(input int unsigned x);
    int unsigned y;
    y = x ^ (x << 13);
    y = y ^ (y >> 17);
    return y ^ (y << 5);
  endfunction

  function automatic int unsigned next_random();
    plan_state = xorshift(plan_state);
    return plan_state;
  endfunction

  // a value in [low, high]
  function automatic int random_in(input int low, input int high);
    int unsigned span;
    span = high - low + 1;
    return low + int'(next_random() % span);
  endfunction

  function automatic logic [255:0] random_beat();
    logic [255:0] beat;
    for (int w = 0; w < 8; w++) begin
      data_state = xorshift(data_state);
      beat[32 * w +: 32] = data_state;
    end
    return beat;
  endfunction

  // timing probes: where a register access is taken and sampled, and the
  // design's own barrier and publish pass

  longint take_ps = 0;
  logic flag_before = 1'b0;
  longint sample_cycle = -1;
  int samples = 0;
  logic sample_in_pass = 1'b0;
  longint barrier_edge = -1;
  int barriers = 0;
  longint pass_first_cycle = -1;
  int passes = 0;
  logic pass_before = 1'b0;

  always @(negedge clk_mgmt) begin : take_probe
    if (dut.u_mgmt_if.req_flag_q !== flag_before) begin
      take_ps = now_ps() - MGMT_HALF_PS;
    end
    flag_before = dut.u_mgmt_if.req_flag_q;
  end

  always @(negedge clk_core) begin : core_probe
    if (dut.u_regs.acc_valid_q === 1'b1) begin
      sample_cycle = core_edge;
      sample_in_pass = dut.u_readout.pub_active_q === 1'b1;
      samples++;
    end
    // the barrier that ends round 7 is the next edge
    if (dut.u_seq.snapshot_end === 1'b1) begin
      barrier_edge = core_edge + 1;
      barriers++;
    end
    if (dut.u_readout.pub_active_q === 1'b1 && !pass_before) begin
      pass_first_cycle = core_edge;
      passes++;
    end
    pass_before = dut.u_readout.pub_active_q === 1'b1;
  end

  // register host: the four-phase handshake, driven at clk_mgmt negedges

  // core cycles from the first core edge after the taking clk_mgmt edge to
  // the sampling cycle, measured from the accesses
  longint sample_lag = -1;
  longint last_sample = -1;
  logic last_in_pass = 1'b0;

  task automatic access_now(input logic we, input logic [15:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata);
    int waited;
    int samples_before;
    longint lag;
    samples_before = samples;
    reg_we = we;
    reg_addr = addr;
    reg_wdata = we ? wdata : 32'd0;
    reg_req = 1'b1;
    waited = 0;
    do begin
      @(negedge clk_mgmt);
      waited++;
    end while (reg_ack !== 1'b1 && waited < ACCESS_LIMIT_MGMT);
    rdata = reg_rdata;
    if (reg_ack !== 1'b1) begin
      fail($sformatf("no reg_ack for the access to %h", addr));
    end
    reg_req = 1'b0;
    reg_we = 1'b0;
    waited = 0;
    while (reg_ack !== 1'b0 && waited < ACCESS_LIMIT_MGMT) begin
      @(negedge clk_mgmt);
      waited++;
    end
    if (reg_ack !== 1'b0) begin
      fail($sformatf("reg_ack did not fall after the access to %h", addr));
    end
    if (samples != samples_before + 1) begin
      bench_fail($sformatf("%0d core samples seen for one access", samples - samples_before));
      last_sample = -1;
      return;
    end
    last_sample = sample_cycle;
    last_in_pass = sample_in_pass;
    lag = sample_cycle - first_edge_after(take_ps);
    if (sample_lag < 0) begin
      sample_lag = lag;
    end else if (lag != sample_lag) begin
      bench_fail($sformatf("an access sampled %0d core cycles after its clk_mgmt edge, another %0d",
                           lag, sample_lag));
    end
  endtask

  task automatic reg_read(input logic [15:0] addr, output logic [31:0] data);
    @(negedge clk_mgmt);
    access_now(1'b0, addr, 32'd0, data);
  endtask

  task automatic reg_write(input logic [15:0] addr, input logic [31:0] data);
    logic [31:0] unused;
    @(negedge clk_mgmt);
    access_now(1'b1, addr, data, unused);
  endtask

  // The clk_mgmt posedge whose request is sampled in core cycle s, or -1 when
  // no clk_mgmt edge leads to that cycle.
  function automatic longint take_edge_for(input longint s);
    longint first_edge;
    longint low;
    longint high;
    longint k;
    longint t;
    first_edge = s - sample_lag;
    low = edge_ps(first_edge - 1);
    high = edge_ps(first_edge);
    k = (low - MGMT_FIRST_RISE_PS + 2 * MGMT_HALF_PS - 1) / (2 * MGMT_HALF_PS);
    t = MGMT_FIRST_RISE_PS + k * 2 * MGMT_HALF_PS;
    return (t > low && t < high) ? t : -1;
  endfunction

  // a read whose core sample falls in cycle s; the request rises half a
  // clk_mgmt cycle before the taking edge
  task automatic placed_read(input logic [15:0] addr, input longint s, output logic [31:0] data);
    longint take;
    take = take_edge_for(s);
    if (take < 0 || take - MGMT_HALF_PS <= now_ps()) begin
      bench_fail($sformatf("no clk_mgmt edge left to place a read in core cycle %0d", s));
      reg_read(addr, data);
      return;
    end
    wait_until_ps(take - MGMT_HALF_PS);
    access_now(1'b0, addr, 32'd0, data);
    if (last_sample != s) begin
      bench_fail($sformatf("a read placed in core cycle %0d was sampled in cycle %0d", s, last_sample));
    end
  endtask

  // DSP model: each snap_req is answered at once with a 256-beat frame, ig_sof
  // on beat 0; with offer_filler, beats outside frames are offered too

  logic offer_filler = 1'b0;
  // the next frames sent with ig_sof low on beat 0, which the ingress drops
  int sof_skips = 0;
  logic skip_sof = 1'b0;
  logic sending = 1'b0;
  int owed = 0;
  int beat_index = 0;
  int requests = 0;
  int frames_done = 0;
  longint takes = 0;
  logic take_next = 1'b0;
  logic [255:0] beat_data = '0;

  // reset window under judgement (run reset_assert)
  logic reset_judged = 1'b0;
  longint fall_edge = 0;
  longint rise_edge = 0;
  int first_edge_takes = 0;
  int reset_faults = 0;
  logic levels_judged = 1'b0;

  always @(negedge clk_core) begin : dsp_and_ports
    logic taken;
    // the beat offered in the last cycle was taken at the edge just passed
    taken = take_next;
    if (taken) begin
      takes++;
      if (sending) begin
        beat_index++;
        if (beat_index == BEATS) begin
          sending = 1'b0;
          frames_done++;
        end
      end
      beat_data = random_beat();
    end

    if (reset_judged) begin
      judge_reset_take(taken);
      if (levels_judged) begin
        reset_judged = 1'b0;
      end
    end

    if (snap_req === 1'b1) begin
      requests++;
      owed++;
    end
    // a reset forgets the requests not yet answered; a frame under way is sent whole
    if (!sending && owed > 0) begin
      owed--;
      sending = 1'b1;
      beat_index = 0;
      skip_sof = sof_skips > 0;
      if (skip_sof) begin
        sof_skips--;
      end
    end

    if (sending) begin
      ig_valid = 1'b1;
      ig_sof = beat_index == 0 && !skip_sof;
      ig_data = beat_data;
    end else if (offer_filler) begin
      ig_valid = 1'b1;
      ig_sof = 1'b0;
      ig_data = beat_data;
    end else begin
      ig_valid = 1'b0;
      ig_sof = 1'b0;
      ig_data = ~beat_data;
    end
    take_next = ig_valid && ig_ready === 1'b1;
  end

  // a fault of the reset under judgement; the first three of a reset are printed
  task automatic reset_fault(input string message);
    reset_faults++;
    if (reset_faults <= 3) begin
      fail(message);
    end
  endtask

  // no beat is taken at an edge after the first edge after the fall, up to
  // the fifth after the rise
  task automatic judge_reset_take(input logic taken);
    if (core_edge == fall_edge && taken) begin
      first_edge_takes++;
    end
    if (core_edge > fall_edge && core_edge <= rise_edge + 4 && taken) begin
      reset_fault($sformatf("a beat was taken at edge %0d after rst_n fell", core_edge - fall_edge + 1));
    end
  endtask

  // Just after each edge from the first after the fall to the fourth after
  // the rise, ig_ready and snap_req are low; just after the fifth edge after
  // the rise ig_ready is high (DISCARD).
  always @(posedge clk_core) begin : reset_levels
    #0.001;
    if (reset_judged && core_edge >= fall_edge && core_edge <= rise_edge + 3) begin
      if (ig_ready !== 1'b0) begin
        reset_fault($sformatf("ig_ready %b after edge %0d after rst_n fell", ig_ready, core_edge - fall_edge + 1));
      end
      if (snap_req !== 1'b0) begin
        reset_fault($sformatf("snap_req %b after edge %0d after rst_n fell", snap_req, core_edge - fall_edge + 1));
      end
    end
    if (reset_judged && core_edge == rise_edge + 4) begin
      if (ig_ready !== 1'b1) begin
        reset_fault($sformatf("ig_ready %b after the fifth edge after rst_n rose", ig_ready));
      end
      levels_judged = 1'b1;
    end
  end

  task automatic wait_core(input int count);
    repeat (count) @(negedge clk_core);
  endtask

  // a reset of RESET_PS from fall_ps
  task automatic reset_pulse(input longint fall_ps);
    wait_until_ps(fall_ps);
    rst_n = 1'b0;
    wait_until_ps(fall_ps + RESET_PS);
    rst_n = 1'b1;
  endtask

  // whether time t is on no edge of either clock
  function automatic logic off_edges(input longint t);
    return t % core_half_ps != 0 && (t - MGMT_PHASE_PS) % MGMT_HALF_PS != 0;
  endfunction

  // a random time in core cycle n for a fall whose release, RESET_PS later, is off the edges too
  function automatic longint fall_in_cycle(input longint n);
    longint t;
    do begin
      t = edge_ps(n) + random_in(10, int'(2 * core_half_ps) - 10);
    end while (!off_edges(t) || !off_edges(t + RESET_PS));
    return t;
  endfunction

  // a random time in core cycle n for a release whose fall, RESET_PS earlier, is off the edges too
  function automatic longint release_in_cycle(input longint n);
    longint t;
    do begin
      t = edge_ps(n) + random_in(10, int'(2 * core_half_ps) - 10);
    end while (!off_edges(t) || !off_edges(t - RESET_PS));
    return t;
  endfunction

  function automatic string signed_text(input longint value);
    return value < 0 ? $sformatf("-%0d", -value) : $sformatf("+%0d", value);
  endfunction

  // run grid_publish

  logic [31:0] grid_old [GRID_POINTS];
  logic [31:0] grid_new [GRID_POINTS];

  task automatic read_grid(output logic [31:0] values [GRID_POINTS]);
    for (int j = 0; j < GRID_POINTS; j++) begin
      reg_read(ADDR_GRID + 16'(4 * j), values[j]);
    end
  endtask

  task automatic wait_result_seq(input logic [31:0] number, input int limit);
    logic [31:0] value;
    longint start;
    start = core_edge;
    do begin
      reg_read(ADDR_RESULT_SEQ, value);
      if (value > number) begin
        fail($sformatf("RESULT_SEQ reads %0d, waiting for %0d", value, number));
        return;
      end
    end while (value != number && core_edge - start < limit);
    if (value != number) begin
      fail($sformatf("RESULT_SEQ did not reach %0d in %0d core cycles", number, limit));
    end
  endtask

  task automatic test_grid_publish();
    logic [31:0] seq_value;
    logic [31:0] value;
    longint pass_delay;
    longint expected_first;
    longint reachable [$];
    longint target;
    int j;
    int in_pass = 0;
    int telling = 0;
    int changed;
    int barriers_seen;
    longint placed_sample;
    logic placed_in_pass;
    string where;

    reg_write(ADDR_DISP_STEP, 32'h5A17);
    reg_write(ADDR_AVG_LOG2, 32'd0);
    reg_write(ADDR_RESULT_SHIFT, 32'd12);
    reg_write(ADDR_CTRL, CTRL_RUN);
    wait_result_seq(32'd1, 120000);
    if (barriers < 1 || passes < 1) begin
      bench_fail("no barrier or publish pass seen by the probes");
      return;
    end
    pass_delay = pass_first_cycle - barrier_edge;
    $display("publish pass 1 starts %0d core cycles after the barrier that ends round 7", pass_delay);
    read_grid(grid_old);
    reg_read(ADDR_RESULT_SEQ, seq_value);
    if (seq_value != 32'd1) begin
      bench_fail("RESULT_SEQ changed while GRID was read");
    end

    for (int p = 1; p <= GRID_PASSES; p++) begin
      barriers_seen = barriers;
      while (barriers == barriers_seen) begin
        @(negedge clk_core);
      end
      expected_first = barrier_edge + pass_delay;
      reachable.delete();
      for (longint s = expected_first; s < expected_first + PASS_CYCLES; s++) begin
        if (take_edge_for(s) >= 0) begin
          reachable.push_back(s);
        end
      end
      if (reachable.size() == 0) begin
        bench_fail("no core cycle of the pass can be reached from a clk_mgmt edge");
        return;
      end
      target = reachable[(p - 1) % reachable.size()];
      j = random_in(0, GRID_POINTS - 1);
      placed_read(ADDR_GRID + 16'(4 * j), target, value);
      placed_sample = last_sample;
      placed_in_pass = last_in_pass;
      wait_result_seq(32'(p + 1), 50000);
      if (pass_first_cycle != expected_first) begin
        bench_fail($sformatf("pass %0d began in core cycle %0d, expected %0d", p + 1, pass_first_cycle,
                             expected_first));
      end
      read_grid(grid_new);
      reg_read(ADDR_RESULT_SEQ, seq_value);
      if (seq_value != 32'(p + 1)) begin
        bench_fail("RESULT_SEQ changed while GRID was read");
      end

      changed = 0;
      for (int k = 0; k < GRID_POINTS; k++) begin
        if (grid_new[k] != grid_old[k]) changed++;
      end
      if (placed_in_pass) begin
        in_pass++;
        if (placed_sample - expected_first >= 2 && placed_sample - expected_first <= 32) telling++;
      end
      where = placed_in_pass ? "inside" : "outside";
      $display("pass %0d: GRID[%0d] read in cycle %0d of the pass (%s): %h, old %h, new %h; %0d points changed",
               p + 1, j, placed_sample - expected_first, where, value,
               grid_old[j], grid_new[j], changed);
      if (value !== grid_old[j] && value !== grid_new[j]) begin
        fail($sformatf("GRID[%0d] read during publish %0d returned %h, neither its old %h nor its new %h",
                       j, p + 1, value, grid_old[j], grid_new[j]));
        for (int k = 0; k < GRID_POINTS; k++) begin
          if (value == grid_old[k]) $display("  %h is the old value of GRID[%0d]", value, k);
          if (value == grid_new[k]) $display("  %h is the new value of GRID[%0d]", value, k);
        end
      end
      grid_old = grid_new;
    end
    $display("reads inside a publish pass: %0d of %0d, %0d of them after its first write and before its last",
             in_pass, GRID_PASSES, telling);
    if (in_pass == 0) begin
      bench_fail("no read fell inside a publish pass");
    end
  endtask

  // run busy_stop

  // One stop: a reset from fall_ps, run, two frames (the first computes, the
  // second waits), stop, then STATUS, SNAP_COUNT and RESULT_SEQ in turn until
  // busy has read 0 for QUIET_CYCLES; with place_at >= 0 one STATUS read is
  // sampled in that core cycle.
  task automatic stop_scenario(input int number, input longint fall_ps, input longint place_at,
                               output longint barrier);
    logic [31:0] value;
    longint place_take;
    longint stop_cycle;
    longint zero_since;
    longint first_zero;
    longint placed_sample;
    logic [31:0] placed_value;
    longint snapshot_start;
    int frames_before;
    int requests_before;
    int reads;
    int turn;
    int barriers_before;
    int count_misses;
    logic [15:0] addr;

    barriers_before = barriers;
    frames_before = frames_done;
    reset_pulse(fall_ps);
    requests_before = requests;
    reg_write(ADDR_AVG_LOG2, 32'd0);
    reg_write(ADDR_RESULT_SHIFT, 32'd20);
    reg_write(ADDR_CTRL, CTRL_RUN);
    if (requests != requests_before) begin
      bench_fail("snap_req before the start was written");
    end
    while (frames_done < frames_before + 1) begin
      @(negedge clk_core);
    end
    snapshot_start = core_edge;
    while (frames_done < frames_before + 2 || core_edge < snapshot_start + STOP_AFTER_CYCLES) begin
      @(negedge clk_core);
    end
    reg_write(ADDR_CTRL, 32'd0);
    stop_cycle = core_edge;
    if (requests != requests_before + 2 || sending) begin
      bench_fail($sformatf("%0d requests and %0d whole frames before the stop, expected 2 and 2",
                           requests - requests_before, frames_done - frames_before));
    end

    place_take = place_at >= 0 ? take_edge_for(place_at) : -1;
    if (place_at >= 0 && place_take < 0) begin
      bench_fail($sformatf("no clk_mgmt edge leads to core cycle %0d", place_at));
    end
    placed_sample = -1;
    placed_value = '0;
    zero_since = -1;
    first_zero = -1;
    reads = 0;
    turn = 0;
    count_misses = 0;
    while (!(zero_since >= 0 && core_edge - zero_since >= QUIET_CYCLES)) begin
      if (core_edge - stop_cycle > 80000) begin
        fail("STATUS.busy did not read 0 for long after the stop");
        break;
      end
      if (place_take >= 0 && placed_sample < 0 && now_ps() + ACCESS_SPAN_PS > place_take - MGMT_HALF_PS) begin
        placed_read(ADDR_STATUS, place_at, value);
        placed_sample = last_sample;
        placed_value = value;
        addr = ADDR_STATUS;
        turn = 1;
      end else begin
        addr = turn == 0 ? ADDR_STATUS : (turn == 1 ? ADDR_SNAP_COUNT : ADDR_RESULT_SEQ);
        reg_read(addr, value);
        turn = (turn + 1) % 3;
      end
      reads++;
      if (addr == ADDR_STATUS) begin
        if (value[0] == 1'b0) begin
          if (zero_since < 0) zero_since = last_sample;
          if (first_zero < 0) first_zero = last_sample;
        end else if (zero_since >= 0) begin
          fail($sformatf("STATUS.busy reads 1 in core cycle %0d after it read 0 in cycle %0d",
                         last_sample, zero_since));
          zero_since = -1;
        end
      end else if (first_zero >= 0 && value != 32'd1) begin
        count_misses++;
        if (count_misses <= 2) begin
          fail($sformatf("%s reads %0d in core cycle %0d, after STATUS.busy read 0 in cycle %0d: %s",
                         addr == ADDR_SNAP_COUNT ? "SNAP_COUNT" : "RESULT_SEQ", value, last_sample, first_zero,
                         "it must reach 1 before busy falls and keep it"));
        end
      end
    end

    if (barriers != barriers_before + 1) begin
      bench_fail($sformatf("%0d barriers ending round 7 seen in the stop, expected 1", barriers - barriers_before));
    end
    barrier = barrier_edge;
    if (count_misses > 2) begin
      $display("stop %0d: %0d reads of SNAP_COUNT or RESULT_SEQ other than 1 after busy read 0", number, count_misses);
    end
    $display("stop %0d: stop written %0d core cycles into the snapshot, barrier B at edge %0d (%0d after the release), busy first read 0 in cycle B%s, %0d reads",
             number, stop_cycle - snapshot_start, barrier, barrier - first_edge_after(fall_ps + RESET_PS),
             signed_text(first_zero - barrier), reads);
    if (placed_sample >= 0) begin
      $display("stop %0d: STATUS read placed in cycle B%s read busy %0d", number, signed_text(placed_sample - barrier),
               placed_value[0]);
    end
  endtask

  task automatic test_busy_stop();
    longint barrier;
    longint release_offset;
    longint release_edge;
    longint fall_ps;
    longint target;
    int offsets [STOP_SCENARIOS];
    logic hit = 1'b0;

    // the first stop measures where the barrier falls after the release, the
    // others place one STATUS read at B+1, B and B+2
    offsets = '{0, 1, 0, 2};
    fall_ps = fall_in_cycle(core_edge + 20);
    stop_scenario(0, fall_ps, -1, barrier);
    release_offset = barrier - first_edge_after(fall_ps + RESET_PS);
    for (int n = 1; n < STOP_SCENARIOS; n++) begin
      // a release edge from which the sample cycle can be reached
      release_edge = first_edge_after(now_ps() + RESET_PS) + 20;
      while (take_edge_for(release_edge + release_offset + offsets[n]) < 0) begin
        release_edge++;
      end
      fall_ps = release_in_cycle(release_edge - 1) - RESET_PS;
      target = release_edge + release_offset + offsets[n];
      stop_scenario(n, fall_ps, target, barrier);
      if (barrier + offsets[n] != target) begin
        bench_fail($sformatf("stop %0d: barrier at edge %0d, expected at %0d", n, barrier, target - offsets[n]));
      end else if (offsets[n] == 1) begin
        hit = 1'b1;
      end
    end
    if (!hit) begin
      bench_fail("no STATUS read was sampled in the cycle after the barrier that ends round 7");
    end
  endtask

  // run reset_assert

  typedef enum int {IN_DISCARD, IN_FRAME, REQUEST_DUE} reset_kind_e;

  // The DSP offers nothing until the first request, so that the ingress times
  // out to IDLE; CTRL.run is written well before that (FRAME_TIMEOUT is 2048
  // after the reset). Returns once frame `which` is at beat `beat`, or, with
  // beat < 0, at the edge before which request `which` is due.
  task automatic run_to(input int which, input int beat);
    int frames_before;
    int requests_before;
    while (sending) begin
      @(negedge clk_core);
    end
    frames_before = frames_done;
    requests_before = requests;
    offer_filler = 1'b0;
    reg_write(ADDR_CTRL, CTRL_RUN);
    forever begin
      @(posedge clk_core);
      #0.001;
      if (requests > requests_before) begin
        offer_filler = 1'b1;
      end
      if (beat >= 0 && frames_done == frames_before + which - 1 && sending && beat_index >= beat) begin
        break;
      end
      if (beat < 0 && dut.u_ingress.request_out === 1'b1 && requests == requests_before + which - 1) begin
        break;
      end
    end
  endtask

  task automatic test_reset_assert();
    reset_kind_e plan [RESETS];
    longint fall_ps;
    longint edge_now;
    int which;
    int beat;
    int frame_resets = 0;
    int request_resets = 0;
    string what;

    plan = '{IN_DISCARD, IN_FRAME, IN_DISCARD, REQUEST_DUE, IN_DISCARD, IN_DISCARD, IN_FRAME, IN_DISCARD,
             REQUEST_DUE, IN_DISCARD, IN_FRAME, IN_DISCARD, REQUEST_DUE, IN_DISCARD, REQUEST_DUE, IN_DISCARD};
    offer_filler = 1'b1;
    wait_core(20);
    for (int n = 0; n < RESETS; n++) begin
      case (plan[n])
        IN_DISCARD: begin
          wait_core(random_in(10, 200));
          if (ig_ready !== 1'b1) begin
            bench_fail("ig_ready low before a reset in DISCARD");
          end
          @(posedge clk_core);
          #0.001;
          what = "in DISCARD";
        end
        IN_FRAME: begin
          // frames 2, 1, 2
          which = 2 - frame_resets % 2;
          frame_resets++;
          beat = random_in(16, 240);
          run_to(which, beat);
          what = $sformatf("at beat %0d of frame %0d", beat_index, which);
        end
        default: begin
          // requests 1, 2, 1, 2
          which = 1 + request_resets % 2;
          request_resets++;
          run_to(which, -1);
          what = $sformatf("with snap_req %0d due", which);
        end
      endcase
      // the fall lies in the cycle that began at the edge just passed
      edge_now = core_edge;
      fall_ps = fall_in_cycle(edge_now);
      fall_edge = edge_now + 1;
      rise_edge = first_edge_after(fall_ps + RESET_PS);
      first_edge_takes = 0;
      reset_faults = 0;
      levels_judged = 1'b0;
      reset_judged = 1'b1;
      wait_until_ps(fall_ps);
      rst_n = 1'b0;
      offer_filler = 1'b1;
      owed = 0;
      wait_until_ps(fall_ps + RESET_PS);
      rst_n = 1'b1;
      while (reset_judged) begin
        @(negedge clk_core);
      end
      $display("reset %0d %s: fell %0d ps after an edge, %0d beat(s) taken at the first edge, %0d fault(s)",
               n + 1, what, fall_ps - edge_ps(edge_now), first_edge_takes, reset_faults);
      wait_core(8);
    end
  endtask

  // run register_reset

  localparam int REGISTERS = 11;
  localparam logic [15:0] REGISTER_ADDRS [REGISTERS] = '{
    ADDR_LAST_CYCLES, ADDR_ID, ADDR_CTRL, ADDR_STATUS, ADDR_DISP_STEP, ADDR_AVG_LOG2, ADDR_RESULT_SHIFT,
    ADDR_SNAP_COUNT, ADDR_ERR_COUNT, ADDR_RESULT_SEQ, ADDR_FRAME_TIMEOUT};
  localparam logic [31:0] STATUS_STICKY_SET = 32'h16;

  function automatic string register_name(input logic [15:0] addr);
    case (addr)
      ADDR_ID: return "ID";
      ADDR_CTRL: return "CTRL";
      ADDR_STATUS: return "STATUS";
      ADDR_DISP_STEP: return "DISP_STEP";
      ADDR_AVG_LOG2: return "AVG_LOG2";
      ADDR_RESULT_SHIFT: return "RESULT_SHIFT";
      ADDR_SNAP_COUNT: return "SNAP_COUNT";
      ADDR_ERR_COUNT: return "ERR_COUNT";
      ADDR_LAST_CYCLES: return "LAST_CYCLES";
      ADDR_RESULT_SEQ: return "RESULT_SEQ";
      ADDR_FRAME_TIMEOUT: return "FRAME_TIMEOUT";
      default: return $sformatf("GRID[%0d]", (addr - ADDR_GRID) / 4);
    endcase
  endfunction

  // reset values of the register table
  function automatic logic [31:0] reset_value(input logic [15:0] addr);
    case (addr)
      ADDR_ID: return 32'h4C50_4D02;
      ADDR_FRAME_TIMEOUT: return 32'd2048;
      default: return 32'd0;
    endcase
  endfunction

  // STATUS.busy is left out: after a reset the ingress drains in DISCARD for
  // FRAME_TIMEOUT idle cycles, and busy is high while it does.
  function automatic logic [31:0] reset_mask(input logic [15:0] addr);
    return addr == ADDR_STATUS ? 32'hFFFF_FFFE : 32'hFFFF_FFFF;
  endfunction

  task automatic judge_reset_read(input logic [15:0] addr, input logic [31:0] value, input string when);
    if ((value & reset_mask(addr)) !== reset_value(addr)) begin
      fail($sformatf("%s reads %h in the first accesses %s, its reset value is %h", register_name(addr), value,
                     when, reset_value(addr)));
    end
  endtask

  // every register after the first, then every GRID point
  task automatic judge_reset_values(input string when);
    logic [31:0] value;
    for (int i = 1; i < REGISTERS; i++) begin
      reg_read(REGISTER_ADDRS[i], value);
      judge_reset_read(REGISTER_ADDRS[i], value, when);
    end
    for (int j = 0; j < GRID_POINTS; j++) begin
      reg_read(ADDR_GRID + 16'(4 * j), value);
      judge_reset_read(ADDR_GRID + 16'(4 * j), value, when);
    end
  endtask

  // Before a reset, every register that the reset must change holds another
  // value, so that each reset value read afterwards is one the reset made.
  task automatic judge_values_before(input int number);
    logic [31:0] value;
    int grid_set = 0;
    for (int i = 0; i < REGISTERS; i++) begin
      reg_read(REGISTER_ADDRS[i], value);
      $display("before reset %0d: %s reads %h", number, register_name(REGISTER_ADDRS[i]), value);
      if (REGISTER_ADDRS[i] == ADDR_STATUS) begin
        if ((value & STATUS_STICKY_SET) != STATUS_STICKY_SET) begin
          bench_fail($sformatf("STATUS reads %h before reset %0d: result_valid, frame_error and result_overrun are not all set",
                               value, number));
        end
      end else if (REGISTER_ADDRS[i] == ADDR_LAST_CYCLES) begin
        if (value == 32'd0) begin
          fail($sformatf("LAST_CYCLES reads 0 before reset %0d, after two or more completions", number));
        end
      end else if (REGISTER_ADDRS[i] != ADDR_ID && value == reset_value(REGISTER_ADDRS[i])) begin
        bench_fail($sformatf("%s holds its reset value before reset %0d", register_name(REGISTER_ADDRS[i]),
                             number));
      end
    end
    for (int j = 0; j < GRID_POINTS; j++) begin
      reg_read(ADDR_GRID + 16'(4 * j), value);
      if (value != 32'd0) grid_set++;
    end
    $display("before reset %0d: %0d of %0d GRID points differ from 0", number, grid_set, GRID_POINTS);
    if (grid_set == 0) begin
      bench_fail($sformatf("every GRID point reads 0 before reset %0d", number));
    end
  endtask

  // A reset from fall_ps. A LAST_CYCLES read is raised while rst_n is low, so
  // that it is the first access that the block serves after the reset.
  task automatic reset_with_read(input int number, input longint fall_ps);
    logic [31:0] value;
    longint release_edge;
    string when;
    when = $sformatf("after reset %0d", number);
    release_edge = first_edge_after(fall_ps + RESET_PS);
    wait_until_ps(fall_ps);
    rst_n = 1'b0;
    owed = 0;
    fork
      begin
        wait_until_ps(fall_ps + RESET_PS);
        rst_n = 1'b1;
      end
      begin
        @(negedge clk_mgmt);
        access_now(1'b0, ADDR_LAST_CYCLES, 32'd0, value);
      end
    join
    $display("reset %0d: LAST_CYCLES read raised during the reset, sampled in core cycle %0d (%0d after the release): %h",
             number, last_sample, last_sample - release_edge, value);
    judge_reset_read(ADDR_LAST_CYCLES, value, when);
    judge_reset_values(when);
  endtask

  task automatic start_window();
    reg_write(ADDR_DISP_STEP, 32'h5A17);
    reg_write(ADDR_AVG_LOG2, 32'd1);
    reg_write(ADDR_RESULT_SHIFT, 32'd12);
    reg_write(ADDR_FRAME_TIMEOUT, 32'd3000);
    reg_write(ADDR_CTRL, CTRL_RUN);
  endtask

  task automatic wait_snapshots(input int count, input int publishes, input int limit);
    logic [31:0] snapshots;
    logic [31:0] results;
    longint start;
    start = core_edge;
    do begin
      reg_read(ADDR_SNAP_COUNT, snapshots);
      reg_read(ADDR_RESULT_SEQ, results);
    end while ((snapshots < count || results < publishes) && core_edge - start < limit);
    if (snapshots < count || results < publishes) begin
      fail($sformatf("SNAP_COUNT %0d and RESULT_SEQ %0d after %0d core cycles, waiting for %0d and %0d",
                     snapshots, results, limit, count, publishes));
    end
  endtask

  // LAST_CYCLES reads 0 until the second completion after the reset. Each
  // round reads LAST_CYCLES and then SNAP_COUNT: a count of 1 or less read
  // after it means LAST_CYCLES was read before the second completion.
  task automatic watch_last_cycles(input int number, input longint release_edge, input int limit);
    logic [31:0] last;
    logic [31:0] count;
    logic [31:0] count_before;
    longint start;
    int zero_reads = 0;
    count_before = 32'd0;
    start = core_edge;
    forever begin
      reg_read(ADDR_LAST_CYCLES, last);
      reg_read(ADDR_SNAP_COUNT, count);
      if (count_before >= 32'd2) begin
        $display("after reset %0d: LAST_CYCLES reads %0d after the second completion (%0d reads of 0 before it)",
                 number, last, zero_reads);
        if (last == 32'd0 || longint'(last) > core_edge - release_edge) begin
          fail($sformatf("LAST_CYCLES reads %0d after the second completion since reset %0d, %0d core cycles after its release",
                         last, number, core_edge - release_edge));
        end
        return;
      end
      if (count <= 32'd1) begin
        if (last != 32'd0) begin
          fail($sformatf("LAST_CYCLES reads %0d after reset %0d, before the second completion (SNAP_COUNT %0d)",
                         last, number, count));
          return;
        end
        zero_reads++;
      end
      count_before = count;
      if (core_edge - start > limit) begin
        fail($sformatf("SNAP_COUNT did not reach 2 in %0d core cycles after reset %0d", limit, number));
        return;
      end
    end
  endtask

  // Reset values at the first accesses after the first reset; then a reset
  // at a random cycle after the fourth completion and one inside a frame,
  // each after every register has left its reset value.
  task automatic test_register_reset();
    logic [31:0] value;
    longint fall_ps;
    int beat;
    reg_read(ADDR_LAST_CYCLES, value);
    judge_reset_read(ADDR_LAST_CYCLES, value, "after the first reset");
    judge_reset_values("after the first reset");
    start_window();
    for (int number = 1; number <= 2; number++) begin
      // a frame without ig_sof, and publishes left unread
      sof_skips = 1;
      wait_snapshots(SNAPSHOTS_BEFORE_RESET, 2, 250000);
      judge_values_before(number);
      if (number == 1) begin
        wait_core(random_in(100, 20000));
      end else begin
        beat = random_in(16, 240);
        while (!(sending && beat_index >= beat)) begin
          @(negedge clk_core);
        end
      end
      @(posedge clk_core);
      #0.001;
      fall_ps = fall_in_cycle(core_edge);
      $display("reset %0d falls in core cycle %0d, %0s", number, core_edge,
               sending ? $sformatf("at beat %0d of a frame", beat_index) : "between frames");
      reset_with_read(number, fall_ps);
      start_window();
      watch_last_cycles(number, first_edge_after(fall_ps + RESET_PS), 120000);
    end
  endtask

  // watchdog

  longint cycle_limit = 400000;

  initial begin : watchdog
    wait (core_edge > 0);
    while (core_edge < cycle_limit) begin
      #1000.0;
    end
    bench_fail($sformatf("the run did not end in %0d core cycles", cycle_limit));
    finish_run();
  end

  // main

  initial begin : main
    string test;
    int unsigned seed;
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      bench_fail("no +period_ns given");
      finish_run();
    end
    if (!$value$plusargs("test=%s", test)) begin
      test = "";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    plan_state = xorshift(plan_state ^ (seed * 32'h9E37_79B9));
    data_state = xorshift(data_state ^ (seed * 32'h85EB_CA6B));
    $display("run %s, clk_core %0d ps, clk_mgmt %0d ps, seed %0d", test, 2 * core_half_ps, 2 * MGMT_HALF_PS, seed);
    case (test)
      "grid_publish": cycle_limit = 400000;
      "busy_stop": cycle_limit = 300000;
      "reset_assert": cycle_limit = 100000;
      "register_reset": cycle_limit = 600000;
      default: ;
    endcase

    rst_n = 1'b0;
    wait_until_ps(fall_in_cycle(60) + RESET_PS);
    rst_n = 1'b1;
    case (test)
      "grid_publish": test_grid_publish();
      "busy_stop": test_busy_stop();
      "reset_assert": test_reset_assert();
      "register_reset": test_register_reset();
      default: bench_fail($sformatf("unknown run '%s'", test));
    endcase
    wait_core(10);
    $display("%0d snap_req pulses, %0d beats taken, %0d register samples, %0d core cycles",
             requests, takes, samples, core_edge);
    finish_run();
  end

endmodule
