// Lane counters, 32 bits each, read in pairs
module gtpu_lane_counters
  import gtpu_pkg::*;
(
  input  logic            clk,
  input  logic            clearing,
  input  logic [7:0][2:0] increment,
  input  logic [2:0]      pair,
  output logic [63:0]     pair_value
);

  logic [7:0][31:0] counter;

  // The counters are cleared with the tables after a core reset rather than by the reset
  // itself, so the clear goes through the enable and the clock gate stays in front of them.
  for (genvar i = 0; i < 8; i++) begin : g_counter
    always_ff @(posedge clk) begin
      if (clearing || increment[i] != '0)
        counter[i] <= clearing ? 32'd0 : counter[i] + 32'(increment[i]);
    end
  end

  // pairs 4 to 7 do not exist and read zero
  assign pair_value = pair[2] ? 64'd0 : {counter[{pair[1:0], 1'b1}], counter[{pair[1:0], 1'b0}]};

endmodule
