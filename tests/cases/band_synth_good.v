// Partition netlist in two levels of hierarchy: ten kit cells and SRAMs
module lane (clk, a, y);
  input clk;
  input a;
  output y;
  wire n1;
  wire n2;
  INVx1_ASAP7_75t_SL u_inv (.A(a), .Y(n1));
  BUFx2_ASAP7_75t_R u_buf (.A(n1), .Y(n2));
  DFFHQNx1_ASAP7_75t_R \sum_q_reg[0]  (.CLK(clk), .D(n2), .QN(y));
endmodule

module lpm_band (clk_core, a, y);
  input clk_core;
  input a;
  output [1:0] y;
  wire [63:0] rd;
  lane u_lane_x (.clk(clk_core), .a(a), .y(y[0]));
  lane u_lane_y (.clk(clk_core), .a(a), .y(y[1]));
  fakeram7_64x256 u_capture_ram (.clk(clk_core));
  fakeregfile_128x64 u_bank_x (.clk(clk_core), .rd_out(rd));
  (* keep *) TIELOx1_ASAP7_75t_R u_tie (.L());
  BUFx2_ASAP7_75t_R \u_ctl.buf_0  (.A(a), .Y());
endmodule
