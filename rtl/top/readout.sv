// Readout: maps the correlations of one round onto the 32-point grid in 17
// slots of 64 cycles. In slot n = 0 .. 15 the 16 entries of offset k = n+1 are
// read (partitions 0 to 7, bank X then Y) and folded into the two separation
// groups, while the fold of offset k = n is multiplied with the phase table, one
// grid point a cycle, into a ring of 32 accumulators that turns once per group.
// After a window's last member the ring turns once more through the shift and
// saturation into the result bank.
module readout
  import lpm_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             ro_start,
  input  logic [2:0]       ro_round,
  input  logic             ro_member,
  input  logic             ro_first,
  input  logic             ro_last,
  input  logic             window_start,
  input  logic [15:0]      disp_step,
  input  logic [5:0]       result_shift,
  output logic [7:0]       ro_en,
  output logic [7:0]       ro_addr,
  input  logic [7:0]       ro_valid,
  input  logic [7:0][63:0] ro_data,
  output logic             ro_idle,
  output logic             snap_done,
  output logic             publish_done,
  output logic [31:0]      result_seq,
  input  logic [4:0]       grid_index,
  output logic [31:0]      grid_rdata
);

  localparam int unsigned RING_W = GRID_ACC_W;
  localparam int unsigned TERM_W = 49;
  localparam int unsigned PART_W = 42;
  localparam logic [4:0] SLOT_LAST_READ = 5'(N_OFFSETS - 1);
  localparam logic [4:0] SLOT_LAST_MAC = 5'(N_OFFSETS);
  localparam logic [4:0] SLOT_END = 5'(N_OFFSETS + 1);
  localparam logic signed [31:0] SAT_MAX = 32'sh7FFF_FFFF;
  localparam logic signed [31:0] SAT_MIN = 32'sh8000_0000;

  // schedule
  logic        active_q;
  logic [2:0]  round_q;
  logic [4:0]  slot_q;
  logic [5:0]  cyc_q;
  logic        member_q;
  logic        first_q;
  logic        last_q;
  logic        snap_done_q;
  logic [15:0] disp_copy_q;
  logic [5:0]  shift_copy_q;

  // bank reads and fold
  logic [7:0]  ro_en_q;
  logic [7:0]  ro_addr_q;
  logic [4:0]  rd_valid_q;
  logic [4:0]  rd_group_q;
  logic [63:0] ro_in_q;
  logic signed [FOLD_W-1:0] fold_i_a_q;
  logic signed [FOLD_W-1:0] fold_q_a_q;
  logic signed [FOLD_W-1:0] fold_i_b_q;
  logic signed [FOLD_W-1:0] fold_q_b_q;
  logic signed [FOLD_W-1:0] hold_i_a_q;
  logic signed [FOLD_W-1:0] hold_q_a_q;
  logic signed [FOLD_W-1:0] hold_i_b_q;
  logic signed [FOLD_W-1:0] hold_q_b_q;

  // phase generator and table
  logic [15:0] ds_a_q;
  logic [15:0] ds_b_q;
  logic [15:0] step_a_q;
  logic [15:0] step_b_q;
  logic [15:0] phi_q;
  logic        p0_valid_q;
  logic        p0_group_q;
  logic        p0_first_q;
  logic        p0_zero_q;
  logic [8:0]  p1_sin_addr_q;
  logic [8:0]  p1_cos_addr_q;
  logic        p1_sin_neg_q;
  logic        p1_cos_neg_q;
  logic        p1_valid_q;
  logic        p1_group_q;
  logic        p1_first_q;
  logic        p1_zero_q;
  logic [10:0] p2_sin_mag_q;
  logic [10:0] p2_cos_mag_q;
  logic        p2_sin_neg_q;
  logic        p2_cos_neg_q;
  logic        p2_valid_q;
  logic        p2_group_q;
  logic        p2_first_q;
  logic        p2_zero_q;
  logic signed [TRIG_W-1:0] p3_sin_q;
  logic signed [TRIG_W-1:0] p3_cos_q;
  logic        p3_valid_q;
  logic        p3_group_q;
  logic        p3_zero_q;

  // multiply-accumulate
  logic signed [PART_W-1:0] m1_cos_hi_q;
  logic signed [PART_W-1:0] m1_cos_lo_q;
  logic signed [PART_W-1:0] m1_sin_hi_q;
  logic signed [PART_W-1:0] m1_sin_lo_q;
  logic        m1_valid_q;
  logic        m1_zero_q;
  logic signed [TERM_W-1:0] m2_term_q;
  logic        m2_valid_q;
  logic        m2_zero_q;
  logic signed [RING_W-1:0] ring_q [N_GRID];

  // publish
  logic        pub_active_q;
  logic [5:0]  pub_count_q;
  logic [5:0]  pub_shift_q;
  logic        s1_valid_q;
  logic signed [RING_W-1:0] s1_value_q;
  logic [31:0] result_q [N_GRID];
  logic        publish_done_q;
  logic        published_q;
  logic [31:0] result_seq_q;

  logic        read_cycle;
  logic        mac_cycle;
  logic        slot_end;
  logic        pipe_busy;
  logic        round_end;
  logic        setup_step;
  logic        zero_pass;
  logic [2:0]  read_part;
  logic        read_group;
  logic [63:0] chain;
  logic        fold_a_en;
  logic        fold_b_en;
  logic        f_load;
  logic        fold_clear;
  logic [1:0]  quadrant;
  logic [1:0]  cos_quadrant;
  logic [7:0]  offset;
  logic [10:0] sin_rom;
  logic [10:0] cos_rom;
  logic signed [FOLD_W-1:0] f_i;
  logic signed [FOLD_W-1:0] f_q;
  logic signed [TERM_W-1:0] hi_sum;
  logic signed [TERM_W-1:0] lo_sum;
  logic        ring_shift;
  logic        pub_rotate;
  logic signed [RING_W-1:0] ring_head;
  logic signed [RING_W-1:0] ring_in;
  logic        sat_high;
  logic        sat_low;
  logic [31:0] sat_value;

  // schedule
  assign read_cycle = active_q && (slot_q <= SLOT_LAST_READ) && (cyc_q[5:4] == 2'b01);
  assign mac_cycle = active_q && (slot_q != 5'd0) && (slot_q <= SLOT_LAST_MAC);
  assign slot_end = cyc_q == 6'd63;
  assign pipe_busy = p0_valid_q || p1_valid_q || p2_valid_q || p3_valid_q || m1_valid_q || m2_valid_q;
  assign round_end = active_q && (slot_q == SLOT_END) && !pipe_busy;
  assign setup_step = active_q && (slot_q == 5'd0) && (cyc_q == 6'd2);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active_q <= 1'b0;
      round_q <= 3'd0;
      slot_q <= 5'd0;
      cyc_q <= 6'd0;
      snap_done_q <= 1'b0;
    end else begin
      snap_done_q <= round_end && (round_q == 3'd7);
      if (ro_start) begin
        active_q <= 1'b1;
        round_q <= ro_round;
        slot_q <= 5'd0;
        cyc_q <= 6'd0;
      end else if (round_end) begin
        active_q <= 1'b0;
      end else if (active_q && (slot_q != SLOT_END)) begin
        cyc_q <= cyc_q + 6'd1;
        if (slot_end) begin
          slot_q <= slot_q + 5'd1;
        end
      end
    end
  end

  // The sequencer decides membership at the barrier that begins round 1's
  // readout, one cycle before ro_start. A window start since then, or at any
  // later point of the snapshot, drops the snapshot from the window.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      member_q <= 1'b0;
      first_q <= 1'b0;
      last_q <= 1'b0;
    end else if (ro_start && (ro_round == 3'd1)) begin
      member_q <= ro_member && !window_start;
      first_q <= ro_first;
      last_q <= ro_last;
    end else if (window_start) begin
      member_q <= 1'b0;
    end
  end

  // configuration copy
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      disp_copy_q <= 16'd0;
      shift_copy_q <= 6'd0;
    end else if (window_start) begin
      disp_copy_q <= disp_step;
      shift_copy_q <= result_shift;
    end
  end

  // bank reads: partition cyc[3:1], bank cyc[0], entry {round, k-1}
  assign read_part = cyc_q[3:1];
  assign read_group = read_part > (3'd7 - round_q);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ro_en_q <= 8'd0;
      rd_valid_q <= 5'd0;
    end else begin
      ro_en_q <= read_cycle ? (8'd1 << read_part) : 8'd0;
      rd_valid_q <= {rd_valid_q[3:0], read_cycle};
    end
  end

  always_ff @(posedge clk) begin
    ro_addr_q <= {cyc_q[0], round_q, slot_q[3:0]};
    rd_group_q <= {rd_group_q[3:0], read_group};
  end

  // readout chain: partitions drive zero unless valid
  always_comb begin
    chain = 64'd0;
    for (int p = 0; p < 8; p++) begin
      chain = chain | ro_data[p];
    end
  end

  always_ff @(posedge clk) begin
    ro_in_q <= chain;
  end

  // fold: group a is s = d, group b is s = d - 8
  assign f_load = p2_valid_q && p2_first_q;
  assign fold_clear = f_load || (active_q && (slot_q == 5'd0) && (cyc_q == 6'd0));
  assign fold_a_en = (rd_valid_q[4] && !rd_group_q[4]) || fold_clear;
  assign fold_b_en = (rd_valid_q[4] && rd_group_q[4]) || fold_clear;

  logic fold_a_gclk;
  logic fold_b_gclk;
  logic hold_gclk;

  lpm_clock_gate u_cg_fold_a (
    .clk     (clk),
    .en      (fold_a_en),
    .test_en (scan_en),
    .gclk    (fold_a_gclk)
  );

  lpm_clock_gate u_cg_fold_b (
    .clk     (clk),
    .en      (fold_b_en),
    .test_en (scan_en),
    .gclk    (fold_b_gclk)
  );

  lpm_clock_gate u_cg_hold (
    .clk     (clk),
    .en      (f_load),
    .test_en (scan_en),
    .gclk    (hold_gclk)
  );

  always_ff @(posedge fold_a_gclk) begin
    if (fold_clear) begin
      fold_i_a_q <= '0;
      fold_q_a_q <= '0;
    end else begin
      fold_i_a_q <= fold_i_a_q + FOLD_W'($signed(ro_in_q[31:0]));
      fold_q_a_q <= fold_q_a_q + FOLD_W'($signed(ro_in_q[63:32]));
    end
  end

  always_ff @(posedge fold_b_gclk) begin
    if (fold_clear) begin
      fold_i_b_q <= '0;
      fold_q_b_q <= '0;
    end else begin
      fold_i_b_q <= fold_i_b_q + FOLD_W'($signed(ro_in_q[31:0]));
      fold_q_b_q <= fold_q_b_q + FOLD_W'($signed(ro_in_q[63:32]));
    end
  end

  // fold of one offset, held for its 64 MACs
  always_ff @(posedge hold_gclk) begin
    hold_i_a_q <= fold_i_a_q;
    hold_q_a_q <= fold_q_a_q;
    hold_i_b_q <= fold_i_b_q;
    hold_q_b_q <= fold_q_b_q;
  end

  // phase steps: DISP_STEP*s*k with s = d and s = d - 8
  always_ff @(posedge clk) begin
    if (active_q && (slot_q == 5'd0) && (cyc_q == 6'd1)) begin
      ds_a_q <= 16'(disp_copy_q * 16'(round_q));
      ds_b_q <= 16'(disp_copy_q * 16'(round_q)) - {disp_copy_q[12:0], 3'd0};
    end
  end

  always_ff @(posedge clk) begin
    if (setup_step) begin
      step_a_q <= ds_a_q;
      step_b_q <= ds_b_q;
    end else if (mac_cycle && slot_end) begin
      step_a_q <= step_a_q + ds_a_q;
      step_b_q <= step_b_q + ds_b_q;
    end
  end

  // The first pass of a window's first member starts the ring from zero.
  assign zero_pass = member_q && first_q && (round_q == 3'd1) && (slot_q == 5'd1) && !cyc_q[5];

  // P0: phase of grid point j = cyc[4:0]
  always_ff @(posedge clk) begin
    if (mac_cycle) begin
      if (cyc_q[4:0] == 5'd0) begin
        phi_q <= 16'd0;
      end else if (cyc_q[5]) begin
        phi_q <= phi_q + step_b_q;
      end else begin
        phi_q <= phi_q + step_a_q;
      end
    end
  end

  // P1: quarter-wave addresses; cos(i) = sin(i + 256)
  assign quadrant = phi_q[15:14];
  assign cos_quadrant = quadrant + 2'd1;
  assign offset = phi_q[13:6];

  always_ff @(posedge clk) begin
    p1_sin_addr_q <= quadrant[0] ? (9'd256 - {1'b0, offset}) : {1'b0, offset};
    p1_cos_addr_q <= cos_quadrant[0] ? (9'd256 - {1'b0, offset}) : {1'b0, offset};
    p1_sin_neg_q <= quadrant[1];
    p1_cos_neg_q <= cos_quadrant[1];
  end

  // P2: table
  trig_rom u_sin_rom (
    .addr  (p1_sin_addr_q),
    .value (sin_rom)
  );

  trig_rom u_cos_rom (
    .addr  (p1_cos_addr_q),
    .value (cos_rom)
  );

  always_ff @(posedge clk) begin
    p2_sin_mag_q <= sin_rom;
    p2_cos_mag_q <= cos_rom;
    p2_sin_neg_q <= p1_sin_neg_q;
    p2_cos_neg_q <= p1_cos_neg_q;
  end

  // P3: signed table values
  always_ff @(posedge clk) begin
    if (p2_sin_neg_q) begin
      p3_sin_q <= -$signed({1'b0, p2_sin_mag_q});
    end else begin
      p3_sin_q <= $signed({1'b0, p2_sin_mag_q});
    end
    if (p2_cos_neg_q) begin
      p3_cos_q <= -$signed({1'b0, p2_cos_mag_q});
    end else begin
      p3_cos_q <= $signed({1'b0, p2_cos_mag_q});
    end
  end

  // pipeline tags
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      p0_valid_q <= 1'b0;
      p1_valid_q <= 1'b0;
      p2_valid_q <= 1'b0;
      p3_valid_q <= 1'b0;
      m1_valid_q <= 1'b0;
      m2_valid_q <= 1'b0;
    end else begin
      p0_valid_q <= mac_cycle;
      p1_valid_q <= p0_valid_q;
      p2_valid_q <= p1_valid_q;
      p3_valid_q <= p2_valid_q;
      m1_valid_q <= p3_valid_q;
      m2_valid_q <= m1_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    p0_group_q <= cyc_q[5];
    p0_first_q <= cyc_q == 6'd0;
    p0_zero_q <= zero_pass;
    p1_group_q <= p0_group_q;
    p1_first_q <= p0_first_q;
    p1_zero_q <= p0_zero_q;
    p2_group_q <= p1_group_q;
    p2_first_q <= p1_first_q;
    p2_zero_q <= p1_zero_q;
    p3_group_q <= p2_group_q;
    p3_zero_q <= p2_zero_q;
    m1_zero_q <= p3_zero_q;
    m2_zero_q <= m1_zero_q;
  end

  // M1: each 12-bit table value split into a signed high and unsigned low part
  assign f_i = p3_group_q ? hold_i_b_q : hold_i_a_q;
  assign f_q = p3_group_q ? hold_q_b_q : hold_q_a_q;

  logic m1_gclk;
  logic m2_gclk;

  lpm_clock_gate u_cg_m1 (
    .clk     (clk),
    .en      (p3_valid_q),
    .test_en (scan_en),
    .gclk    (m1_gclk)
  );

  lpm_clock_gate u_cg_m2 (
    .clk     (clk),
    .en      (m1_valid_q),
    .test_en (scan_en),
    .gclk    (m2_gclk)
  );

  always_ff @(posedge m1_gclk) begin
    m1_cos_hi_q <= PART_W'(f_i) * PART_W'($signed(p3_cos_q[11:6]));
    m1_cos_lo_q <= PART_W'(f_i) * PART_W'($signed({1'b0, p3_cos_q[5:0]}));
    m1_sin_hi_q <= PART_W'(f_q) * PART_W'($signed(p3_sin_q[11:6]));
    m1_sin_lo_q <= PART_W'(f_q) * PART_W'($signed({1'b0, p3_sin_q[5:0]}));
  end

  // M2: F_I*COS + F_Q*SIN
  assign hi_sum = TERM_W'(m1_cos_hi_q) + TERM_W'(m1_sin_hi_q);
  assign lo_sum = TERM_W'(m1_cos_lo_q) + TERM_W'(m1_sin_lo_q);

  always_ff @(posedge m2_gclk) begin
    m2_term_q <= (hi_sum <<< 6) + lo_sum;
  end

  // grid ring: the head takes the term and re-enters at the tail
  assign pub_rotate = pub_active_q && (pub_count_q != 6'd32);
  assign ring_shift = (m2_valid_q && member_q) || pub_rotate;
  assign ring_head = m2_zero_q ? '0 : ring_q[0];
  assign ring_in = pub_rotate ? ring_q[0] : ring_head + RING_W'(m2_term_q);

  logic ring_gclk;

  lpm_clock_gate u_cg_ring (
    .clk     (clk),
    .en      (ring_shift),
    .test_en (scan_en),
    .gclk    (ring_gclk)
  );

  always_ff @(posedge ring_gclk) begin
    for (int j = 0; j < N_GRID - 1; j++) begin
      ring_q[j] <= ring_q[j + 1];
    end
    ring_q[N_GRID - 1] <= ring_in;
  end

  // publish: shift, saturate, shift into the result bank
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pub_active_q <= 1'b0;
      pub_count_q <= 6'd0;
      pub_shift_q <= 6'd0;
      s1_valid_q <= 1'b0;
      publish_done_q <= 1'b0;
      published_q <= 1'b0;
      result_seq_q <= 32'd0;
    end else begin
      s1_valid_q <= pub_rotate;
      publish_done_q <= 1'b0;
      if (round_end && (round_q == 3'd7) && member_q && last_q) begin
        pub_active_q <= 1'b1;
        pub_count_q <= 6'd0;
        pub_shift_q <= shift_copy_q;
      end else if (pub_rotate) begin
        pub_count_q <= pub_count_q + 6'd1;
      end else if (pub_active_q && !s1_valid_q) begin
        pub_active_q <= 1'b0;
        publish_done_q <= 1'b1;
        published_q <= 1'b1;
        result_seq_q <= result_seq_q + 32'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pub_rotate) begin
      s1_value_q <= ring_q[0] >>> pub_shift_q;
    end
  end

  assign sat_high = !s1_value_q[RING_W-1] && (s1_value_q[RING_W-2:31] != '0);
  assign sat_low = s1_value_q[RING_W-1] && (s1_value_q[RING_W-2:31] != '1);

  always_comb begin
    if (sat_high) begin
      sat_value = SAT_MAX;
    end else if (sat_low) begin
      sat_value = SAT_MIN;
    end else begin
      sat_value = s1_value_q[31:0];
    end
  end

  logic result_gclk;

  lpm_clock_gate u_cg_result (
    .clk     (clk),
    .en      (s1_valid_q),
    .test_en (scan_en),
    .gclk    (result_gclk)
  );

  always_ff @(posedge result_gclk) begin
    for (int j = 0; j < N_GRID - 1; j++) begin
      result_q[j] <= result_q[j + 1];
    end
    result_q[N_GRID - 1] <= sat_value;
  end

  assign ro_en = ro_en_q;
  assign ro_addr = ro_addr_q;
  assign ro_idle = !active_q && !pub_active_q;
  assign snap_done = snap_done_q;
  assign publish_done = publish_done_q;
  assign result_seq = result_seq_q;
  // The result bank has no reset; GRID reads its reset value 0 until the first publish.
  assign grid_rdata = published_q ? result_q[grid_index] : 32'd0;

  // readout port timing: ro_valid three edges after ro_en, zero data otherwise
  for (genvar p = 0; p < 8; p++) begin : g_check
    a_ro_valid: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
      ro_valid[p] == $past(ro_en_q[p], 3));

    a_ro_zero: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
      !ro_valid[p] |-> (ro_data[p] == 64'd0));
  end

  a_start_idle: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    ro_start |-> ro_idle);

  a_fold_apart: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    !(fold_clear && rd_valid_q[4]));

endmodule
