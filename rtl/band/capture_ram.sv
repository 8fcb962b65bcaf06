// Capture SRAM, 64 words of 256 bits. One port: a write wins over a read.
module capture_ram (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         write,
  input  logic [5:0]   write_addr,
  input  logic [255:0] write_data,
  input  logic         read,
  input  logic [5:0]   read_addr,
  output logic [255:0] read_data
);

  logic       ce;
  logic       ram_clk;
  logic [5:0] addr;

  assign ce = write | read;
  assign addr = write ? write_addr : read_addr;

  // The macro's clock pin draws its energy on every edge, access or not.
  lpm_clock_gate u_gate (
    .clk     (clk),
    .en      (ce),
    .test_en (scan_en),
    .gclk    (ram_clk)
  );

  fakeram7_64x256 u_ram (
    .clk     (ram_clk),
    .ce_in   (ce),
    .we_in   (write),
    .addr_in (addr),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule
