# gtpu_top, scan capture at 100 MHz, timed flat by the project's checks (ps, fF)

# core_clk
create_clock -name core_clk -period 10000.0 [get_ports core_clk]
set_clock_uncertainty -setup 300.0 [get_clocks core_clk]
set_clock_uncertainty -hold 8.0 [get_clocks core_clk]

# reg_clk
set reg_clk_pin [get_pins u_reg_clk_gate.u_icg/GCLK]
# With scan_en low the divider gate passes a pulse wherever its enable register, as the last
# shift loaded it, is high, so reg_clk can pulse on any core_clk edge. Dividing by 1 covers
# every such pattern.
create_generated_clock -name reg_clk -source [get_ports core_clk] -divide_by 1 $reg_clk_pin
set_clock_uncertainty -setup 300.0 [get_clocks reg_clk]
set_clock_uncertainty -hold 8.0 [get_clocks reg_clk]

# test pins
# The tester raises test_mode before the first shift and keeps it high through capture.
# scan_en falls after the last shift edge and rises after the capture edge, so it gets no
# case analysis and is timed like every other tester input.
set_case_analysis 1 [get_ports test_mode]

# environment
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5.0 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The SRAM views are typical only, so they get twice the derate.
set sram_cells [get_lib_cells -quiet {*/fakeram_* */fakeregfile_*}]
if {[llength $sram_cells]} {
  set_timing_derate -cell_delay -early 0.90 $sram_cells
  set_timing_derate -cell_delay -late 1.10 $sram_cells
}

# port budgets
# Every port gives 40% of the period to the tester, as in shift, counted from the mean clock
# arrival at our own registers.
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set reg_outside [at_mean_arrival reg_clk]
set capture_period 10000.0
set outside_delay [expr {$capture_period * 0.40}]

set reg_inputs [get_ports {axil_awaddr* axil_awvalid axil_wdata* axil_wstrb* axil_wvalid axil_bready axil_araddr* axil_arvalid axil_rready}]
set reg_outputs [get_ports {axil_awready axil_wready axil_bresp* axil_bvalid axil_arready axil_rdata* axil_rresp* axil_rvalid}]
set core_inputs [get_ports {hdr_tdata* hdr_tuser* hdr_tlast hdr_tvalid desc_tready exc_tready scan_en test_mode scan_in*}]
set core_outputs [get_ports {hdr_tready desc_tdata* desc_tvalid exc_tdata* exc_tvalid reg_clk_phase scan_out*}]

set_input_delay {*}$core_outside -max $outside_delay $core_inputs
set_input_delay {*}$core_outside -min 0.0 $core_inputs
set_output_delay {*}$core_outside -max $outside_delay $core_outputs
set_output_delay {*}$core_outside -min 0.0 $core_outputs
set_input_delay {*}$reg_outside -max $outside_delay $reg_inputs
set_input_delay {*}$reg_outside -min 0.0 $reg_inputs
set_output_delay {*}$reg_outside -max $outside_delay $reg_outputs
set_output_delay {*}$reg_outside -min 0.0 $reg_outputs

# resets
# With test_mode high the reset pins reach the synchronizers' first stages and, through the
# bypass, the synchronous reset logic. Both are D pins, which every flop takes in capture, so
# the pins are timed as tester inputs and keep setup and hold, unlike in shift.
set_input_delay {*}$core_outside -max $outside_delay [get_ports {core_rst_n reg_rst_n}]
set_input_delay {*}$core_outside -min 0.0 [get_ports {core_rst_n reg_rst_n}]
