# netlist check stand-in, capture mode (ps, fF)
create_clock -name core_clk -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 300 [get_clocks core_clk]
set_clock_uncertainty -hold 8.0 [get_clocks core_clk]
# scan_en switches in capture, so it has no case analysis and gets the tester's budget.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5.0 [all_outputs]
set_timing_derate -early 0.95
set_timing_derate -late 1.05

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]
set_input_delay {*}$outside -max [expr {10000 * 0.4}] [get_ports {scan_en in_valid in_data*}]
set_input_delay {*}$outside -min 0.0 [get_ports scan_en]
set_input_delay {*}$outside -min 80.0 [get_ports {in_valid in_data*}]
set_output_delay {*}$outside -max [expr {10000 * 0.4}] [get_ports out_data*]
set_output_delay {*}$outside -min 0.0 [get_ports out_data*]
