// Maintenance response: status, result low and result high in consecutive cycles
module gtpu_lane_response (
  input  logic        clk,
  input  logic        rst,
  input  logic        load,
  input  logic [31:0] status_beat,
  input  logic [63:0] result,
  output logic        lr_valid,
  output logic [31:0] lr_data,
  output logic        pending
);

  logic [2:0]       valid;
  logic [2:0][31:0] beat;
  logic [2:0][31:0] beat_next;

  always_ff @(posedge clk) begin
    if (rst)
      valid <= '0;
    else if (load)
      valid <= 3'b111;
    else
      valid <= {1'b0, valid[2:1]};
  end

  // Reset and the shift bring in zeros, so lr_data is zero whenever lr_valid is low. Reset
  // goes through the load enable to keep the beats behind a clock gate.
  always_comb begin
    beat_next = {32'd0, beat[2:1]};
    if (rst)
      beat_next = '0;
    else if (load)
      beat_next = {result[63:32], result[31:0], status_beat};
  end

  always_ff @(posedge clk) begin
    if (rst || load || valid[0])
      beat <= beat_next;
  end

  assign lr_valid = valid[0];
  assign lr_data = beat[0];
  assign pending = valid[0];

endmodule
