// Parser stand-in for the netlist checks: eight flops behind one clock gate, one free
module gtpu_parser (core_clk, scan_en, hdr_valid, hdr_data, pd_valid, pd_data);
  input core_clk;
  input scan_en;
  input hdr_valid;
  input [3:0] hdr_data;
  output pd_valid;
  output [3:0] pd_data;
  wire [1:0] free_clk;
  wire valid_n;
  wire load;
  wire gated_clk;
  wire leaf_clk;
  wire [3:0] header_n;
  wire [3:0] parsed;

  BUFx2_ASAP7_75t_R free_tree_0 (.A(core_clk), .Y(free_clk[0]));
  BUFx2_ASAP7_75t_R free_tree_1 (.A(free_clk[0]), .Y(free_clk[1]));
  DFFHQNx1_ASAP7_75t_R valid_reg (.CLK(free_clk[1]), .D(hdr_valid), .QN(valid_n));
  INVx1_ASAP7_75t_R valid_inv (.A(valid_n), .Y(load));
  INVx1_ASAP7_75t_R pd_valid_inv (.A(valid_n), .Y(pd_valid));
  ICGx1_ASAP7_75t_R parser_gate (.CLK(core_clk), .ENA(load), .SE(scan_en), .GCLK(gated_clk));
  BUFx4_ASAP7_75t_R leaf_buf (.A(gated_clk), .Y(leaf_clk));

  DFFHQNx1_ASAP7_75t_R header_reg_0 (.CLK(leaf_clk), .D(hdr_data[0]), .QN(header_n[0]));
  DFFHQNx1_ASAP7_75t_R header_reg_1 (.CLK(leaf_clk), .D(hdr_data[1]), .QN(header_n[1]));
  DFFHQNx1_ASAP7_75t_R header_reg_2 (.CLK(leaf_clk), .D(hdr_data[2]), .QN(header_n[2]));
  DFFHQNx1_ASAP7_75t_R header_reg_3 (.CLK(leaf_clk), .D(hdr_data[3]), .QN(header_n[3]));
  DFFHQNx1_ASAP7_75t_R parsed_reg_0 (.CLK(leaf_clk), .D(header_n[0]), .QN(parsed[0]));
  DFFHQNx1_ASAP7_75t_R parsed_reg_1 (.CLK(leaf_clk), .D(header_n[1]), .QN(parsed[1]));
  DFFHQNx1_ASAP7_75t_R parsed_reg_2 (.CLK(leaf_clk), .D(header_n[2]), .QN(parsed[2]));
  DFFHQNx1_ASAP7_75t_R parsed_reg_3 (.CLK(leaf_clk), .D(header_n[3]), .QN(parsed[3]));
  BUFx2_ASAP7_75t_R output_buf_0 (.A(parsed[0]), .Y(pd_data[0]));
  BUFx2_ASAP7_75t_R output_buf_1 (.A(parsed[1]), .Y(pd_data[1]));
  BUFx2_ASAP7_75t_R output_buf_2 (.A(parsed[2]), .Y(pd_data[2]));
  BUFx2_ASAP7_75t_R output_buf_3 (.A(parsed[3]), .Y(pd_data[3]));
endmodule
