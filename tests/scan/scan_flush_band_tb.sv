`timescale 1ns/1ps

// Scan flush of the partition's netlist: shift mode at 10 ns, one chain
module scan_flush_band_tb;

  localparam real SHIFT_PERIOD_NS = 10.0;

  logic clk_core = 1'b0;
  logic scan_in;
  logic scan_out;
  logic done;
  int errors;

  always #(SHIFT_PERIOD_NS / 2.0) clk_core = ~clk_core;

  // partition in shift mode; functional inputs idle
  lpm_band u_band (
    .clk_core  (clk_core),
    .rst_n     (1'b0),
    .bc_valid  (1'b0),
    .bc_addr   (6'd0),
    .bc_data   (256'd0),
    .xo_valid  (),
    .xo_data   (),
    .xi_valid  (1'b0),
    .xi_data   (32'd0),
    .sq_go     (1'b0),
    .sq_round  (3'd0),
    .sq_half   (1'b0),
    .sq_done   (),
    .sq_err    (),
    .ro_en     (1'b0),
    .ro_addr   (8'd0),
    .ro_valid  (),
    .ro_data   (),
    .scan_en   (1'b1),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  scan_flush_lane #(.INDEX(0)) u_lane (
    .clk      (clk_core),
    .scan_out (scan_out),
    .scan_in  (scan_in),
    .done     (done),
    .errors   (errors)
  );

  initial begin : verdict
    wait (done);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $error("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
