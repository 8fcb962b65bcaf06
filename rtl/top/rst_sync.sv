// Reset synchronizers for both clocks and the equal-depth core reset pipeline.
// The core reset leaves the synchronizer, passes one spine register and then
// one register per destination, so the top's units and the eight partitions
// all leave reset on the fourth core edge after the pin's release. The
// synchronizer's own output also goes to the ingress, whose two port outputs
// must drop at the first core edge after the pin falls.
module rst_sync (
  input  logic       clk_core,
  input  logic       clk_mgmt,
  input  logic       rst_n,
  output logic       mgmt_rst_n,
  output logic       core_assert_n,
  output logic       ingress_rst_n,
  output logic       bcast_rst_n,
  output logic       xbar_rst_n,
  output logic       seq_rst_n,
  output logic       readout_rst_n,
  output logic       regs_rst_n,
  output logic [7:0] band_rst_n
);

  logic       core_sync_n;
  logic       spine_rst_n_q;
  logic [5:0] unit_rst_n_q;
  logic [7:0] band_rst_n_q;

  // synchronizers
  lpm_reset_sync u_core_sync (
    .clk        (clk_core),
    .rst_pin_n  (rst_n),
    .rst_sync_n (core_sync_n)
  );

  lpm_reset_sync u_mgmt_sync (
    .clk        (clk_mgmt),
    .rst_pin_n  (rst_n),
    .rst_sync_n (mgmt_rst_n)
  );

  // core pipeline
  always_ff @(posedge clk_core) begin
    spine_rst_n_q <= core_sync_n;
    unit_rst_n_q <= {6{spine_rst_n_q}};
    band_rst_n_q <= {8{spine_rst_n_q}};
  end

  assign core_assert_n = core_sync_n;
  assign ingress_rst_n = unit_rst_n_q[0];
  assign bcast_rst_n = unit_rst_n_q[1];
  assign xbar_rst_n = unit_rst_n_q[2];
  assign seq_rst_n = unit_rst_n_q[3];
  assign readout_rst_n = unit_rst_n_q[4];
  assign regs_rst_n = unit_rst_n_q[5];
  assign band_rst_n = band_rst_n_q;

endmodule
