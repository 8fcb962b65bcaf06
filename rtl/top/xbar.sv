// Crossbar: the eight xo_data form a 256-bit source bus along the spine, and
// each destination tap selects one source and registers it (rotator register).
// In round d destination p takes source (p + d) mod 8; the select is loaded
// when the round command reaches that partition's port.
module xbar
  import lpm_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic [N_BANDS-1:0]             xo_valid,
  input  logic [N_BANDS-1:0][BIN_W-1:0]  xo_data,
  input  logic [N_BANDS-1:0]             cmd_go,
  input  logic [N_BANDS-1:0][2:0]        cmd_round,
  output logic [N_BANDS-1:0]             xi_valid,
  output logic [N_BANDS-1:0][BIN_W-1:0]  xi_data
);

  for (genvar p = 0; p < N_BANDS; p++) begin : g_dest
    logic [2:0]       sel_q;
    logic             valid_q;
    logic [BIN_W-1:0] data_q;

    // source select
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        sel_q <= 3'(p);
      end else if (cmd_go[p]) begin
        sel_q <= 3'(p) + cmd_round[p];
      end
    end

    // rotator register
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        valid_q <= 1'b0;
      end else begin
        valid_q <= xo_valid[sel_q];
      end
    end

    always_ff @(posedge clk) begin
      data_q <= xo_data[sel_q];
    end

    assign xi_valid[p] = valid_q;
    assign xi_data[p] = data_q;
  end

endmodule
