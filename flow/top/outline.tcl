# Top outline and partition origins from the partitions' abstracts
#
# The lanes stand in a 2 x 2 array east of the parser, one channel width apart and one
# channel width from the parser. The parser keeps 14 um of rows on its west side for the
# ingress port buffers. The east strip takes the merge, the record FIFOs of lanes 1 and 3,
# the exception FIFO and the east port buffers, about 2,500 um2 of cells, so it must be at
# least 20 um wide at about 55% density on a 220 um edge. The outline is 2:1, so the die
# grows until that strip fits, and what is left in y goes north and south of the lanes.
#
# As the PRE_FLOORPLAN hook this sets DIE_AREA and CORE_AREA; floorplan.tcl calls
# top_outline again for the origins.

proc snap_up {value grid} {
  return [expr {ceil($value / $grid - 1e-9) * $grid}]
}

proc snap_down {value grid} {
  return [expr {floor($value / $grid + 1e-9) * $grid}]
}

proc master_size {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "no abstract for $name"
  }
  return [list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]]
}

proc top_outline {} {
  lassign [master_size gtpu_parser] parser_width parser_height
  lassign [master_size gtpu_lane] lane_width lane_height

  set site_width 0.054
  set row_height 0.270
  set channel 12.0
  set parser_inset 14.0
  set east_strip_min 20.0
  set edge_margin_min 2.16

  set height_for_lanes [expr {2 * $lane_height + $channel + 2 * $edge_margin_min}]
  set west_of_strip [expr {$parser_inset + $parser_width + 2 * $channel + 2 * $lane_width}]
  set height_for_strip [expr {($west_of_strip + $east_strip_min) / 2.0}]
  set height [snap_up [expr {max($height_for_lanes, $height_for_strip)}] [expr {2 * $row_height}]]
  set width [expr {2 * $height}]

  # Origins snap towards the channel they face, so that no channel grows past its width.
  set south_y [snap_up [expr {($height - 2 * $lane_height - $channel) / 2.0}] $row_height]
  set north_y [snap_down [expr {$south_y + $lane_height + $channel}] $row_height]
  set parser_x [snap_up $parser_inset $site_width]
  set parser_y [snap_up [expr {($height - $parser_height) / 2.0}] $row_height]
  # place_macro then moves each partition by up to a track to put its pins on tracks, so
  # the columns aim a track inside the channel width
  set track 0.048
  set west_x [snap_down [expr {$parser_x + $parser_width + $channel - $track}] $site_width]
  set east_x [snap_down [expr {$west_x + $lane_width + $channel - $track}] $site_width]

  return [dict create \
    width $width height $height channel $channel \
    parser [list $parser_x $parser_y R0] \
    lane0 [list $west_x $north_y R0] \
    lane1 [list $east_x $north_y R0] \
    lane2 [list $west_x $south_y MX] \
    lane3 [list $east_x $south_y MX] \
    mid_channel [list [expr {$south_y + $lane_height}] $north_y] \
    crossing [list [expr {$west_x + $lane_width}] $east_x] \
    east_strip [expr {$east_x + $lane_width}]]
}

# die and core; two rows of inset keep the core's row and site grid on the die's
set outline [top_outline]
set core_inset 0.54
set ::env(DIE_AREA) [list 0 0 [dict get $outline width] [dict get $outline height]]
set ::env(CORE_AREA) [list $core_inset $core_inset \
  [expr {[dict get $outline width] - $core_inset}] [expr {[dict get $outline height] - $core_inset}]]
unset -nocomplain ::env(CORE_UTILIZATION)
utl::report "outline: die $::env(DIE_AREA), core $::env(CORE_AREA)"
