// Top-level testbench: the DUT, its clock, and the glue to the bench class
`timescale 1ns/1ps

module gtpu_tb;
  import gtpu_pkg::*;
  import gtpu_model_pkg::*;
  import gtpu_bench_pkg::*;

  logic         core_clk;
  logic         core_rst_n;
  logic         reg_rst_n;
  logic [511:0] hdr_tdata;
  logic [31:0]  hdr_tuser;
  logic         hdr_tlast;
  logic         hdr_tvalid;
  logic         hdr_tready;
  logic [127:0] desc_tdata;
  logic         desc_tvalid;
  logic         desc_tready;
  logic [127:0] exc_tdata;
  logic         exc_tvalid;
  logic         exc_tready;
  logic [11:0]  axil_awaddr;
  logic         axil_awvalid;
  logic         axil_awready;
  logic [31:0]  axil_wdata;
  logic [3:0]   axil_wstrb;
  logic         axil_wvalid;
  logic         axil_wready;
  logic [1:0]   axil_bresp;
  logic         axil_bvalid;
  logic         axil_bready;
  logic [11:0]  axil_araddr;
  logic         axil_arvalid;
  logic         axil_arready;
  logic [31:0]  axil_rdata;
  logic [1:0]   axil_rresp;
  logic         axil_rvalid;
  logic         axil_rready;
  logic         reg_clk_phase;
  logic         test_mode;
  logic         scan_en;
  logic [11:0]  scan_in;
  logic [11:0]  scan_out;

  gtpu_top dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .reg_rst_n     (reg_rst_n),
    .hdr_tdata     (hdr_tdata),
    .hdr_tuser     (hdr_tuser),
    .hdr_tlast     (hdr_tlast),
    .hdr_tvalid    (hdr_tvalid),
    .hdr_tready    (hdr_tready),
    .desc_tdata    (desc_tdata),
    .desc_tvalid   (desc_tvalid),
    .desc_tready   (desc_tready),
    .exc_tdata     (exc_tdata),
    .exc_tvalid    (exc_tvalid),
    .exc_tready    (exc_tready),
    .axil_awaddr   (axil_awaddr),
    .axil_awvalid  (axil_awvalid),
    .axil_awready  (axil_awready),
    .axil_wdata    (axil_wdata),
    .axil_wstrb    (axil_wstrb),
    .axil_wvalid   (axil_wvalid),
    .axil_wready   (axil_wready),
    .axil_bresp    (axil_bresp),
    .axil_bvalid   (axil_bvalid),
    .axil_bready   (axil_bready),
    .axil_araddr   (axil_araddr),
    .axil_arvalid  (axil_arvalid),
    .axil_arready  (axil_arready),
    .axil_rdata    (axil_rdata),
    .axil_rresp    (axil_rresp),
    .axil_rvalid   (axil_rvalid),
    .axil_rready   (axil_rready),
    .reg_clk_phase (reg_clk_phase),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  real       period_ns;
  longint    cycle;
  gtpu_bench bench;

  // clock from the plusarg
  initial begin
    core_clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.0417;
    forever #(period_ns / 2.0) core_clk = !core_clk;
  end

  initial cycle = 0;

  always @(posedge core_clk)
    cycle <= cycle + 1;

  // Inputs change at the falling edge and outputs are read a quarter period later, so
  // nothing the bench does races the rising edge, gated clocks included.
  always @(negedge core_clk) begin
    if (bench != null) begin
      bench.cycle = cycle;
      bench.drive();
      core_rst_n = bench.core_pin;
      reg_rst_n = bench.reg_pin;
      hdr_tdata = bench.hdr_tdata;
      hdr_tuser = bench.hdr_tuser;
      hdr_tlast = bench.hdr_tlast;
      hdr_tvalid = bench.hdr_tvalid;
      desc_tready = bench.desc_tready;
      exc_tready = bench.exc_tready;
      axil_awaddr = bench.axil_awaddr;
      axil_awvalid = bench.axil_awvalid;
      axil_wdata = bench.axil_wdata;
      axil_wstrb = bench.axil_wstrb;
      axil_wvalid = bench.axil_wvalid;
      axil_bready = bench.axil_bready;
      axil_araddr = bench.axil_araddr;
      axil_arvalid = bench.axil_arvalid;
      axil_rready = bench.axil_rready;
      #(period_ns / 4.0);
      bench.hdr_tready = hdr_tready;
      bench.desc_tdata = desc_tdata;
      bench.desc_tvalid = desc_tvalid;
      bench.exc_tdata = exc_tdata;
      bench.exc_tvalid = exc_tvalid;
      bench.axil_awready = axil_awready;
      bench.axil_wready = axil_wready;
      bench.axil_bresp = axil_bresp;
      bench.axil_bvalid = axil_bvalid;
      bench.axil_arready = axil_arready;
      bench.axil_rdata = axil_rdata;
      bench.axil_rresp = axil_rresp;
      bench.axil_rvalid = axil_rvalid;
      bench.reg_clk_phase = reg_clk_phase;
      bench.sample();
      -> bench.sampled;
    end
  end

  // every input idle and both resets asserted, as at power-on
  task automatic hold_inputs();
    core_rst_n = 1'b0;
    reg_rst_n = 1'b0;
    hdr_tdata = '0;
    hdr_tuser = '0;
    hdr_tlast = 1'b0;
    hdr_tvalid = 1'b0;
    desc_tready = 1'b0;
    exc_tready = 1'b0;
    axil_awaddr = '0;
    axil_awvalid = 1'b0;
    axil_wdata = '0;
    axil_wstrb = '0;
    axil_wvalid = 1'b0;
    axil_bready = 1'b0;
    axil_araddr = '0;
    axil_arvalid = 1'b0;
    axil_rready = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
  endtask

  // One run can name several tests, separated by commas. Each starts from its own power-on
  // with a new bench and model. The resets fall before the next rising edge, as they do at
  // time 0, so every test sees the same reset sequence relative to its start cycle.
  initial begin
    string names;
    string tests[$];
    int seed;
    int start;
    if (!$value$plusargs("test=%s", names))
      names = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;

    start = 0;
    for (int i = 0; i <= names.len(); i++)
      if (i == names.len() || names[i] == ",") begin
        tests.push_back(names.substr(start, i - 1));
        start = i + 1;
      end

    foreach (tests[i]) begin
      hold_inputs();
      $display("test %s seed %0d period %0.4f ns", tests[i], seed, period_ns);
      bench = new(tests[i], seed, cycle);
      bench.trace = $test$plusargs("trace");
      bench.run();
    end
    $display("BENCH PASS");
    $finish;
  end

endmodule
