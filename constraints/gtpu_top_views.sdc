# gtpu_top, timing views for the chip: the functional clocks, test pins and derates only
#
# The views carry no driving cell or load, because write_timing_model would count the clock
# port's driving cell into every arc.

# core_clk
create_clock -name core_clk -period 1041.7 [get_ports core_clk]

# reg_clk, as in gtpu_top_func.sdc
create_generated_clock -name reg_clk -source [get_ports core_clk] -edges {1 2 5} \
  [get_pins u_reg_clk_gate.u_icg/GCLK]

# Scan shift and the reset bypass are off in functional use.
set_case_analysis 0 [get_ports {scan_en test_mode}]

# on-chip variation, as in gtpu_top_func.sdc
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set sram_cells [get_lib_cells -quiet {*/fakeram_* */fakeregfile_*}]
if {[llength $sram_cells]} {
  set_timing_derate -cell_delay -early 0.90 $sram_cells
  set_timing_derate -cell_delay -late 1.10 $sram_cells
}
set partition_views [get_lib_cells -quiet {*/gtpu_lane */gtpu_parser}]
if {[llength $partition_views]} {
  set_timing_derate -cell_delay -early 0.89 $partition_views
}
