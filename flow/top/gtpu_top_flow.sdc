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
# insertion delay in every arc. The middle of each view's range at the slow corner is taken
# off at its clock pin, so that its registers line up with ours as the tree will line them
# up, and put back once the tree exists.
source $::env(GTPU_ROOT)/flow/top/partition_views.tcl
foreach pin [get_pins {u_parser/core_clk u_lane*/core_clk}] {
  if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    unset_clock_latency $pin
  } else {
    set master [get_property [get_cells -of_objects $pin] ref_name]
    lassign [view_tree_paths $master [get_property $pin lib_pin_name] $::env(SLOW_LIB_FILES)] shortest longest
    set_clock_latency [expr {-($shortest + $longest) / 2.0}] $pin
  }
}
