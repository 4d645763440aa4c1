// 32-bit event counter, cleared by reset, wrapping.
// The upper half takes its carry from a register that says the lower half is at its
// maximum, so no carry runs through all 32 bits in one cycle.
module gtpu_event_counter (
  input  logic        clk,
  input  logic        rst,
  input  logic        event_pulse,
  output logic [31:0] count
);

  logic low_full;

  // reset sits inside the enable so that the whole counter can be clock gated
  always_ff @(posedge clk) begin
    if (rst || event_pulse) begin
      count[15:0] <= rst ? 16'd0 : count[15:0] + 16'd1;
      low_full <= rst ? 1'b0 : count[15:0] == 16'hfffe;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || (event_pulse && low_full)) begin
      count[31:16] <= rst ? 16'd0 : count[31:16] + 16'd1;
    end
  end

endmodule
