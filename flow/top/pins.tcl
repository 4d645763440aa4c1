# gtpu_top pins: ingress west, descriptors and exceptions east, the rest south
#
# Sourced by floorplan.tcl once the partitions are placed. A port whose net runs straight
# to a partition pin is put level with that pin, so that its wire runs straight through the
# port buffer; the others are spread over their interface's stretch of edge.

set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die xMax]]
set die_height [ord::dbu_to_microns [$die yMax]]
set pin_length 0.192

# Every edge offers the tracks of its pin layer, M4 on the sides and M5 below, and each
# placed pin takes one. ORFS sources this file inside a procedure, so the procedures share
# their state as globals.
global edge_pins
set edge_pins [dict create]
foreach {side layer axis} {W M4 y E M4 y S M5 x} {
  set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer]]
  set tracks {}
  foreach position [expr {$axis eq "y" ? [$grid getGridY] : [$grid getGridX]}] {
    lappend tracks [ord::dbu_to_microns $position]
  }
  dict set edge_pins $side [dict create layer $layer tracks $tracks]
}
dict set edge_pins W place [list [expr {$pin_length / 2}] {}]
dict set edge_pins E place [list [expr {$die_width - $pin_length / 2}] {}]
dict set edge_pins S place [list {} [expr {$pin_length / 2}]]
dict set edge_pins W size [list $pin_length 0.024]
dict set edge_pins E size [list $pin_length 0.024]
dict set edge_pins S size [list 0.024 $pin_length]

# a pin on the free track nearest the wanted position; tracks are sorted, so bisect
proc put_pin {name side wanted} {
  global edge_pins
  set tracks [dict get $edge_pins $side tracks]
  set low 0
  set high [expr {[llength $tracks] - 1}]
  while {$high - $low > 1} {
    set middle [expr {($low + $high) / 2}]
    if {[lindex $tracks $middle] < $wanted} { set low $middle } else { set high $middle }
  }
  set index [expr {abs([lindex $tracks $low] - $wanted) <= abs([lindex $tracks $high] - $wanted) ? $low : $high}]
  set track [lindex $tracks $index]
  dict set edge_pins $side tracks [lreplace $tracks $index $index]

  lassign [dict get $edge_pins $side place] x y
  if {$x eq ""} { set x $track } else { set y $track }
  place_pin -pin_name $name -layer [dict get $edge_pins $side layer] -location [list $x $y] \
    -pin_size [dict get $edge_pins $side size] -force_to_die_boundary
}

# ports matching the patterns, in bit order
proc ports_of {patterns} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend names $name
        break
      }
    }
  }
  return [lsort -dictionary $names]
}

# height of the partition pin on the port's net, if there is one
proc partition_pin_y {name} {
  set net [[[ord::get_db_block] findBTerm $name] getNet]
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      set box [$iterm getBBox]
      return [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  return {}
}

# spread ports evenly between two edge positions
proc spread {names side from to} {
  set step [expr {($to - $from) / double(max([llength $names], 1))}]
  set index 0
  foreach name $names {
    put_pin $name $side [expr {$from + ($index + 0.5) * $step}]
    incr index
  }
}

# ingress, west, level with the parser's pins; hdr_tready beside them if it has no match
set parser_top [ord::dbu_to_microns [[$parser getBBox] yMax]]
set unmatched {}
foreach name [ports_of {hdr_*}] {
  set y [partition_pin_y $name]
  if {$y eq ""} {
    lappend unmatched $name
  } else {
    put_pin $name W $y
  }
}
spread $unmatched W [expr {$parser_top + 1.0}] [expr {$parser_top + 1.0 + 0.2 * [llength $unmatched]}]

# descriptors above the mid channel and exceptions below it, east, four tracks apart
lassign [dict get $outline mid_channel] mid_low mid_high
set east_pitch 0.192
set names [ports_of {desc_*}]
spread $names E $mid_high [expr {$mid_high + $east_pitch * [llength $names]}]
set names [ports_of {exc_*}]
spread $names E [expr {$mid_low - $east_pitch * [llength $names]}] $mid_low

# resets, register interface and test ports under the parser and its channel, south
set names [concat \
  [ports_of {core_rst_n reg_rst_n}] \
  [ports_of {axil_aw* axil_w*}] [ports_of {axil_b*}] [ports_of {axil_ar*}] [ports_of {axil_r*}] \
  [ports_of {reg_clk_phase test_mode scan_en}] [ports_of {scan_in* scan_out*}]]
spread $names S [ord::dbu_to_microns [[$parser getBBox] xMin]] [lindex [dict get $outline lane2] 0]

# The clock enters at the foot of the central channel, below the trunk along the mid
# channel, so that its wire to the root runs up the channel.
lassign [dict get $outline crossing] crossing_west crossing_east
put_pin core_clk S [expr {($crossing_west + $crossing_east) / 2.0}]

# every port placed
set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced]} {
  error "ports without a place: [lrange $unplaced 0 9]"
}
