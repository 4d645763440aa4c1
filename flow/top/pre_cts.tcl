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

source $::env(GTPU_ROOT)/flow/common/clock_procs.tcl

# trunk
# The root stands at the core_clk port, at the foot of the central channel. The trunk runs up
# the channel to a hub level with the partitions' clock pins, and a branch buffer on the hub's
# line serves each column of partition gates, chained outwards from the hub on each side.
# Gates within a few microns in x share one, as lanes 0 and 2 do.
set clock_port [$block findBTerm [get_full_name [lindex [get_property [get_clocks core_clk] sources] 0]]]
set port_net [$clock_port getNet]
set port_location [centre [[lindex [$clock_port getBPins] 0] getBBox]]
set core [$block getCoreArea]
set root_location [list [lindex $port_location 0] [expr { [um [$core yMin]] + 1.0 }]]
set sinks [loads_of $port_net]
set root_net [clock_buffer clock_root $::env(CTS_TRUNK_BUFFER) $root_location $port_net]

set partition_heights {}
foreach entry $trunk_gates {
  lassign $entry kind name gate_name pin_name
  if { $kind eq "partition" } {
    lappend partition_heights [lindex [centre [[sta::sta_to_db_pin [get_pins $pin_name]] getBBox]] 1]
  }
}
set hub_y [expr { [tcl::mathop::+ {*}$partition_heights] / [llength $partition_heights] }]
set hub_x [lindex $port_location 0]
set hub_net [clock_buffer clock_hub $::env(CTS_TRUNK_BUFFER) [list $hub_x $hub_y] $root_net]

set columns {}
foreach entry $trunk_gates {
  lassign $entry kind name gate_name pin_name
  if { $kind eq "partition" } {
    dict lappend columns [expr { round([lindex [centre [[$block findInst $gate_name] getBBox]] 0] / 4.0) }] $entry
  }
}
set sides [dict create west {} east {}]
dict for {column entries} $columns {
  set gate_x [lindex [centre [[$block findInst [lindex $entries 0 2]] getBBox]] 0]
  set side [expr { $gate_x < $hub_x ? "west" : "east" }]
  dict lappend sides $side [list [expr { abs($gate_x - $hub_x) }] $gate_x $entries]
}
dict for {side branches} $sides {
  set source $hub_net
  set index 0
  foreach branch [lsort -real -index 0 $branches] {
    lassign $branch gap gate_x entries
    set source [clock_buffer clock_${side}_$index $::env(CTS_TRUNK_BUFFER) [list $gate_x $hub_y] $source]
    foreach entry $entries {
      [[$block findInst [lindex $entry 2]] findITerm CLK] connect $source
    }
    incr index
  }
}

# taps
# The top's own clock gates and ungated registers are grouped by tile. Each tile gets a tap
# buffer at its sinks' centre, fed from the nearest trunk buffer through repeaters, and the
# builder grows a small tree under each tap only. Its own tree from the port had put the east
# strip 140 ps after the central channel.
set tile $::env(CTS_TAP_TILE_UM)
set tiles {}
foreach iterm $sinks {
  lassign [centre [[$iterm getInst] getBBox]] x y
  dict lappend tiles [list [expr { int($x / $tile) }] [expr { int($y / $tile) }]] $iterm
}
set centres {}
dict for {key iterms} $tiles {
  set points [lmap iterm $iterms { centre [[$iterm getInst] getBBox] }]
  dict set centres $key [list [expr { [tcl::mathop::+ {*}[lmap xy $points { lindex $xy 0 }]] / [llength $points] }] \
    [expr { [tcl::mathop::+ {*}[lmap xy $points { lindex $xy 1 }]] / [llength $points] }]]
}

# The taps hang on a spine of their own along the hub's line, from a buffer beside the hub
# out to the furthest tap on each side, so that they load neither the hub nor the branch
# buffers that time the partitions.
set spine_net [clock_buffer clock_spine $::env(CTS_TRUNK_BUFFER) [list [expr { $hub_x + 1.0 }] $hub_y] $root_net]
set feeders [list [list $root_net $root_location] [list $spine_net [list $hub_x $hub_y]]]
set tap_xs [lmap point [dict values $centres] { lindex $point 0 }]
foreach side {west east} sign {-1 1} furthest [list [tcl::mathfunc::min {*}$tap_xs] [tcl::mathfunc::max {*}$tap_xs]] {
  set steps [expr { int(ceil(abs($furthest - $hub_x) / $::env(CTS_FEED_STEP_UM))) }]
  set source $spine_net
  for { set k 1 } { $k <= $steps } { incr k } {
    set x [expr { $hub_x + $sign * min($k * $::env(CTS_FEED_STEP_UM), abs($furthest - $hub_x)) }]
    set source [clock_buffer clock_spine_${side}_$k $::env(CTS_TRUNK_BUFFER) [list $x $hub_y] $source]
    lappend feeders [list $source [list $x $hub_y]]
  }
}

set clock_nets {}
set index 0
dict for {key iterms} $tiles {
  set point [dict get $centres $key]
  set nearest [lindex [lsort -real -index 0 [lmap feeder $feeders {
    list [distance [lindex $feeder 1] $point] {*}$feeder }]] 0]
  lassign $nearest length source from
  # Taps leave the spine through one drop buffer at each of its points, so that a spine
  # buffer drives only the next one and its drop.
  set drop [$block findInst clock_drop_[$source getName]]
  if { $drop == "NULL" } {
    set source [clock_buffer clock_drop_[$source getName] $::env(CTS_TRUNK_BUFFER) \
      [list [expr { [lindex $from 0] + 1.0 }] [expr { [lindex $from 1] + 1.0 }]] $source]
  } else {
    set source [[$drop findITerm Y] getNet]
  }
  set repeaters [expr { int(ceil($length / $::env(CTS_FEED_STEP_UM))) - 1 }]
  for { set k 1 } { $k <= $repeaters } { incr k } {
    set share [expr { double($k) / ($repeaters + 1) }]
    set location [list [expr { [lindex $from 0] + $share * ([lindex $point 0] - [lindex $from 0]) }] \
      [expr { [lindex $from 1] + $share * ([lindex $point 1] - [lindex $from 1]) }]]
    set source [clock_buffer clock_feed_${index}_$k $::env(CTS_TRUNK_BUFFER) $location $source]
  }
  set tap_net [clock_buffer clock_tap_$index $::env(CTS_TRUNK_BUFFER) $point $source]
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $tap_net
  }
  lappend clock_nets [$tap_net getName]
  puts [format "cts: tap %d at %.1f %.1f, %d sinks, %d repeaters from %.1f %.1f" $index {*}$point \
    [llength $iterms] $repeaters {*}$from]
  incr index
}

# the builder's nets: the taps and every gated net but the partitions'
set partition_gates [lmap entry $trunk_gates { expr { [lindex $entry 0] eq "partition" ? [lindex $entry 2] : [continue] } }]
foreach inst [$block getInsts] {
  if { [string match ICG* [[$inst getMaster] getName]] && [lsearch -exact $partition_gates [$inst getName]] < 0 } {
    set net [[$inst findITerm GCLK] getNet]
    if { $net != "NULL" } {
      lappend clock_nets [$net getName]
    }
  }
}
set ::env(CTS_ARGS) [concat $::env(CTS_ARGS) [list -clk_nets $clock_nets]]
puts "cts: the builder grows [llength $clock_nets] nets"
