// Accumulator bank, 128 entries of {C_Q, C_I}, one write and one read port
module acc_bank (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        write,
  input  logic [6:0]  write_addr,
  input  logic [63:0] write_data,
  input  logic        read,
  input  logic [6:0]  read_addr,
  output logic [63:0] read_data
);

  logic write_clk;
  logic read_clk;

  // Each port's clock runs only in the cycles of its own access.
  lpm_clock_gate u_write_gate (
    .clk     (clk),
    .en      (write),
    .test_en (scan_en),
    .gclk    (write_clk)
  );

  lpm_clock_gate u_read_gate (
    .clk     (clk),
    .en      (read),
    .test_en (scan_en),
    .gclk    (read_clk)
  );

  fakeregfile_128x64 u_ram (
    .wclk      (write_clk),
    .wen_in    (write),
    .waddr_in  (write_addr),
    .wdata_in  (write_data),
    .wmask_in  ({64{1'b1}}),
    .rclk      (read_clk),
    .ren_in    (read),
    .raddr_in  (read_addr),
    .rdata_out (read_data)
  );

endmodule
