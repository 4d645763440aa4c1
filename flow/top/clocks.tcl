# Routed clock arrival at our registers and at each partition, at one corner
source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
set corner $::env(CORNERS)
set ::clock_tree_built 1
read_sdc $::env(GTPU_ROOT)/constraints/gtpu_top_func.sdc
read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
set_propagated_clock [all_clocks]
set report [open $::env(REPORTS_DIR)/6_clocks_$corner.txt w]
source $::env(GTPU_ROOT)/flow/top/partition_views.tcl

proc line { channel text } {
  puts $channel $text
  puts $text
}

proc rising_arrival { pin } {
  worst_slack -max
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
  if { $path eq "NULL" } {
    return ""
  }
  expr { [$path arrival] * 1e12 }
}

# Arrivals count from the core_clk port's edge, so they include the driving cell that the
# constraints give the port.

# our registers
set everything {}
foreach clock [all_clocks] {
  set arrivals {}
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    if { [[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock] } {
      continue
    }
    set arrival [rising_arrival $pin]
    if { $arrival ne "" } {
      lappend arrivals $arrival
    }
  }
  set arrivals [lsort -real $arrivals]
  set mean [expr { [tcl::mathop::+ {*}$arrivals] / [llength $arrivals] }]
  line $report [format "%-24s %5d registers  %6.1f to %6.1f ps, mean %6.1f, skew %5.1f ps" \
    [get_full_name $clock] [llength $arrivals] [lindex $arrivals 0] [lindex $arrivals end] $mean \
    [expr { [lindex $arrivals end] - [lindex $arrivals 0] }]]
  lappend everything [lindex $arrivals 0] [lindex $arrivals end]
}

# partitions
foreach inst [[ord::get_db_block] getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  set pin [get_pins -of_objects [get_cells [$inst getName]] -filter "is_clock == 1"]
  set arrival [rising_arrival $pin]
  set files $::env([expr { $corner eq "fast" ? "FAST_LIB_FILES" : "SLOW_LIB_FILES" }])
  lassign [view_tree_paths [[$inst getMaster] getName] [get_property $pin lib_pin_name] $files] shortest longest
  set first [expr { $arrival + $shortest }]
  set last [expr { $arrival + $longest }]
  line $report [format "%-24s clock pin at %6.1f ps, registers %6.1f to %6.1f ps" \
    [get_full_name $pin] $arrival $first $last]
  lappend everything $first $last
}

set everything [lsort -real $everything]
line $report [format "%-24s %6.1f to %6.1f ps, skew %5.1f ps" flat [lindex $everything 0] \
  [lindex $everything end] [expr { [lindex $everything end] - [lindex $everything 0] }]]
close $report
