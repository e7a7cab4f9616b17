module qai_tex_stage (clk, data_in, data_out);
  input clk;
  input [3:0] data_in;
  output [3:0] data_out;
  wire [3:0] stage_qn;

  DFFHQNx1_ASAP7_75t_R \stage_q[0]$_DFF_P_  (.QN(stage_qn[0]), .CLK(clk), .D(data_in[0]));
  DFFHQNx1_ASAP7_75t_R \stage_q[1]$_DFF_P_  (.QN(stage_qn[1]), .CLK(clk), .D(data_in[1]));
  DFFHQNx2_ASAP7_75t_L \stage_q[2]$_DFF_P_  (.QN(stage_qn[2]), .CLK(clk), .D(data_in[2]));
  DFFHQNx1_ASAP7_75t_R \stage_q[3]$_DFF_P_  (.QN(stage_qn[3]), .CLK(clk), .D(data_in[3]));
  assign data_out = stage_qn;
endmodule

module qai_top (clk, scan_en, scan_in, scan_out, tex_in, tex_out);
  input clk;
  input scan_en;
  input scan_in;
  output scan_out;
  input [3:0] tex_in;
  output [3:0] tex_out;
  wire clk_root;
  wire [3:0] north_qn;
  wire [3:0] south_d;
  wire [3:0] south_qn;
  wire hold_0;
  wire invert_2;
  wire extra_qn;
  wire extra_d;

  // CLOCK
  BUFx4_ASAP7_75t_R clock_buffer (.A(clk), .Y(clk_root));

  // NORTH STAGE
  qai_tex_stage u_tex_north (.clk(clk_root), .data_in(tex_in), .data_out(north_qn));

  // SPINE
  HB1xp67_ASAP7_75t_R hold_buffer_0 (.A(north_qn[0]), .Y(hold_0));
  INVx1_ASAP7_75t_R spine_inverter_0 (.A(hold_0), .Y(south_d[0]));
  INVx2_ASAP7_75t_R spine_inverter_1 (.A(north_qn[1]), .Y(south_d[1]));
  INVx1_ASAP7_75t_L spine_inverter_2 (.A(north_qn[2]), .Y(invert_2));
  BUFx2_ASAP7_75t_R spine_buffer_2 (.A(invert_2), .Y(south_d[2]));
  DFFHQNx1_ASAP7_75t_R \u_tex_spine.stage_q[3]  (.QN(extra_qn), .CLK(clk_root), .D(north_qn[3]));
  INVx1_ASAP7_75t_R spine_inverter_3 (.A(extra_qn), .Y(extra_d));
  INVx1_ASAP7_75t_R spine_inverter_4 (.A(extra_d), .Y(south_d[3]));

  // SOUTH STAGE
  SDFHx1_ASAP7_75t_R \u_tex_south.stage_q[0]  (.QN(south_qn[0]), .D(south_d[0]), .SE(scan_en), .SI(scan_in), .CLK(clk_root));
  SDFHx1_ASAP7_75t_R \u_tex_south.stage_q[1]  (.QN(south_qn[1]), .D(south_d[1]), .SE(scan_en), .SI(south_qn[0]), .CLK(clk_root));
  SDFHx1_ASAP7_75t_R \u_tex_south.stage_q[2]  (.QN(south_qn[2]), .D(south_d[2]), .SE(scan_en), .SI(south_qn[1]), .CLK(clk_root));
  SDFHx1_ASAP7_75t_R \u_tex_south.stage_q[3]  (.QN(south_qn[3]), .D(south_d[3]), .SE(scan_en), .SI(south_qn[2]), .CLK(clk_root));
  BUFx2_ASAP7_75t_R scan_out_buffer (.A(south_qn[3]), .Y(scan_out));

  // OUTPUTS
  INVx1_ASAP7_75t_R out_inverter_0 (.A(south_qn[0]), .Y(tex_out[0]));
  INVx1_ASAP7_75t_R out_inverter_1 (.A(south_qn[1]), .Y(tex_out[1]));
  INVx1_ASAP7_75t_R out_inverter_2 (.A(south_qn[2]), .Y(tex_out[2]));
  INVx1_ASAP7_75t_R out_inverter_3 (.A(south_qn[3]), .Y(tex_out[3]));
endmodule
