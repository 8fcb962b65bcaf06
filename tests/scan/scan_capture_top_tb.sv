`timescale 1ns/1ps

// Scan capture of the top's netlist with the partitions' netlists, one clock
// domain a capture, as the Cessnock-LPM specification (Modes of operation,
// Scan capture) requires. The loads, captures and checks are those of
// scan_capture_checks.svh; this bench adds the top's ports and clocks.
//
// Nine chains: 0 to 7 on clk_core (domain 0), 8 on clk_mgmt (domain 1). D
// is sampled on every chained flop, the partitions' flops included; none is
// left out. The lockup latches and the partitions' flops are clk_core's.
// The netlists run with zero delay, so "before the edge" is the settled
// value. rst_n is held high: the reset synchronizers, the only flops off the
// chains, hold 1 after two shift cycles. The memories are on no chain: after
// the first load their words and read registers get known random values
// through hierarchical references, so that no X reaches a flop from them.
//
// Plusargs of this bench: +unknown_inputs drives the functional inputs X
// instead of random values, to show that an X reaching the flops fails
// check (c). Filling the memories writes variables that their models'
// always_ff blocks also write, which the simulator warns of; nothing else
// writes them during the run.
module scan_capture_top_tb;

  localparam int CHAINS = 9;
  // domains as the trace numbers them (--clock clk_core --clock clk_mgmt)
  localparam int DOMAINS = 2;

  logic clk_core = 1'b0;
  logic clk_mgmt = 1'b0;
  logic scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;
  logic ig_valid = 1'b0;
  logic ig_sof = 1'b0;
  logic [255:0] ig_data = '0;
  logic reg_req = 1'b0;
  logic reg_we = 1'b0;
  logic [15:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic unknown_inputs = 1'b0;

  lpm_top u_top (
    .clk_core  (clk_core),
    .clk_mgmt  (clk_mgmt),
    .rst_n     (1'b1),
    .ig_valid  (ig_valid),
    .ig_sof    (ig_sof),
    .ig_data   (ig_data),
    .ig_ready  (),
    .snap_req  (),
    .reg_req   (reg_req),
    .reg_we    (reg_we),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_ack   (),
    .reg_rdata (),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  function automatic logic [255:0] capture_random_word();
    logic [255:0] word;
    for (int part = 0; part < 8; part++) begin
      word[32*part +: 32] = $urandom();
    end
    return word;
  endfunction

  function automatic string domain_label(input int domain);
    return domain == 0 ? "clk_core" : "clk_mgmt";
  endfunction

  task automatic drive_clocks(input logic [DOMAINS-1:0] high);
    clk_core = high[0];
    clk_mgmt = high[1];
  endtask

  task automatic draw_inputs();
    if (unknown_inputs) begin
      {ig_valid, ig_sof, ig_data, reg_req, reg_we, reg_addr, reg_wdata} = 'x;
      return;
    end
    ig_valid = 1'($urandom());
    ig_sof = 1'($urandom());
    ig_data = capture_random_word();
    reg_req = 1'($urandom());
    reg_we = 1'($urandom());
    reg_addr = 16'($urandom());
    reg_wdata = $urandom();
  endtask

  // CAPTURE_FLOPS, CAPTURE_GATES, the solved loads, capture_sample() and
  // capture_fill_memories(), written by the trace
  `include "capture_tables.svh"
  `include "scan_capture_checks.svh"

  initial begin : run
    unknown_inputs = $test$plusargs("unknown_inputs");
    run_capture();
    $finish;
  end

endmodule
