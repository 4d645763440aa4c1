// Four-state power-on of gtpu_top: no control output unknown after reset
`timescale 1ps/1ps

module xprop_tb;

  localparam int HALF_PERIOD = 521;
  localparam int SETTLE_EDGES = 3;

  logic         core_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         reg_rst_n = 1'b0;
  logic [511:0] hdr_tdata = '0;
  logic [31:0]  hdr_tuser = '0;
  logic         hdr_tlast = 1'b0;
  logic         hdr_tvalid = 1'b0;
  logic         desc_tready = 1'b1;
  logic         exc_tready = 1'b1;
  logic [11:0]  axil_awaddr = '0;
  logic         axil_awvalid = 1'b0;
  logic [31:0]  axil_wdata = '0;
  logic [3:0]   axil_wstrb = '0;
  logic         axil_wvalid = 1'b0;
  logic         axil_bready = 1'b1;
  logic [11:0]  axil_araddr = '0;
  logic         axil_arvalid = 1'b0;
  logic         axil_rready = 1'b1;
  logic         test_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [11:0]  scan_in = '0;

  wire          hdr_tready;
  wire [127:0]  desc_tdata;
  wire          desc_tvalid;
  wire [127:0]  exc_tdata;
  wire          exc_tvalid;
  wire          axil_awready;
  wire          axil_wready;
  wire [1:0]    axil_bresp;
  wire          axil_bvalid;
  wire          axil_arready;
  wire [31:0]   axil_rdata;
  wire [1:0]    axil_rresp;
  wire          axil_rvalid;
  wire          reg_clk_phase;
  wire [11:0]   scan_out;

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

  always #HALF_PERIOD core_clk = !core_clk;

  // outputs under test
  localparam int OUTPUTS = 9;
  localparam int STREAM_OUTPUTS = 3;
  wire [OUTPUTS-1:0] watched = {reg_clk_phase, axil_rvalid, axil_bvalid, axil_arready, axil_wready,
                                axil_awready, exc_tvalid, desc_tvalid, hdr_tready};
  string names [OUTPUTS] = '{"hdr_tready", "desc_tvalid", "exc_tvalid", "axil_awready", "axil_wready",
                             "axil_arready", "axil_bvalid", "axil_rvalid", "reg_clk_phase"};

  string order = "core_first";
  int hold_cycles = 16;
  int gap_cycles = 16;
  int run_cycles = 600;
  int edges = 0;
  int errors = 0;
  int reset_samples = 0;
  int known_samples = 0;
  bit released = 1'b0;
  int first_high [OUTPUTS];

  task automatic report(input int index, input string what);
    if (errors < 10) begin
      $display("  %s %s in cycle %0d (core_rst_n %b, reg_rst_n %b)", names[index], what, edges,
               core_rst_n, reg_rst_n);
    end
    errors++;
  endtask

  // A cycle's value is sampled just before the next rising edge. The stream handshakes must
  // be low while core_rst_n is asserted and the AXI4-Lite ones while either reset is, from
  // the third edge on, because the synchronizers start unknown. reg_clk_phase is a phase
  // and not a handshake.
  initial begin
    for (int i = 0; i < OUTPUTS; i++) begin
      first_high[i] = -1;
    end
    forever begin
      @(posedge core_clk);
      edges++;
      #(2 * HALF_PERIOD - 1);
      for (int i = 0; i < OUTPUTS; i++) begin
        logic value;
        bit in_reset;
        value = watched[i];
        in_reset = i < STREAM_OUTPUTS ? !core_rst_n : !(core_rst_n && reg_rst_n);
        if (edges >= SETTLE_EDGES && in_reset && i < OUTPUTS - 1 && value !== 1'b0) begin
          report(i, $sformatf("is %b during reset", value));
        end
        if (released && value !== 1'b0 && value !== 1'b1) begin
          report(i, $sformatf("is %b after reset", value));
        end
        if (released && value === 1'b1 && first_high[i] < 0) begin
          first_high[i] = edges;
        end
      end
      if (edges >= SETTLE_EDGES && !(core_rst_n && reg_rst_n)) begin
        reset_samples++;
      end
      if (released) begin
        known_samples++;
      end
    end
  end

  // Resets move on falling edges, as far from a rising edge as the bench can put them.
  initial begin
    void'($value$plusargs("order=%s", order));
    void'($value$plusargs("hold=%d", hold_cycles));
    void'($value$plusargs("gap=%d", gap_cycles));
    void'($value$plusargs("run=%d", run_cycles));
    if (order != "core_first" && order != "reg_first") begin
      $display("XPROP FAIL %s: unknown release order", order);
      $finish;
    end

    repeat (hold_cycles) @(negedge core_clk);
    if (order == "core_first") begin
      core_rst_n = 1'b1;
    end else begin
      reg_rst_n = 1'b1;
    end
    repeat (gap_cycles) @(negedge core_clk);
    core_rst_n = 1'b1;
    reg_rst_n = 1'b1;
    @(posedge core_clk);
    released = 1'b1;
    repeat (run_cycles) @(posedge core_clk);
    #1;

    for (int i = 0; i < OUTPUTS; i++) begin
      if (first_high[i] >= 0) begin
        $display("  %s first high in cycle %0d", names[i], first_high[i]);
      end else begin
        $display("  %s stayed low", names[i]);
      end
    end
    if (errors == 0 && known_samples > 0 && reset_samples > 0) begin
      $display("XPROP PASS %s: %0d outputs known over %0d cycles after both resets, handshakes low over %0d reset cycles",
               order, OUTPUTS, known_samples, reset_samples);
    end else begin
      $display("XPROP FAIL %s: %0d violations", order, errors);
    end
    $finish;
  end

endmodule
