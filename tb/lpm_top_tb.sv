`timescale 1ns/1ps

// Self-checking bench of lpm_top. A DSP model answers each snap_req with the
// frame of that request number and can break the frame rules on plan; a host
// drives the four-phase register port on clk_mgmt. Every publish is compared
// with the sum of the reference model's per-frame grid contributions over the
// frames that the bench expects in the window. +test=NAME selects one run.
module lpm_top_tb;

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

  localparam logic [31:0] ID_VALUE = 32'h4C50_4D02;
  localparam logic [31:0] CTRL_RUN = 32'h1;
  localparam logic [31:0] CTRL_SINGLE = 32'h2;
  localparam logic [31:0] CTRL_CLEAR = 32'h4;
  localparam logic [31:0] STATUS_BUSY = 32'h1;
  localparam logic [31:0] STATUS_RESULT_VALID = 32'h2;
  localparam logic [31:0] STATUS_FRAME_ERROR = 32'h4;
  localparam logic [31:0] STATUS_BAND_ERROR = 32'h8;
  localparam logic [31:0] STATUS_RESULT_OVERRUN = 32'h10;
  localparam logic [31:0] FRAME_TIMEOUT_RESET = 32'd2048;

  // frames

  localparam int BEATS = 256;
  localparam int GRID_POINTS = 32;
  localparam int RANDOM_FRAMES = 6;
  localparam int FULL_FRAME = 6;
  localparam int FRAME_COUNT = 7;
  localparam int EARLY_BEATS = 200;
  localparam int STALL_BEATS = 100;

  // timing

  localparam real MGMT_PERIOD_NS = 5.0;
  localparam longint MGMT_PHASE_PS = 1370;
  localparam longint MGMT_HALF_PS = 2500;
  localparam real RESET_MIN_NS = 40.0;
  localparam int RESET_SETTLE_CORE = 8;
  localparam int RESET_SETTLE_MGMT = 2;
  localparam int ACCESS_TIMEOUT_MGMT = 400;

  // ig_ready falls five cycles before a transfer's first capture read T. The
  // transfer ends between its last capture read (T+248) and its last partner
  // write (T+260), so a window is 254 to 266 cycles, one more either way for
  // the edge that the registered ready changes on.
  localparam int READY_LOW_MIN = 253;
  localparam int READY_LOW_MAX = 267;
  localparam int REQUEST_LATENCY_MAX = 8;
  localparam int SNAPSHOT_CYCLES_MAX = 38000;
  localparam int LAST_CYCLES_TOLERANCE = 100;
  localparam int ERROR_LIMIT = 30;

  // clocks

  // Half periods are whole ps, so that the bench can tell the time of any
  // edge (a write's planned core cycle needs it).
  real core_period_ns = 0.853333;
  longint core_half_ps = 427;
  logic clk_core = 1'b0;
  logic clk_mgmt = 1'b0;
  logic rst_n = 1'b0;
  longint cycle = 0;

  initial begin : core_clock
    if (!$value$plusargs("period_ns=%f", core_period_ns)) begin
      core_period_ns = 0.853333;
    end
    core_half_ps = longint'(core_period_ns * 500.0);
    forever begin
      #(core_half_ps / 1000.0);
      clk_core = ~clk_core;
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
    cycle <= cycle + 1;
  end

  // clk_mgmt rising edges so far
  longint mgmt_edge = 0;

  always @(posedge clk_mgmt) begin
    mgmt_edge <= mgmt_edge + 1;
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

  // errors

  int errors = 0;

  task automatic fail(input string message);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, message);
    if (errors >= ERROR_LIMIT) begin
      $display("too many errors, stopping");
      $display("BENCH FAIL");
      $finish;
    end
  endtask

  // vectors

  logic [255:0] frame_mem [FRAME_COUNT * BEATS];
  logic [63:0] contribution_0123 [FRAME_COUNT * GRID_POINTS];
  logic [63:0] contribution_2345 [FRAME_COUNT * GRID_POINTS];
  logic [31:0] grid_avg0 [RANDOM_FRAMES * GRID_POINTS];
  logic [31:0] grid_avg1 [2 * GRID_POINTS];
  logic [31:0] grid_full [4 * GRID_POINTS];

  task automatic require_file(input string path);
    int fd;
    fd = $fopen(path, "r");
    if (fd == 0) begin
      fail($sformatf("vector file %s cannot be read", path));
      $display("BENCH FAIL");
      $finish;
    end else begin
      $fclose(fd);
    end
  endtask

  task automatic load_vectors();
    string dir;
    string names [9];
    if (!$value$plusargs("vectors=%s", dir)) begin
      dir = "tb/vectors";
    end
    names = '{"top_random_frames.hex", "top_full_frames.hex",
              "top_random_frames_p_0123.hex", "top_full_frames_p_0123.hex",
              "top_random_frames_p_2345.hex", "top_full_frames_p_2345.hex",
              "top_random_grid_avg0.hex", "top_random_grid_avg1.hex", "top_full_grid.hex"};
    foreach (names[i]) begin
      require_file({dir, "/", names[i]});
    end
    $readmemh({dir, "/top_random_frames.hex"}, frame_mem, 0, RANDOM_FRAMES * BEATS - 1);
    $readmemh({dir, "/top_full_frames.hex"}, frame_mem, FULL_FRAME * BEATS, FRAME_COUNT * BEATS - 1);
    $readmemh({dir, "/top_random_frames_p_0123.hex"}, contribution_0123, 0, RANDOM_FRAMES * GRID_POINTS - 1);
    $readmemh({dir, "/top_full_frames_p_0123.hex"}, contribution_0123, FULL_FRAME * GRID_POINTS,
              FRAME_COUNT * GRID_POINTS - 1);
    $readmemh({dir, "/top_random_frames_p_2345.hex"}, contribution_2345, 0, RANDOM_FRAMES * GRID_POINTS - 1);
    $readmemh({dir, "/top_full_frames_p_2345.hex"}, contribution_2345, FULL_FRAME * GRID_POINTS,
              FRAME_COUNT * GRID_POINTS - 1);
    $readmemh({dir, "/top_random_grid_avg0.hex"}, grid_avg0);
    $readmemh({dir, "/top_random_grid_avg1.hex"}, grid_avg1);
    $readmemh({dir, "/top_full_grid.hex"}, grid_full);
  endtask

  // expected grid

  function automatic logic [31:0] publish_value(input logic signed [63:0] sum, input int shift);
    logic signed [63:0] shifted;
    shifted = sum >>> shift;
    if (shifted > 64'sd2147483647) begin
      return 32'h7FFF_FFFF;
    end
    if (shifted < -64'sd2147483648) begin
      return 32'h8000_0000;
    end
    return shifted[31:0];
  endfunction

  function automatic logic signed [63:0] contribution(input int frame, input logic [15:0] step, input int j);
    if (step == 16'h0123) begin
      return contribution_0123[frame * GRID_POINTS + j];
    end
    return contribution_2345[frame * GRID_POINTS + j];
  endfunction

  task automatic window_grid(input int frames [$], input logic [15:0] step, input int shift,
                             output logic [31:0] grid [GRID_POINTS]);
    if (step != 16'h0123 && step != 16'h2345) begin
      fail($sformatf("bench: no vectors for DISP_STEP %h", step));
    end
    for (int j = 0; j < GRID_POINTS; j++) begin
      logic signed [63:0] sum;
      sum = '0;
      foreach (frames[i]) begin
        sum = sum + contribution(frames[i], step, j);
      end
      grid[j] = publish_value(sum, shift);
    end
  endtask

  // the grid files and the per-frame contributions must agree
  task automatic check_vector_files();
    logic [31:0] grid [GRID_POINTS];
    int mismatches;
    int frames [$];
    mismatches = 0;
    for (int f = 0; f < RANDOM_FRAMES; f++) begin
      frames = '{f};
      window_grid(frames, 16'h0123, 16, grid);
      for (int j = 0; j < GRID_POINTS; j++) begin
        if (grid[j] !== grid_avg0[f * GRID_POINTS + j]) mismatches++;
      end
    end
    frames = '{0, 1};
    window_grid(frames, 16'h0123, 17, grid);
    for (int j = 0; j < GRID_POINTS; j++) begin
      if (grid[j] !== grid_avg1[j]) mismatches++;
    end
    frames = '{2, 3};
    window_grid(frames, 16'h2345, 17, grid);
    for (int j = 0; j < GRID_POINTS; j++) begin
      if (grid[j] !== grid_avg1[GRID_POINTS + j]) mismatches++;
    end
    for (int w = 0; w < 4; w++) begin
      frames.delete();
      repeat (w < 2 ? 1 : 256) frames.push_back(FULL_FRAME);
      window_grid(frames, 16'h0123, w == 0 ? 20 : w == 2 ? 28 : 0, grid);
      for (int j = 0; j < GRID_POINTS; j++) begin
        if (grid[j] !== grid_full[w * GRID_POINTS + j]) mismatches++;
      end
    end
    if (mismatches != 0) begin
      fail($sformatf("the grid files and the contribution files disagree in %0d values", mismatches));
    end
  endtask

  // register host

  longint ack_cycle = 0;
  realtime ack_time = 0;
  longint raise_edge = 0;
  longint ack_edge = 0;

  task automatic reg_access(input logic we, input logic [15:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata);
    int waited;
    @(negedge clk_mgmt);
    reg_we = we;
    reg_addr = addr;
    reg_wdata = we ? wdata : 32'd0;
    reg_req = 1'b1;
    raise_edge = mgmt_edge;
    waited = 0;
    do begin
      @(negedge clk_mgmt);
      waited++;
    end while (reg_ack !== 1'b1 && waited < ACCESS_TIMEOUT_MGMT);
    rdata = reg_rdata;
    ack_cycle = cycle;
    ack_time = $realtime;
    ack_edge = mgmt_edge;
    if (reg_ack !== 1'b1) begin
      fail($sformatf("no reg_ack for the access to %h", addr));
    end
    reg_req = 1'b0;

    // after the request falls the port may carry anything
    reg_we = ~we;
    reg_addr = ~addr;
    reg_wdata = ~wdata;
    waited = 0;
    while (reg_ack !== 1'b0 && waited < ACCESS_TIMEOUT_MGMT) begin
      @(negedge clk_mgmt);
      waited++;
    end
    if (reg_ack !== 1'b0) begin
      fail($sformatf("reg_ack did not fall after the access to %h", addr));
    end
  endtask

  task automatic reg_read(input logic [15:0] addr, output logic [31:0] data);
    reg_access(1'b0, addr, 32'd0, data);
  endtask

  task automatic reg_write(input logic [15:0] addr, input logic [31:0] data);
    logic [31:0] unused;
    reg_access(1'b1, addr, data, unused);
  endtask

  task automatic check_read(input logic [15:0] addr, input logic [31:0] expected, input string what);
    logic [31:0] data;
    reg_read(addr, data);
    if (data !== expected) begin
      fail($sformatf("%s: read %h from %h, expected %h", what, data, addr, expected));
    end
  endtask

  task automatic check_read_masked(input logic [15:0] addr, input logic [31:0] mask, input logic [31:0] expected,
                                   input string what);
    logic [31:0] data;
    reg_read(addr, data);
    if ((data & mask) !== expected) begin
      fail($sformatf("%s: read %h from %h, expected %h under mask %h", what, data, addr, expected, mask));
    end
  endtask

  task automatic write_check(input logic [15:0] addr, input logic [31:0] data, input logic [31:0] expected,
                             input string what);
    reg_write(addr, data);
    check_read(addr, expected, what);
  endtask

  // register port protocol, sampled at the edges where the block samples it

  logic judge_mgmt = 1'b0;
  int mgmt_edges_in_reset = 0;
  logic port_req_before = 1'b0;
  logic port_ack_before = 1'b0;
  logic [31:0] port_rdata_before = '0;
  logic port_we_held = 1'b0;
  logic port_reset_in_access = 1'b0;
  int port_acks = 0;

  // the first clk_core edge after the clk_mgmt edge that took the last request
  longint req_core_edge = -1;

  always @(posedge clk_mgmt) begin : port_check
    if (!rst_n) begin
      mgmt_edges_in_reset++;
      port_reset_in_access = 1'b1;
      if (mgmt_edges_in_reset > RESET_SETTLE_MGMT) begin
        judge_mgmt = 1'b1;
      end
    end else begin
      mgmt_edges_in_reset = 0;
    end
    if (reg_req && !port_req_before) begin
      port_we_held = reg_we;
      req_core_edge = cycle + 1;
    end
    if (judge_mgmt) begin
      if ($isunknown(reg_ack) || $isunknown(reg_rdata)) begin
        fail("reg_ack or reg_rdata unknown");
      end
      if (!rst_n && mgmt_edges_in_reset > RESET_SETTLE_MGMT && reg_ack) begin
        fail("reg_ack high while rst_n is low");
      end
      if (reg_ack && !port_ack_before) begin
        port_acks++;
        port_reset_in_access = 1'b0;
        if (!port_req_before) begin
          fail("reg_ack rose without reg_req");
        end
      end
      if (!reg_ack && port_ack_before && port_req_before && !port_reset_in_access) begin
        fail("reg_ack fell while reg_req was high");
      end
      if (!reg_ack && reg_rdata !== 32'd0) begin
        fail($sformatf("reg_rdata %h while reg_ack is low", reg_rdata));
      end
      if (reg_ack && port_we_held && reg_rdata !== 32'd0) begin
        fail($sformatf("reg_rdata %h for a write", reg_rdata));
      end
      if (reg_ack && port_ack_before && reg_rdata !== port_rdata_before) begin
        fail("reg_rdata changed while reg_ack was high");
      end
    end
    port_req_before = reg_req;
    port_ack_before = reg_ack;
    port_rdata_before = reg_rdata;
  end

  // +trace prints requests and frames as they pass the ports
  logic trace = 1'b0;

  // DSP model plans, by request number

  typedef enum int {SEND_FRAME, SEND_NO_SOF, SEND_EARLY, SEND_NONE, SEND_STALL} send_kind_e;
  typedef enum int {DSP_IDLE, DSP_DELAY, DSP_SEND, DSP_HOLD, DSP_OFFER} dsp_state_e;

  localparam int PLANNED = 64;
  localparam int UNREQUESTED_FRAME = 4;
  localparam int DRAIN_REQUEST = PLANNED - 1;

  send_kind_e plan_kind [PLANNED];
  int plan_delay [PLANNED];
  int plan_frame [PLANNED];
  int plan_gap [PLANNED];
  logic plan_good [PLANNED];
  longint plan_take [PLANNED];
  logic frames_held = 1'b0;
  int default_delay = 3;
  int stall_cycles = 1000;
  logic full_scale_frames = 1'b0;
  longint job_first_take [PLANNED];
  longint job_bad_take [PLANNED];
  longint job_last_take [PLANNED];
  int job_beats [PLANNED];

  function automatic send_kind_e kind_of(input int r);
    return r < PLANNED ? plan_kind[r] : SEND_FRAME;
  endfunction

  function automatic int delay_of(input int r);
    return r < PLANNED && plan_delay[r] >= 0 ? plan_delay[r] : default_delay;
  endfunction

  function automatic int frame_of(input int r);
    if (full_scale_frames) begin
      return FULL_FRAME;
    end
    return r < PLANNED && plan_frame[r] >= 0 ? plan_frame[r] : r % RANDOM_FRAMES;
  endfunction

  function automatic int gap_of(input int r);
    return r < PLANNED ? plan_gap[r] : 0;
  endfunction

  function automatic logic good_of(input int r);
    return r < PLANNED ? plan_good[r] : 1'b1;
  endfunction

  // with frames_held a frame waits for its planned first take
  function automatic logic send_due(input int r);
    return !frames_held || (r < PLANNED && plan_take[r] >= 0 && cycle + 1 >= plan_take[r]);
  endfunction

  task automatic clear_plans();
    for (int r = 0; r < PLANNED; r++) begin
      plan_kind[r] = SEND_FRAME;
      plan_delay[r] = -1;
      plan_frame[r] = -1;
      plan_gap[r] = 0;
      plan_good[r] = 1'b1;
      plan_take[r] = -1;
      job_first_take[r] = -1;
      job_bad_take[r] = -1;
      job_last_take[r] = -1;
      job_beats[r] = 0;
    end
  endtask

  // requests and jobs as seen at the ports

  int req_count = 0;
  longint req_cycle [$];
  int req_idle [$];
  int pending [$];
  int captured [$];
  int jobs_done = 0;

  // DSP model state

  dsp_state_e dsp_state = DSP_IDLE;
  int dsp_req = 0;
  int dsp_segment = 0;
  int dsp_beat = 0;
  int dsp_frame = 0;
  int dsp_count = 0;
  int dsp_gap = 0;
  logic dsp_reset_hit = 1'b0;
  int offer_cycles = 0;
  int offer_after_request = -1;
  int offer_after_cycles = 0;
  int offers_made = 0;

  // port observation state

  logic judge_core = 1'b0;
  int core_edges_in_reset = 0;
  logic take_next = 1'b0;
  logic ready_before = 1'b0;
  logic request_before = 1'b0;
  int idle_ready = 0;
  int beats_taken = 0;
  int low_length = 0;
  int low_waiting = 0;
  logic low_judged = 1'b0;
  logic low_reported = 1'b0;
  int low_windows = 0;
  int low_shortest = 1 << 30;
  int low_longest = 0;

  function automatic int segment_beats(input int r, input int segment);
    case (kind_of(r))
      SEND_EARLY: return segment == 0 ? EARLY_BEATS : BEATS;
      SEND_STALL: return STALL_BEATS;
      default: return BEATS;
    endcase
  endfunction

  task automatic job_end();
    if (trace) $display("trace %0d: request %0d done, %0d beats taken", cycle, dsp_req, job_beats[dsp_req % PLANNED]);
    job_last_take[dsp_req % PLANNED] = cycle;
    jobs_done++;
    if (kind_of(dsp_req) == SEND_FRAME && good_of(dsp_req) && !dsp_reset_hit) begin
      captured.push_back(frame_of(dsp_req));
    end
    dsp_state = DSP_IDLE;
    if (dsp_req == offer_after_request) begin
      offer_cycles = offer_after_cycles;
      offers_made++;
      dsp_state = DSP_OFFER;
    end
  endtask

  task automatic dsp_take();
    int r;
    if (dsp_state == DSP_OFFER) begin
      fail("a beat of an unrequested frame was taken");
      return;
    end
    if (dsp_state != DSP_SEND) begin
      fail("bench: a beat was taken while the DSP model drove none");
      return;
    end
    r = dsp_req % PLANNED;
    if (dsp_segment == 0 && dsp_beat == 0) begin
      job_first_take[r] = cycle;
      if (trace) $display("trace %0d: first beat of request %0d taken", cycle, dsp_req);
    end
    if ((kind_of(dsp_req) == SEND_NO_SOF && dsp_segment == 0 && dsp_beat == 0) ||
        (kind_of(dsp_req) == SEND_EARLY && dsp_segment == 1 && dsp_beat == 0)) begin
      job_bad_take[r] = cycle;
    end
    job_beats[r]++;
    dsp_beat++;
    dsp_gap = gap_of(dsp_req);
    if (dsp_beat == segment_beats(dsp_req, dsp_segment)) begin
      if (kind_of(dsp_req) == SEND_EARLY && dsp_segment == 0) begin
        dsp_segment = 1;
        dsp_beat = 0;
        dsp_frame = (dsp_frame + 3) % RANDOM_FRAMES;
      end else if (kind_of(dsp_req) == SEND_STALL) begin
        dsp_state = DSP_HOLD;
        dsp_count = stall_cycles;
      end else begin
        job_end();
      end
    end
  endtask

  task automatic dsp_step();
    case (dsp_state)
      DSP_IDLE: begin
        if (offer_cycles > 0) begin
          offers_made++;
          dsp_state = DSP_OFFER;
        end else if (pending.size() > 0) begin
          dsp_req = pending.pop_front();
          dsp_reset_hit = 1'b0;
          if (kind_of(dsp_req) != SEND_NONE) begin
            dsp_count = delay_of(dsp_req);
            dsp_state = DSP_DELAY;
          end
        end
      end
      DSP_HOLD: begin
        if (dsp_count == 0) begin
          job_end();
        end else begin
          dsp_count--;
        end
      end
      DSP_SEND: begin
        if (dsp_gap > 0) begin
          dsp_gap--;
        end
      end
      DSP_OFFER: begin
        if (offer_cycles == 0) begin
          dsp_state = DSP_IDLE;
        end else begin
          offer_cycles--;
        end
      end
      default: ;
    endcase
    if (dsp_state == DSP_DELAY) begin
      if (dsp_count == 0 && send_due(dsp_req)) begin
        dsp_state = DSP_SEND;
        dsp_segment = 0;
        dsp_beat = 0;
        dsp_gap = 0;
        dsp_frame = frame_of(dsp_req);
      end else if (dsp_count > 0) begin
        dsp_count--;
      end
    end
  endtask

  task automatic dsp_drive();
    if (dsp_state == DSP_SEND && dsp_gap == 0) begin
      ig_valid = 1'b1;
      ig_sof = dsp_beat == 0 && !(kind_of(dsp_req) == SEND_NO_SOF && dsp_segment == 0);
      ig_data = frame_mem[dsp_frame * BEATS + dsp_beat];
    end else if (dsp_state == DSP_OFFER) begin
      ig_valid = 1'b1;
      ig_sof = 1'b1;
      ig_data = frame_mem[UNREQUESTED_FRAME * BEATS];
    end else begin
      // idle pins carry changing values that must be ignored
      ig_valid = 1'b0;
      ig_sof = cycle[2];
      ig_data = {8{cycle[31:0] ^ 32'h5A5A_C3C3}};
    end
  endtask

  // a reset drains the frame in flight and forgets the frames not yet sent
  task automatic dsp_reset();
    pending.delete();
    captured.delete();
    offer_cycles = 0;
    if (dsp_state == DSP_DELAY) begin
      dsp_state = DSP_IDLE;
    end
    if (dsp_state == DSP_SEND || dsp_state == DSP_HOLD) begin
      dsp_reset_hit = 1'b1;
    end
  endtask

  task automatic check_ready_window();
    if (!judge_core || !rst_n || core_edges_in_reset != 0) begin
      low_length = 0;
      low_waiting = 0;
      low_judged = 1'b0;
      return;
    end
    if (ig_ready === 1'b0) begin
      low_length++;
      if (dsp_state == DSP_SEND) begin
        low_waiting++;
      end else begin
        low_waiting = 0;
        low_judged = 1'b0;
      end
      if (low_waiting > READY_LOW_MAX && !low_reported) begin
        fail($sformatf("ig_ready low for %0d cycles while a requested frame waits", low_waiting));
        low_reported = 1'b1;
      end
    end else begin
      if (trace && low_length > 0) $display("trace %0d: ig_ready low for %0d cycles", cycle, low_length);
      if (low_length > 0 && low_judged) begin
        low_windows++;
        if (low_length < low_shortest) low_shortest = low_length;
        if (low_length > low_longest) low_longest = low_length;
        if (low_length < READY_LOW_MIN) begin
          fail($sformatf("ig_ready low for %0d cycles inside a frame", low_length));
        end
      end
      low_length = 0;
      low_waiting = 0;
      low_judged = 1'b1;
      low_reported = 1'b0;
    end
  endtask

  always @(negedge clk_core) begin : dsp_and_ports
    // the beat offered in the last cycle was taken at the edge just passed
    if (take_next) begin
      beats_taken++;
      idle_ready = 0;
      dsp_take();
    end else if (ready_before) begin
      idle_ready++;
    end

    if (!rst_n) begin
      core_edges_in_reset++;
      if (core_edges_in_reset == 1) begin
        dsp_reset();
      end
      if (core_edges_in_reset > RESET_SETTLE_CORE) begin
        judge_core = 1'b1;
        if (ig_ready !== 1'b0) fail("ig_ready high while rst_n is low");
        if (snap_req !== 1'b0) fail("snap_req high while rst_n is low");
      end
    end else begin
      core_edges_in_reset = 0;
    end

    if (judge_core && ($isunknown(ig_ready) || $isunknown(snap_req))) begin
      fail("ig_ready or snap_req unknown");
    end

    if (judge_core && rst_n && snap_req === 1'b1) begin
      if (request_before) begin
        fail("snap_req high for more than one cycle");
      end
      if (trace) $display("trace %0d: snap_req %0d, ig_ready %b, %0d idle ready cycles", cycle, req_count, ig_ready, idle_ready);
      req_cycle.push_back(cycle);
      req_idle.push_back(idle_ready);
      idle_ready = 0;
      pending.push_back(req_count);
      req_count++;
      if (dsp_state == DSP_OFFER) begin
        fail("snap_req while both capture halves should be full");
        offer_cycles = 0;
        dsp_state = DSP_IDLE;
      end
    end
    request_before = rst_n && snap_req === 1'b1;

    check_ready_window();
    dsp_step();
    dsp_drive();
    take_next = ig_valid && ig_ready === 1'b1;
    ready_before = ig_ready === 1'b1;
  end

  // waits

  task automatic wait_core(input int count);
    repeat (count) @(negedge clk_core);
  endtask

  task automatic wait_mgmt(input int count);
    repeat (count) @(negedge clk_mgmt);
  endtask

  task automatic wait_until_cycle(input longint target);
    while (cycle < target) @(negedge clk_core);
  endtask

  task automatic wait_requests(input int count, input int timeout, input string what);
    longint start;
    start = cycle;
    while (req_count < count && cycle - start < timeout) @(negedge clk_core);
    if (req_count < count) begin
      fail($sformatf("%s: %0d snap_req pulses, expected %0d", what, req_count, count));
    end
  endtask

  task automatic wait_job(input int r, input int timeout, input string what);
    longint start;
    start = cycle;
    while (job_last_take[r] < 0 && cycle - start < timeout) @(negedge clk_core);
    if (job_last_take[r] < 0) begin
      fail($sformatf("%s: the frame of request %0d was not taken", what, r));
    end
  endtask

  int poll_gap = 0;

  // polls RESULT_SEQ until it reaches number; returns the core cycle of the read that saw it
  task automatic wait_published(input int number, input int timeout, input string what, output longint seen);
    logic [31:0] value;
    longint start;
    start = cycle;
    seen = -1;
    do begin
      wait_core(poll_gap);
      reg_read(ADDR_RESULT_SEQ, value);
    end while (value < number && cycle - start < timeout);
    if (value != number) begin
      fail($sformatf("%s: RESULT_SEQ %0d, expected %0d", what, value, number));
    end else begin
      seen = ack_cycle;
    end
  endtask

  task automatic check_grid(input logic [31:0] expected [GRID_POINTS], input string what);
    logic [31:0] value;
    int wrong;
    wrong = 0;
    for (int j = 0; j < GRID_POINTS; j++) begin
      reg_read(ADDR_GRID + 16'(4 * j), value);
      if (value !== expected[j]) begin
        wrong++;
        if (wrong <= 4) begin
          fail($sformatf("%s: GRID[%0d] = %h, expected %h", what, j, value, expected[j]));
        end
      end
    end
    if (wrong > 4) begin
      fail($sformatf("%s: %0d grid points wrong", what, wrong));
    end
  endtask

  // the next publish holds the next members captured frames
  task automatic check_publish(input int number, input int members, input logic [15:0] step, input int shift,
                               input int timeout, input string what, output longint seen);
    int frames [$];
    logic [31:0] expected [GRID_POINTS];
    wait_published(number, timeout, what, seen);
    if (captured.size() < members) begin
      fail($sformatf("%s: %0d frames were captured for a window of %0d", what, captured.size(), members));
      return;
    end
    repeat (members) frames.push_back(captured.pop_front());
    window_grid(frames, step, shift, expected);
    check_grid(expected, what);
    check_read(ADDR_RESULT_SEQ, 32'(number), {what, ": a publish while the grid was read"});
    if (members <= 4) begin
      $display("%s: publish %0d of frames %p checked", what, number, frames);
    end else begin
      $display("%s: publish %0d of %0d frames checked", what, number, members);
    end
  endtask

  task automatic configure(input logic [15:0] step, input int avg_log2, input int shift);
    reg_write(ADDR_DISP_STEP, 32'(step));
    reg_write(ADDR_AVG_LOG2, 32'(avg_log2));
    reg_write(ADDR_RESULT_SHIFT, 32'(shift));
  endtask

  // polls STATUS until busy falls; the publish must already be visible then
  task automatic wait_idle(input int timeout, input string what);
    logic [31:0] status;
    longint start;
    start = cycle;
    do begin
      wait_core(poll_gap);
      reg_read(ADDR_STATUS, status);
    end while (status[0] === 1'b1 && cycle - start < timeout);
    if (status[0] !== 1'b0) begin
      fail($sformatf("%s: STATUS.busy did not fall", what));
    end
    if (status[1] !== 1'b1) begin
      fail($sformatf("%s: STATUS.busy fell before result_valid was set", what));
    end
  endtask

  // after reset the ingress drains for FRAME_TIMEOUT idle cycles with STATUS.busy
  // high, and a write of CTRL.single while busy is ignored
  task automatic wait_drained(input int timeout, input string what);
    logic [31:0] status;
    longint start;
    start = cycle;
    do begin
      reg_read(ADDR_STATUS, status);
    end while (status[0] !== 1'b0 && cycle - start < timeout);
    if (status[0] !== 1'b0) begin
      fail($sformatf("%s: STATUS.busy still high %0d cycles after reset", what, timeout));
    end
  endtask

  localparam int SNAPSHOT_WAIT = 2 * SNAPSHOT_CYCLES_MAX;

  // tests

  // register port: identifier, reset values, fields, W1C bits, read-only and unmapped addresses
  task automatic test_regs();
    logic [15:0] unmapped [9];
    logic seen_ready;

    seen_ready = 1'b0;
    for (int i = 0; i < 200 && !seen_ready; i++) begin
      @(negedge clk_core);
      seen_ready = ig_ready === 1'b1;
    end
    if (!seen_ready) fail("ig_ready did not rise after reset: the ingress should drain");

    check_read(ADDR_ID, ID_VALUE, "ID");
    check_read(ADDR_FRAME_TIMEOUT, FRAME_TIMEOUT_RESET, "FRAME_TIMEOUT reset value");
    reg_write(ADDR_FRAME_TIMEOUT, 32'd1000);
    check_read(16'h0001, ID_VALUE, "ID at byte 1");
    check_read(16'h0002, ID_VALUE, "ID at byte 2");
    check_read(16'h0003, ID_VALUE, "ID at byte 3");
    check_read(ADDR_CTRL, 32'd0, "CTRL reset value");
    check_read_masked(ADDR_STATUS, ~STATUS_BUSY, 32'd0, "STATUS reset value");
    check_read(ADDR_DISP_STEP, 32'd0, "DISP_STEP reset value");
    check_read(ADDR_AVG_LOG2, 32'd0, "AVG_LOG2 reset value");
    check_read(ADDR_RESULT_SHIFT, 32'd0, "RESULT_SHIFT reset value");
    check_read(ADDR_SNAP_COUNT, 32'd0, "SNAP_COUNT reset value");
    check_read(ADDR_ERR_COUNT, 32'd0, "ERR_COUNT reset value");
    check_read(ADDR_LAST_CYCLES, 32'd0, "LAST_CYCLES reset value");
    check_read(ADDR_RESULT_SEQ, 32'd0, "RESULT_SEQ reset value");
    for (int j = 0; j < GRID_POINTS; j++) begin
      check_read(ADDR_GRID + 16'(4 * j), 32'd0, $sformatf("GRID[%0d] reset value", j));
    end

    write_check(ADDR_DISP_STEP, 32'hFFFF_FFFF, 32'h0000_FFFF, "DISP_STEP all ones");
    write_check(ADDR_DISP_STEP, 32'h1234_5A5A, 32'h0000_5A5A, "DISP_STEP 5A5A");
    write_check(ADDR_DISP_STEP, 32'h0000_A5A5, 32'h0000_A5A5, "DISP_STEP A5A5");
    reg_write(ADDR_DISP_STEP + 16'd3, 32'h0000_3C3C);
    check_read(ADDR_DISP_STEP, 32'h0000_3C3C, "DISP_STEP written at byte 3");
    write_check(ADDR_AVG_LOG2, 32'hFFFF_FFFF, 32'd8, "AVG_LOG2 all ones");
    write_check(ADDR_AVG_LOG2, 32'd9, 32'd8, "AVG_LOG2 9");
    write_check(ADDR_AVG_LOG2, 32'd8, 32'd8, "AVG_LOG2 8");
    write_check(ADDR_AVG_LOG2, 32'd7, 32'd7, "AVG_LOG2 7");
    write_check(ADDR_AVG_LOG2, 32'h15, 32'd5, "AVG_LOG2 field of 0x15");
    write_check(ADDR_AVG_LOG2, 32'hF0, 32'd0, "AVG_LOG2 field of 0xF0");
    write_check(ADDR_RESULT_SHIFT, 32'hFFFF_FFFF, 32'h3F, "RESULT_SHIFT all ones");
    write_check(ADDR_RESULT_SHIFT, 32'h15, 32'h15, "RESULT_SHIFT 0x15");
    write_check(ADDR_RESULT_SHIFT, 32'hEA, 32'h2A, "RESULT_SHIFT field of 0xEA");
    write_check(ADDR_FRAME_TIMEOUT, 32'hFFFF_FFFF, 32'h0000_FFFF, "FRAME_TIMEOUT all ones");
    write_check(ADDR_FRAME_TIMEOUT, 32'h5A5A_1234, 32'h0000_1234, "FRAME_TIMEOUT 1234");
    write_check(ADDR_FRAME_TIMEOUT, 32'd1000, 32'd1000, "FRAME_TIMEOUT 1000");
    write_check(ADDR_RESULT_SHIFT, 32'd0, 32'd0, "RESULT_SHIFT 0");

    // read-only registers ignore writes
    write_check(ADDR_ID, 32'd0, ID_VALUE, "write to ID");
    write_check(ADDR_SNAP_COUNT, 32'hFFFF_FFFF, 32'd0, "write to SNAP_COUNT");
    write_check(ADDR_ERR_COUNT, 32'hFFFF_FFFF, 32'd0, "write to ERR_COUNT");
    write_check(ADDR_LAST_CYCLES, 32'hFFFF_FFFF, 32'd0, "write to LAST_CYCLES");
    write_check(ADDR_RESULT_SEQ, 32'hFFFF_FFFF, 32'd0, "write to RESULT_SEQ");
    write_check(ADDR_GRID, 32'hFFFF_FFFF, 32'd0, "write to GRID[0]");
    write_check(ADDR_GRID + 16'd68, 32'h1234_5678, 32'd0, "write to GRID[17]");
    write_check(ADDR_GRID + 16'd124, 32'hFFFF_FFFF, 32'd0, "write to GRID[31]");

    // unmapped addresses read 0 and ignore writes
    unmapped = '{16'h002C, 16'h0030, 16'h00FC, 16'h0180, 16'h01FC, 16'h0200, 16'h1004, 16'h8000, 16'hFFFC};
    foreach (unmapped[i]) begin
      check_read(unmapped[i], 32'd0, $sformatf("unmapped %h", unmapped[i]));
      write_check(unmapped[i], 32'hFFFF_FFFF, 32'd0, $sformatf("write to unmapped %h", unmapped[i]));
    end
    check_read(ADDR_CTRL, 32'd0, "CTRL after writes to unmapped addresses");
    check_read(ADDR_DISP_STEP, 32'h0000_3C3C, "DISP_STEP after writes to unmapped addresses");
    check_read(ADDR_AVG_LOG2, 32'd0, "AVG_LOG2 after writes to unmapped addresses");
    check_read(ADDR_RESULT_SHIFT, 32'd0, "RESULT_SHIFT after writes to unmapped addresses");
    check_read(ADDR_FRAME_TIMEOUT, 32'd1000, "FRAME_TIMEOUT after writes to unmapped addresses");
    check_read(ADDR_ID, ID_VALUE, "ID after writes to unmapped addresses");

    // the drain after reset ends after FRAME_TIMEOUT idle cycles
    wait_until_cycle(3000);
    if (ig_ready !== 1'b0) fail("ig_ready high with no frame requested");
    check_read(ADDR_STATUS, 32'd0, "STATUS when idle");
    write_check(ADDR_STATUS, 32'hFFFF_FFFF, 32'd0, "STATUS busy is read-only");
    if (req_count != 0) fail("snap_req while CTRL.run is 0");

    // a frame without ig_sof sets frame_error; the owed frame comes after the stop
    plan_kind[0] = SEND_NO_SOF;
    plan_delay[1] = 400;
    plan_good[1] = 1'b0;
    write_check(ADDR_CTRL, CTRL_RUN, CTRL_RUN, "CTRL.run");
    check_read_masked(ADDR_STATUS, STATUS_BUSY, STATUS_BUSY, "STATUS.busy while running");
    wait_requests(2, 3000, "frame without ig_sof");
    write_check(ADDR_CTRL, 32'd0, 32'd0, "CTRL.run cleared");
    check_read(ADDR_STATUS, STATUS_BUSY | STATUS_FRAME_ERROR, "STATUS with a frame owed");
    check_read(ADDR_ERR_COUNT, 32'd1, "ERR_COUNT after a frame without ig_sof");
    write_check(ADDR_STATUS, 32'd0, STATUS_BUSY | STATUS_FRAME_ERROR, "STATUS after writing 0");
    write_check(ADDR_STATUS, STATUS_RESULT_VALID | STATUS_BAND_ERROR, STATUS_BUSY | STATUS_FRAME_ERROR,
                "STATUS after clearing the other bits");
    write_check(ADDR_STATUS, STATUS_FRAME_ERROR, STATUS_BUSY, "STATUS after clearing frame_error");
    wait_job(1, 2000, "owed frame after the stop");
    if (job_beats[1] != BEATS) fail("the owed frame was not drained whole");
    wait_core(2500);
    check_read(ADDR_STATUS, 32'd0, "STATUS after the drain");
    check_read(ADDR_ERR_COUNT, 32'd1, "ERR_COUNT after the drain");
    if (req_count != 2) fail($sformatf("%0d snap_req pulses, expected 2", req_count));
    write_check(ADDR_CTRL, CTRL_CLEAR, 32'd0, "CTRL.clear reads 0");
    check_read(ADDR_RESULT_SEQ, 32'd0, "RESULT_SEQ at the end");
    check_read(ADDR_SNAP_COUNT, 32'd0, "SNAP_COUNT at the end");
    if (port_acks < 100) fail("bench: too few register accesses were seen by the port check");
  endtask

  // sustained workload: continuous run at AVG_LOG2 0, every publish checked
  task automatic test_workload();
    longint seen [4];
    logic [31:0] last_cycles;
    int interval;

    configure(16'h0123, 0, 16);
    reg_write(ADDR_CTRL, CTRL_RUN);
    for (int i = 1; i <= 3; i++) begin
      check_publish(i, 1, 16'h0123, 16, 3 * SNAPSHOT_WAIT, $sformatf("workload publish %0d", i), seen[i]);
    end
    reg_read(ADDR_LAST_CYCLES, last_cycles);
    interval = int'(seen[3] - seen[2]);
    $display("completions at cycles %0d, %0d, %0d; LAST_CYCLES %0d", seen[1], seen[2], seen[3], last_cycles);
    if (interval - int'(last_cycles) > LAST_CYCLES_TOLERANCE || int'(last_cycles) - interval > LAST_CYCLES_TOLERANCE) begin
      fail($sformatf("LAST_CYCLES %0d and the %0d cycles seen at the port disagree", last_cycles, interval));
    end
    if (interval > SNAPSHOT_CYCLES_MAX) begin
      $display("snapshot cycles %0d exceed %0d", interval, SNAPSHOT_CYCLES_MAX);
    end
    $display("FIGURE snapshot_cycles %0d", interval);
    check_read(ADDR_SNAP_COUNT, 32'd3, "SNAP_COUNT after three snapshots");
    check_read(ADDR_ERR_COUNT, 32'd0, "ERR_COUNT in the workload");
    // three publishes with result_valid never cleared: the later two overran
    check_read(ADDR_STATUS, STATUS_BUSY | STATUS_RESULT_VALID | STATUS_RESULT_OVERRUN, "STATUS in the workload");
    write_check(ADDR_STATUS, STATUS_RESULT_VALID, STATUS_BUSY | STATUS_RESULT_OVERRUN,
                "STATUS after clearing result_valid");
    write_check(ADDR_STATUS, STATUS_RESULT_OVERRUN, STATUS_BUSY, "STATUS after clearing result_overrun");
    reg_write(ADDR_CTRL, 32'd0);
  endtask

  // single windows at AVG_LOG2 0 and 1 (DR-1)
  task automatic test_single();
    int requests_before;
    logic [31:0] value;
    longint seen;
    int frames [$];
    logic [31:0] expected [GRID_POINTS];

    wait_drained(3 * FRAME_TIMEOUT_RESET, "drain after reset");
    for (int avg = 0; avg < 2; avg++) begin
      configure(16'h0123, avg, 16 + avg);
      if (avg == 1) begin
        plan_frame[1] = 0;
        plan_frame[2] = 1;
      end
      write_check(ADDR_STATUS, STATUS_RESULT_VALID, 32'd0, "STATUS before a single window");
      requests_before = req_count;
      reg_write(ADDR_CTRL, CTRL_SINGLE);
      check_read(ADDR_CTRL, CTRL_SINGLE, "CTRL.single while the window is open");
      check_read_masked(ADDR_STATUS, STATUS_BUSY, STATUS_BUSY, "STATUS.busy in a single window");
      reg_write(ADDR_CTRL, CTRL_SINGLE);
      wait_idle((2 << avg) * SNAPSHOT_CYCLES_MAX, $sformatf("single window at AVG_LOG2 %0d", avg));
      check_read(ADDR_CTRL, 32'd0, "CTRL.single after the window");
      wait_published(avg + 1, 100, "single window", seen);
      frames.delete();
      while (captured.size() > 0) frames.push_back(captured.pop_front());
      if (frames.size() != (1 << avg)) begin
        fail($sformatf("%0d frames captured for a window of %0d", frames.size(), 1 << avg));
      end
      window_grid(frames, 16'h0123, 16 + avg, expected);
      check_grid(expected, $sformatf("single window at AVG_LOG2 %0d", avg));
      if (avg == 1) begin
        for (int j = 0; j < GRID_POINTS; j++) expected[j] = grid_avg1[j];
        check_grid(expected, "single window against the averaged grid file");
      end
      wait_core(3000);
      if (req_count - requests_before != (1 << avg)) begin
        fail($sformatf("%0d snap_req pulses for a single window of %0d", req_count - requests_before, 1 << avg));
      end
      reg_read(ADDR_STATUS, value);
      if (value[0] !== 1'b0) fail("STATUS.busy high after the single window");
    end
  endtask

  // AVG_LOG2 1 with DISP_STEP written in the first window (DR-2)
  task automatic test_average();
    longint seen;
    logic [31:0] expected [GRID_POINTS];
    configure(16'h0123, 1, 17);
    reg_write(ADDR_CTRL, CTRL_RUN);
    wait_requests(2, SNAPSHOT_WAIT, "first window");
    reg_write(ADDR_DISP_STEP, 32'h2345);
    check_publish(1, 2, 16'h0123, 17, 3 * SNAPSHOT_WAIT, "first window", seen);
    for (int j = 0; j < GRID_POINTS; j++) expected[j] = grid_avg1[j];
    check_grid(expected, "first window against the averaged grid file");
    check_publish(2, 2, 16'h2345, 17, 2 * SNAPSHOT_WAIT, "second window", seen);
    for (int j = 0; j < GRID_POINTS; j++) expected[j] = grid_avg1[GRID_POINTS + j];
    check_grid(expected, "second window against the averaged grid file");
    check_read(ADDR_DISP_STEP, 32'h2345, "DISP_STEP after two windows");
    reg_write(ADDR_CTRL, 32'd0);
  endtask

  task automatic check_request_latency(input int r, input longint from, input string what);
    longint latency;
    latency = req_cycle[r] - from;
    if (from < 0 || latency < 0 || latency > REQUEST_LATENCY_MAX) begin
      fail($sformatf("%s: snap_req %0d cycles after the bad beat", what, latency));
    end
  endtask

  task automatic check_timeout_request(input int r, input int timeout, input string what);
    if (req_idle[r] < timeout - 1 || req_idle[r] > timeout + 3) begin
      fail($sformatf("%s: snap_req after %0d idle ready cycles, FRAME_TIMEOUT %0d", what, req_idle[r], timeout));
    end
  endtask

  // frame rules: missing frame in WAIT, no ig_sof, early ig_sof, missing frame
  // owed after a drop, stall, timeout off, unrequested frames (DR-5, 6, 7).
  // A drop by timeout leaves the ingress in DISCARD with a frame owed, as the
  // other drops do, so the missing start is tested on a request from IDLE.
  task automatic test_frames();
    localparam int TIMEOUT = 800;
    longint seen;

    plan_kind[0] = SEND_NONE;
    plan_kind[2] = SEND_NO_SOF;
    plan_kind[3] = SEND_EARLY;
    plan_kind[4] = SEND_NONE;
    plan_kind[5] = SEND_STALL;
    for (int r = 2; r <= 5; r++) plan_delay[r] = 300;
    plan_delay[6] = 3000;
    plan_gap[6] = 20;
    plan_frame[6] = 5;
    reg_write(ADDR_FRAME_TIMEOUT, 32'(TIMEOUT));
    configure(16'h0123, 0, 16);
    reg_write(ADDR_CTRL, CTRL_RUN);

    // the first frame does not come: timeout in WAIT
    wait_requests(2, 4000, "missing first frame");
    check_timeout_request(1, TIMEOUT, "missing first frame");
    check_read(ADDR_ERR_COUNT, 32'd1, "ERR_COUNT after a missing frame");
    check_read_masked(ADDR_STATUS, STATUS_FRAME_ERROR, STATUS_FRAME_ERROR, "frame_error after a missing frame");
    reg_write(ADDR_STATUS, STATUS_FRAME_ERROR);
    check_read_masked(ADDR_STATUS, STATUS_FRAME_ERROR, 32'd0, "frame_error cleared");

    // no ig_sof: one error, one request, the rest drained silently
    wait_requests(4, 4000, "frame without ig_sof");
    check_request_latency(3, job_bad_take[2], "frame without ig_sof");
    check_read(ADDR_ERR_COUNT, 32'd2, "ERR_COUNT after a frame without ig_sof");
    check_read_masked(ADDR_STATUS, STATUS_FRAME_ERROR, STATUS_FRAME_ERROR, "frame_error after a frame without ig_sof");
    reg_write(ADDR_STATUS, STATUS_FRAME_ERROR);

    // early ig_sof after 200 beats: the next frame is drained
    wait_requests(5, 4000, "early ig_sof");
    if (job_beats[2] != BEATS || req_cycle[4] < job_last_take[2]) begin
      fail("the beats after a missing ig_sof were not all drained before the next request");
    end
    check_request_latency(4, job_bad_take[3], "early ig_sof");
    check_read(ADDR_ERR_COUNT, 32'd3, "ERR_COUNT after an early ig_sof");
    check_read_masked(ADDR_STATUS, STATUS_FRAME_ERROR, STATUS_FRAME_ERROR, "frame_error after an early ig_sof");

    // the frame owed after a drop does not come: timeout in DISCARD
    wait_requests(6, 4000, "missing owed frame");
    if (job_beats[3] != EARLY_BEATS + BEATS || req_cycle[5] < job_last_take[3]) begin
      fail("the frame after an early ig_sof was not drained before the next request");
    end
    check_timeout_request(5, TIMEOUT, "missing owed frame");
    check_read(ADDR_ERR_COUNT, 32'd4, "ERR_COUNT after a missing owed frame");

    // stall in the frame longer than FRAME_TIMEOUT
    wait_requests(7, 4000, "stalled frame");
    check_timeout_request(6, TIMEOUT, "stalled frame");
    if (job_beats[5] != STALL_BEATS) fail("the stalled frame lost beats before the stall");

    // timeout off: a frame 3000 cycles late, with 20 idle cycles between beats, is still taken
    reg_write(ADDR_FRAME_TIMEOUT, 32'd0);
    check_read(ADDR_ERR_COUNT, 32'd5, "ERR_COUNT after a stalled frame");
    offer_after_request = 6;
    offer_after_cycles = 400;
    wait_job(6, 12000, "slow frame with the timeout off");
    if (low_windows == 0) fail("bench: no transfer fell inside the slow frame");
    if (req_count != 7) fail($sformatf("%0d snap_req pulses with the timeout off, expected 7", req_count));
    reg_write(ADDR_FRAME_TIMEOUT, 32'(TIMEOUT));

    // unrequested frames: right after the last beat and in the middle of the snapshot
    wait_core(450);
    wait_until_cycle(req_cycle[2] + 20000);
    offer_cycles = 400;
    wait_core(450);
    if (offers_made != 2) fail("bench: the unrequested frames were not offered");
    check_read(ADDR_ERR_COUNT, 32'd5, "ERR_COUNT after unrequested frames");

    check_publish(1, 1, 16'h0123, 16, 2 * SNAPSHOT_WAIT, "snapshot before the faults", seen);
    check_publish(2, 1, 16'h0123, 16, 2 * SNAPSHOT_WAIT, "snapshot after the faults", seen);
    reg_write(ADDR_CTRL, 32'd0);
    check_read_masked(ADDR_STATUS, STATUS_FRAME_ERROR, STATUS_FRAME_ERROR, "frame_error at the end");
    reg_write(ADDR_STATUS, STATUS_FRAME_ERROR);
    check_read_masked(ADDR_STATUS, STATUS_FRAME_ERROR | STATUS_BAND_ERROR, 32'd0, "frame_error cleared at the end");
    check_read(ADDR_ERR_COUNT, 32'd5, "ERR_COUNT is not cleared with frame_error");
  endtask

  // full scale at AVG_LOG2 0, RESULT_SHIFT 20 and 0 (DR-8)
  task automatic test_full();
    logic [31:0] expected [GRID_POINTS];
    longint seen;
    full_scale_frames = 1'b1;
    wait_drained(3 * FRAME_TIMEOUT_RESET, "drain after reset");
    for (int w = 0; w < 2; w++) begin
      configure(16'h0123, 0, w == 0 ? 20 : 0);
      reg_write(ADDR_CTRL, CTRL_SINGLE);
      wait_idle(2 * SNAPSHOT_CYCLES_MAX, "full-scale single window");
      check_publish(w + 1, 1, 16'h0123, w == 0 ? 20 : 0, 100, "full-scale window", seen);
      for (int j = 0; j < GRID_POINTS; j++) expected[j] = grid_full[w * GRID_POINTS + j];
      check_grid(expected, "full-scale window against the grid file");
    end
  endtask

  // full scale at AVG_LOG2 8, RESULT_SHIFT 28 then 0: two windows of 256 snapshots
  task automatic test_full_long();
    logic [31:0] expected [GRID_POINTS];
    longint seen;
    full_scale_frames = 1'b1;
    poll_gap = 2000;
    configure(16'h0123, 8, 28);
    reg_write(ADDR_CTRL, CTRL_RUN);
    wait_requests(2, SNAPSHOT_WAIT, "first long window");
    reg_write(ADDR_RESULT_SHIFT, 32'd0);
    for (int w = 0; w < 2; w++) begin
      check_publish(w + 1, 256, 16'h0123, w == 0 ? 28 : 0, 260 * SNAPSHOT_CYCLES_MAX, "window of 256", seen);
      for (int j = 0; j < GRID_POINTS; j++) expected[j] = grid_full[(w + 2) * GRID_POINTS + j];
      check_grid(expected, "window of 256 against the grid file");
    end
    reg_write(ADDR_CTRL, 32'd0);
  endtask

  // CTRL.clear in the readout of a snapshot: it is dropped and the new DISP_STEP applies
  task automatic test_clear();
    logic [31:0] grid_before [GRID_POINTS];
    longint seen;
    int frames [$];
    configure(16'h0123, 0, 16);
    reg_write(ADDR_CTRL, CTRL_RUN);
    check_publish(1, 1, 16'h0123, 16, 3 * SNAPSHOT_WAIT, "before the clear", seen);
    frames = '{0};
    window_grid(frames, 16'h0123, 16, grid_before);
    wait_requests(3, SNAPSHOT_WAIT, "snapshot to be cleared");
    wait_until_cycle(req_cycle[2] + 20000);
    reg_write(ADDR_DISP_STEP, 32'h2345);
    reg_write(ADDR_CTRL, CTRL_RUN | CTRL_CLEAR);
    check_read(ADDR_CTRL, CTRL_RUN, "CTRL after a clear");
    check_read_masked(ADDR_STATUS, STATUS_RESULT_VALID, STATUS_RESULT_VALID, "result_valid after a clear");
    check_grid(grid_before, "GRID after a clear");
    check_read(ADDR_RESULT_SEQ, 32'd1, "RESULT_SEQ after a clear");
    if (captured.size() == 0 || captured[0] != 1) begin
      fail("bench: the cleared snapshot is not the second frame");
    end else begin
      void'(captured.pop_front());
    end
    check_publish(2, 1, 16'h2345, 16, 2 * SNAPSHOT_WAIT, "first publish after the clear", seen);
    reg_write(ADDR_CTRL, 32'd0);
  endtask

  // stops in three places, each followed by a restart: between a request and
  // its frame, while a frame arrives, and with a captured frame not yet started
  task automatic test_stop();
    longint seen;
    int frames [$];
    logic [31:0] expected [GRID_POINTS];
    plan_delay[1] = 600;
    plan_good[1] = 1'b0;
    plan_gap[3] = 10;
    plan_good[3] = 1'b0;
    configure(16'h0123, 0, 16);
    reg_write(ADDR_CTRL, CTRL_RUN);
    wait_requests(2, SNAPSHOT_WAIT, "request before the stop");
    reg_write(ADDR_CTRL, 32'd0);
    if (job_first_take[1] >= 0) fail("bench: the frame arrived before the stop was written");
    wait_idle(2 * SNAPSHOT_CYCLES_MAX, "stop before a frame");
    if (job_beats[1] != BEATS) fail("the frame sent after the stop was not drained whole");
    wait_published(1, 100, "stop before a frame", seen);
    frames.push_back(captured.pop_front());
    window_grid(frames, 16'h0123, 16, expected);
    check_grid(expected, "snapshot finished after the stop");
    wait_core(3000);
    if (req_count != 2) fail($sformatf("%0d snap_req pulses after the stop, expected 2", req_count));
    check_read(ADDR_ERR_COUNT, 32'd0, "ERR_COUNT after the stop");
    if (captured.size() != 0) fail("bench: a frame is expected in a capture half after the stop");

    // stop while the next frame arrives: it is drained
    reg_write(ADDR_CTRL, CTRL_RUN);
    wait_requests(4, SNAPSHOT_WAIT, "request of the slow frame");
    while (job_beats[3] < 60) @(negedge clk_core);
    reg_write(ADDR_CTRL, 32'd0);
    wait_idle(2 * SNAPSHOT_CYCLES_MAX, "stop in a frame");
    if (job_beats[3] != BEATS) fail("the frame arriving at the stop was not drained whole");
    check_publish(2, 1, 16'h0123, 16, 100, "snapshot finished after a stop in a frame", seen);
    if (req_count != 4) fail($sformatf("%0d snap_req pulses after the stop in a frame, expected 4", req_count));

    // stop with a captured frame waiting: its half is freed
    reg_write(ADDR_CTRL, CTRL_RUN);
    wait_requests(6, SNAPSHOT_WAIT, "request of the waiting frame");
    wait_job(5, 2000, "frame left waiting");
    reg_write(ADDR_CTRL, 32'd0);
    if (captured.size() != 2) begin
      fail($sformatf("bench: %0d frames captured before the stop, expected 2", captured.size()));
    end else begin
      void'(captured.pop_back());
    end
    wait_idle(2 * SNAPSHOT_CYCLES_MAX, "stop with a frame waiting");
    check_publish(3, 1, 16'h0123, 16, 100, "snapshot finished with a frame waiting", seen);
    wait_core(3000);
    if (req_count != 6) fail($sformatf("%0d snap_req pulses after the stop with a frame waiting, expected 6", req_count));
    check_read(ADDR_SNAP_COUNT, 32'd3, "SNAP_COUNT after three stops");

    reg_write(ADDR_CTRL, CTRL_RUN);
    check_publish(4, 1, 16'h0123, 16, 2 * SNAPSHOT_WAIT, "first publish after the last restart", seen);
    reg_write(ADDR_CTRL, 32'd0);
    check_read(ADDR_ERR_COUNT, 32'd0, "ERR_COUNT after the stops");
  endtask

  // resets of minimum length in a frame, in a snapshot and in every cycle of a register access
  logic [3:0] phases_hit = '0;
  realtime reset_release = 0;

  task automatic pulse_reset();
    rst_n = 1'b0;
    #(RESET_MIN_NS);
    rst_n = 1'b1;
    reset_release = $realtime;
  endtask

  task automatic test_reset();
    longint seen;
    int frames [$];
    logic [31:0] expected [GRID_POINTS];
    int resets;

    // in a frame, while the first snapshot computes
    configure(16'h0123, 0, 16);
    reg_write(ADDR_CTRL, CTRL_RUN);
    wait_requests(2, SNAPSHOT_WAIT, "request before the reset");
    while (job_beats[1] < 100) @(negedge clk_core);
    #(0.29);
    pulse_reset();
    check_read(ADDR_CTRL, 32'd0, "CTRL in the first cycle after reset");
    check_read(ADDR_DISP_STEP, 32'd0, "DISP_STEP after reset");
    check_read(ADDR_RESULT_SEQ, 32'd0, "RESULT_SEQ after reset");
    check_read(ADDR_SNAP_COUNT, 32'd0, "SNAP_COUNT after reset");
    check_read(ADDR_ERR_COUNT, 32'd0, "ERR_COUNT after reset");

    // the rest of the frame and a whole unrequested one are drained silently
    plan_good[DRAIN_REQUEST] = 1'b0;
    pending.push_back(DRAIN_REQUEST);
    wait_job(1, 2000, "frame in flight at the reset");
    if (job_beats[1] != BEATS) fail("the frame in flight at the reset was not drained whole");
    wait_job(DRAIN_REQUEST, 2000, "frame sent in the drain after reset");
    if (job_beats[DRAIN_REQUEST] != BEATS) fail("the frame sent in the drain after reset was not taken whole");
    check_read(ADDR_STATUS, STATUS_BUSY, "STATUS after the drain");
    check_read(ADDR_ERR_COUNT, 32'd0, "ERR_COUNT after the drain");
    if (req_count != 2) fail("snap_req after a reset with CTRL.run 0");

    // in every cycle of a write: before the acknowledge, with it, after the request falls, after it
    resets = 0;
    for (real offset = 0.4; offset < 46.0; offset += 1.7) begin
      logic [31:0] value;
      logic [31:0] expected_step;
      logic [1:0] phase;
      value = 32'(16'h1000 + resets);
      fork
        begin
          wait (reg_req === 1'b1);
          #(offset);
          phase = {reg_req, reg_ack};
          pulse_reset();
        end
        reg_write(ADDR_DISP_STEP, value);
      join
      case (phase)
        2'b10: phases_hit[0] = 1'b1;
        2'b11: phases_hit[1] = 1'b1;
        2'b01: phases_hit[2] = 1'b1;
        default: phases_hit[3] = 1'b1;
      endcase

      // a request still open at the release is served after it; a finished one is undone
      expected_step = ack_time > reset_release ? value : 32'd0;
      check_read(ADDR_DISP_STEP, expected_step, $sformatf("DISP_STEP after a reset %0.1f ns into a write", offset));
      resets++;
    end
    if (phases_hit != 4'b1111) fail($sformatf("bench: handshake phases hit by resets %b", phases_hit));
    $display("%0d resets in register writes", resets);

    // a whole snapshot after the resets
    wait_drained(3 * FRAME_TIMEOUT_RESET, "drain after the last reset");
    configure(16'h0123, 0, 16);
    reg_write(ADDR_CTRL, CTRL_SINGLE);
    wait_idle(2 * SNAPSHOT_CYCLES_MAX, "single window after the resets");
    wait_published(1, 100, "single window after the resets", seen);
    if (captured.size() != 1) begin
      fail($sformatf("%0d frames captured after the resets, expected 1", captured.size()));
    end else begin
      frames.push_back(captured.pop_front());
      window_grid(frames, 16'h0123, 16, expected);
      check_grid(expected, "single window after the resets");
    end
  endtask

  // The first access after a reset (Cessnock-LPM interface, Reset and Register
  // port). The management side leaves reset at the second clk_mgmt edge after
  // the release (two flops, synchronous release) and takes no request until the
  // core's ready flag has crossed through a two-flop flag synchronizer, which
  // samples from the third edge on. A request held through the release is
  // therefore taken at the fifth edge at the earliest, where a ready port takes
  // one at the first edge that sees it, and its reg_ack comes at least four
  // edges later than the shortest access of a ready port would from the release.
  localparam int CLOCK_PHASES = 64;
  localparam int READY_EDGES = 4;
  localparam int RELEASE_RESETS = 16;
  localparam int PORT_SETTLE_MGMT = 20;

  // shortest latency, in clk_mgmt edges from the raise of reg_req to the edge
  // that raises reg_ack, over all phases of the two clocks. At the specified
  // frequencies the edges repeat every 64 clk_mgmt cycles.
  task automatic measure_ready_access(output int shortest, output int longest);
    bit seen_phase [CLOCK_PHASES];
    int phases;
    int latency;
    int phase;
    phases = 0;
    shortest = 1 << 30;
    longest = 0;
    for (int i = 0; i < 8 * CLOCK_PHASES && phases < CLOCK_PHASES; i++) begin
      if (seen_phase[int'((mgmt_edge + 2) % CLOCK_PHASES)]) begin
        @(negedge clk_mgmt);
        continue;
      end
      if (i % 2 == 0) begin
        check_read(ADDR_ID, ID_VALUE, "ID in a timed access");
      end else begin
        reg_write(ADDR_DISP_STEP, 32'(16'h0100 + i));
      end
      phase = int'((raise_edge + 1) % CLOCK_PHASES);
      if (!seen_phase[phase]) begin
        seen_phase[phase] = 1'b1;
        phases++;
      end
      latency = int'(ack_edge - raise_edge);
      if (latency < shortest) shortest = latency;
      if (latency > longest) longest = latency;
    end
    if (phases != CLOCK_PHASES) begin
      fail($sformatf("bench: timed accesses met %0d of %0d clock phases", phases, CLOCK_PHASES));
    end
  endtask

  task automatic test_first_access();
    int shortest;
    int longest;
    int earliest;
    int latest;
    wait_mgmt(PORT_SETTLE_MGMT);
    measure_ready_access(shortest, longest);
    $display("ready port: reg_ack %0d to %0d clk_mgmt edges after reg_req", shortest, longest);

    // a request raised in reset and held through the release, at 16 phases
    earliest = 1 << 30;
    latest = 0;
    for (int r = 0; r < RELEASE_RESETS; r++) begin
      logic we;
      logic [15:0] addr;
      logic [31:0] value;
      logic [31:0] rdata;
      longint release_edge;
      int latency;
      we = r[0];
      addr = we ? ADDR_DISP_STEP : ADDR_ID;
      value = 32'(16'h2000 + r);
      release_edge = -1;
      @(negedge clk_mgmt);
      fork
        begin
          rst_n = 1'b0;
          #(RESET_MIN_NS + 0.2 + 0.61 * r);
          rst_n = 1'b1;
          release_edge = mgmt_edge;
        end
        begin
          #(2.0 * MGMT_PERIOD_NS);
          reg_access(we, addr, value, rdata);
        end
      join
      if (release_edge < 0 || raise_edge >= release_edge) begin
        fail($sformatf("bench: reset %0d: the request was not raised in the reset", r));
      end
      latency = int'(ack_edge - release_edge);
      if (latency < earliest) earliest = latency;
      if (latency > latest) latest = latency;
      if (latency < shortest + READY_EDGES) begin
        fail($sformatf("reset %0d: reg_ack %0d clk_mgmt edges after the release, expected at least %0d",
                       r, latency, shortest + READY_EDGES));
      end
      if (!we && rdata !== ID_VALUE) begin
        fail($sformatf("reset %0d: read %h from ID after the release", r, rdata));
      end
      if (we) begin
        check_read(ADDR_DISP_STEP, value, $sformatf("DISP_STEP written through reset %0d", r));
      end
    end
    $display("%0d requests held through a release: reg_ack %0d to %0d clk_mgmt edges after it, bound %0d",
             RELEASE_RESETS, earliest, latest, shortest + READY_EDGES);
    check_read(ADDR_CTRL, 32'd0, "CTRL after the resets");
  endtask

  // STATUS.result_overrun and the same-cycle rules of STATUS (Cessnock-LPM
  // specification, Status bits). Each trial holds frame r until a planned
  // cycle and does one STATUS write at a planned offset from that frame's
  // first take. With nothing else computing the publish follows the frame
  // at a fixed distance, so an offset one larger puts the write exactly one
  // core cycle later against the publish. The offset counts to the first
  // clk_core edge after the clk_mgmt edge that takes the write's request.

  // The walk finds the step from any start offset within its trials; it
  // starts where it found the step on this RTL, so that it takes two.
  localparam int OVERRUN_START_OFFSET = 36380;
  localparam int OVERRUN_TRIALS_MAX = 8;
  localparam int OVERRUN_LEAD = 200;
  localparam int OVERRUN_PUBLISH_WAIT = 60000;

  // the first clk_core rising edge after clk_mgmt rising edge n (both
  // counted from 1, as cycle and mgmt_edge count them); -1 where they meet
  function automatic longint core_edge_after(input longint n);
    longint t;
    t = MGMT_PHASE_PS + (2 * n - 1) * MGMT_HALF_PS + core_half_ps;
    if (t % (2 * core_half_ps) == 0) begin
      return -1;
    end
    return t / (2 * core_half_ps) + 1;
  endfunction

  // frame r at a planned first take, one STATUS write of data at offset
  // from it; returns STATUS read after publish r
  task automatic overrun_trial(input int r, input int offset, input logic [31:0] data, output logic [31:0] status);
    longint n;
    longint core_edge;
    longint take;
    longint seen;
    wait_requests(r + 1, SNAPSHOT_WAIT, "request of a trial frame");
    n = mgmt_edge + longint'(offset + OVERRUN_LEAD) * core_half_ps / MGMT_HALF_PS - 2;
    core_edge = core_edge_after(n);
    while (core_edge < 0 || core_edge - offset < cycle + OVERRUN_LEAD) begin
      n++;
      core_edge = core_edge_after(n);
    end
    take = core_edge - offset;
    plan_take[r] = take;

    // the request rises at the clk_mgmt falling edge before edge n
    while (mgmt_edge < n - 2) @(negedge clk_mgmt);
    reg_write(ADDR_STATUS, data);
    if (raise_edge != n - 1 || req_core_edge != core_edge) begin
      fail($sformatf("bench: trial write taken before clk_core edge %0d, planned %0d", req_core_edge, core_edge));
    end
    if (job_first_take[r] != take) begin
      fail($sformatf("bench: trial frame %0d taken at %0d, planned %0d", r, job_first_take[r], take));
    end
    wait_published(r + 1, OVERRUN_PUBLISH_WAIT, "publish of a trial frame", seen);
    reg_read(ADDR_STATUS, status);
  endtask

  // W1C of result_valid near publishes, one core cycle apart, until a
  // write at offset step leaves (result_valid 1, result_overrun 0) and one
  // at step + 1 leaves (0, 1), each from result_valid set: the write at
  // step was then done in the publish cycle. Ends with the trial at step + 1.
  // step is -1 where the series failed.
  task automatic overrun_valid_series(inout int r, output int step);
    bit known [int];
    bit late [int];
    bit full [int];
    logic [31:0] status;
    logic valid_before;
    logic valid;
    logic overrun;
    int offset;
    bit done;
    offset = OVERRUN_START_OFFSET;
    valid_before = 1'b1;
    overrun = 1'b0;
    done = 1'b0;
    step = -1;
    for (int t = 0; t < OVERRUN_TRIALS_MAX && !done; t++) begin
      if (overrun) reg_write(ADDR_STATUS, STATUS_RESULT_OVERRUN);
      overrun_trial(r, offset, STATUS_RESULT_VALID, status);
      valid = status[1];
      overrun = status[4];
      $display("overrun trial %0d: W1C of result_valid at offset %0d with result_valid %b, STATUS %h",
               r, offset, valid_before, status);
      r++;

      // before or in the publish cycle (1, 0); after it (0, 1), or (0, 0) from result_valid clear
      if (valid_before ? valid == overrun : overrun) begin
        fail($sformatf("W1C of result_valid at offset %0d left result_valid %b, result_overrun %b: %s",
                       offset, valid, overrun, "no order of write and publish gives that"));
        return;
      end
      if (known.exists(offset) && late[offset] != !valid) begin
        fail($sformatf("bench: two trials at offset %0d fell on both sides of the publish", offset));
        return;
      end
      known[offset] = 1'b1;
      late[offset] = !valid;
      full[offset] = full.exists(offset) ? full[offset] || valid_before : valid_before;
      foreach (known[o]) begin
        if ((o < offset && late[o] && valid) || (o > offset && !late[o] && !valid)) begin
          fail($sformatf("bench: writes at offsets %0d and %0d fell on the wrong sides of the publish", o, offset));
          return;
        end
      end
      valid_before = valid;

      if (!valid && full[offset] && known.exists(offset - 1) && !late[offset - 1] && full[offset - 1]) begin
        done = 1'b1;
        step = offset - 1;
      end else if (!valid) begin
        offset--;
      end else if (!(known.exists(offset + 1) && late[offset + 1] && !full[offset])) begin
        // a trial before the step from result_valid clear is repeated, now from it set
        offset++;
      end
    end
    if (!done) begin
      fail($sformatf("no W1C of result_valid was seen in a publish cycle in %0d trials", OVERRUN_TRIALS_MAX));
    end
  endtask

  task automatic test_overrun();
    logic [31:0] status;
    longint seen;
    int r;
    int step;
    check_read(ADDR_ID, ID_VALUE, "ID");
    check_read_masked(ADDR_STATUS, ~STATUS_BUSY, 32'd0, "STATUS reset value");
    frames_held = 1'b1;
    plan_take[0] = 0;
    reg_write(ADDR_FRAME_TIMEOUT, 32'd0);
    configure(16'h0123, 0, 16);
    reg_write(ADDR_CTRL, CTRL_RUN);

    // the first publish finds no result
    wait_published(1, 2 * SNAPSHOT_WAIT, "first publish", seen);
    check_read(ADDR_STATUS, STATUS_BUSY | STATUS_RESULT_VALID, "STATUS after the first publish");

    // a W1C of result_valid in the publish cycle is in time, one a cycle later is not
    r = 1;
    overrun_valid_series(r, step);
    if (step < 0) return;
    $display("W1C of result_valid in the publish cycle at offset %0d", step);

    // CTRL.clear leaves result_overrun; a W1C of bit 4 clears it
    reg_write(ADDR_CTRL, CTRL_RUN | CTRL_CLEAR);
    check_read(ADDR_STATUS, STATUS_BUSY | STATUS_RESULT_OVERRUN, "STATUS after CTRL.clear");
    write_check(ADDR_STATUS, STATUS_RESULT_OVERRUN, STATUS_BUSY, "STATUS after a W1C of result_overrun");

    // result_valid was cleared a snapshot before the next publish
    plan_take[r] = 0;
    wait_published(r + 1, 2 * SNAPSHOT_WAIT, "publish after a clear in time", seen);
    check_read(ADDR_STATUS, STATUS_BUSY | STATUS_RESULT_VALID, "STATUS after a clear well before the publish");
    r++;

    // a W1C of result_overrun in the cycle of an overrun leaves it set
    overrun_trial(r, step, STATUS_RESULT_OVERRUN, status);
    if (status !== (STATUS_BUSY | STATUS_RESULT_VALID | STATUS_RESULT_OVERRUN)) begin
      fail($sformatf("STATUS %h after a W1C of result_overrun in the cycle of an overrun, expected %h", status,
                     STATUS_BUSY | STATUS_RESULT_VALID | STATUS_RESULT_OVERRUN));
    end

    // reset clears it
    pulse_reset();
    check_read_masked(ADDR_STATUS, ~STATUS_BUSY, 32'd0, "STATUS after a reset that follows an overrun");
  endtask

  // watchdog

  int cycle_limit = 400000;

  initial begin : watchdog
    wait (cycle > 0);
    while (cycle < cycle_limit) begin
      #(1000.0 * core_period_ns);
    end
    fail($sformatf("watchdog: the run did not finish in %0d core cycles", cycle_limit));
    $display("BENCH FAIL");
    $finish;
  end

  // main

  initial begin : main
    string test;
    clear_plans();
    if (!$value$plusargs("test=%s", test)) begin
      test = "workload";
    end
    trace = $test$plusargs("trace");
    case (test)
      "regs": cycle_limit = 30000;
      "frames": cycle_limit = 120000;
      "full": cycle_limit = 120000;
      "reset": cycle_limit = 80000;
      "first_access": cycle_limit = 40000;
      "stop": cycle_limit = 240000;
      "full_long": cycle_limit = 21000000;
      "overrun": cycle_limit = 500000;
      default: cycle_limit = 200000;
    endcase
    load_vectors();
    check_vector_files();
    rst_n = 1'b0;
    #(RESET_MIN_NS + 10.0);
    rst_n = 1'b1;
    case (test)
      "regs": test_regs();
      "workload": test_workload();
      "single": test_single();
      "average": test_average();
      "frames": test_frames();
      "full": test_full();
      "full_long": test_full_long();
      "clear": test_clear();
      "stop": test_stop();
      "reset": test_reset();
      "first_access": test_first_access();
      "overrun": test_overrun();
      default: fail($sformatf("unknown test %s", test));
    endcase
    wait_core(10);
    if (low_windows > 0) begin
      $display("ig_ready low windows in frames: %0d, %0d to %0d cycles", low_windows, low_shortest, low_longest);
    end
    $display("%0d snap_req pulses, %0d beats taken, %0d register accesses, %0d core cycles",
             req_count, beats_taken, port_acks, cycle);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
