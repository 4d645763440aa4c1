# Session lane, functional mode

# core_clk, from the lane's clock gate in the top
create_clock -name core_clk -period 1041.7 [get_ports core_clk]
set_clock_uncertainty -setup 31.3 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# Scan shift is off in functional use. The flow leaves scan_en free instead, so that the
# shift paths get hold repair there (see gtpu_lane.sdc).
if { ![info exists ::gtpu_scan_free] } {
  set_case_analysis 0 [get_ports scan_en]
}

source constraints/gtpu_lane_budgets.sdc
