# Session lane, functional mode at 1.0 GHz

# core_clk, from the lane's clock gate in the top
# The setup uncertainty stays at 31.3 ps, the locked figure of the 0.96 GHz base.
create_clock -name core_clk -period 1000 [get_ports core_clk]
set_clock_uncertainty -setup 31.3 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# Scan shift is off in functional use. The ECO leaves scan_en free instead, so that the
# shift paths get hold repair there (see gtpu_lane.sdc).
if { ![info exists ::gtpu_scan_free] } {
  set_case_analysis 0 [get_ports scan_en]
}

# The base's budgets hold unchanged, since they are the top's register and wire delays and
# none of them is a share of the period.
source constraints/gtpu_lane_budgets.sdc
