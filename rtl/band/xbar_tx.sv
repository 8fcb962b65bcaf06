// Crossbar send register: one bin of the own band a cycle during a transfer
module xbar_tx (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        send_load,
  input  logic [31:0] serial_bin,
  output logic        xo_valid,
  output logic [31:0] xo_data
);

  logic        send_clk;
  logic        valid_q;
  logic [31:0] data_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= 1'b0;
    end else begin
      valid_q <= send_load;
    end
  end

  lpm_clock_gate u_gate (
    .clk     (clk),
    .en      (send_load),
    .test_en (scan_en),
    .gclk    (send_clk)
  );

  always_ff @(posedge send_clk) begin
    data_q <= serial_bin;
  end

  assign xo_valid = valid_q;
  assign xo_data = data_q;

  // The checks arm at the first reset: before it every register holds an
  // arbitrary value, as in a gate-level run from a random start.
  bit checks_armed;

  initial checks_armed = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      checks_armed <= 1'b1;
    end
  end

  send_to_port : assert property (
    @(posedge clk) disable iff (!rst_n || !checks_armed)
    send_load |=> xo_valid
  ) else $error("xo_valid not high after the send register loads");

endmodule
