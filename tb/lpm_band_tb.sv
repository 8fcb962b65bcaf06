`timescale 1ns/1ps

// Self-checking bench of the partition lpm_band. The bench loads the own band
// through the broadcast port, plays the partner band into xi_* as the
// crossbar's rotator register would, and reads the banks back through the
// readout port. Expected bank entries come from the reference model's vectors.
module lpm_band_tb;

  localparam int BAND_WORDS = 32;
  localparam int BAND_BINS = 256;
  localparam int ENTRIES = 32;
  localparam int BANK_ENTRIES = 256;

  // a round is a 256-cycle transfer and 16 sweeps of at least 256 cycles;
  // the snapshot budget of 38,000 cycles allows 4,750 a round
  localparam int ROUND_MIN_CYCLES = 4352;
  localparam int ROUND_MAX_CYCLES = 4750;
  // a read that meets a frame's 32 capture writes waits for the last one
  localparam int MAX_COLLISION_STALLS = 32;
  // the first sweep reads the capture SRAM at T+261
  localparam int SWEEP_START = 261;
  localparam int ERROR_LIMIT = 20;

  // clock and reset

  real core_period_ns = 0.853333;
  logic clk_core = 1'b0;
  longint cycle = 0;

  initial begin : core_clock
    if (!$value$plusargs("period_ns=%f", core_period_ns)) begin
      core_period_ns = 0.853333;
    end
    forever begin
      #(core_period_ns / 2.0);
      clk_core = ~clk_core;
    end
  end

  always @(posedge clk_core) begin
    cycle <= cycle + 1;
  end

  // design under test

  logic rst_n = 1'b0;
  logic bc_valid = 1'b0;
  logic [5:0] bc_addr = '0;
  logic [255:0] bc_data = '0;
  logic xo_valid;
  logic [31:0] xo_data;
  logic xi_valid = 1'b0;
  logic [31:0] xi_data = '0;
  logic sq_go = 1'b0;
  logic [2:0] sq_round = '0;
  logic sq_half = 1'b0;
  logic sq_done;
  logic sq_err;
  logic ro_en = 1'b0;
  logic [7:0] ro_addr = '0;
  logic ro_valid;
  logic [63:0] ro_data;
  logic scan_out;

  lpm_band dut (
    .clk_core (clk_core),
    .rst_n    (rst_n),
    .bc_valid (bc_valid),
    .bc_addr  (bc_addr),
    .bc_data  (bc_data),
    .xo_valid (xo_valid),
    .xo_data  (xo_data),
    .xi_valid (xi_valid),
    .xi_data  (xi_data),
    .sq_go    (sq_go),
    .sq_round (sq_round),
    .sq_half  (sq_half),
    .sq_done  (sq_done),
    .sq_err   (sq_err),
    .ro_en    (ro_en),
    .ro_addr  (ro_addr),
    .ro_valid (ro_valid),
    .ro_data  (ro_data),
    .scan_en  (1'b0),
    .scan_in  (1'b0),
    .scan_out (scan_out)
  );

  // vectors

  logic [255:0] round3_own [BAND_WORDS];
  logic [31:0] round3_partner [BAND_BINS];
  logic [63:0] round3_expect [ENTRIES];
  logic [255:0] full_own [BAND_WORDS];
  logic [31:0] full_partner [BAND_BINS];
  logic [63:0] full_expect [ENTRIES];

  // error count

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

  function automatic string vector_dir();
    string dir;
    if (!$value$plusargs("vectors=%s", dir)) begin
      dir = "tb/vectors";
    end
    return dir;
  endfunction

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
    dir = vector_dir();
    require_file({dir, "/band_round3_own.hex"});
    require_file({dir, "/band_round3_partner.hex"});
    require_file({dir, "/band_round3_expect.hex"});
    require_file({dir, "/band_full_own.hex"});
    require_file({dir, "/band_full_partner.hex"});
    require_file({dir, "/band_full_expect.hex"});
    $readmemh({dir, "/band_round3_own.hex"}, round3_own);
    $readmemh({dir, "/band_round3_partner.hex"}, round3_partner);
    $readmemh({dir, "/band_round3_expect.hex"}, round3_expect);
    $readmemh({dir, "/band_full_own.hex"}, full_own);
    $readmemh({dir, "/band_full_partner.hex"}, full_partner);
    $readmemh({dir, "/band_full_expect.hex"}, full_expect);
  endtask

  // capture halves and bank contents as the bench wrote them

  logic [255:0] half_words [2][BAND_WORDS];
  logic [63:0] bank_model [BANK_ENTRIES];
  logic bank_known [BANK_ENTRIES];

  function automatic logic [31:0] half_bin(input int half, input int n);
    logic [255:0] word;
    word = half_words[half][n / 8];
    return word[32 * (n % 8) +: 32];
  endfunction

  // judging starts once the first reset has acted

  logic judge = 1'b0;

  // readout pipe: ro_en as sampled by the partition

  logic ro_en_pipe [3];
  logic [7:0] ro_addr_pipe [3];

  always @(posedge clk_core) begin
    ro_en_pipe[0] <= ro_en;
    ro_en_pipe[1] <= ro_en_pipe[0];
    ro_en_pipe[2] <= ro_en_pipe[1];
    ro_addr_pipe[0] <= ro_addr;
    ro_addr_pipe[1] <= ro_addr_pipe[0];
    ro_addr_pipe[2] <= ro_addr_pipe[1];
  end

  int reads_checked = 0;

  always @(negedge clk_core) begin : readout_check
    logic [7:0] entry;
    if (judge && rst_n) begin
      entry = ro_addr_pipe[2];
      if (ro_valid !== ro_en_pipe[2]) begin
        fail($sformatf("ro_valid %b, expected %b three edges after ro_en", ro_valid, ro_en_pipe[2]));
      end else if (!ro_valid && ro_data !== 64'd0) begin
        fail($sformatf("ro_data %h while ro_valid is low", ro_data));
      end else if (ro_valid && bank_known[entry]) begin
        reads_checked++;
        if (ro_data !== bank_model[entry]) begin
          fail($sformatf("entry %02h: ro_data %h, expected %h", entry, ro_data, bank_model[entry]));
        end
      end
    end
  end

  // crossbar: the rotator register loads the send register one edge later

  logic [31:0] partner_bins [BAND_BINS];
  int partner_index = 0;

  always @(posedge clk_core) begin : rotator
    xi_valid <= xo_valid;
    if (xo_valid) begin
      xi_data <= partner_bins[partner_index % BAND_BINS];
      partner_index <= partner_index + 1;
    end
  end

  // the edge that registers the last sq_go of the bench

  longint go_edge = -1;
  int go_half = 0;

  // transfer check: xo_valid from T+2 to T+257, T = G+1

  logic transfer_armed = 1'b0;
  longint transfer_first = 0;
  int xo_bins_checked = 0;

  always @(negedge clk_core) begin : transfer_check
    longint offset;
    logic expected_valid;
    if (judge && rst_n) begin
      offset = cycle - transfer_first;
      expected_valid = transfer_armed && offset >= 0 && offset < BAND_BINS;
      if (xo_valid !== expected_valid) begin
        fail($sformatf("xo_valid %b, expected %b (bin %0d of the transfer)", xo_valid, expected_valid, offset));
      end else if (expected_valid) begin
        xo_bins_checked++;
        if (xo_data !== half_bin(go_half, int'(offset))) begin
          fail($sformatf("xo_data bin %0d: %h, expected %h", offset, xo_data, half_bin(go_half, int'(offset))));
        end
      end
    end
  end

  // sq_err pulses; sq_done stays high from its rise to the next sq_go

  int err_pulses = 0;
  longint err_last = -10;
  logic err_before = 1'b0;
  logic done_held = 1'b0;

  always @(negedge clk_core) begin : status_check
    if (judge && rst_n && sq_err) begin
      err_pulses++;
      err_last = cycle;
      if (err_before) begin
        fail("sq_err high for more than one cycle");
      end
    end
    err_before = sq_err;
    if (judge && rst_n && done_held && sq_done !== 1'b1) begin
      fail("sq_done fell with no sq_go");
    end
  end

  // tasks

  task automatic wait_cycles(input int count);
    repeat (count) @(negedge clk_core);
  endtask

  task automatic apply_reset(input int length);
    @(negedge clk_core);
    rst_n = 1'b0;
    bc_valid = 1'b0;
    sq_go = 1'b0;
    ro_en = 1'b0;
    transfer_armed = 1'b0;
    wait_cycles(length);
    rst_n = 1'b1;
    @(negedge clk_core);
    judge = 1'b1;
    done_held = 1'b1;
    if (sq_done !== 1'b1) fail("sq_done is not high after reset");
    if (sq_err !== 1'b0) fail("sq_err is not low after reset");
    if (xo_valid !== 1'b0) fail("xo_valid is not low after reset");
    if (ro_valid !== 1'b0) fail("ro_valid is not low after reset");
    if (ro_data !== 64'd0) fail("ro_data is not zero after reset");
  endtask

  // 32 consecutive capture writes, word 0 last; returns the edge that
  // registers the last one in the partition input register
  task automatic load_band(input int half, input logic [255:0] words [BAND_WORDS], output longint last_edge);
    for (int w = BAND_WORDS - 1; w >= 0; w--) begin
      bc_valid = 1'b1;
      bc_addr = {half[0], w[4:0]};
      bc_data = words[w];
      half_words[half][w] = words[w];
      @(negedge clk_core);
    end
    last_edge = cycle;
    bc_valid = 1'b0;
    bc_addr = '0;
    bc_data = '0;
  endtask

  // one capture write at edge write_edge: bc_valid is registered in the
  // partition input register one edge before
  task automatic capture_write_at(input longint write_edge, input int half, input int word,
                                  input logic [255:0] data);
    while (cycle < write_edge - 2) begin
      @(negedge clk_core);
    end
    if (cycle != write_edge - 2) fail("bench: a capture write was asked for an edge already passed");
    bc_valid = 1'b1;
    bc_addr = {half[0], word[4:0]};
    bc_data = data;
    half_words[half][word] = data;
    @(negedge clk_core);
    bc_valid = 1'b0;
    bc_addr = '0;
    bc_data = '0;
  endtask

  // sq_go is driven now and registered at the next edge G
  task automatic start_round(input int round, input int half, input logic [31:0] partner [BAND_BINS]);
    partner_bins = partner;
    partner_index = 0;
    go_half = half;
    go_edge = cycle + 1;
    transfer_first = cycle + 4;
    transfer_armed = 1'b1;
    done_held = 1'b0;
    sq_go = 1'b1;
    sq_round = round[2:0];
    sq_half = half[0];
    @(negedge clk_core);
    sq_go = 1'b0;
    if (sq_done !== 1'b0) fail("sq_done did not fall at the edge that registered sq_go");
  endtask

  // waits for sq_done and returns the cycles from G to its rise
  task automatic finish_round(input int round, input logic [63:0] expect_entries [ENTRIES], output int length);
    while (sq_done !== 1'b1 && cycle - go_edge < 2 * ROUND_MAX_CYCLES) begin
      @(negedge clk_core);
    end
    if (sq_done !== 1'b1) begin
      fail($sformatf("round %0d: sq_done did not rise", round));
    end
    length = int'(cycle - go_edge);
    done_held = 1'b1;
    for (int i = 0; i < ENTRIES; i++) begin
      logic [7:0] entry;
      entry = {i[4], round[2:0], i[3:0]};
      bank_model[entry] = expect_entries[i];
      bank_known[entry] = 1'b1;
    end
    transfer_armed = 1'b0;
  endtask

  task automatic check_round_length(input string what, input int length);
    $display("%s: %0d cycles from sq_go to sq_done", what, length);
    if (length < ROUND_MIN_CYCLES || length > ROUND_MAX_CYCLES) begin
      fail($sformatf("%s took %0d cycles, outside %0d .. %0d", what, length, ROUND_MIN_CYCLES, ROUND_MAX_CYCLES));
    end
  endtask

  // reads the 32 entries of a round; gap cycles between reads, in order or reversed
  task automatic read_round(input int round, input int gap, input logic reverse);
    int reads_before;
    reads_before = reads_checked;
    for (int n = 0; n < ENTRIES; n++) begin
      int i;
      i = reverse ? ENTRIES - 1 - n : n;
      ro_en = 1'b1;
      ro_addr = {i[4], round[2:0], i[3:0]};
      @(negedge clk_core);
      ro_en = 1'b0;
      wait_cycles(gap);
    end
    ro_addr = '0;
    wait_cycles(4);
    if (reads_checked - reads_before != ENTRIES) begin
      fail($sformatf("round %0d: %0d of %0d reads were checked", round, reads_checked - reads_before, ENTRIES));
    end
  endtask

  task automatic run_round(input string what, input int round, input int half,
                           input logic [31:0] partner [BAND_BINS], input logic [63:0] expect_entries [ENTRIES],
                           output int length);
    start_round(round, half, partner);
    finish_round(round, expect_entries, length);
    check_round_length(what, length);
  endtask

  // tests

  // round 3 with the last capture write one edge before the first capture
  // read, then round 0 at full scale in the other half, each read back
  task automatic test_rounds();
    longint last_edge;
    int length;

    load_band(0, full_own, last_edge);
    wait_cycles(3);
    load_band(0, round3_own, last_edge);
    start_round(3, 0, round3_partner);
    if (go_edge != last_edge + 1) fail("bench: sq_go not one edge after the last capture write");
    finish_round(3, round3_expect, length);
    check_round_length("round 3", length);
    read_round(3, 0, 1'b0);

    load_band(1, full_own, last_edge);
    start_round(0, 1, full_partner);
    wait_cycles(300);
    read_round(3, 2, 1'b1);
    finish_round(0, full_expect, length);
    check_round_length("round 0 at full scale", length);
    read_round(0, 1, 1'b0);
    read_round(3, 0, 1'b1);

    run_round("round 3 again from half 0", 3, 0, round3_partner, round3_expect, length);
    read_round(3, 0, 1'b0);
    read_round(0, 0, 1'b1);
  endtask

  // sq_err, capture collisions and a reset in the middle of a round
  task automatic test_faults();
    longint last_edge;
    longint first_sweep_read;
    int clean_length;
    int length;
    int errors_seen;

    load_band(0, round3_own, last_edge);
    run_round("clean round 3", 3, 0, round3_partner, round3_expect, clean_length);
    read_round(3, 0, 1'b0);

    // a second command while the round runs, once in the transfer and once in the sweeps
    start_round(3, 0, round3_partner);
    wait_cycles(20);
    errors_seen = err_pulses;
    sq_go = 1'b1;
    sq_round = 3'd5;
    sq_half = 1'b1;
    @(negedge clk_core);
    sq_go = 1'b0;
    wait_cycles(3);
    if (err_pulses != errors_seen + 1 || cycle - err_last > 3) begin
      fail("no sq_err pulse for sq_go during the transfer");
    end
    wait_cycles(1500);
    errors_seen = err_pulses;
    sq_go = 1'b1;
    sq_round = 3'd3;
    sq_half = 1'b0;
    @(negedge clk_core);
    sq_go = 1'b0;
    wait_cycles(3);
    if (err_pulses != errors_seen + 1 || cycle - err_last > 3) begin
      fail("no sq_err pulse for sq_go during the sweeps");
    end
    finish_round(3, round3_expect, length);
    check_round_length("round 3 with two rejected commands", length);
    if (length != clean_length) fail("rejected commands changed the length of the round");
    read_round(3, 1, 1'b1);

    // a frame's 32 capture writes to the other half during the sweeps
    start_round(3, 0, round3_partner);
    wait_cycles(700);
    load_band(1, full_own, last_edge);
    finish_round(3, round3_expect, length);
    check_round_length("round 3 with a capture burst", length);
    if (length - clean_length < 1 || length - clean_length > MAX_COLLISION_STALLS) begin
      fail($sformatf("a capture burst stalled the round %0d cycles, expected 1 .. %0d",
                     length - clean_length, MAX_COLLISION_STALLS));
    end
    read_round(3, 0, 1'b0);
    run_round("round 0 from the half written during the sweeps", 0, 1, full_partner, full_expect, length);
    read_round(0, 0, 1'b0);

    // single capture writes, as a frame with gaps between its beats gives:
    // one meets the read of bin 128 in sweep 5 and holds the sweeps one
    // cycle, the other falls between two reads in sweep 10 and holds nothing.
    // The hold is odd, unlike the burst's 32 cycles above, so every later
    // bank write moves by an odd number of cycles.
    start_round(3, 0, round3_partner);
    first_sweep_read = go_edge + 1 + SWEEP_START;
    capture_write_at(first_sweep_read + 4 * BAND_BINS + 128, 1, 7, full_own[7]);
    // one cycle later for the hold
    capture_write_at(first_sweep_read + 9 * BAND_BINS + 77 + 1, 1, 20, full_own[20]);
    finish_round(3, round3_expect, length);
    check_round_length("round 3 with two single capture writes", length);
    if (length != clean_length + 1) begin
      fail($sformatf("two single capture writes, one on a sweep read, stalled the round %0d cycles, expected 1",
                     length - clean_length));
    end
    read_round(3, 0, 1'b0);

    // reset during the transfer, then during the sweeps, each followed by a clean round
    for (int i = 0; i < 2; i++) begin
      start_round(3, 0, round3_partner);
      wait_cycles(i == 0 ? 100 : 2500);
      for (int e = 0; e < BANK_ENTRIES; e++) begin
        if (e[6:4] == 3'd3) bank_known[e] = 1'b0;
      end
      apply_reset(6);
      if (sq_done !== 1'b1) fail("sq_done is not high after a reset in a round");
      wait_cycles(20);
      load_band(0, round3_own, last_edge);
      run_round("round 3 after a reset", 3, 0, round3_partner, round3_expect, length);
      if (length != clean_length) fail("the round after a reset has another length");
      read_round(3, 0, 1'b0);
    end
    if (err_pulses != 2) fail($sformatf("%0d sq_err pulses, expected 2", err_pulses));
  endtask

  // watchdog

  initial begin : watchdog
    #(200000.0 * 0.853333);
    fail("watchdog: the run did not finish");
    $display("BENCH FAIL");
    $finish;
  end

  // main

  initial begin : main
    string test;
    for (int e = 0; e < BANK_ENTRIES; e++) begin
      bank_model[e] = '0;
      bank_known[e] = 1'b0;
    end
    ro_en_pipe = '{default: 1'b0};
    ro_addr_pipe = '{default: 8'd0};
    if (!$value$plusargs("test=%s", test)) begin
      test = "rounds";
    end
    load_vectors();
    apply_reset(8);
    wait_cycles(4);
    case (test)
      "rounds": test_rounds();
      "faults": test_faults();
      default: fail($sformatf("unknown test %s", test));
    endcase
    wait_cycles(10);
    if (xo_bins_checked == 0 || reads_checked == 0) fail("nothing was checked");
    $display("%0d transfer bins and %0d bank reads checked", xo_bins_checked, reads_checked);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
