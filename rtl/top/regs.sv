// Register file on clk_core and the core side of the register crossing.
// The request flag arrives through a two-flop synchronizer; the held request is
// then copied into core registers, the access is done one cycle later, and the
// acknowledge flag is toggled one cycle after the read data has settled.
// CTRL writes also produce the start, stop and clear strobes of the sequencer.
module regs
  import lpm_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        req_flag,
  input  logic        req_we,
  input  logic [13:0] req_addr,
  input  logic [15:0] req_wdata,
  output logic        ack_flag,
  output logic [31:0] ack_rdata,
  output logic        core_ready,
  output logic        run,
  output logic        single,
  output logic        run_stop,
  output logic        capture_en,
  output logic        window_start_request,
  output logic [15:0] disp_step,
  output logic [3:0]  avg_log2,
  output logic [5:0]  result_shift,
  output logic [15:0] frame_timeout,
  input  logic        ingress_busy,
  input  logic        seq_busy,
  input  logic        readout_busy,
  input  logic        publish_done,
  input  logic        frame_error_set,
  input  logic        band_error_set,
  input  logic [31:0] snap_count,
  input  logic [31:0] err_count,
  input  logic [31:0] last_cycles,
  input  logic [31:0] result_seq,
  output logic [4:0]  grid_index,
  input  logic [31:0] grid_rdata
);

  // word addresses
  localparam logic [13:0] ADDR_ID = 14'h0000;
  localparam logic [13:0] ADDR_CTRL = 14'h0001;
  localparam logic [13:0] ADDR_STATUS = 14'h0002;
  localparam logic [13:0] ADDR_DISP_STEP = 14'h0003;
  localparam logic [13:0] ADDR_AVG_LOG2 = 14'h0004;
  localparam logic [13:0] ADDR_RESULT_SHIFT = 14'h0005;
  localparam logic [13:0] ADDR_SNAP_COUNT = 14'h0006;
  localparam logic [13:0] ADDR_ERR_COUNT = 14'h0007;
  localparam logic [13:0] ADDR_LAST_CYCLES = 14'h0008;
  localparam logic [13:0] ADDR_RESULT_SEQ = 14'h0009;
  localparam logic [13:0] ADDR_FRAME_TIMEOUT = 14'h000A;
  localparam logic [8:0] GRID_BLOCK = 9'd2;

  localparam logic [15:0] FRAME_TIMEOUT_RESET = 16'd2048;
  localparam logic [3:0] AVG_LOG2_MAX = 4'd8;

  logic        req_sync;
  logic        seen_q;
  logic        acc_valid_q;
  logic        acc_done_q;
  logic        acc_we_q;
  logic [13:0] acc_addr_q;
  logic [15:0] acc_wdata_q;
  logic [31:0] rdata_q;
  logic        ack_flag_q;
  logic        alive_q;

  logic        run_q;
  logic        single_q;
  logic        busy_q;
  logic        result_valid_q;
  logic        frame_error_q;
  logic        band_error_q;
  logic        result_overrun_q;
  logic [15:0] disp_step_q;
  logic [3:0]  avg_log2_q;
  logic [5:0]  result_shift_q;
  logic [15:0] frame_timeout_q;

  logic        start;
  logic        write;
  logic        write_ctrl;
  logic        write_status;
  logic        run_start;
  logic        single_start;
  logic        clear;
  logic [31:0] read_value;

  // request flag synchronizer
  lpm_sync u_req_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (req_flag),
    .q     (req_sync)
  );

  assign start = (req_sync != seen_q) && !acc_valid_q && !acc_done_q;

  // access sequence
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      seen_q <= 1'b0;
      acc_valid_q <= 1'b0;
      acc_done_q <= 1'b0;
      ack_flag_q <= 1'b0;
      alive_q <= 1'b0;
    end else begin
      alive_q <= 1'b1;
      acc_valid_q <= start;
      acc_done_q <= acc_valid_q;
      if (start) begin
        seen_q <= req_sync;
      end
      if (acc_done_q) begin
        ack_flag_q <= seen_q;
      end
    end
  end

  // request copy; the held request is stable while the flags differ
  always_ff @(posedge clk) begin
    if (start) begin
      acc_we_q <= req_we;
      acc_addr_q <= req_addr;
      acc_wdata_q <= req_wdata;
    end
  end

  // write strobes
  assign write = acc_valid_q && acc_we_q;
  assign write_ctrl = write && (acc_addr_q == ADDR_CTRL);
  assign write_status = write && (acc_addr_q == ADDR_STATUS);
  assign run_start = write_ctrl && acc_wdata_q[0] && !run_q;
  assign run_stop = write_ctrl && !acc_wdata_q[0] && run_q;
  assign single_start = write_ctrl && acc_wdata_q[1] && !acc_wdata_q[0] && !busy_q;
  assign clear = write_ctrl && acc_wdata_q[2];

  // control
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      run_q <= 1'b0;
      single_q <= 1'b0;
      busy_q <= 1'b0;
    end else begin
      if (write_ctrl) begin
        run_q <= acc_wdata_q[0];
      end
      if (single_start) begin
        single_q <= 1'b1;
      end else if (run_start || publish_done) begin
        single_q <= 1'b0;
      end
      busy_q <= run_q || single_q || ingress_busy || seq_busy || readout_busy;
    end
  end

  // sticky status; a setting event wins over a clearing write. An overrun
  // is a publish over a result that was not cleared by that cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_valid_q <= 1'b0;
      frame_error_q <= 1'b0;
      band_error_q <= 1'b0;
      result_overrun_q <= 1'b0;
    end else begin
      result_valid_q <= (result_valid_q && !(write_status && acc_wdata_q[1])) || publish_done;
      frame_error_q <= (frame_error_q && !(write_status && acc_wdata_q[2])) || frame_error_set;
      band_error_q <= (band_error_q && !(write_status && acc_wdata_q[3])) || band_error_set;
      result_overrun_q <= (result_overrun_q && !(write_status && acc_wdata_q[4]))
                          || (publish_done && result_valid_q && !(write_status && acc_wdata_q[1]));
    end
  end

  // configuration
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      disp_step_q <= 16'd0;
      avg_log2_q <= 4'd0;
      result_shift_q <= 6'd0;
      frame_timeout_q <= FRAME_TIMEOUT_RESET;
    end else if (write) begin
      if (acc_addr_q == ADDR_DISP_STEP) begin
        disp_step_q <= acc_wdata_q[15:0];
      end
      if (acc_addr_q == ADDR_AVG_LOG2) begin
        if (acc_wdata_q[3:0] > AVG_LOG2_MAX) begin
          avg_log2_q <= AVG_LOG2_MAX;
        end else begin
          avg_log2_q <= acc_wdata_q[3:0];
        end
      end
      if (acc_addr_q == ADDR_RESULT_SHIFT) begin
        result_shift_q <= acc_wdata_q[5:0];
      end
      if (acc_addr_q == ADDR_FRAME_TIMEOUT) begin
        frame_timeout_q <= acc_wdata_q[15:0];
      end
    end
  end

  // read multiplexer
  assign grid_index = acc_addr_q[4:0];

  always_comb begin
    read_value = 32'd0;
    if (acc_addr_q[13:5] == GRID_BLOCK) begin
      read_value = grid_rdata;
    end else begin
      unique case (acc_addr_q)
        ADDR_ID: read_value = LPM_ID;
        ADDR_CTRL: read_value = {30'd0, single_q, run_q};
        ADDR_STATUS: read_value = {27'd0, result_overrun_q, band_error_q, frame_error_q, result_valid_q, busy_q};
        ADDR_DISP_STEP: read_value = {16'd0, disp_step_q};
        ADDR_AVG_LOG2: read_value = {28'd0, avg_log2_q};
        ADDR_RESULT_SHIFT: read_value = {26'd0, result_shift_q};
        ADDR_SNAP_COUNT: read_value = snap_count;
        ADDR_ERR_COUNT: read_value = err_count;
        ADDR_LAST_CYCLES: read_value = last_cycles;
        ADDR_RESULT_SEQ: read_value = result_seq;
        ADDR_FRAME_TIMEOUT: read_value = {16'd0, frame_timeout_q};
        default: read_value = 32'd0;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (acc_valid_q) begin
      rdata_q <= acc_we_q ? 32'd0 : read_value;
    end
  end

  assign ack_flag = ack_flag_q;
  assign ack_rdata = rdata_q;
  assign core_ready = alive_q;
  assign run = run_q;
  assign single = single_q;
  assign capture_en = (run_q && !run_stop) || single_q;
  assign window_start_request = run_start || single_start || clear;
  assign disp_step = disp_step_q;
  assign avg_log2 = avg_log2_q;
  assign result_shift = result_shift_q;
  assign frame_timeout = frame_timeout_q;

  // The checks arm at the first reset: before it every register holds an
  // arbitrary value, as in a gate-level run from a random start.
  bit checks_armed;

  initial checks_armed = 1'b0;

  always @(posedge clk) begin
    if (rst_n !== 1'b1) begin
      checks_armed <= 1'b1;
    end
  end

  a_one_access: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_armed)
    acc_valid_q |=> !acc_valid_q);

endmodule
