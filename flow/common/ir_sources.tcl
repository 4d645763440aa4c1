# IR-drop feed points of a partition, as [power] sources for sign-off
source $::env(SCRIPTS_DIR)/load.tcl
read_db $::env(RESULTS_DIR)/3_place.odb
set block [ord::get_db_block]
# The top feeds a partition only where its M7 straps (a VDD and VSS pair every 10.8 um) cross
# our M6 straps, not along whole straps. Where the partition sits under them is not known
# here, so the first crossing is put half a pitch in from the west edge.
set pitch 10.8
set die [$block getDieArea]
set left [ord::dbu_to_microns [$die xMin]]
set right [ord::dbu_to_microns [$die xMax]]

set output [open $::env(REPORTS_DIR)/ir_sources.toml w]
puts $output "\[power\]"
foreach net_name {VDD VSS} {
  set points {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach wire [$swire getWires] {
      if { [$wire isVia] || [[$wire getTechLayer] getName] ne "M6" } {
        continue
      }
      set y [expr { ([ord::dbu_to_microns [$wire yMin]] + [ord::dbu_to_microns [$wire yMax]]) / 2 }]
      set wire_left [ord::dbu_to_microns [$wire xMin]]
      set wire_right [ord::dbu_to_microns [$wire xMax]]
      for { set x [expr { $left + $pitch / 2 }] } { $x < $right } { set x [expr { $x + $pitch }] } {
        if { $x >= $wire_left && $x <= $wire_right } {
          lappend points [format {["M6", %.3f, %.3f]} $x $y]
        }
      }
    }
  }
  puts $output "sources.$net_name = \[[join $points {, }]\]"
  puts "$net_name: [llength $points] feed points"
}
close $output
