`timescale 1ns/1ps

// Scan capture of the partition's routed netlist. The loads, captures and
// checks are those of scan_capture_checks.svh; this bench adds the
// partition's ports and its one clock.
//
// One chain and one domain, clk_core (domain 0), so every capture pulses
// clk_core and check (a) has no flop to check. rst_n is a functional input
// here (the partition's reset is synchronous): it is high in the random
// draw, and a solved load may set it. The memories are on no chain: after
// the first load their words and read registers get known random values
// through hierarchical references, so that no X reaches a flop from them.
//
// Plusargs of this bench: +unknown_inputs drives the functional inputs X
// instead of random values, to show that an X reaching the flops fails
// check (c).
module scan_capture_band_tb;

  localparam int CHAINS = 1;
  // domains as the trace numbers them (--clock clk_core)
  localparam int DOMAINS = 1;

  logic clk_core = 1'b0;
  logic scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;
  logic rst_n = 1'b1;
  logic bc_valid = 1'b0;
  logic [5:0] bc_addr = '0;
  logic [255:0] bc_data = '0;
  logic xi_valid = 1'b0;
  logic [31:0] xi_data = '0;
  logic sq_go = 1'b0;
  logic [2:0] sq_round = '0;
  logic sq_half = 1'b0;
  logic ro_en = 1'b0;
  logic [7:0] ro_addr = '0;
  logic unknown_inputs = 1'b0;

  lpm_band u_band (
    .clk_core  (clk_core),
    .rst_n     (rst_n),
    .bc_valid  (bc_valid),
    .bc_addr   (bc_addr),
    .bc_data   (bc_data),
    .xo_valid  (),
    .xo_data   (),
    .xi_valid  (xi_valid),
    .xi_data   (xi_data),
    .sq_go     (sq_go),
    .sq_round  (sq_round),
    .sq_half   (sq_half),
    .sq_done   (),
    .sq_err    (),
    .ro_en     (ro_en),
    .ro_addr   (ro_addr),
    .ro_valid  (),
    .ro_data   (),
    .scan_en   (scan_en),
    .scan_in   (scan_in[0]),
    .scan_out  (scan_out[0])
  );

  function automatic logic [255:0] capture_random_word();
    logic [255:0] word;
    for (int part = 0; part < 8; part++) begin
      word[32*part +: 32] = $urandom();
    end
    return word;
  endfunction

  function automatic string domain_label(input int domain);
    return "clk_core";
  endfunction

  task automatic drive_clocks(input logic [DOMAINS-1:0] high);
    clk_core = high[0];
  endtask

  task automatic draw_inputs();
    if (unknown_inputs) begin
      {rst_n, bc_valid, bc_addr, bc_data, xi_valid, xi_data, sq_go, sq_round, sq_half, ro_en, ro_addr} = 'x;
      return;
    end
    rst_n = 1'b1;
    bc_valid = 1'($urandom());
    bc_addr = 6'($urandom());
    bc_data = capture_random_word();
    xi_valid = 1'($urandom());
    xi_data = $urandom();
    sq_go = 1'($urandom());
    sq_round = 3'($urandom());
    sq_half = 1'($urandom());
    ro_en = 1'($urandom());
    ro_addr = 8'($urandom());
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
