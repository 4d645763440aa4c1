# gtpu_top floorplan: partitions, then pins

set block [ord::get_db_block]

# partitions by master
set parser {}
set lanes {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    gtpu_parser { lappend parser $inst }
    gtpu_lane {
      if {![regexp {(\d+)$} [$inst getName] -> number]} {
        error "cannot tell the lane number of [$inst getName]"
      }
      dict set lanes $number $inst
    }
  }
}
if {[llength $parser] != 1 || [dict size $lanes] != 4} {
  error "expected one gtpu_parser and four gtpu_lane instances"
}

# top_outline comes from outline.tcl, the PRE_FLOORPLAN hook of this session
set outline [top_outline]

# Lanes 2 and 3 are mirrored about x, so that every lane's clock pin and its boundary pins
# sit on the mid channel side.
proc place_partition {inst where} {
  lassign $where x y orientation
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus FIRM
}

place_partition $parser [dict get $outline parser]
dict for {number inst} $lanes {
  place_partition $inst [dict get $outline lane$number]
}

foreach inst [concat $parser [dict values $lanes]] {
  set box [$inst getBBox]
  utl::report [format "%-12s %-4s at %8.3f %8.3f to %8.3f %8.3f" [$inst getName] [$inst getOrient] \
    [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
    [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
}

# place_macro puts the partitions' pins on tracks, which can move them by a track, so the
# channels are measured again here
proc gap {low_inst high_inst axis} {
  set low [$low_inst getBBox]
  set high [$high_inst getBBox]
  if {$axis eq "x"} {
    return [ord::dbu_to_microns [expr {[$high xMin] - [$low xMax]}]]
  }
  return [ord::dbu_to_microns [expr {[$high yMin] - [$low yMax]}]]
}
set channels [dict create \
  parser_to_lanes [gap $parser [dict get $lanes 0] x] \
  central_north [gap [dict get $lanes 0] [dict get $lanes 1] x] \
  central_south [gap [dict get $lanes 2] [dict get $lanes 3] x] \
  mid_west [gap [dict get $lanes 2] [dict get $lanes 0] y] \
  mid_east [gap [dict get $lanes 3] [dict get $lanes 1] y]]
dict for {name width} $channels {
  utl::report [format "channel %-16s %6.3f um" $name $width]
  if {$width > [dict get $outline channel] + 1e-6 || $width <= 0} {
    error "channel $name is $width um, beyond [dict get $outline channel] um"
  }
}

# The mid channel is the top's only horizontal route east of the parser, so along the lanes
# it takes repeaters but no logic. A soft blockage keeps global placement out of it and lets
# repair and legalization use it; a partial one is hard to the legalizer. The logic goes to
# the crossing, the central channel and the east strip.
foreach {low high} [list [dict get $lanes 2] [dict get $lanes 0] [dict get $lanes 3] [dict get $lanes 1]] {
  set south [$low getBBox]
  set north [$high getBBox]
  set region [list [ord::dbu_to_microns [$north xMin]] [ord::dbu_to_microns [$south yMax]] \
    [ord::dbu_to_microns [$north xMax]] [ord::dbu_to_microns [$north yMin]]]
  create_blockage -region $region -soft
}

source $::env(GTPU_ROOT)/flow/top/pins.tcl
