# gtpu_top, functional mode (ps, fF)

# core_clk
create_clock -name core_clk -period 1041.7 [get_ports core_clk]
set_clock_uncertainty -setup 31.3 [get_clocks core_clk]
set_clock_uncertainty -hold 8.0 [get_clocks core_clk]

# reg_clk
set reg_clk_pin [get_pins u_reg_clk_gate.u_icg/GCLK]
# The gate u_reg_clk_gate passes every other core_clk pulse, so reg_clk is high on core_clk
# edges 1 to 2 of every four and is not a 50% divide-by-2. It is defined on the gate's
# output pin because that is where the divided waveform first exists.
create_generated_clock -name reg_clk -source [get_ports core_clk] -edges {1 2 5} $reg_clk_pin
set_clock_uncertainty -setup 62.5 [get_clocks reg_clk]
set_clock_uncertainty -hold 8.0 [get_clocks reg_clk]

# test pins
# Scan shift and the reset bypass are off in functional use.
set_case_analysis 0 [get_ports {scan_en test_mode}]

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
# Each share is taken outside the block and counts from the mean clock arrival at our own
# registers, so the chip must clock its side of each interface at that latency.
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set reg_outside [at_mean_arrival reg_clk]
set core_period 1041.7
set reg_period 2083.4

proc port_budget {outside period share inputs outputs} {
  set delay [expr {$period * $share / 100.0}]
  if {[llength $inputs]} {
    set_input_delay {*}$outside -max $delay $inputs
    set_input_delay {*}$outside -min 0.0 $inputs
  }
  if {[llength $outputs]} {
    set_output_delay {*}$outside -max $delay $outputs
    set_output_delay {*}$outside -min 0.0 $outputs
  }
}

# ingress header stream, west
port_budget $core_outside $core_period 45 [get_ports {hdr_tdata* hdr_tuser* hdr_tlast hdr_tvalid}] [get_ports hdr_tready]

# egress descriptors, east
port_budget $core_outside $core_period 40 [get_ports desc_tready] [get_ports {desc_tdata* desc_tvalid}]

# exceptions, east
port_budget $core_outside $core_period 55 [get_ports exc_tready] [get_ports {exc_tdata* exc_tvalid}]

# AXI4-Lite on reg_clk, south
port_budget $reg_outside $reg_period 50 \
  [get_ports {axil_awaddr* axil_awvalid axil_wdata* axil_wstrb* axil_wvalid axil_bready axil_araddr* axil_arvalid axil_rready}] \
  [get_ports {axil_awready axil_wready axil_bresp* axil_bvalid axil_arready axil_rdata* axil_rresp* axil_rvalid}]

# reg_clk phase for the register master, south
port_budget $core_outside $core_period 50 {} [get_ports reg_clk_phase]

# test ports, south
port_budget $core_outside $core_period 50 [get_ports {scan_en test_mode scan_in*}] [get_ports scan_out*]

# resets
set reset_ports [get_ports {core_rst_n reg_rst_n}]
set_input_delay {*}$core_outside 0.0 $reset_ports
# Both resets are asynchronous at the pins and enter two-stage synchronizers, so only their
# wire is bounded: one core period keeps the stated response of two core_clk edges.
set_max_delay $core_period -ignore_clock_latency -from $reset_ports
# An asynchronous edge has no hold requirement.
set_false_path -hold -from $reset_ports
