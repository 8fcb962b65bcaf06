// Partition netlist with four SLVT cells of eight
module lpm_band (clk_core, a, y);
  input clk_core;
  input a;
  output y;
  wire [6:0] n;
  INVx1_ASAP7_75t_SL u_inv_0 (.A(a), .Y(n[0]));
  INVx1_ASAP7_75t_SL u_inv_1 (.A(n[0]), .Y(n[1]));
  INVx1_ASAP7_75t_SL u_inv_2 (.A(n[1]), .Y(n[2]));
  BUFx2_ASAP7_75t_SL u_buf_0 (.A(n[2]), .Y(n[3]));
  BUFx2_ASAP7_75t_R u_buf_1 (.A(n[3]), .Y(n[4]));
  BUFx2_ASAP7_75t_L u_buf_2 (.A(n[4]), .Y(n[5]));
  BUFx2_ASAP7_75t_R u_buf_3 (.A(n[5]), .Y(n[6]));
  DFFHQNx1_ASAP7_75t_R \out_q_reg  (.CLK(clk_core), .D(n[6]), .QN(y));
  fakeram7_64x256 u_capture_ram (.clk(clk_core));
endmodule
