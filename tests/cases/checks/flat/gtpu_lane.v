// Lane stand-in for the netlist checks: eighteen flops behind one clock gate, one free
module gtpu_lane (core_clk, scan_en, li_valid, li_data, le_data);
  input core_clk;
  input scan_en;
  input li_valid;
  input [3:0] li_data;
  output [3:0] le_data;
  wire [1:0] free_clk;
  wire valid_n;
  wire load;
  wire gated_clk;
  wire leaf_clk;
  wire [3:0] held_n;
  wire [3:0] data;
  wire valid;
  wire [1:0] count_n;
  wire count_next;
  wire [7:0] history_n;

  BUFx2_ASAP7_75t_R free_tree_0 (.A(core_clk), .Y(free_clk[0]));
  BUFx2_ASAP7_75t_R free_tree_1 (.A(free_clk[0]), .Y(free_clk[1]));
  DFFHQNx1_ASAP7_75t_R valid_reg (.CLK(free_clk[1]), .D(valid), .QN(valid_n));
  INVx1_ASAP7_75t_R valid_inv (.A(valid_n), .Y(load));
  ICGx1_ASAP7_75t_R lane_gate (.CLK(core_clk), .ENA(load), .SE(scan_en), .GCLK(gated_clk));
  BUFx4_ASAP7_75t_R leaf_buf (.A(gated_clk), .Y(leaf_clk));

  HB3xp67_ASAP7_75t_R input_buf_valid (.A(li_valid), .Y(valid));
  HB3xp67_ASAP7_75t_R input_buf_0 (.A(li_data[0]), .Y(data[0]));
  HB3xp67_ASAP7_75t_R input_buf_1 (.A(li_data[1]), .Y(data[1]));
  HB3xp67_ASAP7_75t_R input_buf_2 (.A(li_data[2]), .Y(data[2]));
  HB3xp67_ASAP7_75t_R input_buf_3 (.A(li_data[3]), .Y(data[3]));

  DFFHQNx1_ASAP7_75t_R held_reg_0 (.CLK(leaf_clk), .D(data[0]), .QN(held_n[0]));
  DFFHQNx1_ASAP7_75t_R held_reg_1 (.CLK(leaf_clk), .D(data[1]), .QN(held_n[1]));
  DFFHQNx1_ASAP7_75t_R held_reg_2 (.CLK(leaf_clk), .D(data[2]), .QN(held_n[2]));
  DFFHQNx1_ASAP7_75t_R held_reg_3 (.CLK(leaf_clk), .D(data[3]), .QN(held_n[3]));
  DFFHQNx1_ASAP7_75t_R out_reg_0 (.CLK(leaf_clk), .D(held_n[0]), .QN(le_data[0]));
  DFFHQNx1_ASAP7_75t_R out_reg_1 (.CLK(leaf_clk), .D(held_n[1]), .QN(le_data[1]));
  DFFHQNx1_ASAP7_75t_R out_reg_2 (.CLK(leaf_clk), .D(held_n[2]), .QN(le_data[2]));
  DFFHQNx1_ASAP7_75t_R out_reg_3 (.CLK(leaf_clk), .D(held_n[3]), .QN(le_data[3]));
  DFFHQNx1_ASAP7_75t_R count_reg_0 (.CLK(leaf_clk), .D(count_n[0]), .QN(count_n[0]));
  XNOR2xp5_ASAP7_75t_SL count_xnor (.A(count_n[0]), .B(count_n[1]), .Y(count_next));
  DFFHQNx1_ASAP7_75t_R count_reg_1 (.CLK(leaf_clk), .D(count_next), .QN(count_n[1]));
  DFFHQNx1_ASAP7_75t_R history_reg_0 (.CLK(leaf_clk), .D(held_n[0]), .QN(history_n[0]));
  DFFHQNx1_ASAP7_75t_R history_reg_1 (.CLK(leaf_clk), .D(history_n[0]), .QN(history_n[1]));
  DFFHQNx1_ASAP7_75t_R history_reg_2 (.CLK(leaf_clk), .D(history_n[1]), .QN(history_n[2]));
  DFFHQNx1_ASAP7_75t_R history_reg_3 (.CLK(leaf_clk), .D(history_n[2]), .QN(history_n[3]));
  DFFHQNx1_ASAP7_75t_R history_reg_4 (.CLK(leaf_clk), .D(history_n[3]), .QN(history_n[4]));
  DFFHQNx1_ASAP7_75t_R history_reg_5 (.CLK(leaf_clk), .D(history_n[4]), .QN(history_n[5]));
  DFFHQNx1_ASAP7_75t_R history_reg_6 (.CLK(leaf_clk), .D(history_n[5]), .QN(history_n[6]));
  DFFHQNx1_ASAP7_75t_R history_reg_7 (.CLK(leaf_clk), .D(history_n[6]), .QN(history_n[7]));
endmodule
