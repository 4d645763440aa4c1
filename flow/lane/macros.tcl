# Lane macro rows

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_right [ord::dbu_to_microns [$core xMax]]
set core_top [ord::dbu_to_microns [$core yMax]]
set halo $::env(MACRO_ROWS_HALO_X)

# A pair of regfiles shares a channel for 2 x 146 inputs. Five BUFx2 hold buffers an input
# take 106 um2, half of the rows that a 10.8 um channel keeps inside its halos (218 um2).
set channel 10.8
set back [expr { 2 * $halo }]
set grid 2.16

proc macros_of { master_name { pattern * } { exclude "" } } {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if { [[$inst getMaster] getName] eq $master_name && [string match $pattern $name]
         && ($exclude eq "" || ![string match $exclude $name]) } {
      lappend found $name
    }
  }
  return [lsort -dictionary $found]
}

proc width_of { name } {
  set master [[[ord::get_db_block] findInst $name] getMaster]
  ord::dbu_to_microns [$master getWidth]
}

proc height_of { name } {
  set master [[[ord::get_db_block] findInst $name] getMaster]
  ord::dbu_to_microns [$master getHeight]
}

proc snap { value step } {
  expr { $step * floor($value / $step + 1e-6) }
}

# macros by kind
set teid [macros_of fakeram_256x64]
set context [macros_of fakeregfile_128x64 $::env(LANE_CONTEXT_PATTERN)]
set handle [macros_of fakeregfile_128x64 * $::env(LANE_CONTEXT_PATTERN)]
if { [llength $teid] != 2 || [llength $context] != 4 || [llength $handle] != 8 } {
  utl::error FLW 911 "lane macros: [llength $teid] TEID ways, [llength $context] context\
    banks, [llength $handle] handle slots (expected 2, 4 and 8)"
}

# Each row runs in data-flow order from the input (west) to the output (east), with its pins
# (> and <) facing across the channels and the pairs back to back:
#   west | TEID > | < context  context > | < handle  handle > | < handle  handle > | east
# The south row is the north row mirrored about the x axis.
set rows [list \
  north [list [lindex $teid 0] {*}[lrange $context 0 1] {*}[lrange $handle 0 3]] \
  south [list [lindex $teid 1] {*}[lrange $context 2 3] {*}[lrange $handle 4 7]]]
set used [expr { [width_of [lindex $teid 0]] + 3 * ($back + $channel) }]
foreach name [lrange [dict get $rows north] 1 end] {
  set used [expr { $used + [width_of $name] }]
}
set side [expr { ($core_right - $core_left - $used) / 2 }]
if { $side < $channel } {
  utl::error FLW 912 "lane macros: the row needs [format %.1f [expr { $used + 2 * $channel }]] um,\
    the core is [format %.1f [expr { $core_right - $core_left }]] um wide"
}

foreach {row names} $rows {
  set x [snap [expr { $core_left + $side }] 0.054]
  set index 0
  foreach name $names {
    set width [width_of $name]
    set height [height_of $name]
    # pins west on even places (R0), east on odd ones (MY)
    set facing_east [expr { $index % 2 == 1 }]
    if { $row eq "north" } {
      set y [snap [expr { $core_top - $height }] $grid]
      set orientation [expr { $facing_east ? "MY" : "R0" }]
    } else {
      set y $core_bottom
      set orientation [expr { $facing_east ? "R180" : "MX" }]
    }
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation
    [$block findInst $name] setPlacementStatus LOCKED
    set gap [expr { $facing_east ? $channel : $back }]
    set x [snap [expr { $x + $width + $gap }] 0.054]
    incr index
  }
}
