// SRAM port duty: one sram_duty_count in every lpm_band, on the SRAMs' own
// enable pins (instance names of rtl/band/lpm_band.sv and its SRAM wrappers)
bind lpm_band sram_duty_count u_sram_duty (
  .clk_core   (clk_core),
  .capture_ce (u_capture_ram.u_ram.ce_in),
  .partner_ce (u_partner_ram.u_ram.ce_in),
  .bank0_wen  (g_lane[0].u_bank.u_ram.wen_in),
  .bank0_ren  (g_lane[0].u_bank.u_ram.ren_in),
  .bank1_wen  (g_lane[1].u_bank.u_ram.wen_in),
  .bank1_ren  (g_lane[1].u_bank.u_ram.ren_in)
);
