# Lane pins by interface
source $::env(GTPU_ROOT)/flow/common/pins.tcl
lassign [die_box] left bottom right top

# Requests, credits, configuration and responses face the distribution (west), records the
# egress merge (east). Clock, reset, busy and test come from the top's mid channel, which
# the south edge faces in every lane, since lanes 2 and 3 are placed MX.
set west [ports_matching {li_* lr_* cfg_* lane_id* ready}]
set east [ports_matching {le_*}]
set south [ports_matching {core_rst busy scan_*}]
set_io_pin_constraint -region left:* -pin_names $west
set_io_pin_constraint -region right:* -pin_names $east
set_io_pin_constraint -region bottom:* -pin_names $south

place_pin -pin_name core_clk -layer $::env(IO_PLACER_V) \
  -location [list [expr { ($left + $right) / 2 }] $bottom] -force_to_die_boundary

set unplaced [expr { [llength [ports_matching *]] - [llength $west] - [llength $east] - [llength $south] - 1 }]
if { $unplaced != 0 } {
  utl::error FLW 921 "lane pins: $unplaced ports have no edge"
}
