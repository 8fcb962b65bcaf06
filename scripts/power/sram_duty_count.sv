// SRAM port duty: counts clk_core edges and the edges at which each SRAM
// port's enable is high, in one lpm_band, and prints them when the run ends.
// Bound into lpm_band by sram_duty_bind.sv; read by sram_duty.py.
module sram_duty_count (
  input logic clk_core,
  input logic capture_ce,
  input logic partner_ce,
  input logic bank0_wen,
  input logic bank0_ren,
  input logic bank1_wen,
  input logic bank1_ren
);

  longint unsigned cycles_q = 0;
  longint unsigned capture_ce_q = 0;
  longint unsigned partner_ce_q = 0;
  longint unsigned bank0_wen_q = 0;
  longint unsigned bank0_ren_q = 0;
  longint unsigned bank1_wen_q = 0;
  longint unsigned bank1_ren_q = 0;

  // edges with the enable high
  always_ff @(posedge clk_core) begin
    cycles_q <= cycles_q + 64'd1;
    capture_ce_q <= capture_ce_q + 64'(capture_ce === 1'b1);
    partner_ce_q <= partner_ce_q + 64'(partner_ce === 1'b1);
    bank0_wen_q <= bank0_wen_q + 64'(bank0_wen === 1'b1);
    bank0_ren_q <= bank0_ren_q + 64'(bank0_ren === 1'b1);
    bank1_wen_q <= bank1_wen_q + 64'(bank1_wen === 1'b1);
    bank1_ren_q <= bank1_ren_q + 64'(bank1_ren === 1'b1);
  end

  final begin
    $display("SRAM_DUTY %m cycles %0d capture_ce %0d partner_ce %0d bank0_wen %0d bank0_ren %0d bank1_wen %0d bank1_ren %0d",
             cycles_q, capture_ce_q, partner_ce_q, bank0_wen_q, bank0_ren_q, bank1_wen_q, bank1_ren_q);
  end

endmodule
