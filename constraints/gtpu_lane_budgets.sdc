# Session lane drivers, derates and port budgets, shared by the modes

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# on-chip variation
# The SRAM views are typical only, so they get twice the derate of the cells.
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeram_256x64 */fakeregfile_128x64}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeram_256x64 */fakeregfile_128x64}]

# Budgets from the top. Every lane input is launched by a register in the top and crosses up
# to about 450 um of top wiring, buffered to about 330 ps. With the register's clock-to-output
# (50 ps, SDFHx1 at SS) and the 5% late derate it arrives 400 ps after the clock. Every output
# is captured by a register in the top after the same wire and that register's setup (30 ps),
# so 380 ps. For hold the top register can sit at the pin: inputs change no earlier than its
# clock-to-output at FF (25 ps, taken as 20) and outputs must stay only for its hold (3 ps).
# Both modes use the same figures, since the wires don't change with the clock.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]
set input_latest 400
set input_earliest 20
set output_latest 380
set output_earliest -3

proc lane_inputs { ports } {
  global outside input_latest input_earliest
  set_input_delay {*}$outside -max $input_latest [get_ports $ports]
  set_input_delay {*}$outside -min $input_earliest [get_ports $ports]
}

proc lane_outputs { ports } {
  global outside output_latest output_earliest
  set_output_delay {*}$outside -max $output_latest [get_ports $ports]
  set_output_delay {*}$outside -min $output_earliest [get_ports $ports]
}

# requests from the distribution, credits back
lane_inputs {li_valid li_op li_data}
lane_outputs {li_pop}

# egress records to the merge
lane_outputs {le_valid le_data}
lane_inputs {le_ready}

# maintenance responses
lane_outputs {lr_valid lr_data}

# configuration and lane number, static between register writes
lane_inputs {lane_id cfg_aging_en cfg_timeout}

# reset, a registered synchronous reset from the top
lane_inputs {core_rst}

# status to idle detection and the register file
lane_outputs {busy ready}

# scan
lane_inputs {scan_en scan_in}
lane_outputs {scan_out}
