# gtpu_top, scan shift mode at 100 MHz (ps, fF)

# core_clk
create_clock -name core_clk -period 10000.0 [get_ports core_clk]
set_clock_uncertainty -setup 300.0 [get_clocks core_clk]
set_clock_uncertainty -hold 8.0 [get_clocks core_clk]

# reg_clk
set reg_clk_pin [get_pins u_reg_clk_gate.u_icg/GCLK]
# In shift the gate's test enable passes every pulse, so reg_clk equals core_clk. It keeps
# its own name at the gate's output, so that the register ports read alike in both modes.
create_generated_clock -name reg_clk -source [get_ports core_clk] -divide_by 1 $reg_clk_pin
set_clock_uncertainty -setup 300.0 [get_clocks reg_clk]
set_clock_uncertainty -hold 8.0 [get_clocks reg_clk]

# test pins
# Shift runs with scan_en high and the reset bypass open, as the tester drives them.
set_case_analysis 1 [get_ports {scan_en test_mode}]

# environment
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5.0 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The SRAM views are typical only, so they get twice the derate. The partitions hide them
# behind their own views, so this binds only when the hierarchy is timed flat.
set sram_cells [get_lib_cells -quiet {*/fakeram_* */fakeregfile_*}]
if {[llength $sram_cells]} {
  set_timing_derate -cell_delay -early 0.90 $sram_cells
  set_timing_derate -cell_delay -late 1.10 $sram_cells
}
# A partition's Liberty view holds each output's latest clock-to-output arrival, without
# derates, and hold takes it as the earliest. Timed flat, the routed lanes' outputs change
# 8 to 13 ps before the early-derated view arc (about 6% of a 175 ps arc at FF), so the views'
# arcs get an early derate of 0.89. Flat, the partitions are netlists and this matches nothing.
set partition_views [get_lib_cells -quiet {*/gtpu_lane */gtpu_parser}]
if {[llength $partition_views]} {
  set_timing_derate -cell_delay -early 0.89 $partition_views
}

# port budgets
# Every port gives 40% of the shift period to the tester, counted from the mean clock
# arrival at our own registers.
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set reg_outside [at_mean_arrival reg_clk]
set shift_period 10000.0
set outside_delay [expr {$shift_period * 0.40}]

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
set reset_ports [get_ports {core_rst_n reg_rst_n}]
set_input_delay {*}$core_outside 0.0 $reset_ports
# Both resets are asynchronous at the pins. In shift they also reach the partitions' reset
# registers through the bypass, and one shift period bounds both routes.
set_max_delay $shift_period -ignore_clock_latency -from $reset_ports
# An asynchronous edge has no hold requirement.
set_false_path -hold -from $reset_ports
