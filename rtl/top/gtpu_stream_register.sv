// AXI4-Stream output register with a spare entry.
// The port's tready reaches only these two registers. The source sees in_ready, which is
// a register (the spare entry is empty), so a late tready never enters its decisions.
module gtpu_stream_register #(
  parameter int WIDTH = 128
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             withdraw,
  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_data,
  output logic             in_ready,
  output logic             tvalid,
  output logic [WIDTH-1:0] tdata,
  input  logic             tready
);

  logic             spare_valid;
  logic [WIDTH-1:0] spare_data;
  logic             main_load;

  // in_valid is only raised while in_ready is high
  assign in_ready = !spare_valid;
  assign main_load = !tvalid || tready;

  // tvalid is written without a hold term, so synthesis puts no clock gate in front of it
  // and tready meets a flop's setup rather than a gate enable's.
  always_ff @(posedge clk) begin
    if (rst || withdraw) begin
      tvalid <= 1'b0;
      spare_valid <= 1'b0;
    end else begin
      tvalid <= spare_valid || in_valid || (tvalid && !tready);
      spare_valid <= !main_load && (spare_valid || in_valid);
    end
  end

  always_ff @(posedge clk) begin
    if (main_load && (spare_valid || in_valid)) begin
      tdata <= spare_valid ? spare_data : in_data;
    end
  end

  // The spare entry takes every record that arrives while the main one is full, whether
  // or not tready frees it, which keeps tready out of this enable too. spare_data counts
  // only while spare_valid is set.
  always_ff @(posedge clk) begin
    if (tvalid && in_valid) begin
      spare_data <= in_data;
    end
  end

endmodule
