`timescale 1ns/1ps

// Scan flush of the top's netlist with the partitions' netlists: shift mode
// with both clocks at 10 ns, nine chains at once. Chains 0 to 7 shift on
// clk_core, chain 8 on clk_mgmt.
module scan_flush_top_tb;

  localparam real SHIFT_PERIOD_NS = 10.0;
  localparam int CHAINS = 9;

  logic clk_core = 1'b0;
  logic clk_mgmt = 1'b0;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;
  logic [CHAINS-1:0] done;
  int errors [CHAINS];

  always #(SHIFT_PERIOD_NS / 2.0) clk_core = ~clk_core;
  always #(SHIFT_PERIOD_NS / 2.0) clk_mgmt = ~clk_mgmt;

  // top in shift mode; functional inputs idle
  lpm_top u_top (
    .clk_core  (clk_core),
    .clk_mgmt  (clk_mgmt),
    .rst_n     (1'b0),
    .ig_valid  (1'b0),
    .ig_sof    (1'b0),
    .ig_data   (256'd0),
    .ig_ready  (),
    .snap_req  (),
    .reg_req   (1'b0),
    .reg_we    (1'b0),
    .reg_addr  (16'd0),
    .reg_wdata (32'd0),
    .reg_ack   (),
    .reg_rdata (),
    .scan_en   (1'b1),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // chains
  for (genvar c = 0; c < CHAINS; c++) begin : g_chain
    scan_flush_lane #(.INDEX(c)) u_lane (
      .clk      (c == CHAINS - 1 ? clk_mgmt : clk_core),
      .scan_out (scan_out[c]),
      .scan_in  (scan_in[c]),
      .done     (done[c]),
      .errors   (errors[c])
    );
  end

  initial begin : verdict
    int total;
    wait (&done);
    total = 0;
    for (int c = 0; c < CHAINS; c++) begin
      total += errors[c];
    end
    if (total == 0) begin
      $display("BENCH PASS");
    end else begin
      $error("BENCH FAIL: %0d errors", total);
    end
    $finish;
  end

endmodule
