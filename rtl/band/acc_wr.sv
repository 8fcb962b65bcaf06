// Accumulator bank writes: each sweep's sums go to entry {d, k-1}
module acc_wr
  import lpm_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           round_start,
  input  logic [2:0]                     round,
  input  logic [N_LANES-1:0]             sum_valid,
  input  logic [N_LANES-1:0][SUM_W-1:0]  sum_i,
  input  logic [N_LANES-1:0][SUM_W-1:0]  sum_q,
  output logic [N_LANES-1:0]             bank_write,
  output logic [6:0]                     bank_addr,
  output logic [N_LANES-1:0][63:0]       bank_data,
  output logic                           write_last
);

  // offset index k-1 of the next write
  logic [3:0] offset_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      offset_q <= 4'd0;
    end else if (round_start) begin
      offset_q <= 4'd0;
    end else if (sum_valid[0]) begin
      offset_q <= offset_q + 4'd1;
    end
  end

  assign bank_write = sum_valid;
  assign bank_addr = {round, offset_q};
  assign write_last = sum_valid[0] & (offset_q == 4'd15);

  for (genvar b = 0; b < N_LANES; b++) begin : g_bank
    assign bank_data[b] = {sum_q[b], sum_i[b]};
  end

endmodule
