module qai_top (clk, scan_en, tex_in, tex_out, a, b, y);
  input clk;
  input scan_en;
  input [3:0] tex_in;
  output [3:0] tex_out;
  input a;
  input b;
  output y;
  wire [3:0] north_qn;

  DFFHQNx1_ASAP7_75t_R \u_tex_north.stage_q[0]$_DFF_P_ (.CLK(clk), .D(tex_in[0]), .QN(north_qn[0]));
  DFFHQNx1_ASAP7_75t_R \u_tex_north.stage_q[1]$_DFF_P_ (.CLK(clk), .D(tex_in[1]), .QN(north_qn[1]));
  DFFHQNx1_ASAP7_75t_R \u_tex_north.stage_q[2]$_DFF_P_ (.CLK(clk), .D(tex_in[2]), .QN(north_qn[2]));
  DFFHQNx1_ASAP7_75t_R \u_tex_north.stage_q[3]$_DFF_P_ (.CLK(clk), .D(tex_in[3]), .QN(north_qn[3]));
  DFFHQNx1_ASAP7_75t_R \u_tex_south.stage_q[0]$_DFF_P_ (.CLK(clk), .D(north_qn[0]), .QN(tex_out[0]));
  DFFHQNx1_ASAP7_75t_R \u_tex_south.stage_q[1]$_DFF_P_ (.CLK(clk), .D(north_qn[1]), .QN(tex_out[1]));
  DFFHQNx1_ASAP7_75t_L \u_tex_south.stage_q[2]$_DFF_P_ (.CLK(clk), .D(north_qn[2]), .QN(tex_out[2]));
  DFFHQNx1_ASAP7_75t_R \u_tex_south.stage_q[3]$_DFF_P_ (.CLK(clk), .D(north_qn[3]), .QN(tex_out[3]));
  qai_slice u_slice0 (.clk(clk), .a(a), .b(b), .y(y));
endmodule
