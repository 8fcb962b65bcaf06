// Crossbar receiver: input register, pairing register and one partner buffer
// write of bins {2w+1, 2w} for every two bins received.
module xbar_rx (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        round_start,
  input  logic        xi_valid,
  input  logic [31:0] xi_data,
  output logic        write,
  output logic [6:0]  write_addr,
  output logic [63:0] write_data,
  output logic        buffer_full
);

  // bins received in this round
  logic [7:0] count_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_q <= 8'd0;
    end else if (round_start) begin
      count_q <= 8'd0;
    end else if (xi_valid) begin
      count_q <= count_q + 8'd1;
    end
  end

  // input register
  logic        input_clk;
  logic        input_valid_q;
  logic [7:0]  input_bin_q;
  logic [31:0] input_data_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      input_valid_q <= 1'b0;
    end else begin
      input_valid_q <= xi_valid;
    end
  end

  lpm_clock_gate u_gate_input (
    .clk     (clk),
    .en      (xi_valid),
    .test_en (scan_en),
    .gclk    (input_clk)
  );

  always_ff @(posedge input_clk) begin
    input_bin_q <= count_q;
    input_data_q <= xi_data;
  end

  // pairing register, holds the even bin
  logic        pair_load;
  logic        pair_clk;
  logic [31:0] pair_data_q;

  assign pair_load = input_valid_q & ~input_bin_q[0];

  lpm_clock_gate u_gate_pair (
    .clk     (clk),
    .en      (pair_load),
    .test_en (scan_en),
    .gclk    (pair_clk)
  );

  always_ff @(posedge pair_clk) begin
    pair_data_q <= input_data_q;
  end

  // partner buffer write
  assign write = input_valid_q & input_bin_q[0];
  assign write_addr = input_bin_q[7:1];
  assign write_data = {input_data_q, pair_data_q};
  assign buffer_full = write & (input_bin_q[7:1] == 7'd127);

  // The checks arm at the first reset: before it every register holds an
  // arbitrary value, as in a gate-level run from a random start.
  bit checks_armed;

  initial checks_armed = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      checks_armed <= 1'b1;
    end
  end

  // An odd bin on xi_data (rotator register) loads the input register at the
  // next edge and is written with its pair one edge after that.
  odd_bin_to_write : assert property (
    @(posedge clk) disable iff (!rst_n || !checks_armed)
    xi_valid && count_q[0] |=> write
  ) else $error("partner write not two edges after the odd bin");

endmodule
