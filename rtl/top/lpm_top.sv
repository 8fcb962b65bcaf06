// Longitudinal power monitor, top level.
// The spine units broadcast each frame to the eight partitions, rotate their
// bands through the crossbar, sequence the rounds and read out, fold and map
// the correlations; the register port runs on clk_mgmt.
module lpm_top (
  input  logic         clk_core,
  input  logic         clk_mgmt,
  input  logic         rst_n,
  input  logic         ig_valid,
  input  logic         ig_sof,
  input  logic [255:0] ig_data,
  output logic         ig_ready,
  output logic         snap_req,
  input  logic         reg_req,
  input  logic         reg_we,
  input  logic [15:0]  reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,
  input  logic         scan_en,
  input  logic [8:0]   scan_in,
  output logic [8:0]   scan_out
);

  // resets
  logic        mgmt_rst_n;
  logic        core_assert_n;
  logic        ingress_rst_n;
  logic        bcast_rst_n;
  logic        xbar_rst_n;
  logic        seq_rst_n;
  logic        readout_rst_n;
  logic        regs_rst_n;
  logic [7:0]  band_rst_n;

  // ingress to broadcast and sequencer
  logic         e0_valid;
  logic [7:0]   e0_beat;
  logic         e0_half;
  logic [255:0] e0_data;
  logic         bind_event;
  logic         done_event;
  logic         abort_event;
  logic         event_half;
  logic         frame_owed;
  logic         ingress_idle;
  logic         frame_request;
  logic         fill_half;
  logic         blackout;
  logic         frame_error;
  logic [31:0]  err_count;

  // partition ports
  logic [7:0]        bc_valid;
  logic [3:0][5:0]   bc_addr;
  logic [3:0][255:0] bc_data;
  logic [7:0]        xo_valid;
  logic [7:0][31:0]  xo_data;
  logic [7:0]        xi_valid;
  logic [7:0][31:0]  xi_data;
  logic [7:0]        sq_go;
  logic [7:0][2:0]   sq_round;
  logic [7:0]        sq_half;
  logic [7:0]        sq_done;
  logic [7:0]        sq_err;
  logic [7:0]        ro_en;
  logic [7:0]        ro_addr;
  logic [7:0]        ro_valid;
  logic [7:0][63:0]  ro_data;
  logic [7:0]        band_scan_out;

  // sequencer, readout and registers
  logic        ro_start;
  logic [2:0]  ro_round;
  logic        ro_member;
  logic        ro_first;
  logic        ro_last;
  logic        window_start;
  logic        ro_idle;
  logic        snap_done;
  logic        publish_done;
  logic [31:0] result_seq;
  logic [4:0]  grid_index;
  logic [31:0] grid_rdata;
  logic        band_error_set;
  logic        seq_busy;
  logic [31:0] snap_count;
  logic [31:0] last_cycles;
  logic        run;
  logic        single;
  logic        run_stop;
  logic        capture_en;
  logic        window_start_request;
  logic [15:0] disp_step;
  logic [3:0]  avg_log2;
  logic [5:0]  result_shift;
  logic [15:0] frame_timeout;

  // register crossing
  logic        req_flag;
  logic        req_we;
  logic [13:0] req_addr;
  logic [15:0] req_wdata;
  logic        ack_flag;
  logic [31:0] ack_rdata;
  logic        core_ready;

  rst_sync u_rst_sync (
    .clk_core      (clk_core),
    .clk_mgmt      (clk_mgmt),
    .rst_n         (rst_n),
    .mgmt_rst_n    (mgmt_rst_n),
    .core_assert_n (core_assert_n),
    .ingress_rst_n (ingress_rst_n),
    .bcast_rst_n   (bcast_rst_n),
    .xbar_rst_n    (xbar_rst_n),
    .seq_rst_n     (seq_rst_n),
    .readout_rst_n (readout_rst_n),
    .regs_rst_n    (regs_rst_n),
    .band_rst_n    (band_rst_n)
  );

  ingress u_ingress (
    .clk           (clk_core),
    .rst_n         (ingress_rst_n),
    .assert_rst_n  (core_assert_n),
    .ig_valid      (ig_valid),
    .ig_sof        (ig_sof),
    .ig_data       (ig_data),
    .ig_ready      (ig_ready),
    .snap_req      (snap_req),
    .frame_request (frame_request),
    .capture_en    (capture_en),
    .blackout      (blackout),
    .fill_half     (fill_half),
    .frame_timeout (frame_timeout),
    .e0_valid      (e0_valid),
    .e0_beat       (e0_beat),
    .e0_half       (e0_half),
    .e0_data       (e0_data),
    .bind_event    (bind_event),
    .done_event    (done_event),
    .abort_event   (abort_event),
    .event_half    (event_half),
    .frame_owed    (frame_owed),
    .ingress_idle  (ingress_idle),
    .frame_error   (frame_error),
    .err_count     (err_count)
  );

  bcast u_bcast (
    .clk      (clk_core),
    .rst_n    (bcast_rst_n),
    .scan_en  (scan_en),
    .e0_valid (e0_valid),
    .e0_beat  (e0_beat),
    .e0_half  (e0_half),
    .e0_data  (e0_data),
    .bc_valid (bc_valid),
    .bc_addr  (bc_addr),
    .bc_data  (bc_data)
  );

  xbar u_xbar (
    .clk       (clk_core),
    .rst_n     (xbar_rst_n),
    .xo_valid  (xo_valid),
    .xo_data   (xo_data),
    .cmd_go    (sq_go),
    .cmd_round (sq_round),
    .xi_valid  (xi_valid),
    .xi_data   (xi_data)
  );

  seq u_seq (
    .clk                  (clk_core),
    .rst_n                (seq_rst_n),
    .bind_event           (bind_event),
    .done_event           (done_event),
    .abort_event          (abort_event),
    .event_half           (event_half),
    .frame_owed           (frame_owed),
    .ingress_idle         (ingress_idle),
    .frame_request        (frame_request),
    .fill_half            (fill_half),
    .blackout             (blackout),
    .run                  (run),
    .single               (single),
    .run_stop             (run_stop),
    .window_start_request (window_start_request),
    .avg_log2             (avg_log2),
    .ro_idle              (ro_idle),
    .snap_done            (snap_done),
    .publish_done         (publish_done),
    .ro_start             (ro_start),
    .ro_round             (ro_round),
    .ro_member            (ro_member),
    .ro_first             (ro_first),
    .ro_last              (ro_last),
    .window_start         (window_start),
    .sq_done              (sq_done),
    .sq_err               (sq_err),
    .sq_go                (sq_go),
    .sq_round             (sq_round),
    .sq_half              (sq_half),
    .band_error_set       (band_error_set),
    .seq_busy             (seq_busy),
    .snap_count           (snap_count),
    .last_cycles          (last_cycles)
  );

  readout u_readout (
    .clk          (clk_core),
    .rst_n        (readout_rst_n),
    .scan_en      (scan_en),
    .ro_start     (ro_start),
    .ro_round     (ro_round),
    .ro_member    (ro_member),
    .ro_first     (ro_first),
    .ro_last      (ro_last),
    .window_start (window_start),
    .disp_step    (disp_step),
    .result_shift (result_shift),
    .ro_en        (ro_en),
    .ro_addr      (ro_addr),
    .ro_valid     (ro_valid),
    .ro_data      (ro_data),
    .ro_idle      (ro_idle),
    .snap_done    (snap_done),
    .publish_done (publish_done),
    .result_seq   (result_seq),
    .grid_index   (grid_index),
    .grid_rdata   (grid_rdata)
  );

  regs u_regs (
    .clk                  (clk_core),
    .rst_n                (regs_rst_n),
    .req_flag             (req_flag),
    .req_we               (req_we),
    .req_addr             (req_addr),
    .req_wdata            (req_wdata),
    .ack_flag             (ack_flag),
    .ack_rdata            (ack_rdata),
    .core_ready           (core_ready),
    .run                  (run),
    .single               (single),
    .run_stop             (run_stop),
    .capture_en           (capture_en),
    .window_start_request (window_start_request),
    .disp_step            (disp_step),
    .avg_log2             (avg_log2),
    .result_shift         (result_shift),
    .frame_timeout        (frame_timeout),
    .ingress_busy         (!ingress_idle),
    .seq_busy             (seq_busy),
    .readout_busy         (!ro_idle),
    .publish_done         (publish_done),
    .frame_error_set      (frame_error),
    .band_error_set       (band_error_set),
    .snap_count           (snap_count),
    .err_count            (err_count),
    .last_cycles          (last_cycles),
    .result_seq           (result_seq),
    .grid_index           (grid_index),
    .grid_rdata           (grid_rdata)
  );

  mgmt_if u_mgmt_if (
    .clk        (clk_mgmt),
    .rst_n      (mgmt_rst_n),
    .reg_req    (reg_req),
    .reg_we     (reg_we),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .req_flag   (req_flag),
    .req_we     (req_we),
    .req_addr   (req_addr),
    .req_wdata  (req_wdata),
    .ack_flag   (ack_flag),
    .ack_rdata  (ack_rdata),
    .core_ready (core_ready)
  );

  // partitions; tap p mod 4 serves partitions p and p + 4
  lpm_band u_band0 (
    .clk_core (clk_core),
    .rst_n    (band_rst_n[0]),
    .bc_valid (bc_valid[0]),
    .bc_addr  (bc_addr[0]),
    .bc_data  (bc_data[0]),
    .xo_valid (xo_valid[0]),
    .xo_data  (xo_data[0]),
    .xi_valid (xi_valid[0]),
    .xi_data  (xi_data[0]),
    .sq_go    (sq_go[0]),
    .sq_round (sq_round[0]),
    .sq_half  (sq_half[0]),
    .sq_done  (sq_done[0]),
    .sq_err   (sq_err[0]),
    .ro_en    (ro_en[0]),
    .ro_addr  (ro_addr),
    .ro_valid (ro_valid[0]),
    .ro_data  (ro_data[0]),
    .scan_en  (scan_en),
    .scan_in  (scan_in[0]),
    .scan_out (band_scan_out[0])
  );

  lpm_band u_band1 (
    .clk_core (clk_core),
    .rst_n    (band_rst_n[1]),
    .bc_valid (bc_valid[1]),
    .bc_addr  (bc_addr[1]),
    .bc_data  (bc_data[1]),
    .xo_valid (xo_valid[1]),
    .xo_data  (xo_data[1]),
    .xi_valid (xi_valid[1]),
    .xi_data  (xi_data[1]),
    .sq_go    (sq_go[1]),
    .sq_round (sq_round[1]),
    .sq_half  (sq_half[1]),
    .sq_done  (sq_done[1]),
    .sq_err   (sq_err[1]),
    .ro_en    (ro_en[1]),
    .ro_addr  (ro_addr),
    .ro_valid (ro_valid[1]),
    .ro_data  (ro_data[1]),
    .scan_en  (scan_en),
    .scan_in  (scan_in[1]),
    .scan_out (band_scan_out[1])
  );

  lpm_band u_band2 (
    .clk_core (clk_core),
    .rst_n    (band_rst_n[2]),
    .bc_valid (bc_valid[2]),
    .bc_addr  (bc_addr[2]),
    .bc_data  (bc_data[2]),
    .xo_valid (xo_valid[2]),
    .xo_data  (xo_data[2]),
    .xi_valid (xi_valid[2]),
    .xi_data  (xi_data[2]),
    .sq_go    (sq_go[2]),
    .sq_round (sq_round[2]),
    .sq_half  (sq_half[2]),
    .sq_done  (sq_done[2]),
    .sq_err   (sq_err[2]),
    .ro_en    (ro_en[2]),
    .ro_addr  (ro_addr),
    .ro_valid (ro_valid[2]),
    .ro_data  (ro_data[2]),
    .scan_en  (scan_en),
    .scan_in  (scan_in[2]),
    .scan_out (band_scan_out[2])
  );

  lpm_band u_band3 (
    .clk_core (clk_core),
    .rst_n    (band_rst_n[3]),
    .bc_valid (bc_valid[3]),
    .bc_addr  (bc_addr[3]),
    .bc_data  (bc_data[3]),
    .xo_valid (xo_valid[3]),
    .xo_data  (xo_data[3]),
    .xi_valid (xi_valid[3]),
    .xi_data  (xi_data[3]),
    .sq_go    (sq_go[3]),
    .sq_round (sq_round[3]),
    .sq_half  (sq_half[3]),
    .sq_done  (sq_done[3]),
    .sq_err   (sq_err[3]),
    .ro_en    (ro_en[3]),
    .ro_addr  (ro_addr),
    .ro_valid (ro_valid[3]),
    .ro_data  (ro_data[3]),
    .scan_en  (scan_en),
    .scan_in  (scan_in[3]),
    .scan_out (band_scan_out[3])
  );

  lpm_band u_band4 (
    .clk_core (clk_core),
    .rst_n    (band_rst_n[4]),
    .bc_valid (bc_valid[4]),
    .bc_addr  (bc_addr[0]),
    .bc_data  (bc_data[0]),
    .xo_valid (xo_valid[4]),
    .xo_data  (xo_data[4]),
    .xi_valid (xi_valid[4]),
    .xi_data  (xi_data[4]),
    .sq_go    (sq_go[4]),
    .sq_round (sq_round[4]),
    .sq_half  (sq_half[4]),
    .sq_done  (sq_done[4]),
    .sq_err   (sq_err[4]),
    .ro_en    (ro_en[4]),
    .ro_addr  (ro_addr),
    .ro_valid (ro_valid[4]),
    .ro_data  (ro_data[4]),
    .scan_en  (scan_en),
    .scan_in  (scan_in[4]),
    .scan_out (band_scan_out[4])
  );

  lpm_band u_band5 (
    .clk_core (clk_core),
    .rst_n    (band_rst_n[5]),
    .bc_valid (bc_valid[5]),
    .bc_addr  (bc_addr[1]),
    .bc_data  (bc_data[1]),
    .xo_valid (xo_valid[5]),
    .xo_data  (xo_data[5]),
    .xi_valid (xi_valid[5]),
    .xi_data  (xi_data[5]),
    .sq_go    (sq_go[5]),
    .sq_round (sq_round[5]),
    .sq_half  (sq_half[5]),
    .sq_done  (sq_done[5]),
    .sq_err   (sq_err[5]),
    .ro_en    (ro_en[5]),
    .ro_addr  (ro_addr),
    .ro_valid (ro_valid[5]),
    .ro_data  (ro_data[5]),
    .scan_en  (scan_en),
    .scan_in  (scan_in[5]),
    .scan_out (band_scan_out[5])
  );

  lpm_band u_band6 (
    .clk_core (clk_core),
    .rst_n    (band_rst_n[6]),
    .bc_valid (bc_valid[6]),
    .bc_addr  (bc_addr[2]),
    .bc_data  (bc_data[2]),
    .xo_valid (xo_valid[6]),
    .xo_data  (xo_data[6]),
    .xi_valid (xi_valid[6]),
    .xi_data  (xi_data[6]),
    .sq_go    (sq_go[6]),
    .sq_round (sq_round[6]),
    .sq_half  (sq_half[6]),
    .sq_done  (sq_done[6]),
    .sq_err   (sq_err[6]),
    .ro_en    (ro_en[6]),
    .ro_addr  (ro_addr),
    .ro_valid (ro_valid[6]),
    .ro_data  (ro_data[6]),
    .scan_en  (scan_en),
    .scan_in  (scan_in[6]),
    .scan_out (band_scan_out[6])
  );

  lpm_band u_band7 (
    .clk_core (clk_core),
    .rst_n    (band_rst_n[7]),
    .bc_valid (bc_valid[7]),
    .bc_addr  (bc_addr[3]),
    .bc_data  (bc_data[3]),
    .xo_valid (xo_valid[7]),
    .xo_data  (xo_data[7]),
    .xi_valid (xi_valid[7]),
    .xi_data  (xi_data[7]),
    .sq_go    (sq_go[7]),
    .sq_round (sq_round[7]),
    .sq_half  (sq_half[7]),
    .sq_done  (sq_done[7]),
    .sq_err   (sq_err[7]),
    .ro_en    (ro_en[7]),
    .ro_addr  (ro_addr),
    .ro_valid (ro_valid[7]),
    .ro_data  (ro_data[7]),
    .scan_en  (scan_en),
    .scan_in  (scan_in[7]),
    .scan_out (band_scan_out[7])
  );

  // The chains are stitched in layout; chain 8 holds the clk_mgmt flops.
  logic unused_scan_in;

  assign unused_scan_in = scan_in[8];
  assign scan_out = {1'b0, band_scan_out};

  // The checks arm at the first reset: before it every register holds an
  // arbitrary value, as in a gate-level run from a random start.
  bit checks_armed;

  initial checks_armed = 1'b0;

  always @(posedge clk_core) begin
    if (xbar_rst_n !== 1'b1) begin
      checks_armed <= 1'b1;
    end
  end

  // latency checks at the partition ports
  for (genvar p = 0; p < 8; p++) begin : g_check
    // crossbar: one edge from the source's send register to the rotator register
    a_xbar_send: assert property (@(posedge clk_core) disable iff (xbar_rst_n !== 1'b1 || !checks_armed)
      xo_valid[3'(p + sq_round[p])] |=> xi_valid[p] && (xi_data[p] == $past(xo_data[3'(p + sq_round[p])])));

    a_xbar_only: assert property (@(posedge clk_core) disable iff (xbar_rst_n !== 1'b1 || !checks_armed)
      xi_valid[p] |-> $past(xo_valid[3'(p + sq_round[p])]));

    // Blackout: a strobe in cycle x is the partition's write strobe in cycle
    // x+1, which must miss the transfer's read strobes from cycle G and the
    // send register's cycles up to the last xo_valid.
    a_blackout_go: assert property (@(posedge clk_core) disable iff (bcast_rst_n !== 1'b1 || !checks_armed)
      bc_valid[p] |-> !sq_go[p] && !$past(sq_go[p]) && !$past(sq_go[p], 2));

    a_blackout_send: assert property (@(posedge clk_core) disable iff (bcast_rst_n !== 1'b1 || !checks_armed)
      $past(bc_valid[p]) |-> !xo_valid[p]);
  end

endmodule
