// Two scan chains of a partition stand-in. Chain 1 crosses a lockup latch into flops behind
// the partition's clock gate, and in the broken copy that gate's test enable is tied low, so
// its flops never shift.
module scan_lane_core #(
  parameter bit BROKEN = 1'b0
) (
  input  logic       core_clk,
  input  logic       core_rst,
  input  logic       scan_en,
  input  logic [1:0] scan_in,
  input  logic [7:0] li_data,
  output logic [1:0] scan_out
);

  wire gated_clk;
  wire test_enable = BROKEN ? 1'b0 : scan_en;

  ICGx1_ASAP7_75t_R u_gate (.CLK(core_clk), .ENA(core_rst), .SE(test_enable), .GCLK(gated_clk));

  // chain 0 on the free clock
  wire [3:0] first;
  assign first[0] = scan_in[0];
  for (genvar f = 0; f < 3; f++) begin : free
    SDFHx1_ASAP7_75t_R u_flop (.CLK(core_clk), .D(li_data[f]), .SE(scan_en), .SI(first[f]), .QN(first[f + 1]));
  end
  assign scan_out[0] = first[3];

  // chain 1 into the gated flops
  wire [5:0] second;
  wire       link;
  assign second[0] = scan_in[1];
  for (genvar f = 0; f < 2; f++) begin : head
    SDFHx1_ASAP7_75t_L u_flop (.CLK(core_clk), .D(li_data[3 + f]), .SE(scan_en), .SI(second[f]), .QN(second[f + 1]));
  end
  DLLx1_ASAP7_75t_R u_lockup (.CLK(core_clk), .D(second[2]), .Q(link));
  assign second[3] = link;
  for (genvar f = 3; f < 5; f++) begin : tail
    SDFHx1_ASAP7_75t_R u_flop (.CLK(gated_clk), .D(li_data[2 + f]), .SE(scan_en), .SI(second[f]), .QN(second[f + 1]));
  end
  assign scan_out[1] = second[5];

endmodule

module scan_lane_stitched (
  input  logic       core_clk,
  input  logic       core_rst,
  input  logic       scan_en,
  input  logic [1:0] scan_in,
  input  logic [7:0] li_data,
  output logic [1:0] scan_out
);

  scan_lane_core #(.BROKEN(1'b0)) u_core (.*);

endmodule

module scan_lane_broken (
  input  logic       core_clk,
  input  logic       core_rst,
  input  logic       scan_en,
  input  logic [1:0] scan_in,
  input  logic [7:0] li_data,
  output logic [1:0] scan_out
);

  scan_lane_core #(.BROKEN(1'b1)) u_core (.*);

endmodule
