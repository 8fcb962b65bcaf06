`timescale 1ns/1ps

// Drives one scan chain with a pseudo-random bit stream and checks that the
// stream leaves it after exactly the chain's length, with the chain's
// inversion. The length and inversion come from plusargs +lengthN and
// +inversionN, N being INDEX. scan_in changes and scan_out is sampled on the
// falling clock edge, half a period away from the shift edge.
module scan_flush_lane #(
  parameter int INDEX = 0,
  parameter int EXTRA_BITS = 300
) (
  input  logic clk,
  input  logic scan_out,
  output logic scan_in,
  output logic done,
  output int   errors
);

  localparam int REPORT_LIMIT = 10;

  int length = 0;
  logic inversion = 1'b0;
  int pattern_bits = 0;
  logic [30:0] lfsr_q = 31'(32'h1357_9BDF + 32'(INDEX) * 32'h0101_0101);
  logic pattern [$];

  initial begin : setup
    int inversion_value;
    if (!$value$plusargs($sformatf("length%0d=%%d", INDEX), length) || length < 1) begin
      $error("chain %0d: no +length%0d", INDEX, INDEX);
    end
    if (!$value$plusargs($sformatf("inversion%0d=%%d", INDEX), inversion_value)) begin
      $error("chain %0d: no +inversion%0d", INDEX, INDEX);
      inversion_value = 0;
    end
    inversion = inversion_value[0];
    pattern_bits = length + EXTRA_BITS;
  end

  // stream
  initial begin : run
    int cycle;
    logic expected;
    logic bit_value;
    // unknown until the stream starts, so that the chain stays unknown
    // until its first stream bit arrives
    scan_in = 1'bx;
    done = 1'b0;
    errors = 0;
    #0;
    for (cycle = 0; cycle < length + pattern_bits; cycle++) begin
      @(negedge clk);

      // check
      if (cycle < length) begin
        if (!$isunknown(scan_out)) begin
          if (errors < REPORT_LIMIT) begin
            $display("chain %0d: cycle %0d: scan_out is %b before the chain is full", INDEX, cycle, scan_out);
          end
          errors++;
        end
      end else begin
        expected = pattern[cycle - length] ^ inversion;
        if (scan_out !== expected) begin
          if (errors < REPORT_LIMIT) begin
            $display("chain %0d: cycle %0d: bit %0d: scan_out %b, expected %b", INDEX, cycle,
                     cycle - length, scan_out, expected);
          end
          errors++;
        end
      end

      // drive
      if (cycle < pattern_bits) begin
        bit_value = lfsr_q[30];
        lfsr_q = {lfsr_q[29:0], lfsr_q[30] ^ lfsr_q[27]};
      end else begin
        bit_value = 1'b0;
      end
      pattern.push_back(bit_value);
      scan_in = bit_value;
    end
    $display("chain %0d: %0d flops, inversion %0d, %0d bits checked, %0d errors", INDEX, length,
             inversion, pattern_bits, errors);
    done = 1'b1;
  end

endmodule
