# Parser drivers, derates and port budgets, shared by the modes

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Budgets from the top. The header stream comes straight from the top's west ports, which
# give 45% of the period (469 ps) to the outside; the top's port buffer and the 14 um to the
# parser's edge add about 30 ps, so 500 ps. hdr_accept is the top's hdr_tready register. It
# and every other input are launched by a register in the top and cross up to about 450 um of
# top wiring, buffered to about 330 ps, so with the clock-to-output (50 ps, SDFHx1 at SS) and
# the 5% late derate they arrive 400 ps after the clock. Every output is captured by a register
# in the top after the same wire and that register's setup (30 ps), so 380 ps. For hold the
# top register can sit at the pin: inputs change no earlier than its clock-to-output at FF
# (25 ps, taken as 20) and outputs must stay only for its hold (3 ps). Both modes use the same
# figures, since the wires don't change with the clock.
#
# The header stream has no register in the top to hold it back. The top lets the outside
# change its ports right at the mean clock arrival (a minimum of 0), and only its port buffer
# (BUFx2_ASAP7_75t_L, placed by buffer_ports) and up to 14 um of M4 (2.7 fF) stand before our
# pins. At FF with the 5% early derate that buffer, driving the wire and our own input buffer,
# puts the earliest change at our pin 13.3 ps after the clock, and 11.8 ps if the top's repair
# makes it a BUFx3 or an SLVT cell. The wire's resistance is left out, which errs early. Our
# driving cell adds only its load-dependent part (under 1 ps) to the input delay, so the
# stream's earliest input delay is 11 ps. It counts from the same mean arrival as the top's
# budget, since the top's tree lines our registers up with its own.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]
set stream_latest 500
set input_latest 400
set input_earliest 20
set stream_earliest 11
set output_latest 380
set output_earliest -3

proc parser_inputs { ports latest earliest } {
  global outside
  set_input_delay {*}$outside -max $latest [get_ports $ports]
  set_input_delay {*}$outside -min $earliest [get_ports $ports]
}

proc parser_outputs { ports } {
  global outside output_latest output_earliest
  set_output_delay {*}$outside -max $output_latest [get_ports $ports]
  set_output_delay {*}$outside -min $output_earliest [get_ports $ports]
}

# ingress header stream, and the top's acceptance
parser_inputs {hdr_tdata hdr_tuser hdr_tlast hdr_tvalid} $stream_latest $stream_earliest
parser_inputs {hdr_accept} $input_latest $input_earliest

# descriptors and exception halves to the top
parser_outputs {pd_valid pd_data pe_valid pe_data}

# reset, a registered synchronous reset from the top
parser_inputs {core_rst} $input_latest $input_earliest

# status to idle detection
parser_outputs {busy}

# scan
parser_inputs {scan_en scan_in} $input_latest $input_earliest
parser_outputs {scan_out}
