// Activity of the netlist check stand-in: traffic, idle, or idle with its gates held open.
// A depth of 1 dumps only the top's own nets, which leaves the cells without activity.
`timescale 1ps/1ps

module power_tb;

  localparam int HALF_PERIOD = 521;

  logic       core_clk = 1'b0;
  logic       scan_en = 1'b0;
  logic       in_valid = 1'b0;
  logic [3:0] in_data = '0;
  wire  [3:0] out_data;
  string      activity = "workload";
  string      file;
  int         depth = 0;
  int         seed = 7;

  gtpu_top dut (
    .core_clk (core_clk),
    .scan_en  (scan_en),
    .in_valid (in_valid),
    .in_data  (in_data),
    .out_data (out_data)
  );

  always #HALF_PERIOD core_clk = !core_clk;

  initial begin
    void'($value$plusargs("activity=%s", activity));
    if (!$value$plusargs("file=%s", file))
      file = {"build/checks/cases/power/", activity, ".vcd"};
    void'($value$plusargs("depth=%d", depth));
    $dumpfile(file);
    repeat (20) @(negedge core_clk);
    $dumpvars(depth, dut);
    repeat (400) begin
      @(negedge core_clk);
      if (activity == "workload") begin
        in_valid = 1'b1;
        in_data = $random(seed);
      end else if (activity == "open") begin
        in_valid = 1'b1;
      end
    end
    $dumpoff;
    $finish;
  end

endmodule
