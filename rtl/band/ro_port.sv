// Readout port: request register, bank read and output register. The output
// register loads zero after each read, so ro_data is zero while ro_valid is low.
module ro_port
  import lpm_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,
  input  logic                     ro_en,
  input  logic [7:0]               ro_addr,
  output logic [N_LANES-1:0]       bank_read,
  output logic [6:0]               bank_addr,
  input  logic [N_LANES-1:0][63:0] bank_data,
  output logic                     ro_valid,
  output logic [63:0]              ro_data
);

  // request register
  logic       request_q;
  logic [7:0] addr_q;
  logic       read_q;
  logic       select_q;
  logic       valid_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_q <= 1'b0;
      read_q <= 1'b0;
      valid_q <= 1'b0;
    end else begin
      request_q <= ro_en;
      read_q <= request_q;
      valid_q <= read_q;
    end
  end

  always_ff @(posedge clk) begin
    addr_q <= ro_addr;
    select_q <= addr_q[7];
  end

  // bank read
  for (genvar b = 0; b < N_LANES; b++) begin : g_bank
    assign bank_read[b] = request_q & (addr_q[7] == b[0]);
  end
  assign bank_addr = addr_q[6:0];

  // output register; it also loads during reset, so it leaves reset at zero
  logic        data_en;
  logic        data_clk;
  logic [63:0] data_q;

  assign data_en = read_q | valid_q | ~rst_n;

  lpm_clock_gate u_gate (
    .clk     (clk),
    .en      (data_en),
    .test_en (scan_en),
    .gclk    (data_clk)
  );

  always_ff @(posedge data_clk) begin
    if (read_q && rst_n) begin
      data_q <= bank_data[select_q];
    end else begin
      data_q <= '0;
    end
  end

  assign ro_valid = valid_q;
  assign ro_data = data_q;

endmodule
