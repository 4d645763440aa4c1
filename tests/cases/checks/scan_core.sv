// Twelve stitched scan chains of kit cells, chain k holding k + 2 flops. Chains 0 to 3 sit in
// a gated partition, chain 5 has an inverter between flops, chain 6 mixes Vt flavours and
// every other flop of chain 8 hangs three clock buffers deeper, as a built tree would.
// BROKEN ties the scan enable of one flop in chain 7 low, which a shift must catch.
module scan_core #(
  parameter bit BROKEN = 1'b0
) (
  input  logic        core_clk,
  input  logic        scan_en,
  input  logic [11:0] scan_in,
  input  logic [11:0] data,
  output logic [11:0] scan_out
);

  scan_partition u_partition (
    .core_clk (core_clk),
    .scan_en  (scan_en),
    .scan_in  (scan_in[3:0]),
    .data     (data[3:0]),
    .scan_out (scan_out[3:0])
  );

  wire [2:0] deep_clk;
  BUFx2_ASAP7_75t_R u_deep0 (.A(core_clk), .Y(deep_clk[0]));
  BUFx2_ASAP7_75t_R u_deep1 (.A(deep_clk[0]), .Y(deep_clk[1]));
  BUFx2_ASAP7_75t_R u_deep2 (.A(deep_clk[1]), .Y(deep_clk[2]));

  for (genvar k = 4; k < 12; k++) begin : chain
    localparam int LENGTH = k + 2;
    wire [LENGTH:0] link;
    assign link[0] = scan_in[k];
    for (genvar f = 0; f < LENGTH; f++) begin : stage
      wire next;
      wire enable = BROKEN && k == 7 && f == 3 ? 1'b0 : scan_en;
      wire clock = k == 8 && f % 2 == 1 ? deep_clk[2] : core_clk;
      if (k == 6 && f % 2 == 1) begin : lvt
        SDFHx2_ASAP7_75t_L u_flop (.CLK(clock), .D(data[k]), .SE(enable), .SI(link[f]), .QN(next));
      end else begin : rvt
        SDFHx1_ASAP7_75t_R u_flop (.CLK(clock), .D(data[k]), .SE(enable), .SI(link[f]), .QN(next));
      end
      if (k == 5 && f == 1) begin : invert
        INVx1_ASAP7_75t_SL u_inverter (.A(next), .Y(link[f + 1]));
      end else begin : direct
        assign link[f + 1] = next;
      end
    end
    BUFx2_ASAP7_75t_R u_output (.A(link[LENGTH]), .Y(scan_out[k]));
  end

endmodule

module scan_partition (
  input  logic       core_clk,
  input  logic       scan_en,
  input  logic [3:0] scan_in,
  input  logic [3:0] data,
  output logic [3:0] scan_out
);

  wire gated_clk;
  wire tree_clk;

  ICGx1_ASAP7_75t_R u_gate (.CLK(core_clk), .ENA(1'b0), .SE(scan_en), .GCLK(gated_clk));
  BUFx4_ASAP7_75t_R u_tree (.A(gated_clk), .Y(tree_clk));

  for (genvar k = 0; k < 4; k++) begin : chain
    localparam int LENGTH = k + 2;
    wire [LENGTH:0] link;
    assign link[0] = scan_in[k];
    for (genvar f = 0; f < LENGTH; f++) begin : stage
      SDFHx1_ASAP7_75t_R u_flop (.CLK(tree_clk), .D(data[k] ^ link[f]), .SE(scan_en), .SI(link[f]), .QN(link[f + 1]));
    end
    assign scan_out[k] = link[LENGTH];
  end

endmodule
