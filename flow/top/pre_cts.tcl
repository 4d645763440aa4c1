# gtpu_top clock gates before the tree

source $::env(GTPU_ROOT)/flow/common/pre_cts.tcl

# The builder would put the five partition clock pins on a tree of their own, timed to
# nothing, and the reg_clk divider's gate deep in the core_clk tree. These six gates are
# taken off core_clk here and fed from the trunk after the tree (post_cts.tcl).
global trunk_gates
set trunk_gates {}

proc gate_of { iterm } {
  set driver [[$iterm getNet] getFirstOutput]
  if { $driver == "NULL" || ![string match ICG* [[[$driver getInst] getMaster] getName]] } {
    error "[[$iterm getInst] getName] is not clocked through a clock gate"
  }
  $driver getInst
}

# Each partition's gate stands just outside the partition's edge nearest its clock pin, so
# that only the gate's own short output runs to the pin.
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  set clock_pin [get_pins -of_objects [get_cells [$inst getName]] -filter "is_clock == 1"]
  if { [llength $clock_pin] != 1 } {
    error "[$inst getName] has [llength $clock_pin] clock pins"
  }
  set pin_iterm [$inst findITerm [get_property $clock_pin lib_pin_name]]
  set gate [gate_of $pin_iterm]

  set box [$inst getBBox]
  set pin_box [$pin_iterm getBBox]
  set x [expr { ([$pin_box xMin] + [$pin_box xMax]) / 2 }]
  set y [expr { ([$pin_box yMin] + [$pin_box yMax]) / 2 }]
  set gap [ord::microns_to_dbu 0.5]
  set width [[$gate getMaster] getWidth]
  set height [[$gate getMaster] getHeight]
  set sides [list \
    [expr { $x - [$box xMin] }] [list [expr { [$box xMin] - $gap - $width }] [expr { $y - $height / 2 }]] \
    [expr { [$box xMax] - $x }] [list [expr { [$box xMax] + $gap }] [expr { $y - $height / 2 }]] \
    [expr { $y - [$box yMin] }] [list [expr { $x - $width / 2 }] [expr { [$box yMin] - $gap - $height }]] \
    [expr { [$box yMax] - $y }] [list [expr { $x - $width / 2 }] [expr { [$box yMax] + $gap }]]]
  set nearest [lindex [lsort -integer -stride 2 -index 0 $sides] 1]
  $gate setLocation {*}$nearest
  $gate setPlacementStatus PLACED

  [$gate findITerm CLK] disconnect
  lappend trunk_gates [list partition [$inst getName] [$gate getName] [get_full_name $clock_pin]]
  puts [format "cts: %s clocked by %s at %.2f %.2f" [$inst getName] [$gate getName] \
    [ord::dbu_to_microns [lindex $nearest 0]] [ord::dbu_to_microns [lindex $nearest 1]]]
}
if { [llength $trunk_gates] != 5 } {
  error "expected five partition clock gates, found [llength $trunk_gates]"
}

# divided clocks that leave a clock gate, reg_clk here
foreach clock [all_clocks] {
  set source [lindex [get_property $clock sources] 0]
  if { [get_property $clock is_generated] && [get_property $source direction] eq "output" } {
    set gate [[sta::sta_to_db_pin $source] getInst]
    if { ![string match ICG* [[$gate getMaster] getName]] } {
      error "[get_full_name $clock] does not leave a clock gate"
    }
    [$gate findITerm CLK] disconnect
    lappend trunk_gates [list divided [get_full_name $clock] [$gate getName] {}]
    puts "cts: [get_full_name $clock] gate [$gate getName] taken off the clock"
  }
}
