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
report_activity_annotation

# driving pins from the VCD
# OpenSTA gives each load its driver's activity, so only the drivers need a value change
# dump: every leaf output pin and every input port. Clock buffers take their activity from
# the clock itself. Anything else falls back to defaults, which would hide the difference
# between the two runs.
set drivers 0
set annotated 0
foreach pin [get_pins -hierarchical *] {
  if { [get_property $pin direction] != "output" || [get_property $pin is_hierarchical] } {
    continue
  }
  incr drivers
  if { [lindex [get_property $pin activity] 2] in {vcd clock} } {
    incr annotated
  }
}
foreach port [all_inputs] {
  incr drivers
  if { [lindex [get_property $port activity] 2] in {vcd clock} } {
    incr annotated
  }
}
if { $drivers == 0 } {
  fail "no driving pins in the design"
}
set share [expr { 100.0 * $annotated / $drivers }]
if { $share < $::env(POWER_ANNOTATED_MIN) } {
  fail [format "%s gives activity to %d of %d driving pins under %s (%.1f%%, at least %g%% needed)" \
    $::env(POWER_VCD) $annotated $drivers $::env(POWER_SCOPE) $share $::env(POWER_ANNOTATED_MIN)]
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
puts [format "POWER %s standard %.6e macro %.6e total %.6e annotated %d drivers %d" \
  $label $standard $macro $total $annotated $drivers]
