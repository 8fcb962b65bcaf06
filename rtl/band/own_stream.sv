// Own-band stream: capture reads, word register and the 8:1 bin serializer,
// which also feeds the crossbar send register, then the tap line that gives
// A(m) and A(m-k) to the lanes.
module own_stream (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         half,
  input  logic         read_send,
  input  logic         read_sweep,
  input  logic [7:0]   read_bin,
  output logic         read_request,
  output logic [5:0]   read_addr,
  input  logic [255:0] read_data,
  input  logic         word_load,
  input  logic [2:0]   bin_select,
  output logic [31:0]  serial_bin,
  input  logic         bin_load,
  input  logic [3:0]   offset_index,
  output logic [31:0]  bin_now,
  output logic [31:0]  bin_lag
);

  // capture read, one word every eighth bin
  assign read_request = (read_send | read_sweep) & (read_bin[2:0] == 3'd0);
  assign read_addr = {half, read_bin[7:3]};

  // word register
  logic         word_clk;
  logic [255:0] word_q;

  lpm_clock_gate u_gate_word (
    .clk     (clk),
    .en      (word_load),
    .test_en (scan_en),
    .gclk    (word_clk)
  );

  always_ff @(posedge word_clk) begin
    word_q <= read_data;
  end

  // serializer
  assign serial_bin = word_q[32*bin_select +: 32];

  tap_line u_taps (
    .clk          (clk),
    .scan_en      (scan_en),
    .shift        (bin_load),
    .bin_in       (serial_bin),
    .offset_index (offset_index),
    .bin_now      (bin_now),
    .bin_lag      (bin_lag)
  );

endmodule
