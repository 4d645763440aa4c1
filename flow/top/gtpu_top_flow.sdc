# Flow constraints for gtpu_top: the functional mode with scan_en left free
source $::env(GTPU_ROOT)/constraints/gtpu_top_func.sdc

# The flow must also repair the scan shift paths for hold, so scan_en switches as an input
# here. Sign-off holds it in each mode. test_mode stays low, since in shift it only opens the
# reset bypass, whose paths the reset bound covers.
unset_case_analysis [get_ports scan_en]
# scan_en itself is static in every mode that sign-off times, so its own paths to the SE
# pins have no requirement here; the shift paths that it opens keep theirs.
set_false_path -from [get_ports scan_en]

# Until the tree is built the clocks are ideal, while the partitions' views carry their own
# insertion delay in every arc. It is taken off at their clock pins, so that their registers
# line up with ours as the tree will line them up, and put back once the tree exists.
set parser_clock_pin [get_pins u_parser/core_clk]
set lane_clock_pins [get_pins u_lane*/core_clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  unset_clock_latency [concat $parser_clock_pin $lane_clock_pins]
} else {
  set_clock_latency -$::env(PARSER_INSERTION_PS) $parser_clock_pin
  set_clock_latency -$::env(LANE_INSERTION_PS) $lane_clock_pins
}
