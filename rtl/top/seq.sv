// Snapshot and round sequencer: it keeps the two capture halves, requests
// frames and runs the eight rounds of each snapshot. A round starts at the
// barrier on the eight sq_done and reaches all partitions through a two-stage
// command pipeline, with ig_ready held low around its transfer. The barrier that
// ends a round starts that round's readout, and at round 1 it decides whether
// the snapshot belongs to the averaging window.
module seq
  import lpm_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             bind_event,
  input  logic             done_event,
  input  logic             abort_event,
  input  logic             event_half,
  input  logic             frame_owed,
  input  logic             ingress_idle,
  output logic             frame_request,
  output logic             fill_half,
  output logic             blackout,
  input  logic             run,
  input  logic             single,
  input  logic             run_stop,
  input  logic             window_start_request,
  input  logic [3:0]       avg_log2,
  input  logic             ro_idle,
  input  logic             snap_done,
  input  logic             publish_done,
  output logic             ro_start,
  output logic [2:0]       ro_round,
  output logic             ro_member,
  output logic             ro_first,
  output logic             ro_last,
  output logic             window_start,
  input  logic [7:0]       sq_done,
  input  logic [7:0]       sq_err,
  output logic [7:0]       sq_go,
  output logic [7:0][2:0]  sq_round,
  output logic [7:0]       sq_half,
  output logic             band_error_set,
  output logic             seq_busy,
  output logic [31:0]      snap_count,
  output logic [31:0]      last_cycles
);

  typedef enum logic [1:0] {
    EMPTY   = 2'd0,
    FILLING = 2'd1,
    READY   = 2'd2,
    BUSY    = 2'd3
  } half_state_t;

  typedef enum logic [1:0] {
    S_IDLE   = 2'd0,
    S_LAUNCH = 2'd1,
    S_WAIT   = 2'd2
  } state_t;

  // Transfer window: ig_ready is low for 259 cycles from the launch edge B.
  // The command leaves go_q at B+2, the partition registers it at G = B+5 and
  // reads its first capture word at T = B+6. The last beat taken before the
  // window is written at T-1; the first beat taken after it has its write
  // strobe in the cycle after the last xo_valid (T+257), written at T+259.
  localparam logic [8:0] LAUNCH_LAST = 9'(BINS_PER_BAND + 2);
  localparam logic [8:0] LAUNCH_GO = 9'd1;

  half_state_t      half_q [2];
  half_state_t      half_next [2];
  state_t           state_q;
  logic [2:0]       round_q;
  logic             cur_half_q;
  logic             wr_half_q;
  logic [8:0]       count_q;
  logic             blackout_q;

  logic             go_q;
  logic [2:0]       go_round_q;
  logic             go_half_q;
  logic             cmd_go_q;
  logic [2:0]       cmd_round_q;
  logic             cmd_half_q;
  logic [7:0]       port_go_q;
  logic [7:0][2:0]  port_round_q;
  logic [7:0]       port_half_q;

  logic [7:0]       done_q;
  logic [7:0]       err_q;

  logic             ro_start_q;
  logic [2:0]       ro_round_q;
  logic             ro_member_q;
  logic             ro_first_q;
  logic             ro_last_q;

  logic [8:0]       win_size_q;
  logic [8:0]       win_needed_q;

  logic [31:0]      snap_count_q;
  logic [31:0]      last_cycles_q;
  logic [31:0]      since_q;
  logic             seen_done_q;

  logic             halt;
  logic             all_done;
  logic             any_empty;
  logic             any_ready;
  logic             start_half;
  logic             barrier;
  logic             round1_end;
  logic             snapshot_end;
  logic             launch_first;
  logic             launch_next;
  logic [8:0]       size_new;
  logic [8:0]       size_eff;
  logic [8:0]       needed_eff;
  logic             member;
  logic [2:0]       committed;
  logic             single_short;
  logic             want;

  // Requests end at a stop and at the end of a single window; captured halves
  // that have not started computing are freed then.
  assign halt = run_stop || (publish_done && single);

  assign all_done = &done_q;
  assign any_empty = (half_q[0] == EMPTY) || (half_q[1] == EMPTY);
  assign any_ready = (half_q[0] == READY) || (half_q[1] == READY);

  // The half after the last completed frame fills first; with two halves
  // ready, that same half holds the older frame.
  assign fill_half = (half_q[wr_half_q] == EMPTY) ? wr_half_q : !wr_half_q;

  always_comb begin
    if ((half_q[0] == READY) && (half_q[1] == READY)) begin
      start_half = wr_half_q;
    end else begin
      start_half = half_q[1] == READY;
    end
  end

  // barrier and launches
  assign barrier = (state_q == S_WAIT) && all_done && ((round_q == 3'd0) || ro_idle);
  assign round1_end = barrier && (round_q == 3'd1);
  assign snapshot_end = barrier && (round_q == 3'd7);
  assign launch_first = (state_q == S_IDLE) && any_ready && all_done && !halt;
  assign launch_next = snapshot_end && any_ready && !halt;

  // averaging window
  assign size_new = 9'd1 << avg_log2;
  assign window_start = window_start_request || (publish_done && run);
  assign size_eff = window_start ? size_new : win_size_q;
  assign needed_eff = window_start ? size_new : win_needed_q;
  assign member = needed_eff != 9'd0;

  // Frames owed, filling, ready or computing before their round 1 readout all
  // become members of a single window, so a single window requests only the rest.
  always_comb begin
    committed = {2'd0, frame_owed};
    for (int h = 0; h < 2; h++) begin
      if ((half_q[h] == FILLING) || (half_q[h] == READY)) begin
        committed = committed + 3'd1;
      end
    end
    if ((state_q != S_IDLE) && (round_q <= 3'd1)) begin
      committed = committed + 3'd1;
    end
  end

  assign single_short = win_needed_q > {6'd0, committed};
  assign want = (run && !run_stop) || (single && single_short);
  assign frame_request = want && ingress_idle && any_empty;

  // capture halves
  always_comb begin
    for (int h = 0; h < 2; h++) begin
      half_next[h] = half_q[h];
      if (bind_event && (event_half == 1'(h))) begin
        half_next[h] = FILLING;
      end
      if (done_event && (event_half == 1'(h))) begin
        half_next[h] = halt ? EMPTY : READY;
      end
      if (abort_event && (event_half == 1'(h))) begin
        half_next[h] = EMPTY;
      end
      if (halt && (half_q[h] == READY)) begin
        half_next[h] = EMPTY;
      end
      if (snapshot_end && (cur_half_q == 1'(h))) begin
        half_next[h] = EMPTY;
      end
      if ((launch_first || launch_next) && (start_half == 1'(h))) begin
        half_next[h] = BUSY;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      half_q[0] <= EMPTY;
      half_q[1] <= EMPTY;
      wr_half_q <= 1'b0;
    end else begin
      half_q[0] <= half_next[0];
      half_q[1] <= half_next[1];
      if (done_event && !halt) begin
        wr_half_q <= !event_half;
      end
    end
  end

  // rounds
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_q <= S_IDLE;
      round_q <= 3'd0;
      cur_half_q <= 1'b0;
      count_q <= 9'd0;
      blackout_q <= 1'b0;
    end else begin
      unique case (state_q)
        S_IDLE: begin
          if (launch_first) begin
            state_q <= S_LAUNCH;
            round_q <= 3'd0;
            cur_half_q <= start_half;
            count_q <= 9'd0;
            blackout_q <= 1'b1;
          end
        end
        S_LAUNCH: begin
          count_q <= count_q + 9'd1;
          if (count_q == LAUNCH_LAST) begin
            blackout_q <= 1'b0;
            state_q <= S_WAIT;
          end
        end
        S_WAIT: begin
          if (barrier) begin
            if (round_q != 3'd7) begin
              state_q <= S_LAUNCH;
              round_q <= round_q + 3'd1;
              count_q <= 9'd0;
              blackout_q <= 1'b1;
            end else if (launch_next) begin
              state_q <= S_LAUNCH;
              round_q <= 3'd0;
              cur_half_q <= start_half;
              count_q <= 9'd0;
              blackout_q <= 1'b1;
            end else begin
              state_q <= S_IDLE;
            end
          end
        end
        default: begin
          state_q <= S_IDLE;
        end
      endcase
    end
  end

  // command pipeline: go register, spine stage, one port stage per partition
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      go_q <= 1'b0;
      go_round_q <= 3'd0;
      go_half_q <= 1'b0;
      cmd_go_q <= 1'b0;
      cmd_round_q <= 3'd0;
      cmd_half_q <= 1'b0;
      port_go_q <= 8'd0;
      port_round_q <= '0;
      port_half_q <= 8'd0;
    end else begin
      go_q <= (state_q == S_LAUNCH) && (count_q == LAUNCH_GO);
      if ((state_q == S_LAUNCH) && (count_q == LAUNCH_GO)) begin
        go_round_q <= round_q;
        go_half_q <= cur_half_q;
      end
      cmd_go_q <= go_q;
      if (go_q) begin
        cmd_round_q <= go_round_q;
        cmd_half_q <= go_half_q;
      end
      port_go_q <= {8{cmd_go_q}};
      for (int p = 0; p < 8; p++) begin
        if (cmd_go_q) begin
          port_round_q[p] <= cmd_round_q;
          port_half_q[p] <= cmd_half_q;
        end
      end
    end
  end

  // partition flags
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_q <= 8'd0;
      err_q <= 8'd0;
    end else begin
      done_q <= sq_done;
      err_q <= sq_err;
    end
  end

  // readout start and window membership
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ro_start_q <= 1'b0;
      ro_round_q <= 3'd0;
      ro_member_q <= 1'b0;
      ro_first_q <= 1'b0;
      ro_last_q <= 1'b0;
    end else begin
      ro_start_q <= barrier && (round_q != 3'd0);
      if (barrier) begin
        ro_round_q <= round_q;
      end
      if (round1_end) begin
        ro_member_q <= member;
        ro_first_q <= member && (needed_eff == size_eff);
        ro_last_q <= needed_eff == 9'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      win_size_q <= 9'd1;
      win_needed_q <= 9'd0;
    end else begin
      if (window_start) begin
        win_size_q <= size_new;
      end
      if (round1_end && member) begin
        win_needed_q <= needed_eff - 9'd1;
      end else if (window_start) begin
        win_needed_q <= size_new;
      end
    end
  end

  // snapshot counters
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      snap_count_q <= 32'd0;
      last_cycles_q <= 32'd0;
      since_q <= 32'd0;
      seen_done_q <= 1'b0;
    end else if (snap_done) begin
      snap_count_q <= snap_count_q + 32'd1;
      seen_done_q <= 1'b1;
      since_q <= 32'd0;
      if (seen_done_q) begin
        last_cycles_q <= since_q + 32'd1;
      end
    end else if (since_q != 32'hFFFF_FFFF) begin
      since_q <= since_q + 32'd1;
    end
  end

  assign blackout = blackout_q;
  assign ro_start = ro_start_q;
  assign ro_round = ro_round_q;
  assign ro_member = ro_member_q;
  assign ro_first = ro_first_q;
  assign ro_last = ro_last_q;
  assign sq_go = port_go_q;
  assign sq_round = port_round_q;
  assign sq_half = port_half_q;
  assign band_error_set = |err_q;
  // A readout started at the barrier is active only from the next edge, so
  // its start counts here until then.
  assign seq_busy = (state_q != S_IDLE) || (half_q[0] != EMPTY) || (half_q[1] != EMPTY) || ro_start_q;
  assign snap_count = snap_count_q;
  assign last_cycles = last_cycles_q;

  // The checks arm at the first reset: before it every register holds an
  // arbitrary value, as in a gate-level run from a random start.
  bit checks_armed;

  initial checks_armed = 1'b0;

  always @(posedge clk) begin
    if (rst_n !== 1'b1) begin
      checks_armed <= 1'b1;
    end
  end

  // command checks
  for (genvar p = 0; p < 8; p++) begin : g_check
    a_go_when_done: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_armed)
      port_go_q[p] |-> sq_done[p]);
  end

  a_go_in_blackout: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_armed)
    go_q |-> blackout_q);

  a_one_busy_half: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_armed)
    !((half_q[0] == BUSY) && (half_q[1] == BUSY)));

endmodule
