`timescale 1ns/1fs

// Four-state reset check of lpm_top. Every register and memory starts
// unknown, and rst_n is held low from the start for its minimum length with
// both clocks running, then released. From the second half of the reset on,
// with every input idle, ig_ready, snap_req and reg_ack must be 0 or 1 at
// every falling edge of either clock, and so must reg_rdata while reg_ack is
// low. clk_core's period comes from +period_ns, which mk/verify.mk reads from
// design.json; without it the bench fails.
module xprop_top_tb;

  localparam real MGMT_PERIOD_NS = 5.0;
  localparam real MGMT_PHASE_NS = 1.37;
  localparam real RESET_NS = 40.0;
  // By half the minimum length the reset has passed the core's synchronizer
  // and pipeline (four edges) and the clk_mgmt registers (one edge).
  localparam real CHECK_FROM_NS = 20.0;
  // The check outlasts FRAME_TIMEOUT's reset value (2048 cycles), at which
  // the ingress leaves the drain that follows reset and ig_ready falls.
  localparam int CHECK_CORE_CYCLES = 2600;
  localparam int REPORT_LIMIT = 10;

  logic clk_core = 1'b0;
  logic clk_mgmt = 1'b0;
  logic rst_n = 1'b0;
  logic checking = 1'b0;
  logic ig_ready;
  logic snap_req;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic [8:0] scan_out;
  int reset_samples = 0;
  int reset_errors = 0;
  int samples = 0;
  int errors = 0;
  int ready_rises = 0;
  int ready_falls = 0;
  real core_period_ns = 0.0;

  initial begin : core_clock
    if (!$value$plusargs("period_ns=%f", core_period_ns) || core_period_ns <= 0.0) begin
      $error("BENCH FAIL: no clk_core period (+period_ns)");
      $finish;
    end
    $display("clk_core period %0.6f ns", core_period_ns);
    forever begin
      #(core_period_ns / 2.0);
      clk_core = ~clk_core;
    end
  end

  initial begin : mgmt_clock
    #(MGMT_PHASE_NS);
    forever begin
      #(MGMT_PERIOD_NS / 2.0);
      clk_mgmt = ~clk_mgmt;
    end
  end

  // every input idle
  lpm_top u_top (
    .clk_core  (clk_core),
    .clk_mgmt  (clk_mgmt),
    .rst_n     (rst_n),
    .ig_valid  (1'b0),
    .ig_sof    (1'b0),
    .ig_data   (256'd0),
    .ig_ready  (ig_ready),
    .snap_req  (snap_req),
    .reg_req   (1'b0),
    .reg_we    (1'b0),
    .reg_addr  (16'd0),
    .reg_wdata (32'd0),
    .reg_ack   (reg_ack),
    .reg_rdata (reg_rdata),
    .scan_en   (1'b0),
    .scan_in   (9'd0),
    .scan_out  (scan_out)
  );

  function automatic void check_outputs(string clock_name);
    string unknown;
    unknown = "";
    if ($isunknown(ig_ready)) begin
      unknown = {unknown, " ig_ready"};
    end
    if ($isunknown(snap_req)) begin
      unknown = {unknown, " snap_req"};
    end
    if ($isunknown(reg_ack)) begin
      unknown = {unknown, " reg_ack"};
    end
    if (reg_ack === 1'b0 && $isunknown(reg_rdata)) begin
      unknown = {unknown, $sformatf(" reg_rdata=%h", reg_rdata)};
    end
    if (rst_n === 1'b0) begin
      reset_samples++;
    end else begin
      samples++;
    end
    if (unknown != "") begin
      if (reset_errors + errors < REPORT_LIMIT) begin
        $display("%0.3f ns, falling %s: unknown:%s", $realtime, clock_name, unknown);
      end
      if (rst_n === 1'b0) begin
        reset_errors++;
      end else begin
        errors++;
      end
    end
  endfunction

  always @(negedge clk_core) begin
    if (checking) begin
      check_outputs("clk_core");
    end
  end

  always @(negedge clk_mgmt) begin
    if (checking) begin
      check_outputs("clk_mgmt");
    end
  end

  // ig_ready's changes, as a sign that the drain after reset ran its course
  always @(posedge ig_ready) begin
    if (checking) begin
      ready_rises++;
    end
  end

  always @(negedge ig_ready) begin
    if (checking) begin
      ready_falls++;
    end
  end

  initial begin : sequence_run
    #(CHECK_FROM_NS);
    checking = 1'b1;
    #(RESET_NS - CHECK_FROM_NS);
    rst_n = 1'b1;
    repeat (CHECK_CORE_CYCLES) @(posedge clk_core);
    $display("%0d samples in reset, %0d with an unknown output", reset_samples, reset_errors);
    $display("%0d samples after the release, %0d with an unknown output; ig_ready rose %0d and fell %0d times",
             samples, errors, ready_rises, ready_falls);
    if (reset_errors + errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $error("BENCH FAIL: %0d samples with an unknown output", reset_errors + errors);
    end
    $finish;
  end

endmodule
