# Parser, timing views for the top: the functional clock and derates only
#
# The views carry no driving cell or load, because write_timing_model would count the clock
# port's driving cell into every arc. They carry no uncertainty either, which the top adds.

# core_clk
create_clock -name core_clk -period 1041.7 [get_ports core_clk]

# on-chip variation, as in gtpu_parser_budgets.sdc
set_timing_derate -early 0.95
set_timing_derate -late 1.05
