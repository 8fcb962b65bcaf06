// Partition of the monitor, one band. A round sends the own band to the
// crossbar, fills the partner buffer from it, then runs the sweeps k = 1..16
// through one lane per polarization and writes the sums to banks X and Y,
// which the readout port serves while the next round runs.
module lpm_band
  import lpm_pkg::*;
(
  input  logic         clk_core,
  input  logic         rst_n,
  input  logic         bc_valid,
  input  logic [5:0]   bc_addr,
  input  logic [255:0] bc_data,
  output logic         xo_valid,
  output logic [31:0]  xo_data,
  input  logic         xi_valid,
  input  logic [31:0]  xi_data,
  input  logic         sq_go,
  input  logic [2:0]   sq_round,
  input  logic         sq_half,
  output logic         sq_done,
  output logic         sq_err,
  input  logic         ro_en,
  input  logic [7:0]   ro_addr,
  output logic         ro_valid,
  output logic [63:0]  ro_data,
  input  logic         scan_en,
  input  logic         scan_in,
  output logic         scan_out
);

  // control
  logic       round_start;
  logic [2:0] round;
  logic       half;
  logic       advance;
  logic       read_send;
  logic       read_sweep;
  logic [7:0] read_bin;
  logic       word_load;
  logic       partner_read_sweep;
  logic [7:0] partner_read_bin;
  logic       send_load;
  logic       bin_load;
  logic [2:0] bin_select;
  logic [3:0] offset_index;
  logic       lane_valid;
  logic       lane_last;
  logic       partner_full;
  logic       bank_write_last;

  // capture SRAM
  logic         capture_write;
  logic [5:0]   capture_write_addr;
  logic [255:0] capture_write_data;
  logic         capture_read;
  logic [5:0]   capture_read_addr;
  logic [255:0] capture_read_data;

  // partner buffer
  logic        partner_write;
  logic [6:0]  partner_write_addr;
  logic [63:0] partner_write_data;
  logic        partner_read;
  logic [6:0]  partner_read_addr;
  logic [63:0] partner_read_data;

  // streams
  logic [31:0] serial_bin;
  logic [31:0] own_now;
  logic [31:0] own_lag;
  logic [31:0] partner_now;
  logic [31:0] partner_lag;

  // lanes and banks
  logic [N_LANES-1:0]             sum_valid;
  logic [N_LANES-1:0][SUM_W-1:0]  sum_i;
  logic [N_LANES-1:0][SUM_W-1:0]  sum_q;
  logic [N_LANES-1:0]             bank_write;
  logic [6:0]                     bank_write_addr;
  logic [N_LANES-1:0][63:0]       bank_write_data;
  logic [N_LANES-1:0]             bank_read;
  logic [6:0]                     bank_read_addr;
  logic [N_LANES-1:0][63:0]       bank_read_data;

  band_ctl u_ctl (
    .clk                (clk_core),
    .rst_n              (rst_n),
    .sq_go              (sq_go),
    .sq_round           (sq_round),
    .sq_half            (sq_half),
    .sq_done            (sq_done),
    .sq_err             (sq_err),
    .capture_write      (capture_write),
    .partner_full       (partner_full),
    .bank_write_last    (bank_write_last),
    .round_start        (round_start),
    .round              (round),
    .half               (half),
    .advance            (advance),
    .read_send          (read_send),
    .read_sweep         (read_sweep),
    .read_bin           (read_bin),
    .word_load          (word_load),
    .partner_read_sweep (partner_read_sweep),
    .partner_read_bin   (partner_read_bin),
    .send_load          (send_load),
    .bin_load           (bin_load),
    .bin_select         (bin_select),
    .offset_index       (offset_index),
    .lane_valid         (lane_valid),
    .lane_last          (lane_last)
  );

  cap_wr u_cap_wr (
    .clk        (clk_core),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .bc_valid   (bc_valid),
    .bc_addr    (bc_addr),
    .bc_data    (bc_data),
    .write      (capture_write),
    .write_addr (capture_write_addr),
    .write_data (capture_write_data)
  );

  capture_ram u_capture_ram (
    .clk        (clk_core),
    .scan_en    (scan_en),
    .write      (capture_write),
    .write_addr (capture_write_addr),
    .write_data (capture_write_data),
    .read       (capture_read),
    .read_addr  (capture_read_addr),
    .read_data  (capture_read_data)
  );

  own_stream u_own_stream (
    .clk          (clk_core),
    .scan_en      (scan_en),
    .half         (half),
    .read_send    (read_send),
    .read_sweep   (read_sweep),
    .read_bin     (read_bin),
    .read_request (capture_read),
    .read_addr    (capture_read_addr),
    .read_data    (capture_read_data),
    .word_load    (word_load),
    .bin_select   (bin_select),
    .serial_bin   (serial_bin),
    .bin_load     (bin_load),
    .offset_index (offset_index),
    .bin_now      (own_now),
    .bin_lag      (own_lag)
  );

  xbar_tx u_xbar_tx (
    .clk        (clk_core),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .send_load  (send_load),
    .serial_bin (serial_bin),
    .xo_valid   (xo_valid),
    .xo_data    (xo_data)
  );

  xbar_rx u_xbar_rx (
    .clk         (clk_core),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .round_start (round_start),
    .xi_valid    (xi_valid),
    .xi_data     (xi_data),
    .write       (partner_write),
    .write_addr  (partner_write_addr),
    .write_data  (partner_write_data),
    .buffer_full (partner_full)
  );

  partner_ram u_partner_ram (
    .clk        (clk_core),
    .scan_en    (scan_en),
    .write      (partner_write),
    .write_addr (partner_write_addr),
    .write_data (partner_write_data),
    .read       (partner_read),
    .read_addr  (partner_read_addr),
    .read_data  (partner_read_data)
  );

  partner_stream u_partner_stream (
    .clk          (clk_core),
    .scan_en      (scan_en),
    .read_sweep   (partner_read_sweep),
    .read_bin     (partner_read_bin),
    .advance      (advance),
    .read_request (partner_read),
    .read_addr    (partner_read_addr),
    .read_data    (partner_read_data),
    .bin_odd      (bin_select[0]),
    .bin_load     (bin_load),
    .offset_index (offset_index),
    .bin_now      (partner_now),
    .bin_lag      (partner_lag)
  );

  // lane b takes the 16-bit {Q, I} fields of polarization b and writes bank b
  for (genvar b = 0; b < N_LANES; b++) begin : g_lane
    lane u_lane (
      .clk         (clk_core),
      .rst_n       (rst_n),
      .scan_en     (scan_en),
      .clear       (round_start),
      .in_valid    (lane_valid),
      .in_last     (lane_last),
      .own_lag     (own_lag[16*b +: 16]),
      .own_now     (own_now[16*b +: 16]),
      .partner_lag (partner_lag[16*b +: 16]),
      .partner_now (partner_now[16*b +: 16]),
      .sum_valid   (sum_valid[b]),
      .sum_i       (sum_i[b]),
      .sum_q       (sum_q[b])
    );

    acc_bank u_bank (
      .clk        (clk_core),
      .scan_en    (scan_en),
      .write      (bank_write[b]),
      .write_addr (bank_write_addr),
      .write_data (bank_write_data[b]),
      .read       (bank_read[b]),
      .read_addr  (bank_read_addr),
      .read_data  (bank_read_data[b])
    );
  end

  acc_wr u_acc_wr (
    .clk         (clk_core),
    .rst_n       (rst_n),
    .round_start (round_start),
    .round       (round),
    .sum_valid   (sum_valid),
    .sum_i       (sum_i),
    .sum_q       (sum_q),
    .bank_write  (bank_write),
    .bank_addr   (bank_write_addr),
    .bank_data   (bank_write_data),
    .write_last  (bank_write_last)
  );

  ro_port u_ro_port (
    .clk       (clk_core),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .ro_en     (ro_en),
    .ro_addr   (ro_addr),
    .bank_read (bank_read),
    .bank_addr (bank_read_addr),
    .bank_data (bank_read_data),
    .ro_valid  (ro_valid),
    .ro_data   (ro_data)
  );

  // The scan chain is stitched in layout.
  assign scan_out = 1'b0;

  logic unused_scan_in;
  assign unused_scan_in = scan_in;

  // The checks arm at the first reset: before it every register holds an
  // arbitrary value, as in a gate-level run from a random start.
  bit checks_armed;

  initial checks_armed = 1'b0;

  always @(posedge clk_core) begin
    if (!rst_n) begin
      checks_armed <= 1'b1;
    end
  end

  // The first capture read of a transfer is at T = G+1; the word and send
  // register segments are checked in band_ctl and xbar_tx.
  command_to_read : assert property (
    @(posedge clk_core) disable iff (!rst_n || !checks_armed)
    sq_go && sq_done |=> read_send && capture_read && (capture_read_addr == {half, 5'd0})
  ) else $error("first capture read of the transfer is not one edge after sq_go");

  no_write_while_sending : assert property (
    @(posedge clk_core) disable iff (!rst_n || !checks_armed)
    read_send || xo_valid |-> !capture_write
  ) else $error("capture write while the partition is sending");

  no_partner_write_while_sweeping : assert property (
    @(posedge clk_core) disable iff (!rst_n || !checks_armed)
    partner_write |-> !partner_read
  ) else $error("partner write met a sweep read");

endmodule
