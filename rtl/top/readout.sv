// Readout: maps the correlations of one round onto the 32-point grid in 17
// slots of 64 cycles. In slot n = 0 .. 15 the 16 entries of offset k = n+1 are
// read (partitions 0 to 7, bank X then Y) and folded into the two separation
// groups, while the fold of offset k = n is multiplied with the phase table, one
// grid point a cycle, into a ring of 32 accumulators that turns once per group;
// after a window's last member the ring turns once more through the shift and
// saturation into the result bank. The wide sums are cut so that no carry in
// them runs further than 9 bits in a cycle: the folds hold the carries between
// 9-bit segments and clear them before a fold is read, the phase and its steps
// add their low byte a cycle before the high byte, and each ring slice's entry
// is added to the term's two carry-save rows a cycle early, in 4-bit parts for
// both carries in.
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
  localparam int unsigned PART_W = 4;
  localparam int unsigned PARTS = SLICE_W / PART_W;
  localparam int unsigned SEG_W = 9;
  localparam int unsigned SEGS = FOLD_W / SEG_W;
  localparam int unsigned DIGITS = TRIG_W / 2;
  localparam int unsigned BOOTH_W = FOLD_W + 2;
  localparam int unsigned TERM_ROWS = 2 * DIGITS + 1;
  localparam int unsigned M1_ROWS = 4;
  localparam logic [4:0] SLOT_LAST_READ = 5'(N_OFFSETS - 1);
  localparam logic [4:0] SLOT_LAST_MAC = 5'(N_OFFSETS);
  localparam logic [4:0] SLOT_END = 5'(N_OFFSETS + 1);
  localparam logic [5:0] FLUSH_FIRST = 6'd37;
  localparam logic [5:0] FLUSH_LAST = 6'd39;
  localparam logic [5:0] SETUP_LOAD = 6'd5;
  localparam logic signed [31:0] SAT_MAX = 32'sh7FFF_FFFF;
  localparam logic signed [31:0] SAT_MIN = 32'sh8000_0000;

  // A fold accumulator in four 9-bit segments. The carry out of a segment is
  // held and enters the next segment with the next addition; three additions
  // of zero after the last entry leave no carry held.
  typedef struct packed {
    logic [SEGS-1:1]   carry;
    logic [FOLD_W-1:0] value;
  } fold_t;

  // A radix-4 Booth digit of a table value: one or two times the fold, negated
  typedef struct packed {
    logic neg;
    logic two;
    logic one;
  } digit_t;

  typedef digit_t [DIGITS-1:0] digits_t;

  // A ring slice's two rows, added in 4-bit parts for both carries into
  // each part; a carry in selects the parts in turn
  typedef struct packed {
    logic [PARTS-1:0][PART_W:0] plus_one;
    logic [PARTS-1:0][PART_W:0] plain;
  } parts_t;

  // The sign terms of all Booth rows, -2^(BOOTH_W-1) * 4^i for each digit i of
  // both products, taken modulo 2^RING_W
  function automatic logic [RING_W-1:0] booth_offset();
    logic [RING_W-1:0] sum;
    sum = '0;
    for (int i = 0; i < DIGITS; i++) begin
      sum = sum - (RING_W'(2) << (BOOTH_W - 1 + 2 * i));
    end
    return sum;
  endfunction

  localparam logic [RING_W-1:0] BOOTH_OFFSET = booth_offset();

  // schedule
  logic        active_q;
  logic        started_q;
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
  logic [15:0] ds_x_q;
  logic [15:0] ds_a_q;
  logic [15:0] ds_b_q;
  logic        setup_carry_q;
  logic [15:0] step_a_q;
  logic [15:0] step_b_q;
  logic        step_a_carry_q;
  logic        step_b_carry_q;
  logic        step_load_q;
  logic        step_low_q;
  logic        step_high_q;
  logic [7:0]  lead_low_q;
  logic        lead_carry_q;
  logic [7:6]  phi_low_q;
  logic [7:0]  phi_high_q;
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
  digits_t     p3_sin_q;
  digits_t     p3_cos_q;
  logic signed [FOLD_W-1:0] p3_f_i_q;
  logic signed [FOLD_W-1:0] p3_f_q_q;
  logic        p3_valid_q;
  logic        p3_zero_q;

  // multiply-accumulate; slice k of the ring works k cycles after slice 0,
  // and its sum and carry rows are formed a cycle before
  logic [M1_ROWS-1:0][RING_W-1:0] m1_rows_q;
  logic        m1_valid_q;
  logic        m1_zero_q;
  parts_t      m2_parts_q;
  logic        m2_carry_q;
  logic [1:0][RING_W-1:SLICE_W] m2_upper_q;
  logic        m2_valid_q;
  logic        m2_zero_q;
  parts_t      t1_parts_q;
  logic        t1_carry_q;
  logic [1:0][RING_W-1:2*SLICE_W] t1_upper_q;
  logic        t1_valid_q;
  parts_t      t2_parts_q;
  logic        t2_carry_q;
  logic [1:0][RING_W-1:3*SLICE_W] t2_upper_q;
  logic        t2_valid_q;
  parts_t      t3_parts_q;
  logic        t3_valid_q;
  logic [SLICES-1:1] ring_add_q;
  logic [SLICES-2:1] ring_zero_q;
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
  logic [4:0]  result_turn_q;
  logic [4:0]  result_index;

  logic        read_cycle;
  logic        mac_cycle;
  logic        slot_end;
  logic        pipe_busy;
  logic        round_end;
  logic        setup_cycle;
  logic        zero_pass;
  logic [2:0]  read_part;
  logic        read_group;
  logic [63:0] chain;
  logic        fold_a_en;
  logic        fold_b_en;
  logic        f_load;
  logic        fold_clear;
  logic        fold_flush;
  logic [15:0] one_d;
  logic [15:0] two_d;
  logic [15:0] four_d;
  logic [15:0] minus_eight_d;
  logic        cyc_next_kept;
  logic        step_load_next;
  logic        step_low_next;
  logic        phase_run;
  logic [7:0]  step_low_byte;
  logic [7:0]  step_high_byte;
  logic [1:0]  quadrant;
  logic [1:0]  cos_quadrant;
  logic [7:0]  offset;
  logic [10:0] sin_rom;
  logic [10:0] cos_rom;
  logic        last_neg_cos;
  logic        last_neg_sin;
  logic [TERM_ROWS-1:0][RING_W-1:0] term_rows;
  logic [M1_ROWS-1:0][RING_W-1:0] m1_rows;
  logic [1:0][RING_W-1:0] term_pair;
  parts_t [SLICES-1:0] slice_parts;
  logic [SLICES-1:0][SLICE_W-1:0] head_next;
  logic [$bits(parts_t):0] t3_sums;
  logic [SLICES-1:0] ring_add;
  logic [SLICES-1:0] ring_shift;
  logic [SLICES-2:0] ring_zero;
  logic [SLICES-1:0] zero_next;
  logic [SLICES-1:0] ring_carry_in;
  logic [SLICES-1:0][SLICE_W:0] ring_sum;
  logic        pub_rotate;
  logic [RING_W-1:0] ring_value;
  logic        sat_high;
  logic        sat_low;
  logic [31:0] sat_value;

  // one addition of a 32-bit entry into a fold accumulator
  function automatic fold_t fold_add(input fold_t acc, input logic [31:0] value);
    fold_t next;
    logic [FOLD_W-1:0] addend;
    logic [SEGS-1:0] carry_in;
    logic [SEGS-1:0] carry_out;
    logic [SEG_W:0] segment;
    addend = FOLD_W'($signed(value));
    carry_in = {acc.carry, 1'b0};
    for (int s = 0; s < SEGS; s++) begin
      segment = {1'b0, acc.value[s*SEG_W +: SEG_W]} + {1'b0, addend[s*SEG_W +: SEG_W]} +
                (SEG_W+1)'(carry_in[s]);
      next.value[s*SEG_W +: SEG_W] = segment[SEG_W-1:0];
      carry_out[s] = segment[SEG_W];
    end
    // the carry out of bit 35 falls outside the fold
    next.carry = carry_out[SEGS-2:0];
    return next;
  endfunction

  // Booth digits of +magnitude, or of -magnitude when negate is set; a zero
  // digit is never negated
  function automatic digits_t booth_digits(input logic [TRIG_W-2:0] magnitude, input logic negate);
    digits_t digits;
    logic [TRIG_W:0] bits;
    logic [2:0] triplet;
    bits = {1'b0, magnitude, 1'b0};
    for (int i = 0; i < DIGITS; i++) begin
      triplet = bits[2*i +: 3];
      digits[i].one = triplet[1] ^ triplet[0];
      digits[i].two = (triplet == 3'b100) || (triplet == 3'b011);
      digits[i].neg = (triplet[2] ^ negate) && (digits[i].one || digits[i].two);
    end
    return digits;
  endfunction

  // One Booth row: the fold times a digit in BOOTH_W bits, sign bit inverted so
  // that the row is a plain bit vector. The 1 that completes a negation enters
  // the next row, and the sign terms collect in BOOTH_OFFSET.
  function automatic logic [BOOTH_W-1:0] booth_row(input logic [FOLD_W-1:0] fold, input digit_t digit);
    logic [BOOTH_W-1:0] single;
    logic [BOOTH_W-1:0] multiple;
    single = BOOTH_W'($signed(fold));
    multiple = ({BOOTH_W{digit.one}} & single) | ({BOOTH_W{digit.two}} & (single << 1));
    multiple = multiple ^ {BOOTH_W{digit.neg}};
    return {~multiple[BOOTH_W-1], multiple[BOOTH_W-2:0]};
  endfunction

  // A slice's part of the term's two rows and its entry, one level of full
  // adders, then the parts of the sum and carry rows. The carry row takes
  // carry_in at bit 0; the carry out of the top bit is returned above the parts.
  function automatic logic [$bits(parts_t):0] slice_parts_of(input logic [SLICE_W-1:0] a,
                                                             input logic [SLICE_W-1:0] b,
                                                             input logic [SLICE_W-1:0] entry,
                                                             input logic carry_in);
    logic [SLICE_W-1:0] majority;
    logic [SLICE_W-1:0] sum_row;
    logic [SLICE_W-1:0] carry_row;
    parts_t parts;
    majority = (a & b) | (a & entry) | (b & entry);
    sum_row = a ^ b ^ entry;
    carry_row = {majority[SLICE_W-2:0], carry_in};
    for (int j = 0; j < PARTS; j++) begin
      parts.plain[j] = {1'b0, sum_row[j*PART_W +: PART_W]} + {1'b0, carry_row[j*PART_W +: PART_W]};
      parts.plus_one[j] = {1'b0, sum_row[j*PART_W +: PART_W]} + {1'b0, carry_row[j*PART_W +: PART_W]} +
                          (PART_W+1)'(1);
    end
    return {majority[SLICE_W-1], parts};
  endfunction

  // A slice's sum and its carry out: the carry in picks each part in turn.
  function automatic logic [SLICE_W:0] slice_select(input parts_t parts, input logic carry_in);
    logic [SLICE_W-1:0] sum;
    logic carry;
    logic [PART_W:0] part;
    carry = carry_in;
    for (int j = 0; j < PARTS; j++) begin
      part = carry ? parts.plus_one[j] : parts.plain[j];
      sum[j*PART_W +: PART_W] = part[PART_W-1:0];
      carry = part[PART_W];
    end
    return {carry, sum};
  endfunction

  // schedule
  assign read_cycle = active_q && (slot_q <= SLOT_LAST_READ) && (cyc_q[5:4] == 2'b01);
  assign mac_cycle = active_q && (slot_q != 5'd0) && (slot_q <= SLOT_LAST_MAC);
  assign slot_end = cyc_q == 6'd63;
  assign pipe_busy = p0_valid_q || p1_valid_q || p2_valid_q || p3_valid_q || m1_valid_q || m2_valid_q ||
                     t1_valid_q || t2_valid_q || t3_valid_q;
  assign round_end = active_q && (slot_q == SLOT_END) && !pipe_busy;
  assign setup_cycle = active_q && (slot_q == 5'd0);

  // started_q marks a round's first cycle, slot 0 and cyc 0
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active_q <= 1'b0;
      started_q <= 1'b0;
      round_q <= 3'd0;
      slot_q <= 5'd0;
      cyc_q <= 6'd0;
      snap_done_q <= 1'b0;
    end else begin
      snap_done_q <= round_end && (round_q == 3'd7);
      started_q <= ro_start;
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

  // Fold: group a is s = d, group b is s = d - 8. The folds of offset k take
  // their last entry in cycle 36 of their slot, add the zeros on the chain in
  // cycles 37 to 39, which leaves no carry held, and move to the hold
  // registers in cycle 2 of the next slot, a cycle before the first operand of
  // that slot is taken.
  assign f_load = p1_valid_q && p1_first_q;
  assign fold_clear = f_load || started_q;
  assign fold_flush = active_q && (slot_q <= SLOT_LAST_READ) && (cyc_q >= FLUSH_FIRST) && (cyc_q <= FLUSH_LAST);
  assign fold_a_en = (rd_valid_q[4] && !rd_group_q[4]) || fold_clear || fold_flush;
  assign fold_b_en = (rd_valid_q[4] && rd_group_q[4]) || fold_clear || fold_flush;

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
    hold_i_a_q <= fold_i_a_q.value;
    hold_q_a_q <= fold_q_a_q.value;
    hold_i_b_q <= fold_i_b_q.value;
    hold_q_b_q <= fold_q_b_q.value;
  end

  // Phase steps DISP_STEP*s*k with s = d and s = d - 8, formed in slot 0 a
  // byte at a time, the upper byte a cycle after the lower: 4d + 2d in cycles
  // 1 and 2, s = d in cycles 2 and 3, s = d - 8 in cycles 3 and 4.
  // setup_carry_q carries between the bytes of the sum begun a cycle before.
  assign four_d = round_q[2] ? {disp_copy_q[13:0], 2'd0} : 16'd0;
  assign two_d = round_q[1] ? {disp_copy_q[14:0], 1'd0} : 16'd0;
  assign one_d = round_q[0] ? disp_copy_q : 16'd0;
  assign minus_eight_d = ~{disp_copy_q[12:0], 3'd0};

  always_ff @(posedge clk) begin
    if (setup_cycle) begin
      unique case (cyc_q)
        6'd1: begin
          {setup_carry_q, ds_x_q[7:0]} <= {1'b0, four_d[7:0]} + {1'b0, two_d[7:0]};
        end
        6'd2: begin
          ds_x_q[15:8] <= four_d[15:8] + two_d[15:8] + 8'(setup_carry_q);
          {setup_carry_q, ds_a_q[7:0]} <= {1'b0, ds_x_q[7:0]} + {1'b0, one_d[7:0]};
        end
        6'd3: begin
          ds_a_q[15:8] <= ds_x_q[15:8] + one_d[15:8] + 8'(setup_carry_q);
          {setup_carry_q, ds_b_q[7:0]} <= {1'b0, ds_a_q[7:0]} + {1'b0, minus_eight_d[7:0]} + 9'd1;
        end
        6'd4: begin
          ds_b_q[15:8] <= ds_a_q[15:8] + minus_eight_d[15:8] + 8'(setup_carry_q);
        end
        default: begin
        end
      endcase
    end
  end

  // Steps: loaded in cycle 5 of slot 0; after each MAC slot the lower byte
  // adds its group's DISP_STEP*s in the slot's last cycle and the upper byte
  // a cycle later, so that each byte changes between its last and first use.
  // The three selects are decoded a cycle ahead: a cycle that is not the
  // first of a round follows the one before with the next cyc in its slot.
  assign cyc_next_kept = rst_n && !ro_start && active_q && (slot_q != SLOT_END);
  assign step_load_next = cyc_next_kept && (slot_q == 5'd0) && (cyc_q == SETUP_LOAD - 6'd1);
  assign step_low_next = cyc_next_kept && (slot_q != 5'd0) && (slot_q <= SLOT_LAST_MAC) && (cyc_q == 6'd62);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step_load_q <= 1'b0;
      step_low_q <= 1'b0;
      step_high_q <= 1'b0;
    end else begin
      step_load_q <= step_load_next;
      step_low_q <= step_low_next;
      step_high_q <= step_low_q;
    end
  end

  always_ff @(posedge clk) begin
    if (step_load_q) begin
      step_a_q <= ds_a_q;
      step_b_q <= ds_b_q;
    end else if (step_low_q) begin
      {step_a_carry_q, step_a_q[7:0]} <= {1'b0, step_a_q[7:0]} + {1'b0, ds_a_q[7:0]};
      {step_b_carry_q, step_b_q[7:0]} <= {1'b0, step_b_q[7:0]} + {1'b0, ds_b_q[7:0]};
    end else if (step_high_q) begin
      step_a_q[15:8] <= step_a_q[15:8] + ds_a_q[15:8] + 8'(step_a_carry_q);
      step_b_q[15:8] <= step_b_q[15:8] + ds_b_q[15:8] + 8'(step_b_carry_q);
    end
  end

  // The first pass of a window's first member starts the ring from zero.
  assign zero_pass = member_q && first_q && (round_q == 3'd1) && (slot_q == 5'd1) && !cyc_q[5];

  // P0: phase of grid point j = cyc[4:0]; the table takes bits 15:6. The
  // lower byte is formed a cycle ahead, in lead_low_q, with the carry into the
  // upper byte.
  assign phase_run = active_q && (slot_q <= SLOT_LAST_MAC);
  assign step_low_byte = cyc_q[5] ? step_b_q[7:0] : step_a_q[7:0];
  assign step_high_byte = cyc_q[5] ? step_b_q[15:8] : step_a_q[15:8];

  always_ff @(posedge clk) begin
    if (phase_run) begin
      if (cyc_q[4:0] == 5'd31) begin
        {lead_carry_q, lead_low_q} <= 9'd0;
      end else begin
        {lead_carry_q, lead_low_q} <= {1'b0, lead_low_q} + {1'b0, step_low_byte};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (mac_cycle) begin
      phi_low_q <= lead_low_q[7:6];
      if (cyc_q[4:0] == 5'd0) begin
        phi_high_q <= 8'd0;
      end else begin
        phi_high_q <= phi_high_q + step_high_byte + 8'(lead_carry_q);
      end
    end
  end

  // P1: quarter-wave addresses; cos(i) = sin(i + 256)
  assign quadrant = phi_high_q[7:6];
  assign cos_quadrant = quadrant + 2'd1;
  assign offset = {phi_high_q[5:0], phi_low_q};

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

  // P3: the signed table values as Booth digits
  always_ff @(posedge clk) begin
    p3_sin_q <= booth_digits(sin_rom, p2_sin_neg_q);
    p3_cos_q <= booth_digits(cos_rom, p2_cos_neg_q);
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

  // M1: F_I*COS + F_Q*SIN as 13 rows, six Booth rows for each product and
  // one of the sign terms with the 1s of the last digits' negations, summed
  // modulo 2^64 by three levels of full adders into four rows
  assign last_neg_cos = p3_cos_q[DIGITS-1].neg;
  assign last_neg_sin = p3_sin_q[DIGITS-1].neg;

  always_comb begin
    for (int i = 0; i < DIGITS; i++) begin
      term_rows[i] = RING_W'(booth_row(p3_f_i_q, p3_cos_q[i])) << (2 * i);
      term_rows[DIGITS + i] = RING_W'(booth_row(p3_f_q_q, p3_sin_q[i])) << (2 * i);
    end
    for (int i = 1; i < DIGITS; i++) begin
      term_rows[i][2*i-2] = p3_cos_q[i-1].neg;
      term_rows[DIGITS + i][2*i-2] = p3_sin_q[i-1].neg;
    end
    term_rows[2*DIGITS] = BOOTH_OFFSET;
    term_rows[2*DIGITS][2*DIGITS-2 +: 2] = {last_neg_cos && last_neg_sin, last_neg_cos ^ last_neg_sin};
  end

  carry_save_tree #(
    .ROWS     (TERM_ROWS),
    .WIDTH    (RING_W),
    .OUT_ROWS (M1_ROWS)
  ) u_m1_tree (
    .rows_in  (term_rows),
    .rows_out (m1_rows)
  );

  logic m1_gclk;
  logic m2_gclk;
  logic t1_gclk;
  logic t2_gclk;
  logic t3_gclk;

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

  lpm_clock_gate u_cg_t3 (
    .clk     (clk),
    .en      (t2_valid_q),
    .test_en (scan_en),
    .gclk    (t3_gclk)
  );

  always_ff @(posedge m1_gclk) begin
    m1_rows_q <= m1_rows;
  end

  // M2: the last two rows of the tree; bits 15:0 compressed with the entry
  // that ring slice 0 adds them to in the next cycle
  carry_save_tree #(
    .ROWS     (M1_ROWS),
    .WIDTH    (RING_W),
    .OUT_ROWS (2)
  ) u_m2_tree (
    .rows_in  (m1_rows_q),
    .rows_out (term_pair)
  );

  // the two rows above bit 15 wait for the later slices
  always_ff @(posedge m2_gclk) begin
    {m2_carry_q, m2_parts_q} <= slice_parts_of(term_pair[0][SLICE_W-1:0], term_pair[1][SLICE_W-1:0],
                                               head_next[0], 1'b0);
    m2_upper_q[0] <= term_pair[0][RING_W-1:SLICE_W];
    m2_upper_q[1] <= term_pair[1][RING_W-1:SLICE_W];
  end

  // T1, T2 and T3: the rows' bits 31:16, 47:32 and 63:48, each compressed
  // with its slice's entry and the carry out of the slice below
  always_ff @(posedge t1_gclk) begin
    {t1_carry_q, t1_parts_q} <= slice_parts_of(m2_upper_q[0][2*SLICE_W-1:SLICE_W],
                                               m2_upper_q[1][2*SLICE_W-1:SLICE_W], head_next[1], m2_carry_q);
    t1_upper_q[0] <= m2_upper_q[0][RING_W-1:2*SLICE_W];
    t1_upper_q[1] <= m2_upper_q[1][RING_W-1:2*SLICE_W];
  end

  always_ff @(posedge t2_gclk) begin
    {t2_carry_q, t2_parts_q} <= slice_parts_of(t1_upper_q[0][3*SLICE_W-1:2*SLICE_W],
                                               t1_upper_q[1][3*SLICE_W-1:2*SLICE_W], head_next[2], t1_carry_q);
    t2_upper_q[0] <= t1_upper_q[0][RING_W-1:3*SLICE_W];
    t2_upper_q[1] <= t1_upper_q[1][RING_W-1:3*SLICE_W];
  end

  // the carry out of bit 63 falls outside the ring
  assign t3_sums = slice_parts_of(t2_upper_q[0], t2_upper_q[1], head_next[3], t2_carry_q);

  always_ff @(posedge t3_gclk) begin
    t3_parts_q <= t3_sums[$bits(parts_t)-1:0];
  end

  // Grid ring in four slices. A slice takes the sum of its entry and its part
  // of the term, formed a cycle before in 4-bit parts for both carries, picks
  // the parts by the carry of the slice below and passes its own carry up
  // through a register. The entry was the one that the slice turns to next,
  // or zero on the first pass; no publish turns the ring between. At rest the
  // slices are aligned; the publish turns them together.
  assign pub_rotate = pub_active_q && (pub_count_q != 6'd32);
  assign slice_parts = {t3_parts_q, t2_parts_q, t1_parts_q, m2_parts_q};
  assign ring_add = {ring_add_q, m2_valid_q && member_q};
  assign ring_zero = {ring_zero_q, m2_zero_q};
  assign zero_next = {ring_zero, m1_zero_q};
  assign ring_carry_in = {ring_carry_q, 1'b0};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ring_add_q <= '0;
    end else begin
      ring_add_q <= ring_add[SLICES-2:0];
    end
  end

  always_ff @(posedge clk) begin
    ring_zero_q <= ring_zero[SLICES-3:0];
    for (int k = 0; k < SLICES - 1; k++) begin
      ring_carry_q[k] <= ring_sum[k][SLICE_W];
    end
  end

  for (genvar k = 0; k < SLICES; k++) begin : g_ring
    logic [SLICE_W-1:0] entry_q [N_GRID];
    logic [SLICE_W-1:0] tail;
    logic               gclk;

    assign ring_shift[k] = ring_add[k] || pub_rotate;
    assign head_next[k] = zero_next[k] ? '0 : (ring_add[k] ? entry_q[1] : entry_q[0]);
    assign ring_sum[k] = slice_select(slice_parts[k], ring_carry_in[k]);
    assign tail = pub_rotate ? entry_q[0] : ring_sum[k][SLICE_W-1:0];
    assign ring_value[k*SLICE_W +: SLICE_W] = entry_q[0];

    lpm_clock_gate u_cg_ring (
      .clk     (clk),
      .en      (ring_shift[k]),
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

  // The bank moves down one entry at each write of the pass, so after m
  // writes point j sits in entry j - m (mod 32), old or new. Reads follow
  // the count, which is back at 0 when the pass ends.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_turn_q <= 5'd0;
    end else if (s1_valid_q) begin
      result_turn_q <= result_turn_q + 5'd1;
    end
  end

  assign result_index = grid_index - result_turn_q;

  assign ro_en = ro_en_q;
  assign ro_addr = ro_addr_q;
  assign ro_idle = !active_q && !pub_active_q;
  assign snap_done = snap_done_q;
  assign publish_done = publish_done_q;
  assign result_seq = result_seq_q;
  // The result bank has no reset; GRID reads its reset value 0 until the first publish.
  assign grid_rdata = published_q ? result_q[result_index] : 32'd0;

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

  // the selects decoded a cycle ahead are those of their own cycle
  a_started: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_armed)
    started_q == (active_q && (slot_q == 5'd0) && (cyc_q == 6'd0)));

  a_step_load: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_armed)
    step_load_q == (setup_cycle && (cyc_q == SETUP_LOAD)));

  a_step_low: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_armed)
    step_low_q == (mac_cycle && slot_end));

  // the result bank's read count is at rest outside a pass
  a_turn_rest: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_armed)
    !pub_active_q && !s1_valid_q |-> result_turn_q == 5'd0);

  // a publish turns the ring only while no term is on its way to it
  a_publish_alone: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_armed)
    pub_rotate |-> !pipe_busy);

  // the folds add zeros while they clear their carries, and hold none when read
  a_flush_zero: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_armed)
    fold_flush |-> (ro_in_q == 64'd0) && !rd_valid_q[4]);

  a_fold_resolved: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_armed)
    f_load |-> (fold_i_a_q.carry == '0) && (fold_q_a_q.carry == '0) && (fold_i_b_q.carry == '0) &&
               (fold_q_b_q.carry == '0));

endmodule
