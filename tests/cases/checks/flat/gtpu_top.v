// Top stand-in for the netlist checks: the parser and four lanes behind their clock gates,
// and three of the top's own eleven flops left ungated
module gtpu_top (core_clk, scan_en, in_valid, in_data, out_data);
  input core_clk;
  input scan_en;
  input in_valid;
  input [3:0] in_data;
  output [3:0] out_data;
  wire [2:0] top_clk;
  wire parser_enable;
  wire lane_enable;
  wire data_clk;
  wire parser_clk;
  wire lane_clk;
  wire valid_n;
  wire valid;
  wire [3:0] data_n;
  wire pd_valid;
  wire [3:0] pd_data;
  wire [3:0] lane0_data;
  wire [3:0] lane1_data;
  wire [3:0] lane2_data;
  wire [3:0] lane3_data;
  wire [3:0] north;
  wire [3:0] south;
  wire [3:0] merged;

  BUFx4_ASAP7_75t_R top_tree_0 (.A(core_clk), .Y(top_clk[0]));
  BUFx4_ASAP7_75t_R top_tree_1 (.A(top_clk[0]), .Y(top_clk[1]));
  BUFx4_ASAP7_75t_R top_tree_2 (.A(top_clk[1]), .Y(top_clk[2]));
  DFFHQNx1_ASAP7_75t_R parser_open_reg (.CLK(top_clk[2]), .D(valid_n), .QN(parser_enable));
  DFFHQNx1_ASAP7_75t_R lane_open_reg (.CLK(top_clk[2]), .D(valid_n), .QN(lane_enable));
  ICGx1_ASAP7_75t_R top_gate (.CLK(top_clk[2]), .ENA(in_valid), .SE(scan_en), .GCLK(data_clk));
  ICGx2_ASAP7_75t_R parser_gate (.CLK(core_clk), .ENA(parser_enable), .SE(scan_en), .GCLK(parser_clk));
  ICGx2_ASAP7_75t_R lane_gate (.CLK(core_clk), .ENA(lane_enable), .SE(scan_en), .GCLK(lane_clk));

  DFFHQNx1_ASAP7_75t_R valid_reg (.CLK(top_clk[2]), .D(in_valid), .QN(valid_n));
  DFFHQNx1_ASAP7_75t_R data_reg_0 (.CLK(data_clk), .D(in_data[0]), .QN(data_n[0]));
  DFFHQNx1_ASAP7_75t_R data_reg_1 (.CLK(data_clk), .D(in_data[1]), .QN(data_n[1]));
  DFFHQNx1_ASAP7_75t_R data_reg_2 (.CLK(data_clk), .D(in_data[2]), .QN(data_n[2]));
  DFFHQNx1_ASAP7_75t_R data_reg_3 (.CLK(data_clk), .D(in_data[3]), .QN(data_n[3]));

  INVx1_ASAP7_75t_R valid_inv (.A(valid_n), .Y(valid));
  gtpu_parser u_parser (.scan_en(scan_en), .core_clk(parser_clk), .hdr_valid(valid), .hdr_data(data_n), .pd_valid(pd_valid), .pd_data(pd_data));
  gtpu_lane u_lane0 (.scan_en(scan_en), .core_clk(lane_clk), .li_valid(pd_valid), .li_data(pd_data), .le_data(lane0_data));
  gtpu_lane u_lane1 (.scan_en(scan_en), .core_clk(lane_clk), .li_valid(pd_valid), .li_data(pd_data), .le_data(lane1_data));
  gtpu_lane u_lane2 (.scan_en(scan_en), .core_clk(lane_clk), .li_valid(pd_valid), .li_data(pd_data), .le_data(lane2_data));
  gtpu_lane u_lane3 (.scan_en(scan_en), .core_clk(lane_clk), .li_valid(pd_valid), .li_data(pd_data), .le_data(lane3_data));

  XOR2xp5_ASAP7_75t_R north_0 (.A(lane0_data[0]), .B(lane1_data[0]), .Y(north[0]));
  XOR2xp5_ASAP7_75t_R north_1 (.A(lane0_data[1]), .B(lane1_data[1]), .Y(north[1]));
  XOR2xp5_ASAP7_75t_R north_2 (.A(lane0_data[2]), .B(lane1_data[2]), .Y(north[2]));
  XOR2xp5_ASAP7_75t_R north_3 (.A(lane0_data[3]), .B(lane1_data[3]), .Y(north[3]));
  XOR2xp5_ASAP7_75t_R south_0 (.A(lane2_data[0]), .B(lane3_data[0]), .Y(south[0]));
  XOR2xp5_ASAP7_75t_R south_1 (.A(lane2_data[1]), .B(lane3_data[1]), .Y(south[1]));
  XOR2xp5_ASAP7_75t_R south_2 (.A(lane2_data[2]), .B(lane3_data[2]), .Y(south[2]));
  XOR2xp5_ASAP7_75t_R south_3 (.A(lane2_data[3]), .B(lane3_data[3]), .Y(south[3]));
  XOR2xp5_ASAP7_75t_R merge_0 (.A(north[0]), .B(south[0]), .Y(merged[0]));
  XOR2xp5_ASAP7_75t_R merge_1 (.A(north[1]), .B(south[1]), .Y(merged[1]));
  XOR2xp5_ASAP7_75t_R merge_2 (.A(north[2]), .B(south[2]), .Y(merged[2]));
  XOR2xp5_ASAP7_75t_R merge_3 (.A(north[3]), .B(south[3]), .Y(merged[3]));
  DFFHQNx1_ASAP7_75t_R out_reg_0 (.CLK(data_clk), .D(merged[0]), .QN(out_data[0]));
  DFFHQNx1_ASAP7_75t_R out_reg_1 (.CLK(data_clk), .D(merged[1]), .QN(out_data[1]));
  DFFHQNx1_ASAP7_75t_R out_reg_2 (.CLK(data_clk), .D(merged[2]), .QN(out_data[2]));
  DFFHQNx1_ASAP7_75t_R out_reg_3 (.CLK(data_clk), .D(merged[3]), .QN(out_data[3]));
endmodule
