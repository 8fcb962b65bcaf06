// Accumulator bank, 128 entries of {C_Q, C_I}, one write and one read port
module acc_bank (
  input  logic        clk,
  input  logic        write,
  input  logic [6:0]  write_addr,
  input  logic [63:0] write_data,
  input  logic        read,
  input  logic [6:0]  read_addr,
  output logic [63:0] read_data
);

  fakeregfile_128x64 u_ram (
    .wclk      (clk),
    .wen_in    (write),
    .waddr_in  (write_addr),
    .wdata_in  (write_data),
    .wmask_in  ({64{1'b1}}),
    .rclk      (clk),
    .ren_in    (read),
    .raddr_in  (read_addr),
    .rdata_out (read_data)
  );

endmodule
