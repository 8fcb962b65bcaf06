// Top netlist: eight partitions as black boxes and four kit cells
module lpm_band (clk_core, a, y);
  input clk_core;
  input a;
  output [1:0] y;
endmodule

module lpm_top (clk_core, a, y);
  input clk_core;
  input a;
  output [15:0] y;
  wire n1;
  wire n2;
  BUFx2_ASAP7_75t_R u_pin_buf (.A(a), .Y(n1));
  DFFHQNx1_ASAP7_75t_R \u_ingress.valid_q_reg  (.CLK(clk_core), .D(n1), .QN(n2));
  INVx1_ASAP7_75t_SL u_inv (.A(n2), .Y());
  DFFHQNx1_ASAP7_75t_R \u_seq.go_q_reg  (.CLK(clk_core), .D(n2), .QN());
  lpm_band u_band0 (.clk_core(clk_core), .a(n1), .y(y[1:0]));
  lpm_band u_band1 (.clk_core(clk_core), .a(n1), .y(y[3:2]));
  lpm_band u_band2 (.clk_core(clk_core), .a(n1), .y(y[5:4]));
  lpm_band u_band3 (.clk_core(clk_core), .a(n1), .y(y[7:6]));
  lpm_band u_band4 (.clk_core(clk_core), .a(n1), .y(y[9:8]));
  lpm_band u_band5 (.clk_core(clk_core), .a(n1), .y(y[11:10]));
  lpm_band u_band6 (.clk_core(clk_core), .a(n1), .y(y[13:12]));
  lpm_band u_band7 (.clk_core(clk_core), .a(n1), .y(y[15:14]));
endmodule
