# Parser pins by interface
source $::env(GTPU_ROOT)/flow/common/pins.tcl
lassign [die_box] left bottom right top

# The ingress stream comes straight from the top's west ports, so it spreads over the whole
# west edge. Everything else meets the top's logic over the middle two fifths of the east edge.
set west [ports_matching {hdr_*}]
set east [ports_matching {pd_* pe_* busy core_rst scan_*}]
set middle [expr { ($bottom + $top) / 2 }]
set span [expr { 0.2 * ($top - $bottom) }]
set_io_pin_constraint -region left:* -pin_names $west
set_io_pin_constraint -region right:[expr { $middle - $span }]-[expr { $middle + $span }] \
  -pin_names $east

place_pin -pin_name core_clk -layer $::env(IO_PLACER_H) \
  -location [list $right $middle] -force_to_die_boundary

set unplaced [expr { [llength [ports_matching *]] - [llength $west] - [llength $east] - 1 }]
if { $unplaced != 0 } {
  utl::error FLW 921 "parser pins: $unplaced ports have no edge"
}
