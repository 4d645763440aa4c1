// Activity window of a gtpu_tb run for the idle-power check
`timescale 1ns/1ps

module power_window;

  real   from_ns;
  real   to_ns;
  string file;

  // dump one window, then stop
  initial begin
    if ($value$plusargs("dump_from_ns=%f", from_ns) && $value$plusargs("dump_to_ns=%f", to_ns)
        && $value$plusargs("dump_file=%s", file)) begin
      #(from_ns);
      $dumpfile(file);
      $dumpvars(0, gtpu_tb.dut);
      #(to_ns - from_ns);
      $dumpflush;
      $display("WINDOW %0.1f %0.1f %s", from_ns, to_ns, file);
      $finish;
    end
  end

  // quiet stretches at the ports
  // A stretch ends at the first rising edge with a valid high at the block's ports or a
  // reset asserted, and only stretches of at least 100 ns are printed.
  real last_busy_ns = 0.0;

  always @(posedge gtpu_tb.core_clk) begin
    if (gtpu_tb.hdr_tvalid || gtpu_tb.desc_tvalid || gtpu_tb.exc_tvalid || gtpu_tb.axil_awvalid
        || gtpu_tb.axil_wvalid || gtpu_tb.axil_bvalid || gtpu_tb.axil_arvalid || gtpu_tb.axil_rvalid
        || !gtpu_tb.core_rst_n || !gtpu_tb.reg_rst_n) begin
      if ($realtime - last_busy_ns >= 100.0)
        $display("QUIET %0.1f %0.1f", last_busy_ns, $realtime);
      last_busy_ns = $realtime;
    end
  end

endmodule
