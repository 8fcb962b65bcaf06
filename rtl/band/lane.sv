// Quad-product lane of one polarization. Each valid input forms
// Q = A(n) conj(A(n+k)) conj(B(n)) B(n+k), rounds it to 24 bits and adds it
// to the sweep's sum. At the end of a sweep the sum moves to the output
// register and the accumulator starts again, so sweeps run back to back.
// Both multiplier levels are split between carry-save compression in one stage
// and the final adder in the next; the rounding constant is a tree row.
module lane (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        clear,
  input  logic        in_valid,
  input  logic        in_last,
  input  logic [15:0] own_lag,
  input  logic [15:0] own_now,
  input  logic [15:0] partner_lag,
  input  logic [15:0] partner_now,
  output logic        sum_valid,
  output logic [31:0] sum_i,
  output logic [31:0] sum_q
);

  localparam int unsigned P_WIDTH = 17;
  localparam int unsigned Q_WIDTH = 33;
  localparam int unsigned Q_ROWS = 4;
  localparam logic [Q_WIDTH-1:0] ROUND_BIAS = Q_WIDTH'(256);

  // stage valids
  logic valid0_q;
  logic valid1_q;
  logic valid2_q;
  logic valid3_q;
  logic valid4_q;
  logic valid5_q;
  logic last0_q;
  logic last1_q;
  logic last2_q;
  logic last3_q;
  logic last4_q;
  logic last5_q;
  logic sum_valid_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid0_q <= 1'b0;
      valid1_q <= 1'b0;
      valid2_q <= 1'b0;
      valid3_q <= 1'b0;
      valid4_q <= 1'b0;
      valid5_q <= 1'b0;
      sum_valid_q <= 1'b0;
    end else begin
      valid0_q <= in_valid;
      valid1_q <= valid0_q;
      valid2_q <= valid1_q;
      valid3_q <= valid2_q;
      valid4_q <= valid3_q;
      valid5_q <= valid4_q;
      sum_valid_q <= valid5_q & last5_q;
    end
  end

  // stage clocks
  logic stage0_clk;
  logic stage1_clk;
  logic stage2_clk;
  logic stage3_clk;
  logic stage4_clk;
  logic stage5_clk;
  logic accumulate_clk;
  logic output_clk;
  logic accumulate_en;
  logic output_en;

  assign accumulate_en = valid5_q | clear;
  assign output_en = valid5_q & last5_q;

  lpm_clock_gate u_gate_stage0 (
    .clk     (clk),
    .en      (in_valid),
    .test_en (scan_en),
    .gclk    (stage0_clk)
  );

  lpm_clock_gate u_gate_stage1 (
    .clk     (clk),
    .en      (valid0_q),
    .test_en (scan_en),
    .gclk    (stage1_clk)
  );

  lpm_clock_gate u_gate_stage2 (
    .clk     (clk),
    .en      (valid1_q),
    .test_en (scan_en),
    .gclk    (stage2_clk)
  );

  lpm_clock_gate u_gate_stage3 (
    .clk     (clk),
    .en      (valid2_q),
    .test_en (scan_en),
    .gclk    (stage3_clk)
  );

  lpm_clock_gate u_gate_stage4 (
    .clk     (clk),
    .en      (valid3_q),
    .test_en (scan_en),
    .gclk    (stage4_clk)
  );

  lpm_clock_gate u_gate_stage5 (
    .clk     (clk),
    .en      (valid4_q),
    .test_en (scan_en),
    .gclk    (stage5_clk)
  );

  lpm_clock_gate u_gate_accumulate (
    .clk     (clk),
    .en      (accumulate_en),
    .test_en (scan_en),
    .gclk    (accumulate_clk)
  );

  lpm_clock_gate u_gate_output (
    .clk     (clk),
    .en      (output_en),
    .test_en (scan_en),
    .gclk    (output_clk)
  );

  // stage 0: input register
  logic [7:0] a_re_q;
  logic [7:0] a_im_q;
  logic [7:0] c_re_q;
  logic [7:0] c_im_q;
  logic [7:0] b_re_q;
  logic [7:0] b_im_q;
  logic [7:0] e_re_q;
  logic [7:0] e_im_q;

  always_ff @(posedge stage0_clk) begin
    a_re_q <= own_lag[7:0];
    a_im_q <= own_lag[15:8];
    c_re_q <= own_now[7:0];
    c_im_q <= own_now[15:8];
    b_re_q <= partner_lag[7:0];
    b_im_q <= partner_lag[15:8];
    e_re_q <= partner_now[7:0];
    e_im_q <= partner_now[15:8];
    last0_q <= in_last;
  end

  // stage 1: compression of A conj(C) and conj(B) E
  logic [1:0][P_WIDTH-1:0] p1_re_rows;
  logic [1:0][P_WIDTH-1:0] p1_im_rows;
  logic [1:0][P_WIDTH-1:0] p2_re_rows;
  logic [1:0][P_WIDTH-1:0] p2_im_rows;
  logic [1:0][P_WIDTH-1:0] p1_re_rows_q;
  logic [1:0][P_WIDTH-1:0] p1_im_rows_q;
  logic [1:0][P_WIDTH-1:0] p2_re_rows_q;
  logic [1:0][P_WIDTH-1:0] p2_im_rows_q;

  // P1 = A conj(C): re = Ar*Cr + Ai*Ci, im = Ai*Cr - Ar*Ci
  product_pair #(
    .IN_WIDTH  (8),
    .OUT_WIDTH (P_WIDTH),
    .OUT_ROWS  (2),
    .SUBTRACT  (1'b0)
  ) u_p1_re (
    .x0   (a_re_q),
    .y0   (c_re_q),
    .x1   (a_im_q),
    .y1   (c_im_q),
    .rows (p1_re_rows)
  );

  product_pair #(
    .IN_WIDTH  (8),
    .OUT_WIDTH (P_WIDTH),
    .OUT_ROWS  (2),
    .SUBTRACT  (1'b1)
  ) u_p1_im (
    .x0   (a_im_q),
    .y0   (c_re_q),
    .x1   (a_re_q),
    .y1   (c_im_q),
    .rows (p1_im_rows)
  );

  // P2 = conj(B) E: re = Br*Er + Bi*Ei, im = Br*Ei - Bi*Er
  product_pair #(
    .IN_WIDTH  (8),
    .OUT_WIDTH (P_WIDTH),
    .OUT_ROWS  (2),
    .SUBTRACT  (1'b0)
  ) u_p2_re (
    .x0   (b_re_q),
    .y0   (e_re_q),
    .x1   (b_im_q),
    .y1   (e_im_q),
    .rows (p2_re_rows)
  );

  product_pair #(
    .IN_WIDTH  (8),
    .OUT_WIDTH (P_WIDTH),
    .OUT_ROWS  (2),
    .SUBTRACT  (1'b1)
  ) u_p2_im (
    .x0   (b_re_q),
    .y0   (e_im_q),
    .x1   (b_im_q),
    .y1   (e_re_q),
    .rows (p2_im_rows)
  );

  always_ff @(posedge stage1_clk) begin
    p1_re_rows_q <= p1_re_rows;
    p1_im_rows_q <= p1_im_rows;
    p2_re_rows_q <= p2_re_rows;
    p2_im_rows_q <= p2_im_rows;
    last1_q <= last0_q;
  end

  // stage 2: P adders
  logic [P_WIDTH-1:0] p1_re_q;
  logic [P_WIDTH-1:0] p1_im_q;
  logic [P_WIDTH-1:0] p2_re_q;
  logic [P_WIDTH-1:0] p2_im_q;

  always_ff @(posedge stage2_clk) begin
    p1_re_q <= p1_re_rows_q[0] + p1_re_rows_q[1];
    p1_im_q <= p1_im_rows_q[0] + p1_im_rows_q[1];
    p2_re_q <= p2_re_rows_q[0] + p2_re_rows_q[1];
    p2_im_q <= p2_im_rows_q[0] + p2_im_rows_q[1];
    last2_q <= last1_q;
  end

  // stage 3: Q = P1 P2 rows, rounding constant included, first compression
  logic [Q_ROWS-1:0][Q_WIDTH-1:0] q_re_rows;
  logic [Q_ROWS-1:0][Q_WIDTH-1:0] q_im_rows;
  logic [Q_ROWS-1:0][Q_WIDTH-1:0] q_re_rows_q;
  logic [Q_ROWS-1:0][Q_WIDTH-1:0] q_im_rows_q;

  // Qr = P1r*P2r - P1i*P2i + 2^8
  product_pair #(
    .IN_WIDTH  (P_WIDTH),
    .OUT_WIDTH (Q_WIDTH),
    .OUT_ROWS  (Q_ROWS),
    .SUBTRACT  (1'b1),
    .BIAS      (ROUND_BIAS)
  ) u_q_re (
    .x0   (p1_re_q),
    .y0   (p2_re_q),
    .x1   (p1_im_q),
    .y1   (p2_im_q),
    .rows (q_re_rows)
  );

  // Qi = P1r*P2i + P1i*P2r + 2^8
  product_pair #(
    .IN_WIDTH  (P_WIDTH),
    .OUT_WIDTH (Q_WIDTH),
    .OUT_ROWS  (Q_ROWS),
    .SUBTRACT  (1'b0),
    .BIAS      (ROUND_BIAS)
  ) u_q_im (
    .x0   (p1_re_q),
    .y0   (p2_im_q),
    .x1   (p1_im_q),
    .y1   (p2_re_q),
    .rows (q_im_rows)
  );

  always_ff @(posedge stage3_clk) begin
    q_re_rows_q <= q_re_rows;
    q_im_rows_q <= q_im_rows;
    last3_q <= last2_q;
  end

  // stage 4: compression to sum and carry
  logic [1:0][Q_WIDTH-1:0] q_re_pair;
  logic [1:0][Q_WIDTH-1:0] q_im_pair;
  logic [1:0][Q_WIDTH-1:0] q_re_pair_q;
  logic [1:0][Q_WIDTH-1:0] q_im_pair_q;

  carry_save_tree #(
    .ROWS     (Q_ROWS),
    .WIDTH    (Q_WIDTH),
    .OUT_ROWS (2)
  ) u_q_re_tree (
    .rows_in  (q_re_rows_q),
    .rows_out (q_re_pair)
  );

  carry_save_tree #(
    .ROWS     (Q_ROWS),
    .WIDTH    (Q_WIDTH),
    .OUT_ROWS (2)
  ) u_q_im_tree (
    .rows_in  (q_im_rows_q),
    .rows_out (q_im_pair)
  );

  always_ff @(posedge stage4_clk) begin
    q_re_pair_q <= q_re_pair;
    q_im_pair_q <= q_im_pair;
    last4_q <= last3_q;
  end

  // stage 5: Q adders; bits 32:9 of Q + 2^8 are round(Q)
  logic [Q_WIDTH-1:0] q_re_sum;
  logic [Q_WIDTH-1:0] q_im_sum;
  logic [23:0]        round_re_q;
  logic [23:0]        round_im_q;

  assign q_re_sum = q_re_pair_q[0] + q_re_pair_q[1];
  assign q_im_sum = q_im_pair_q[0] + q_im_pair_q[1];

  always_ff @(posedge stage5_clk) begin
    round_re_q <= q_re_sum[32:9];
    round_im_q <= q_im_sum[32:9];
    last5_q <= last4_q;
  end

  // stage 6: accumulators, double so that the next sweep can start at once
  logic [31:0] sweep_re;
  logic [31:0] sweep_im;
  logic [31:0] accumulate_re_q;
  logic [31:0] accumulate_im_q;
  logic [31:0] sum_re_q;
  logic [31:0] sum_im_q;

  assign sweep_re = accumulate_re_q + {{8{round_re_q[23]}}, round_re_q};
  assign sweep_im = accumulate_im_q + {{8{round_im_q[23]}}, round_im_q};

  always_ff @(posedge accumulate_clk) begin
    if (clear || last5_q) begin
      accumulate_re_q <= '0;
      accumulate_im_q <= '0;
    end else begin
      accumulate_re_q <= sweep_re;
      accumulate_im_q <= sweep_im;
    end
  end

  always_ff @(posedge output_clk) begin
    sum_re_q <= sweep_re;
    sum_im_q <= sweep_im;
  end

  assign sum_valid = sum_valid_q;
  assign sum_i = sum_re_q;
  assign sum_q = sum_im_q;

  // unused low bits of Q + 2^8
  logic unused_low_bits;
  assign unused_low_bits = ^{q_re_sum[8:0], q_im_sum[8:0]};

endmodule
