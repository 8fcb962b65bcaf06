// Partner-band stream: a partner buffer read every second bin, the bin
// select and the tap line that gives B(m) and B(m-k) to the lanes.
module partner_stream (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        read_sweep,
  input  logic [7:0]  read_bin,
  input  logic        advance,
  output logic        read_request,
  output logic [6:0]  read_addr,
  input  logic [63:0] read_data,
  input  logic        bin_odd,
  input  logic        bin_load,
  input  logic [3:0]  offset_index,
  output logic [31:0] bin_now,
  output logic [31:0] bin_lag
);

  logic [31:0] selected_bin;

  // The read data must hold for both bins of the word, so no read is issued
  // while the stream front end is held.
  assign read_request = read_sweep & ~read_bin[0] & advance;
  assign read_addr = read_bin[7:1];

  assign selected_bin = bin_odd ? read_data[63:32] : read_data[31:0];

  tap_line u_taps (
    .clk          (clk),
    .scan_en      (scan_en),
    .shift        (bin_load),
    .bin_in       (selected_bin),
    .offset_index (offset_index),
    .bin_now      (bin_now),
    .bin_lag      (bin_lag)
  );

endmodule
