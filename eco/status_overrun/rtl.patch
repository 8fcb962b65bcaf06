diff --git a/design.json b/design.json
index 091ca95..65f329a 100644
--- a/design.json
+++ b/design.json
@@ -70,7 +70,8 @@
       "+test=clear",
       "+test=stop",
       "+test=reset",
-      "+test=first_access"
+      "+test=first_access",
+      "+test=overrun"
     ]
   },
   "spec": "doc/spec.rst",
diff --git a/rtl/common/lpm_pkg.sv b/rtl/common/lpm_pkg.sv
index b844117..526bd05 100644
--- a/rtl/common/lpm_pkg.sv
+++ b/rtl/common/lpm_pkg.sv
@@ -16,6 +16,7 @@ package lpm_pkg;
   localparam int unsigned GRID_ACC_W = 64;
   localparam int unsigned TRIG_W = 12;
 
-  localparam logic [31:0] LPM_ID = 32'h4C50_4D01;
+  // identifier; the low byte is the revision of the register map
+  localparam logic [31:0] LPM_ID = 32'h4C50_4D02;
 
 endpackage
diff --git a/rtl/top/regs.sv b/rtl/top/regs.sv
index 0ef83ec..31c7740 100644
--- a/rtl/top/regs.sv
+++ b/rtl/top/regs.sv
@@ -72,6 +72,7 @@ module regs
   logic        result_valid_q;
   logic        frame_error_q;
   logic        band_error_q;
+  logic        result_overrun_q;
   logic [15:0] disp_step_q;
   logic [3:0]  avg_log2_q;
   logic [5:0]  result_shift_q;
@@ -154,16 +155,20 @@ module regs
     end
   end
 
-  // sticky status; a setting event wins over a clearing write
+  // sticky status; a setting event wins over a clearing write. An overrun
+  // is a publish over a result that was not cleared by that cycle.
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       result_valid_q <= 1'b0;
       frame_error_q <= 1'b0;
       band_error_q <= 1'b0;
+      result_overrun_q <= 1'b0;
     end else begin
       result_valid_q <= (result_valid_q && !(write_status && acc_wdata_q[1])) || publish_done;
       frame_error_q <= (frame_error_q && !(write_status && acc_wdata_q[2])) || frame_error_set;
       band_error_q <= (band_error_q && !(write_status && acc_wdata_q[3])) || band_error_set;
+      result_overrun_q <= (result_overrun_q && !(write_status && acc_wdata_q[4]))
+                          || (publish_done && result_valid_q && !(write_status && acc_wdata_q[1]));
     end
   end
 
@@ -205,7 +210,7 @@ module regs
       unique case (acc_addr_q)
         ADDR_ID: read_value = LPM_ID;
         ADDR_CTRL: read_value = {30'd0, single_q, run_q};
-        ADDR_STATUS: read_value = {28'd0, band_error_q, frame_error_q, result_valid_q, busy_q};
+        ADDR_STATUS: read_value = {27'd0, result_overrun_q, band_error_q, frame_error_q, result_valid_q, busy_q};
         ADDR_DISP_STEP: read_value = {16'd0, disp_step_q};
         ADDR_AVG_LOG2: read_value = {28'd0, avg_log2_q};
         ADDR_RESULT_SHIFT: read_value = {26'd0, result_shift_q};
diff --git a/tb/lpm_top_tb.sv b/tb/lpm_top_tb.sv
index cfbaa29..71e5595 100644
--- a/tb/lpm_top_tb.sv
+++ b/tb/lpm_top_tb.sv
@@ -22,7 +22,7 @@ module lpm_top_tb;
   localparam logic [15:0] ADDR_FRAME_TIMEOUT = 16'h0028;
   localparam logic [15:0] ADDR_GRID = 16'h0100;
 
-  localparam logic [31:0] ID_VALUE = 32'h4C50_4D01;
+  localparam logic [31:0] ID_VALUE = 32'h4C50_4D02;
   localparam logic [31:0] CTRL_RUN = 32'h1;
   localparam logic [31:0] CTRL_SINGLE = 32'h2;
   localparam logic [31:0] CTRL_CLEAR = 32'h4;
@@ -30,6 +30,7 @@ module lpm_top_tb;
   localparam logic [31:0] STATUS_RESULT_VALID = 32'h2;
   localparam logic [31:0] STATUS_FRAME_ERROR = 32'h4;
   localparam logic [31:0] STATUS_BAND_ERROR = 32'h8;
+  localparam logic [31:0] STATUS_RESULT_OVERRUN = 32'h10;
   localparam logic [31:0] FRAME_TIMEOUT_RESET = 32'd2048;
 
   // frames
@@ -45,7 +46,8 @@ module lpm_top_tb;
   // timing
 
   localparam real MGMT_PERIOD_NS = 5.0;
-  localparam real MGMT_PHASE_NS = 1.37;
+  localparam longint MGMT_PHASE_PS = 1370;
+  localparam longint MGMT_HALF_PS = 2500;
   localparam real RESET_MIN_NS = 40.0;
   localparam int RESET_SETTLE_CORE = 8;
   localparam int RESET_SETTLE_MGMT = 2;
@@ -64,7 +66,10 @@ module lpm_top_tb;
 
   // clocks
 
+  // Half periods are whole ps, so that the bench can tell the time of any
+  // edge (a write's planned core cycle needs it).
   real core_period_ns = 0.853333;
+  longint core_half_ps = 427;
   logic clk_core = 1'b0;
   logic clk_mgmt = 1'b0;
   logic rst_n = 1'b0;
@@ -74,16 +79,17 @@ module lpm_top_tb;
     if (!$value$plusargs("period_ns=%f", core_period_ns)) begin
       core_period_ns = 0.853333;
     end
+    core_half_ps = longint'(core_period_ns * 500.0);
     forever begin
-      #(core_period_ns / 2.0);
+      #(core_half_ps / 1000.0);
       clk_core = ~clk_core;
     end
   end
 
   initial begin : mgmt_clock
-    #(MGMT_PHASE_NS);
+    #(MGMT_PHASE_PS / 1000.0);
     forever begin
-      #(MGMT_PERIOD_NS / 2.0);
+      #(MGMT_HALF_PS / 1000.0);
       clk_mgmt = ~clk_mgmt;
     end
   end
@@ -354,6 +360,9 @@ module lpm_top_tb;
   logic port_reset_in_access = 1'b0;
   int port_acks = 0;
 
+  // the first clk_core edge after the clk_mgmt edge that took the last request
+  longint req_core_edge = -1;
+
   always @(posedge clk_mgmt) begin : port_check
     if (!rst_n) begin
       mgmt_edges_in_reset++;
@@ -366,6 +375,7 @@ module lpm_top_tb;
     end
     if (reg_req && !port_req_before) begin
       port_we_held = reg_we;
+      req_core_edge = cycle + 1;
     end
     if (judge_mgmt) begin
       if ($isunknown(reg_ack) || $isunknown(reg_rdata)) begin
@@ -416,6 +426,8 @@ module lpm_top_tb;
   int plan_frame [PLANNED];
   int plan_gap [PLANNED];
   logic plan_good [PLANNED];
+  longint plan_take [PLANNED];
+  logic frames_held = 1'b0;
   int default_delay = 3;
   int stall_cycles = 1000;
   logic full_scale_frames = 1'b0;
@@ -447,6 +459,11 @@ module lpm_top_tb;
     return r < PLANNED ? plan_good[r] : 1'b1;
   endfunction
 
+  // with frames_held a frame waits for its planned first take
+  function automatic logic send_due(input int r);
+    return !frames_held || (r < PLANNED && plan_take[r] >= 0 && cycle + 1 >= plan_take[r]);
+  endfunction
+
   task automatic clear_plans();
     for (int r = 0; r < PLANNED; r++) begin
       plan_kind[r] = SEND_FRAME;
@@ -454,6 +471,7 @@ module lpm_top_tb;
       plan_frame[r] = -1;
       plan_gap[r] = 0;
       plan_good[r] = 1'b1;
+      plan_take[r] = -1;
       job_first_take[r] = -1;
       job_bad_take[r] = -1;
       job_last_take[r] = -1;
@@ -598,13 +616,13 @@ module lpm_top_tb;
       default: ;
     endcase
     if (dsp_state == DSP_DELAY) begin
-      if (dsp_count == 0) begin
+      if (dsp_count == 0 && send_due(dsp_req)) begin
         dsp_state = DSP_SEND;
         dsp_segment = 0;
         dsp_beat = 0;
         dsp_gap = 0;
         dsp_frame = frame_of(dsp_req);
-      end else begin
+      end else if (dsp_count > 0) begin
         dsp_count--;
       end
     end
@@ -989,8 +1007,11 @@ module lpm_top_tb;
     $display("FIGURE snapshot_cycles %0d", interval);
     check_read(ADDR_SNAP_COUNT, 32'd3, "SNAP_COUNT after three snapshots");
     check_read(ADDR_ERR_COUNT, 32'd0, "ERR_COUNT in the workload");
-    check_read(ADDR_STATUS, STATUS_BUSY | STATUS_RESULT_VALID, "STATUS in the workload");
-    write_check(ADDR_STATUS, STATUS_RESULT_VALID, STATUS_BUSY, "STATUS after clearing result_valid");
+    // three publishes with result_valid never cleared: the later two overran
+    check_read(ADDR_STATUS, STATUS_BUSY | STATUS_RESULT_VALID | STATUS_RESULT_OVERRUN, "STATUS in the workload");
+    write_check(ADDR_STATUS, STATUS_RESULT_VALID, STATUS_BUSY | STATUS_RESULT_OVERRUN,
+                "STATUS after clearing result_valid");
+    write_check(ADDR_STATUS, STATUS_RESULT_OVERRUN, STATUS_BUSY, "STATUS after clearing result_overrun");
     reg_write(ADDR_CTRL, 32'd0);
   endtask
 
@@ -1467,6 +1488,173 @@ module lpm_top_tb;
     check_read(ADDR_CTRL, 32'd0, "CTRL after the resets");
   endtask
 
+  // STATUS.result_overrun and the same-cycle rules of STATUS (Cessnock-LPM
+  // specification, Status bits). Each trial holds frame r until a planned
+  // cycle and does one STATUS write at a planned offset from that frame's
+  // first take. With nothing else computing the publish follows the frame
+  // at a fixed distance, so an offset one larger puts the write exactly one
+  // core cycle later against the publish. The offset counts to the first
+  // clk_core edge after the clk_mgmt edge that takes the write's request.
+
+  // The walk finds the step from any start offset within its trials; it
+  // starts where it found the step on this RTL, so that it takes two.
+  localparam int OVERRUN_START_OFFSET = 36380;
+  localparam int OVERRUN_TRIALS_MAX = 8;
+  localparam int OVERRUN_LEAD = 200;
+  localparam int OVERRUN_PUBLISH_WAIT = 60000;
+
+  // the first clk_core rising edge after clk_mgmt rising edge n (both
+  // counted from 1, as cycle and mgmt_edge count them); -1 where they meet
+  function automatic longint core_edge_after(input longint n);
+    longint t;
+    t = MGMT_PHASE_PS + (2 * n - 1) * MGMT_HALF_PS + core_half_ps;
+    if (t % (2 * core_half_ps) == 0) begin
+      return -1;
+    end
+    return t / (2 * core_half_ps) + 1;
+  endfunction
+
+  // frame r at a planned first take, one STATUS write of data at offset
+  // from it; returns STATUS read after publish r
+  task automatic overrun_trial(input int r, input int offset, input logic [31:0] data, output logic [31:0] status);
+    longint n;
+    longint core_edge;
+    longint take;
+    longint seen;
+    wait_requests(r + 1, SNAPSHOT_WAIT, "request of a trial frame");
+    n = mgmt_edge + longint'(offset + OVERRUN_LEAD) * core_half_ps / MGMT_HALF_PS - 2;
+    core_edge = core_edge_after(n);
+    while (core_edge < 0 || core_edge - offset < cycle + OVERRUN_LEAD) begin
+      n++;
+      core_edge = core_edge_after(n);
+    end
+    take = core_edge - offset;
+    plan_take[r] = take;
+
+    // the request rises at the clk_mgmt falling edge before edge n
+    while (mgmt_edge < n - 2) @(negedge clk_mgmt);
+    reg_write(ADDR_STATUS, data);
+    if (raise_edge != n - 1 || req_core_edge != core_edge) begin
+      fail($sformatf("bench: trial write taken before clk_core edge %0d, planned %0d", req_core_edge, core_edge));
+    end
+    if (job_first_take[r] != take) begin
+      fail($sformatf("bench: trial frame %0d taken at %0d, planned %0d", r, job_first_take[r], take));
+    end
+    wait_published(r + 1, OVERRUN_PUBLISH_WAIT, "publish of a trial frame", seen);
+    reg_read(ADDR_STATUS, status);
+  endtask
+
+  // W1C of result_valid near publishes, one core cycle apart, until a
+  // write at offset step leaves (result_valid 1, result_overrun 0) and one
+  // at step + 1 leaves (0, 1), each from result_valid set: the write at
+  // step was then done in the publish cycle. Ends with the trial at step + 1.
+  // step is -1 where the series failed.
+  task automatic overrun_valid_series(inout int r, output int step);
+    bit known [int];
+    bit late [int];
+    bit full [int];
+    logic [31:0] status;
+    logic valid_before;
+    logic valid;
+    logic overrun;
+    int offset;
+    bit done;
+    offset = OVERRUN_START_OFFSET;
+    valid_before = 1'b1;
+    overrun = 1'b0;
+    done = 1'b0;
+    step = -1;
+    for (int t = 0; t < OVERRUN_TRIALS_MAX && !done; t++) begin
+      if (overrun) reg_write(ADDR_STATUS, STATUS_RESULT_OVERRUN);
+      overrun_trial(r, offset, STATUS_RESULT_VALID, status);
+      valid = status[1];
+      overrun = status[4];
+      $display("overrun trial %0d: W1C of result_valid at offset %0d with result_valid %b, STATUS %h",
+               r, offset, valid_before, status);
+      r++;
+
+      // before or in the publish cycle (1, 0); after it (0, 1), or (0, 0) from result_valid clear
+      if (valid_before ? valid == overrun : overrun) begin
+        fail($sformatf("W1C of result_valid at offset %0d left result_valid %b, result_overrun %b: %s",
+                       offset, valid, overrun, "no order of write and publish gives that"));
+        return;
+      end
+      if (known.exists(offset) && late[offset] != !valid) begin
+        fail($sformatf("bench: two trials at offset %0d fell on both sides of the publish", offset));
+        return;
+      end
+      known[offset] = 1'b1;
+      late[offset] = !valid;
+      full[offset] = full.exists(offset) ? full[offset] || valid_before : valid_before;
+      foreach (known[o]) begin
+        if ((o < offset && late[o] && valid) || (o > offset && !late[o] && !valid)) begin
+          fail($sformatf("bench: writes at offsets %0d and %0d fell on the wrong sides of the publish", o, offset));
+          return;
+        end
+      end
+      valid_before = valid;
+
+      if (!valid && full[offset] && known.exists(offset - 1) && !late[offset - 1] && full[offset - 1]) begin
+        done = 1'b1;
+        step = offset - 1;
+      end else if (!valid) begin
+        offset--;
+      end else if (!(known.exists(offset + 1) && late[offset + 1] && !full[offset])) begin
+        // a trial before the step from result_valid clear is repeated, now from it set
+        offset++;
+      end
+    end
+    if (!done) begin
+      fail($sformatf("no W1C of result_valid was seen in a publish cycle in %0d trials", OVERRUN_TRIALS_MAX));
+    end
+  endtask
+
+  task automatic test_overrun();
+    logic [31:0] status;
+    longint seen;
+    int r;
+    int step;
+    check_read(ADDR_ID, ID_VALUE, "ID");
+    check_read_masked(ADDR_STATUS, ~STATUS_BUSY, 32'd0, "STATUS reset value");
+    frames_held = 1'b1;
+    plan_take[0] = 0;
+    reg_write(ADDR_FRAME_TIMEOUT, 32'd0);
+    configure(16'h0123, 0, 16);
+    reg_write(ADDR_CTRL, CTRL_RUN);
+
+    // the first publish finds no result
+    wait_published(1, 2 * SNAPSHOT_WAIT, "first publish", seen);
+    check_read(ADDR_STATUS, STATUS_BUSY | STATUS_RESULT_VALID, "STATUS after the first publish");
+
+    // a W1C of result_valid in the publish cycle is in time, one a cycle later is not
+    r = 1;
+    overrun_valid_series(r, step);
+    if (step < 0) return;
+    $display("W1C of result_valid in the publish cycle at offset %0d", step);
+
+    // CTRL.clear leaves result_overrun; a W1C of bit 4 clears it
+    reg_write(ADDR_CTRL, CTRL_RUN | CTRL_CLEAR);
+    check_read(ADDR_STATUS, STATUS_BUSY | STATUS_RESULT_OVERRUN, "STATUS after CTRL.clear");
+    write_check(ADDR_STATUS, STATUS_RESULT_OVERRUN, STATUS_BUSY, "STATUS after a W1C of result_overrun");
+
+    // result_valid was cleared a snapshot before the next publish
+    plan_take[r] = 0;
+    wait_published(r + 1, 2 * SNAPSHOT_WAIT, "publish after a clear in time", seen);
+    check_read(ADDR_STATUS, STATUS_BUSY | STATUS_RESULT_VALID, "STATUS after a clear well before the publish");
+    r++;
+
+    // a W1C of result_overrun in the cycle of an overrun leaves it set
+    overrun_trial(r, step, STATUS_RESULT_OVERRUN, status);
+    if (status !== (STATUS_BUSY | STATUS_RESULT_VALID | STATUS_RESULT_OVERRUN)) begin
+      fail($sformatf("STATUS %h after a W1C of result_overrun in the cycle of an overrun, expected %h", status,
+                     STATUS_BUSY | STATUS_RESULT_VALID | STATUS_RESULT_OVERRUN));
+    end
+
+    // reset clears it
+    pulse_reset();
+    check_read_masked(ADDR_STATUS, ~STATUS_BUSY, 32'd0, "STATUS after a reset that follows an overrun");
+  endtask
+
   // watchdog
 
   int cycle_limit = 400000;
@@ -1498,6 +1686,7 @@ module lpm_top_tb;
       "first_access": cycle_limit = 40000;
       "stop": cycle_limit = 240000;
       "full_long": cycle_limit = 21000000;
+      "overrun": cycle_limit = 500000;
       default: cycle_limit = 200000;
     endcase
     load_vectors();
@@ -1517,6 +1706,7 @@ module lpm_top_tb;
       "stop": test_stop();
       "reset": test_reset();
       "first_access": test_first_access();
+      "overrun": test_overrun();
       default: fail($sformatf("unknown test %s", test));
     endcase
     wait_core(10);
