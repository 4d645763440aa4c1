# Supply feed points of the top for the IR-drop analysis
#
# The chip's M8 straps run east-west every 20 um per net, VDD and VSS 10 um apart, and land
# on every M7 strap of their net that they cross. Each crossing is one feed point, written
# as the [power] sources of the sign-off configuration.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 2_floorplan.odb 2_floorplan.sdc

set block [ord::get_db_block]
set die [$block getDieArea]
set strap_pitch 20.0
set first_row [dict create VDD 10.0 VSS 20.0]

set out [open $::env(REPORTS_DIR)/power_sources.toml w]
puts $out "# M8 straps every $strap_pitch um on each net, crossing the M7 straps"
foreach name {VDD VSS} {
  set straps {}
  foreach swire [[$block findNet $name] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M7"} continue
      if {[$wire getDY] < [$die dy] / 2} continue
      lappend straps [ord::dbu_to_microns [expr {([$wire xMin] + [$wire xMax]) / 2}]]
    }
  }
  set points {}
  set height [ord::dbu_to_microns [$die dy]]
  for {set y [dict get $first_row $name]} {$y < $height} {set y [expr {$y + $strap_pitch}]} {
    foreach x [lsort -real -unique $straps] {
      lappend points [format {["M7", %.3f, %.3f]} $x $y]
    }
  }
  puts $out "sources.$name = \[[join $points {, }]\]"
  utl::report "$name: [llength [lsort -unique $straps]] M7 straps, [llength $points] feed points"
}
close $out
