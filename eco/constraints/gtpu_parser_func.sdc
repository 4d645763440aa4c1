# Parser, functional mode at 1.0 GHz

# core_clk, from the parser's clock gate in the top
# The setup uncertainty stays at 31.3 ps, the locked figure of the 0.96 GHz base.
create_clock -name core_clk -period 1000 [get_ports core_clk]
set_clock_uncertainty -setup 31.3 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# Scan shift is off in functional use. The ECO leaves scan_en free instead, so that the
# shift paths get hold repair there (see gtpu_parser.sdc).
if { ![info exists ::gtpu_scan_free] } {
  set_case_analysis 0 [get_ports scan_en]
}

source constraints/gtpu_parser_budgets.sdc

# The header stream is the one budget that is a share of the period: 45% taken at the top's
# west ports (450 ps) and 30 ps for the top's port buffer and wire, so 480 ps. It replaces
# the base's 500 ps; the other budgets are register and wire delays and stay.
set stream_latest 480
parser_inputs {hdr_tdata hdr_tuser hdr_tlast hdr_tvalid} $stream_latest $stream_earliest
