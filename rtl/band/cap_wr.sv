// Capture writes: E3, the partition input register of the broadcast
module cap_wr (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         bc_valid,
  input  logic [5:0]   bc_addr,
  input  logic [255:0] bc_data,
  output logic         write,
  output logic [5:0]   write_addr,
  output logic [255:0] write_data
);

  logic         beat_clk;
  logic         valid_q;
  logic [5:0]   addr_q;
  logic [255:0] data_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= 1'b0;
    end else begin
      valid_q <= bc_valid;
    end
  end

  lpm_clock_gate u_gate (
    .clk     (clk),
    .en      (bc_valid),
    .test_en (scan_en),
    .gclk    (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    addr_q <= bc_addr;
    data_q <= bc_data;
  end

  assign write = valid_q;
  assign write_addr = addr_q;
  assign write_data = data_q;

  // The checks arm at the first reset: before it every register holds an
  // arbitrary value, as in a gate-level run from a random start.
  bit checks_armed;

  initial checks_armed = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      checks_armed <= 1'b1;
    end
  end

  // broadcast latency: bc_valid from E2, E3 at t+3, SRAM write at t+4
  e2_to_write : assert property (
    @(posedge clk) disable iff (!rst_n || !checks_armed)
    bc_valid |=> write
  ) else $error("capture write not one edge after E3");

endmodule
