# Standard-cell power of gtpu_top and its partitions under one VCD, at the typical corner

set label $::env(POWER_RUN)

proc fail { message } {
  puts "FAIL power $::label: $message"
  exit 1
}

# design
source [file join [file dirname [info script]] flat_design.tcl]
read_flat_design TT $::env(POWER_NETLISTS) $::env(POWER_TOP) $::env(POWER_SPEFS)

# constraints
if { ![file exists $::env(POWER_SDC)] } {
  fail "missing constraints $::env(POWER_SDC)"
}
set clock_tree_built 1
if { [catch { read_sdc $::env(POWER_SDC) } message] } {
  fail "cannot read $::env(POWER_SDC): $message"
}
set_propagated_clock [all_clocks]

# activity
if { ![file exists $::env(POWER_VCD)] } {
  fail "missing activity $::env(POWER_VCD)"
}
if { [catch { read_vcd -scope $::env(POWER_SCOPE) $::env(POWER_VCD) } message] } {
  fail "cannot read $::env(POWER_VCD): $message"
}
sta::redirect_string_begin
report_activity_annotation
set annotation [sta::redirect_string_end]
puts $annotation
if { ![regexp {vcd\s+(\d+)} $annotation -> annotated] || ![regexp {unannotated\s+(\d+)} $annotation -> unannotated] } {
  fail "cannot read the activity annotation report"
}
if { $annotated == 0 } {
  fail "$::env(POWER_VCD) annotates no pin under $::env(POWER_SCOPE)"
}

# power by group
report_power
set scene [sta::parse_scene keys]
set result [sta::design_power $scene]
lassign [lrange $result 0 3] - - - total
set groups 0.0
foreach index {7 11 15 19 23} {
  set groups [expr { $groups + [lindex $result $index] }]
}
if { abs($groups - $total) > 1e-3 * abs($total) + 1e-15 } {
  fail "power groups do not add up to the total"
}
set macro [lindex $result 19]
set pad [lindex $result 23]
set standard [expr { $total - $macro - $pad }]
puts [format "POWER %s standard %.6e macro %.6e total %.6e annotated %d unannotated %d" \
  $label $standard $macro $total $annotated $unannotated]
