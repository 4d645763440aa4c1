# Partition outline from the synthesized area

set db [ord::get_db]
set block [ord::get_db_block]
set utilization [expr {$::env(OUTLINE_UTILIZATION) / 100.0}]
set aspect $::env(OUTLINE_ASPECT)
set growth $::env(OUTLINE_GROWTH)
set margin $::env(CORE_MARGIN_UM)

proc master_area { master } {
  expr { [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]] }
}

# synthesized area
set logic 0.0
set macros 0.0
set scan 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [master_area $master]
  if { [$master isBlock] } {
    set macros [expr { $macros + $area }]
    continue
  }
  set logic [expr { $logic + $area }]
  if { [regexp {^DFF([HL])QNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> edge drive vt] } {
    set twin [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$vt]
    set scan [expr { $scan + [master_area $twin] - $area }]
  }
}

# The target is utilization on the placed database after scan insertion, standard cells and
# macros over the core. Each DFFHQN becomes its SDFH twin, a known area. Placement then
# removes ABC's buffers and adds port buffers, taps and repair buffers; OUTLINE_GROWTH is that
# ratio of placed to synthesized cell area (scan included), measured on the first placement.
#   core area = ((logic + scan) * growth + macros) / utilization
set core_area [expr { (($logic + $scan) * $growth + $macros) / $utilization }]

# The die is aspect * h wide and h high, and the core is the die less the margin, so
#   (aspect * h - 2 * margin) * (h - 2 * margin) = core area
# The margin (CORE_MARGIN_UM, 2.16 um) is a multiple of the row, the site and the M4 track,
# so macros snapped to 2.16 um from the die's corner sit on rows and tracks alike. The die
# itself is snapped to rows and sites only, since a coarser step moves the area by more than
# the point of utilization that the target allows.
set b [expr { 2 * $margin * ($aspect + 1) }]
set c [expr { 4 * $margin * $margin - $core_area }]
set die_height [expr { ($b + sqrt($b * $b - 4 * $aspect * $c)) / (2 * $aspect) }]
set die_height [expr { 0.27 * round($die_height / 0.27) }]
set die_width [expr { 0.054 * round($aspect * $die_height / 0.054) }]
set width [expr { $die_width - 2 * $margin }]
set height [expr { $die_height - 2 * $margin }]

set ::env(DIE_AREA) [list 0 0 $die_width $die_height]
set ::env(CORE_AREA) [list $margin $margin [expr { $margin + $width }] [expr { $margin + $height }]]
unset -nocomplain ::env(CORE_UTILIZATION)

set report [open $::env(REPORTS_DIR)/outline.txt w]
foreach {name value} [list \
    logic_um2 $logic scan_um2 $scan macros_um2 $macros \
    growth $growth utilization $utilization core_um2 [expr { $width * $height }] \
    core_width_um $width core_height_um $height die_width_um $die_width die_height_um $die_height] {
  puts $report [format "%-18s %s" $name $value]
  puts [format "outline %-18s %s" $name $value]
}
close $report
