# Session lane, scan shift at 100 MHz

# core_clk
create_clock -name core_clk -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 300 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# Shift holds scan_en high, which also opens every clock gate.
set_case_analysis 1 [get_ports scan_en]

source constraints/gtpu_lane_budgets.sdc
