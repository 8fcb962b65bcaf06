// Bin register and a 16-deep line of the bins before it. With bin m in the
// bin register, tap j holds bin m-1-j, so offset index k-1 selects bin m-k.
module tap_line (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        shift,
  input  logic [31:0] bin_in,
  input  logic [3:0]  offset_index,
  output logic [31:0] bin_now,
  output logic [31:0] bin_lag
);

  localparam int unsigned DEPTH = 16;

  logic        shift_clk;
  logic [31:0] bin_q;
  logic [31:0] taps_q [DEPTH];

  lpm_clock_gate u_gate (
    .clk     (clk),
    .en      (shift),
    .test_en (scan_en),
    .gclk    (shift_clk)
  );

  always_ff @(posedge shift_clk) begin
    bin_q <= bin_in;
    taps_q[0] <= bin_q;
    for (int j = 1; j < DEPTH; j++) begin
      taps_q[j] <= taps_q[j-1];
    end
  end

  assign bin_now = bin_q;
  assign bin_lag = taps_q[offset_index];

endmodule
