// Broadcast along the spine: E1 spine register and the four E2 tap registers.
// Tap c feeds partitions c and c+4, which face each other across the spine.
// Beat b belongs to partition b[7:5] and lands at capture word {half, b[4:0]}.
module bcast
  import lpm_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,
  input  logic                     e0_valid,
  input  logic [7:0]               e0_beat,
  input  logic                     e0_half,
  input  logic [BEAT_W-1:0]        e0_data,
  output logic [N_BANDS-1:0]       bc_valid,
  output logic [3:0][5:0]          bc_addr,
  output logic [3:0][BEAT_W-1:0]   bc_data
);

  logic               e1_gclk;
  logic               e1_valid_q;
  logic [7:0]         e1_beat_q;
  logic               e1_half_q;
  logic [BEAT_W-1:0]  e1_data_q;
  logic [N_BANDS-1:0] bc_valid_q;

  // E1 spine register
  lpm_clock_gate u_cg_e1 (
    .clk     (clk),
    .en      (e0_valid),
    .test_en (scan_en),
    .gclk    (e1_gclk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      e1_valid_q <= 1'b0;
    end else begin
      e1_valid_q <= e0_valid;
    end
  end

  always_ff @(posedge e1_gclk) begin
    e1_beat_q <= e0_beat;
    e1_half_q <= e0_half;
    e1_data_q <= e0_data;
  end

  // The checks arm at the first reset: before it every register holds an
  // arbitrary value, as in a gate-level run from a random start.
  bit checks_armed;

  initial checks_armed = 1'b0;

  always @(posedge clk) begin
    if (rst_n !== 1'b1) begin
      checks_armed <= 1'b1;
    end
  end

  // E2 tap registers, one per partition pair
  for (genvar c = 0; c < 4; c++) begin : g_tap
    logic              tap_en;
    logic              tap_gclk;
    logic [5:0]        addr_q;
    logic [BEAT_W-1:0] data_q;

    assign tap_en = e1_valid_q && (e1_beat_q[6:5] == 2'(c));

    lpm_clock_gate u_cg_tap (
      .clk     (clk),
      .en      (tap_en),
      .test_en (scan_en),
      .gclk    (tap_gclk)
    );

    always_ff @(posedge tap_gclk) begin
      addr_q <= {e1_half_q, e1_beat_q[4:0]};
      data_q <= e1_data_q;
    end

    assign bc_addr[c] = addr_q;
    assign bc_data[c] = data_q;

    a_e1_to_e2: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_armed)
      (e1_valid_q && (e1_beat_q[6:5] == 2'(c))) |=> (data_q == $past(e1_data_q)) && (addr_q == $past({e1_half_q, e1_beat_q[4:0]})));
  end

  // E2 write strobes, one per partition
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bc_valid_q <= '0;
    end else begin
      for (int p = 0; p < N_BANDS; p++) begin
        bc_valid_q[p] <= e1_valid_q && (e1_beat_q[7:5] == 3'(p));
      end
    end
  end

  assign bc_valid = bc_valid_q;

  // E0 to E1, E1 to the partition port
  a_e0_to_e1: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_armed)
    e0_valid |=> e1_valid_q && (e1_data_q == $past(e0_data)) && (e1_beat_q == $past(e0_beat)) && (e1_half_q == $past(e0_half)));

  a_e1_to_port: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_armed)
    e1_valid_q |=> bc_valid_q[$past(e1_beat_q[7:5])]);

  a_one_strobe: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_armed)
    $onehot0(bc_valid_q));

endmodule
