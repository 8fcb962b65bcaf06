`timescale 1ns/1ps

// Lock-step test of the readout: release 1.4's copy (readout_r14) and the
// present unit run on the same constrained-random stimulus, and every output
// of the two is compared in every cycle from the first reset on. The bench
// models the sequencer (rounds 1 to 7 of each snapshot, averaging windows,
// run, single and stop), the register file (DISP_STEP, RESULT_SHIFT,
// AVG_LOG2, window start requests, GRID reads) and the partitions' readout
// chain (ro_valid three edges after ro_en, random data, zero otherwise), and
// resets the unit in mid-round. The present unit reads GRID at grid_index
// and the released copy at grid_index - m (mod 32), where m counts the
// copy's result bank writes in its present publish pass (0 outside a pass):
// both then read the old or the new value of the same point, so grid_rdata
// is compared in every cycle, inside a pass too. Coverage counters end the
// run: any one at zero fails it. +seed=N and +cycles=N set the run. With
// LOCKSTEP_LATE defined, the present unit's outputs are compared one cycle
// late, which must fail.
module lockstep_tb;

  import lpm_pkg::*;

  localparam int RESET_CYCLES = 8;
  localparam int SWEEP_CYCLES = N_GRID;

  // clock and run

  logic clk = 1'b0;
  longint cycle = 0;
  longint cycles = 200000;
  int unsigned seed = 1;

  always #0.5 clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // random numbers: xorshift64, seeded by +seed

  logic [63:0] rng_q = 64'h9E37_79B9_7F4A_7C15;

  function automatic logic [63:0] rng_next(input logic [63:0] state);
    logic [63:0] x;
    x = state;
    x = x ^ (x << 13);
    x = x ^ (x >> 7);
    x = x ^ (x << 17);
    return x;
  endfunction

  // a fresh random word; advances the state
  function automatic logic [63:0] rand64();
    rng_q = rng_next(rng_q);
    return rng_q;
  endfunction

  // true with probability 1/n
  function automatic bit one_in(input int unsigned n);
    return (rand64() % 64'(n)) == 64'd0;
  endfunction

  // a value in lo .. hi
  function automatic int unsigned pick(input int unsigned lo, input int unsigned hi);
    return lo + int'(rand64() % 64'(hi - lo + 1));
  endfunction

  // unit inputs

  logic              rst_n = 1'b0;
  logic              ro_start = 1'b0;
  logic [2:0]        ro_round = 3'd0;
  logic              ro_member = 1'b0;
  logic              ro_first = 1'b0;
  logic              ro_last = 1'b0;
  logic              window_start;
  logic [15:0]       disp_step = 16'd0;
  logic [5:0]        result_shift = 6'd0;
  logic [7:0]        ro_valid;
  logic [7:0][63:0]  ro_data;
  logic [4:0]        grid_index = 5'd0;
  logic [4:0]        ref_grid_index;

  // outputs of the released copy (r) and of the present unit (p)

  logic [7:0]  r_ro_en, p_ro_en;
  logic [7:0]  r_ro_addr, p_ro_addr;
  logic        r_ro_idle, p_ro_idle;
  logic        r_snap_done, p_snap_done;
  logic        r_publish_done, p_publish_done;
  logic [31:0] r_result_seq, p_result_seq;
  logic [31:0] r_grid_rdata, p_grid_rdata;

  readout_r14 u_ref (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (1'b0),
    .ro_start     (ro_start),
    .ro_round     (ro_round),
    .ro_member    (ro_member),
    .ro_first     (ro_first),
    .ro_last      (ro_last),
    .window_start (window_start),
    .disp_step    (disp_step),
    .result_shift (result_shift),
    .ro_en        (r_ro_en),
    .ro_addr      (r_ro_addr),
    .ro_valid     (ro_valid),
    .ro_data      (ro_data),
    .ro_idle      (r_ro_idle),
    .snap_done    (r_snap_done),
    .publish_done (r_publish_done),
    .result_seq   (r_result_seq),
    .grid_index   (ref_grid_index),
    .grid_rdata   (r_grid_rdata)
  );

  readout u_dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (1'b0),
    .ro_start     (ro_start),
    .ro_round     (ro_round),
    .ro_member    (ro_member),
    .ro_first     (ro_first),
    .ro_last      (ro_last),
    .window_start (window_start),
    .disp_step    (disp_step),
    .result_shift (result_shift),
    .ro_en        (p_ro_en),
    .ro_addr      (p_ro_addr),
    .ro_valid     (ro_valid),
    .ro_data      (ro_data),
    .ro_idle      (p_ro_idle),
    .snap_done    (p_snap_done),
    .publish_done (p_publish_done),
    .result_seq   (p_result_seq),
    .grid_index   (grid_index),
    .grid_rdata   (p_grid_rdata)
  );

  // coverage

  int rounds_read = 0;
  int publishes = 0;
  int saturations = 0;
  int unsaturated = 0;
  int member_rounds = 0;
  int mid_round_resets = 0;
  int early_window_starts = 0;
  int setup_window_starts = 0;
  int disp_changes = 0;
  int full_scale_rounds = 0;
  int pass_reads = 0;
  int pass_reads_turned = 0;

  // register file: run mode, settings and window start requests

  typedef enum logic [1:0] {
    MODE_RUN    = 2'd0,
    MODE_STOP   = 2'd1,
    MODE_SINGLE = 2'd2
  } mode_t;

  mode_t       mode_q = MODE_RUN;
  logic        request_q = 1'b0;
  logic [3:0]  avg_log2_q = 4'd0;

  // A window start request in the first cycles of some readouts, where the
  // unit samples DISP_STEP and the round and forms the phase steps: in the
  // cycle of ro_start (offset 0) or up to 66 cycles after it (slot 0 and the
  // first cycles of slot 1), after offset 0 with a new DISP_STEP. Half of
  // them come within 8 cycles. The first readout after an eighth of the run
  // always has one.
  logic early_request_q = 1'b0;
  int   early_at_q = 0;
  bit   early_done_q = 1'b0;

  // the sequencer's window start: a request, or a publish while running
  assign window_start = request_q || early_request_q || (r_publish_done && (mode_q == MODE_RUN));

  // a DISP_STEP value, now and then one of the edge values
  function automatic logic [15:0] disp_value();
    case (pick(0, 11))
      0: return 16'h0000;
      1: return 16'hFFFF;
      2: return 16'h8000;
      3: return 16'h0001;
      default: return rand64()[15:0];
    endcase
  endfunction

  // a RESULT_SHIFT value: small ones saturate most results, middle ones few
  function automatic logic [5:0] shift_value();
    case (pick(0, 2))
      0: return 6'(pick(0, 8));
      1: return 6'(pick(16, 40));
      default: return rand64()[5:0];
    endcase
  endfunction

  // cycles since the last ro_start
  logic [15:0] since_start_q = 16'hFFFF;

  always @(posedge clk) begin
    if (ro_start) begin
      since_start_q <= 16'd0;
    end else if (since_start_q != 16'hFFFF) begin
      since_start_q <= since_start_q + 16'd1;
    end
  end

  // the host starts a run again some cycles after each reset
  int restart_q = 0;

  always @(posedge clk) begin
    request_q <= 1'b0;
    if (!rst_n) begin
      restart_q <= pick(1, 200);
    end else begin
      if (restart_q > 0) begin
        restart_q <= restart_q - 1;
        if (restart_q == 1) begin
          mode_q <= MODE_RUN;
          request_q <= 1'b1;
        end
      end
      // a request now and then
      if (one_in(100000)) begin
        request_q <= 1'b1;
      end
      if (window_start && one_in(2)) begin
        avg_log2_q <= one_in(4) ? 4'(pick(1, 2)) : 4'd0;
      end
      if (one_in(2500) || (early_at_q == 1)) begin
        disp_step <= disp_value();
        disp_changes <= disp_changes + 1;
      end
      if (one_in(1000)) begin
        result_shift <= shift_value();
      end
      // run, stop and single
      if (one_in(80000)) begin
        case (pick(0, 3))
          0: mode_q <= MODE_STOP;
          1: begin
            mode_q <= MODE_SINGLE;
            request_q <= 1'b1;
          end
          default: begin
            mode_q <= MODE_RUN;
            request_q <= 1'b1;
          end
        endcase
      end
      if ((mode_q == MODE_SINGLE) && r_publish_done) begin
        mode_q <= MODE_STOP;
      end
      // a stopped bench restarts after a while
      if ((mode_q == MODE_STOP) && one_in(8000)) begin
        mode_q <= MODE_RUN;
        request_q <= 1'b1;
      end
    end
  end

  // sequencer: rounds 1 to 7 of each snapshot, a start only while the unit
  // is idle, membership decided at round 1 as the sequencer does

  logic [2:0] next_round_q = 3'd1;
  int         gap_q = 4;
  logic [8:0] win_size_q = 9'd1;
  logic [8:0] win_needed_q = 9'd0;

  logic [8:0] size_new;
  logic [8:0] size_eff;
  logic [8:0] needed_eff;
  logic       member;

  assign size_new = 9'd1 << avg_log2_q;
  assign size_eff = window_start ? size_new : win_size_q;
  assign needed_eff = window_start ? size_new : win_needed_q;
  assign member = needed_eff != 9'd0;

  // a new snapshot may start while running, in a single window, or when a
  // snapshot is under way
  function automatic bit may_start(input logic [2:0] round, input mode_t mode);
    return (round != 3'd1) || (mode != MODE_STOP);
  endfunction

  always @(posedge clk) begin
    int offset;
    ro_start <= 1'b0;
    early_request_q <= 1'b0;
    if (early_at_q > 0) begin
      early_at_q <= early_at_q - 1;
      if (early_at_q == 1) begin
        early_request_q <= 1'b1;
        early_window_starts <= early_window_starts + 1;
      end
    end
    if (!rst_n) begin
      early_at_q <= 0;
      next_round_q <= 3'd1;
      gap_q <= pick(1, 20);
      win_size_q <= 9'd1;
      win_needed_q <= 9'd0;
    end else begin
      if (window_start) begin
        win_size_q <= size_new;
      end
      if (r_ro_idle && !ro_start && (gap_q == 0) && may_start(next_round_q, mode_q)) begin
        ro_start <= 1'b1;
        ro_round <= next_round_q;
        rounds_read <= rounds_read + 1;
        if (one_in(40) || (!early_done_q && (cycle >= cycles / 8))) begin
          early_done_q <= 1'b1;
          offset = one_in(2) ? pick(0, 8) : pick(9, 66);
          if (offset == 0) begin
            early_request_q <= 1'b1;
            early_window_starts <= early_window_starts + 1;
          end else begin
            early_at_q <= offset;
          end
        end
        if (next_round_q == 3'd1) begin
          ro_member <= member;
          ro_first <= member && (needed_eff == size_eff);
          ro_last <= needed_eff == 9'd1;
          if (member) begin
            win_needed_q <= needed_eff - 9'd1;
          end else if (window_start) begin
            win_needed_q <= size_new;
          end
        end else if (window_start) begin
          win_needed_q <= size_new;
        end
        next_round_q <= (next_round_q == 3'd7) ? 3'd1 : next_round_q + 3'd1;
        gap_q <= one_in(60) ? pick(100, 3000) : pick(0, 40);
      end else begin
        if (window_start) begin
          win_needed_q <= size_new;
        end
        if (r_ro_idle && (gap_q > 0)) begin
          gap_q <= gap_q - 1;
        end
      end
    end
  end

  // member rounds: the released copy's membership as the round starts
  always @(posedge clk) begin
    if (ro_start && ro_member && (ro_round == 3'd1) && !window_start) begin
      member_rounds <= member_rounds + 1;
    end
  end

  // window starts with a new DISP_STEP[12:5] in slot 0 after cycle 3, once
  // the phase steps are formed (since_start_q is the unit's cyc_q there)
  always @(posedge clk) begin
    if (rst_n && window_start && !r_ro_idle && (since_start_q >= 16'd4) && (since_start_q <= 16'd62) &&
        (disp_step[12:5] != u_ref.disp_copy_q[12:5])) begin
      setup_window_starts <= setup_window_starts + 1;
    end
  end

  // partitions: ro_valid three edges after ro_en, data of the round's kind

  logic [2:0][7:0] valid_pipe_q = '0;
  logic [2:0]      data_kind_q = 3'd0;

  // one 32-bit correlation of the given kind
  function automatic logic [31:0] sample(input logic [2:0] kind);
    case (kind)
      3'd0: return rand64()[31:0];
      3'd1: return one_in(2) ? 32'h7FFF_FFFF : 32'h8000_0000;
      3'd2: return 32'h7FFF_FFFF;
      3'd3: return 32'h8000_0000;
      3'd4: return 32'($signed(11'(rand64()[10:0])));
      default: return one_in(4) ? (one_in(2) ? 32'h7FFF_FFFF : 32'h8000_0000) : rand64()[31:0];
    endcase
  endfunction

  always @(posedge clk) begin
    logic [2:0] kind;
    valid_pipe_q <= {valid_pipe_q[1:0], r_ro_en};
    if (ro_start) begin
      kind = 3'(pick(0, 5));
      data_kind_q <= kind;
      if (kind inside {3'd1, 3'd2, 3'd3}) begin
        full_scale_rounds <= full_scale_rounds + 1;
      end
    end
  end

  assign ro_valid = valid_pipe_q[2];

  always @(posedge clk) begin
    for (int p = 0; p < 8; p++) begin
      if (valid_pipe_q[1][p]) begin
        ro_data[p] <= {sample(data_kind_q), sample(data_kind_q)};
      end else begin
        ro_data[p] <= 64'd0;
      end
    end
  end

  // GRID reads: random, and a sweep of all 32 after each publish

  int sweep_q = 0;

  always @(posedge clk) begin
    if (r_publish_done) begin
      sweep_q <= SWEEP_CYCLES;
      grid_index <= 5'd0;
      publishes <= publishes + 1;
    end else if (sweep_q > 0) begin
      sweep_q <= sweep_q - 1;
      grid_index <= grid_index + 5'd1;
    end else begin
      grid_index <= rand64()[4:0];
    end
  end

  // The released copy's result bank moves down one entry at each write of a
  // publish pass, as the present one does; after m writes point j sits in
  // entry j - m (mod 32). A pass writes 32 times.
  logic [4:0] ref_turn_q = 5'd0;

  always @(posedge clk) begin
    if (!rst_n || !u_ref.pub_active_q) begin
      ref_turn_q <= 5'd0;
    end else if (u_ref.s1_valid_q) begin
      ref_turn_q <= ref_turn_q + 5'd1;
    end
  end

  assign ref_grid_index = grid_index - ref_turn_q;

  always @(negedge clk) begin
    if (sweep_q > 0) begin
      if ((r_grid_rdata == 32'h7FFF_FFFF) || (r_grid_rdata == 32'h8000_0000)) begin
        saturations <= saturations + 1;
      end else if (r_grid_rdata != 32'd0) begin
        unsaturated <= unsaturated + 1;
      end
    end
  end

  // resets: one at the start, and now and then one in mid-round

  int reset_left = RESET_CYCLES;
  longint planned_reset = 0;
  bit armed = 1'b0;

  always @(posedge clk) begin
    if (reset_left > 0) begin
      reset_left <= reset_left - 1;
      rst_n <= 1'b0;
    end else begin
      rst_n <= 1'b1;
      armed <= 1'b1;
      // the first in the second quarter of the run, then at random
      if (!r_ro_idle && (since_start_q > 16'd64) &&
          (((mid_round_resets == 0) && (cycle >= planned_reset)) || one_in(150000))) begin
        reset_left <= pick(4, 60);
        rst_n <= 1'b0;
        mid_round_resets <= mid_round_resets + 1;
      end
    end
  end

  // GRID reads inside a pass, and those whose turned entry holds another
  // value than the unturned one
  always @(negedge clk) begin
    if (armed && u_ref.published_q && (ref_turn_q != 5'd0)) begin
      pass_reads <= pass_reads + 1;
      if (u_ref.result_q[grid_index] !== r_grid_rdata) begin
        pass_reads_turned <= pass_reads_turned + 1;
      end
    end
  end

  // comparison of every output in every cycle

  typedef struct packed {
    logic [7:0]  ro_en;
    logic [7:0]  ro_addr;
    logic        ro_idle;
    logic        snap_done;
    logic        publish_done;
    logic [31:0] result_seq;
    logic [31:0] grid_rdata;
  } outputs_t;

  outputs_t r_out;
  outputs_t p_out;
  outputs_t p_seen;
  outputs_t p_late_q = '0;

  assign r_out = '{r_ro_en, r_ro_addr, r_ro_idle, r_snap_done, r_publish_done, r_result_seq, r_grid_rdata};
  assign p_out = '{p_ro_en, p_ro_addr, p_ro_idle, p_snap_done, p_publish_done, p_result_seq, p_grid_rdata};

`ifdef LOCKSTEP_LATE
  assign p_seen = p_late_q;
`else
  assign p_seen = p_out;
`endif

  // name and values of the first output that differs
  function automatic string mismatch(input outputs_t r, input outputs_t p);
    if (r.ro_en !== p.ro_en) return $sformatf("ro_en released %h present %h", r.ro_en, p.ro_en);
    if (r.ro_addr !== p.ro_addr) return $sformatf("ro_addr released %h present %h", r.ro_addr, p.ro_addr);
    if (r.ro_idle !== p.ro_idle) return $sformatf("ro_idle released %b present %b", r.ro_idle, p.ro_idle);
    if (r.snap_done !== p.snap_done) return $sformatf("snap_done released %b present %b", r.snap_done, p.snap_done);
    if (r.publish_done !== p.publish_done) begin
      return $sformatf("publish_done released %b present %b", r.publish_done, p.publish_done);
    end
    if (r.result_seq !== p.result_seq) begin
      return $sformatf("result_seq released %h present %h", r.result_seq, p.result_seq);
    end
    if (r.grid_rdata !== p.grid_rdata) begin
      return $sformatf("grid_rdata[%0d] released %h (entry %0d) present %h", grid_index, r.grid_rdata,
                       ref_grid_index, p.grid_rdata);
    end
    return "";
  endfunction

  always @(negedge clk) begin
    string diff;
    if (armed) begin
      diff = mismatch(r_out, p_seen);
      if (diff != "") begin
        $display("LOCKSTEP FAIL cycle %0d seed %0d: %s", cycle, seed, diff);
        $finish;
      end
    end
    p_late_q <= p_out;
  end

  // run length, report and verdict

  task automatic report_and_finish();
    string zero;
    $display("rounds read out      %0d", rounds_read);
    $display("member rounds        %0d", member_rounds);
    $display("publishes            %0d", publishes);
    $display("saturated results    %0d", saturations);
    $display("other nonzero results %0d", unsaturated);
    $display("full-scale rounds    %0d", full_scale_rounds);
    $display("mid-round resets     %0d", mid_round_resets);
    $display("early window starts  %0d", early_window_starts);
    $display("setup window starts  %0d", setup_window_starts);
    $display("DISP_STEP changes    %0d", disp_changes);
    $display("GRID reads in a pass %0d", pass_reads);
    $display("turned reads differ  %0d", pass_reads_turned);
    zero = "";
    if (rounds_read == 0) zero = "rounds read out";
    if (member_rounds == 0) zero = "member rounds";
    if (publishes == 0) zero = "publishes";
    if (saturations == 0) zero = "saturated results";
    if (unsaturated == 0) zero = "other nonzero results";
    if (full_scale_rounds == 0) zero = "full-scale rounds";
    if (mid_round_resets == 0) zero = "mid-round resets";
    if (early_window_starts == 0) zero = "early window starts";
    if (setup_window_starts == 0) zero = "setup window starts";
    if (disp_changes == 0) zero = "DISP_STEP changes";
    if (pass_reads == 0) zero = "GRID reads in a pass";
    if (pass_reads_turned == 0) zero = "turned reads differ";
    if (zero != "") begin
      $display("LOCKSTEP FAIL coverage: %s is zero after %0d cycles", zero, cycle);
    end else begin
      $display("LOCKSTEP PASS");
    end
    $finish;
  endtask

  initial begin
    if ($value$plusargs("seed=%d", seed)) begin
      rng_q = rng_next(64'h9E37_79B9_7F4A_7C15 ^ (64'(seed) * 64'h0000_0100_0000_01B3));
    end
    if (!$value$plusargs("cycles=%d", cycles)) begin
      cycles = 200000;
    end
    planned_reset = cycles / 4 + longint'(rand64() % 64'(cycles / 4 + 1));
    $display("lockstep readout: seed %0d, %0d cycles", seed, cycles);
    wait (cycle >= cycles);
    @(negedge clk);
    report_and_finish();
  end

endmodule
