// Readout: maps the correlations of one round onto the 32-point grid in 17
// slots of 64 cycles. In slot n = 0 .. 15 the 16 entries of offset k = n+1 are
// read (partitions 0 to 7, bank X then Y) and folded into the two separation
// groups, while the fold of offset k = n is multiplied with the phase table, one
// grid point a cycle, into a ring of 32 accumulators that turns once per group.
// After a window's last member the ring turns once more through the shift and
// saturation into the result bank. The wide sums are cut so that no carry in
// them runs further than 18 bits in a cycle: the folds keep the carry between
// their halves in a register, the products stay in carry-save form for two
// stages, and the term and the ring are added in four 16-bit slices, each a
// cycle behind the one below it.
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
  localparam int unsigned SLICE_W = 16;
  localparam int unsigned SLICES = RING_W / SLICE_W;
  localparam int unsigned TERM_W = 49;
  localparam int unsigned TERM_ROWS = 2 * TRIG_W + 1;
  localparam int unsigned M1_ROWS = 4;
  localparam int unsigned FOLD_LOW_W = FOLD_W / 2;
  localparam int unsigned FOLD_HIGH_W = FOLD_W - FOLD_LOW_W;
  localparam logic [4:0] SLOT_LAST_READ = 5'(N_OFFSETS - 1);
  localparam logic [4:0] SLOT_LAST_MAC = 5'(N_OFFSETS);
  localparam logic [4:0] SLOT_END = 5'(N_OFFSETS + 1);
  localparam logic signed [31:0] SAT_MAX = 32'sh7FFF_FFFF;
  localparam logic signed [31:0] SAT_MIN = 32'sh8000_0000;

  // A fold accumulator in two halves. The carry out of the low half is held
  // and enters the high half with the next addition, or when the fold is read.
  typedef struct packed {
    logic [FOLD_HIGH_W-1:0] high;
    logic                   carry;
    logic [FOLD_LOW_W-1:0]  low;
  } fold_t;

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
  fold_t       fold_i_a_q;
  fold_t       fold_q_a_q;
  fold_t       fold_i_b_q;
  fold_t       fold_q_b_q;
  logic signed [FOLD_W-1:0] hold_i_a_q;
  logic signed [FOLD_W-1:0] hold_q_a_q;
  logic signed [FOLD_W-1:0] hold_i_b_q;
  logic signed [FOLD_W-1:0] hold_q_b_q;

  // phase generator, table and operands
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
  logic        p2_sin_neg_q;
  logic        p2_cos_neg_q;
  logic        p2_valid_q;
  logic        p2_group_q;
  logic        p2_zero_q;
  logic signed [TRIG_W-1:0] p3_sin_q;
  logic signed [TRIG_W-1:0] p3_cos_q;
  logic signed [FOLD_W-1:0] p3_f_i_q;
  logic signed [FOLD_W-1:0] p3_f_q_q;
  logic        p3_valid_q;
  logic        p3_zero_q;

  // multiply-accumulate; slice k of the term and of the ring works k cycles
  // after slice 0
  logic [M1_ROWS-1:0][TERM_W-1:0] m1_rows_q;
  logic        m1_valid_q;
  logic        m1_zero_q;
  logic [SLICE_W-1:0] m2_term_q;
  logic        m2_carry_q;
  logic [1:0][TERM_W-1:SLICE_W] m2_upper_q;
  logic        m2_valid_q;
  logic        m2_zero_q;
  logic [SLICE_W-1:0] t1_term_q;
  logic        t1_carry_q;
  logic [1:0][TERM_W-1:2*SLICE_W] t1_upper_q;
  logic        t1_valid_q;
  logic [SLICE_W-1:0] t2_term_q;
  logic        t2_carry_q;
  logic [1:0]  t2_upper_q;
  logic        t2_valid_q;
  logic        t3_sign_q;
  logic        t3_valid_q;
  logic [SLICES-1:1] ring_add_q;
  logic [SLICES-1:1] ring_zero_q;
  logic [SLICES-2:0] ring_carry_q;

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
  logic [TRIG_W-1:0][TERM_W-1:0] cos_rows;
  logic [TRIG_W-1:0][TERM_W-1:0] sin_rows;
  logic [TERM_W-1:0] cos_offset;
  logic [TERM_W-1:0] sin_offset;
  logic [TERM_W-1:0] constant_row;
  logic [TERM_ROWS-1:0][TERM_W-1:0] term_rows;
  logic [M1_ROWS-1:0][TERM_W-1:0] m1_rows;
  logic [1:0][TERM_W-1:0] term_pair;
  logic [SLICE_W:0] m2_slice;
  logic [SLICE_W:0] t1_slice;
  logic [SLICE_W:0] t2_slice;
  logic [SLICES-1:0][SLICE_W-1:0] ring_term;
  logic [SLICES-1:0] ring_add;
  logic [SLICES-1:0] ring_zero;
  logic [SLICES-1:0] ring_carry_in;
  logic [SLICES-1:0][SLICE_W:0] ring_sum;
  logic [SLICES-1:0][SLICE_W-1:0] ring_head;
  logic        pub_rotate;
  logic [RING_W-1:0] ring_value;
  logic        sat_high;
  logic        sat_low;
  logic [31:0] sat_value;

  // one addition of a 32-bit entry into a fold accumulator
  function automatic fold_t fold_add(input fold_t acc, input logic [31:0] value);
    fold_t next;
    logic [FOLD_W-1:0] addend;
    logic [FOLD_LOW_W:0] low;
    addend = FOLD_W'($signed(value));
    low = {1'b0, acc.low} + {1'b0, addend[FOLD_LOW_W-1:0]};
    next.low = low[FOLD_LOW_W-1:0];
    next.carry = low[FOLD_LOW_W];
    next.high = acc.high + addend[FOLD_W-1:FOLD_LOW_W] + FOLD_HIGH_W'(acc.carry);
    return next;
  endfunction

  // value of a fold accumulator, with its held carry
  function automatic logic [FOLD_W-1:0] fold_value(input fold_t acc);
    logic [FOLD_HIGH_W-1:0] high;
    high = acc.high + FOLD_HIGH_W'(acc.carry);
    return {high, acc.low};
  endfunction

  // schedule
  assign read_cycle = active_q && (slot_q <= SLOT_LAST_READ) && (cyc_q[5:4] == 2'b01);
  assign mac_cycle = active_q && (slot_q != 5'd0) && (slot_q <= SLOT_LAST_MAC);
  assign slot_end = cyc_q == 6'd63;
  assign pipe_busy = p0_valid_q || p1_valid_q || p2_valid_q || p3_valid_q || m1_valid_q || m2_valid_q ||
                     t1_valid_q || t2_valid_q || t3_valid_q;
  assign round_end = active_q && (slot_q == SLOT_END) && !pipe_busy;
  assign setup_step = active_q && (slot_q == 5'd0) && (cyc_q == 6'd3);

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

  // Fold: group a is s = d, group b is s = d - 8. The folds of offset k are
  // complete by cycle 37 of their slot and move to the hold registers in cycle
  // 2 of the next, a cycle before the first operand of that slot is taken.
  assign f_load = p1_valid_q && p1_first_q;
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
      fold_i_a_q <= fold_add(fold_i_a_q, ro_in_q[31:0]);
      fold_q_a_q <= fold_add(fold_q_a_q, ro_in_q[63:32]);
    end
  end

  always_ff @(posedge fold_b_gclk) begin
    if (fold_clear) begin
      fold_i_b_q <= '0;
      fold_q_b_q <= '0;
    end else begin
      fold_i_b_q <= fold_add(fold_i_b_q, ro_in_q[31:0]);
      fold_q_b_q <= fold_add(fold_q_b_q, ro_in_q[63:32]);
    end
  end

  // fold of one offset, held for its 64 MACs
  always_ff @(posedge hold_gclk) begin
    hold_i_a_q <= fold_value(fold_i_a_q);
    hold_q_a_q <= fold_value(fold_q_a_q);
    hold_i_b_q <= fold_value(fold_i_b_q);
    hold_q_b_q <= fold_value(fold_q_b_q);
  end

  // phase steps: DISP_STEP*s*k with s = d and s = d - 8
  always_ff @(posedge clk) begin
    if (active_q && (slot_q == 5'd0) && (cyc_q == 6'd1)) begin
      ds_a_q <= 16'(disp_copy_q * 16'(round_q));
    end
    if (active_q && (slot_q == 5'd0) && (cyc_q == 6'd2)) begin
      ds_b_q <= ds_a_q - {disp_copy_q[12:0], 3'd0};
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

  // P2: table; its registers are the stage's
  trig_rom u_sin_rom (
    .clk   (clk),
    .addr  (p1_sin_addr_q),
    .value (sin_rom)
  );

  trig_rom u_cos_rom (
    .clk   (clk),
    .addr  (p1_cos_addr_q),
    .value (cos_rom)
  );

  always_ff @(posedge clk) begin
    p2_sin_neg_q <= p1_sin_neg_q;
    p2_cos_neg_q <= p1_cos_neg_q;
  end

  // P3: signed table values
  always_ff @(posedge clk) begin
    if (p2_sin_neg_q) begin
      p3_sin_q <= -$signed({1'b0, sin_rom});
    end else begin
      p3_sin_q <= $signed({1'b0, sin_rom});
    end
    if (p2_cos_neg_q) begin
      p3_cos_q <= -$signed({1'b0, cos_rom});
    end else begin
      p3_cos_q <= $signed({1'b0, cos_rom});
    end
  end

  // P3: operands, the held fold of the point's group
  logic p3_gclk;

  lpm_clock_gate u_cg_p3 (
    .clk     (clk),
    .en      (p2_valid_q),
    .test_en (scan_en),
    .gclk    (p3_gclk)
  );

  always_ff @(posedge p3_gclk) begin
    p3_f_i_q <= p2_group_q ? hold_i_b_q : hold_i_a_q;
    p3_f_q_q <= p2_group_q ? hold_q_b_q : hold_q_a_q;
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
      t1_valid_q <= 1'b0;
      t2_valid_q <= 1'b0;
      t3_valid_q <= 1'b0;
    end else begin
      p0_valid_q <= mac_cycle;
      p1_valid_q <= p0_valid_q;
      p2_valid_q <= p1_valid_q;
      p3_valid_q <= p2_valid_q;
      m1_valid_q <= p3_valid_q;
      m2_valid_q <= m1_valid_q;
      t1_valid_q <= m2_valid_q;
      t2_valid_q <= t1_valid_q;
      t3_valid_q <= t2_valid_q;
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
    p2_zero_q <= p1_zero_q;
    p3_zero_q <= p2_zero_q;
    m1_zero_q <= p3_zero_q;
    m2_zero_q <= m1_zero_q;
  end

  // M1: F_I*COS + F_Q*SIN as four rows; the sign corrections of both
  // products are constants and enter the tree as one row
  product_rows #(
    .X_WIDTH   (FOLD_W),
    .Y_WIDTH   (TRIG_W),
    .OUT_WIDTH (TERM_W),
    .NEGATE    (1'b0)
  ) u_cos_rows (
    .x      (p3_f_i_q),
    .y      (p3_cos_q),
    .rows   (cos_rows),
    .offset (cos_offset)
  );

  product_rows #(
    .X_WIDTH   (FOLD_W),
    .Y_WIDTH   (TRIG_W),
    .OUT_WIDTH (TERM_W),
    .NEGATE    (1'b0)
  ) u_sin_rows (
    .x      (p3_f_q_q),
    .y      (p3_sin_q),
    .rows   (sin_rows),
    .offset (sin_offset)
  );

  assign constant_row = cos_offset + sin_offset;
  assign term_rows = {constant_row, sin_rows, cos_rows};

  carry_save_tree #(
    .ROWS     (TERM_ROWS),
    .WIDTH    (TERM_W),
    .OUT_ROWS (M1_ROWS)
  ) u_m1_tree (
    .rows_in  (term_rows),
    .rows_out (m1_rows)
  );

  logic m1_gclk;
  logic m2_gclk;
  logic t1_gclk;
  logic t2_gclk;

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

  lpm_clock_gate u_cg_t1 (
    .clk     (clk),
    .en      (m2_valid_q),
    .test_en (scan_en),
    .gclk    (t1_gclk)
  );

  lpm_clock_gate u_cg_t2 (
    .clk     (clk),
    .en      (t1_valid_q),
    .test_en (scan_en),
    .gclk    (t2_gclk)
  );

  always_ff @(posedge m1_gclk) begin
    m1_rows_q <= m1_rows;
  end

  // M2: the last two rows of the tree and the term's bits 15:0
  carry_save_tree #(
    .ROWS     (M1_ROWS),
    .WIDTH    (TERM_W),
    .OUT_ROWS (2)
  ) u_m2_tree (
    .rows_in  (m1_rows_q),
    .rows_out (term_pair)
  );

  assign m2_slice = {1'b0, term_pair[0][SLICE_W-1:0]} + {1'b0, term_pair[1][SLICE_W-1:0]};

  // the two rows above bit 15 wait for the later slices
  always_ff @(posedge m2_gclk) begin
    m2_term_q <= m2_slice[SLICE_W-1:0];
    m2_carry_q <= m2_slice[SLICE_W];
    m2_upper_q[0] <= term_pair[0][TERM_W-1:SLICE_W];
    m2_upper_q[1] <= term_pair[1][TERM_W-1:SLICE_W];
  end

  // T1 and T2: the term's bits 31:16 and 47:32
  assign t1_slice = {1'b0, m2_upper_q[0][2*SLICE_W-1:SLICE_W]} + {1'b0, m2_upper_q[1][2*SLICE_W-1:SLICE_W]} +
                    (SLICE_W+1)'(m2_carry_q);
  assign t2_slice = {1'b0, t1_upper_q[0][3*SLICE_W-1:2*SLICE_W]} + {1'b0, t1_upper_q[1][3*SLICE_W-1:2*SLICE_W]} +
                    (SLICE_W+1)'(t1_carry_q);

  always_ff @(posedge t1_gclk) begin
    t1_term_q <= t1_slice[SLICE_W-1:0];
    t1_carry_q <= t1_slice[SLICE_W];
    t1_upper_q[0] <= m2_upper_q[0][TERM_W-1:2*SLICE_W];
    t1_upper_q[1] <= m2_upper_q[1][TERM_W-1:2*SLICE_W];
  end

  always_ff @(posedge t2_gclk) begin
    t2_term_q <= t2_slice[SLICE_W-1:0];
    t2_carry_q <= t2_slice[SLICE_W];
    t2_upper_q[0] <= t1_upper_q[0][TERM_W-1];
    t2_upper_q[1] <= t1_upper_q[1][TERM_W-1];
  end

  // T3: the term's sign, bit 48, which fills bits 63:48
  always_ff @(posedge clk) begin
    t3_sign_q <= t2_upper_q[0] ^ t2_upper_q[1] ^ t2_carry_q;
  end

  // Grid ring in four slices. A slice adds its part of the term and the
  // carry of the slice below, and passes its own carry up through a
  // register. At rest the slices are aligned; the publish turns them together.
  assign pub_rotate = pub_active_q && (pub_count_q != 6'd32);
  assign ring_term = {{SLICE_W{t3_sign_q}}, t2_term_q, t1_term_q, m2_term_q};
  assign ring_add = {ring_add_q, m2_valid_q && member_q};
  assign ring_zero = {ring_zero_q, m2_zero_q};
  assign ring_carry_in = {ring_carry_q, 1'b0};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ring_add_q <= '0;
    end else begin
      ring_add_q <= ring_add[SLICES-2:0];
    end
  end

  always_ff @(posedge clk) begin
    ring_zero_q <= ring_zero[SLICES-2:0];
    for (int k = 0; k < SLICES - 1; k++) begin
      ring_carry_q[k] <= ring_sum[k][SLICE_W];
    end
  end

  for (genvar k = 0; k < SLICES; k++) begin : g_ring
    logic [SLICE_W-1:0] entry_q [N_GRID];
    logic [SLICE_W-1:0] tail;
    logic               gclk;

    assign ring_head[k] = ring_zero[k] ? '0 : entry_q[0];
    assign ring_sum[k] = {1'b0, ring_head[k]} + {1'b0, ring_term[k]} + (SLICE_W+1)'(ring_carry_in[k]);
    assign tail = pub_rotate ? entry_q[0] : ring_sum[k][SLICE_W-1:0];
    assign ring_value[k*SLICE_W +: SLICE_W] = entry_q[0];

    lpm_clock_gate u_cg_ring (
      .clk     (clk),
      .en      (ring_add[k] || pub_rotate),
      .test_en (scan_en),
      .gclk    (gclk)
    );

    always_ff @(posedge gclk) begin
      for (int j = 0; j < N_GRID - 1; j++) begin
        entry_q[j] <= entry_q[j + 1];
      end
      entry_q[N_GRID - 1] <= tail;
    end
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
      s1_value_q <= $signed(ring_value) >>> pub_shift_q;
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

  // The checks arm at the first reset: before it every register holds an
  // arbitrary value, as in a gate-level run from a random start.
  bit checks_armed;

  initial checks_armed = 1'b0;

  always @(posedge clk) begin
    if (rst_n !== 1'b1) begin
      checks_armed <= 1'b1;
    end
  end

  // readout port timing: ro_valid three edges after ro_en, zero data otherwise
  for (genvar p = 0; p < 8; p++) begin : g_check
    a_ro_valid: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_armed)
      ro_valid[p] == $past(ro_en_q[p], 3));

    a_ro_zero: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_armed)
      !ro_valid[p] |-> (ro_data[p] == 64'd0));
  end

  a_start_idle: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_armed)
    ro_start |-> ro_idle);

  a_fold_apart: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_armed)
    !(fold_clear && rd_valid_q[4]));

endmodule
