# Picture of the spare clusters in a routed database (6_final.odb of the flow variant that
# FLOW_VARIANT names), in REPORTS_DIR/6_spares.png, 1,800 pixels wide
source $::env(SCRIPTS_DIR)/load.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
if { ![ord::openroad_gui_compiled] || ![gui::enabled] } {
  utl::error FLW 953 "spares picture: the GUI is not enabled (run with OR_ARGS=-gui)"
}
set block [ord::get_db_block]

# Cells and macros only, with their metal left out: the wires and the cells' shapes would
# hide clusters of a few microns.
gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Scale bar" visible true
gui::set_display_controls "Misc/Labels" visible true

# clusters, highlighted and named at their tie cell
set clusters 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![string match spare_* $name] } {
    continue
  }
  gui::highlight_inst $name 0
  if { [regexp {^spare_(x\d+y\d+)_tie$} $name -> label] } {
    set box [$inst getBBox]
    set y [ord::dbu_to_microns [$box yMax]]
    if { [$box xMin] < [[$block getDieArea] xCenter] } {
      add_label -position [list [ord::dbu_to_microns [$box xMax]] $y] -anchor "bottom left" -color green -size 11 $label
    } else {
      add_label -position [list [ord::dbu_to_microns [$box xMin]] $y] -anchor "bottom right" -color green -size 11 $label
    }
    incr clusters
  }
}

# the top's clock trunk and spine, which the clusters keep off
set key "[$block getName]: $clusters spare clusters in green, named by grid cell"
set trunk 0
foreach inst [$block getInsts] {
  if { [regexp {^clock_(root|hub|west|east|spine)(_(west|east))?(_\d+)?$} [$inst getName]] } {
    gui::highlight_inst [$inst getName] 1
    gui::highlight_net [[[$inst findITerm Y] getNet] getName] 1
    incr trunk
  }
}
if { $trunk > 0 } {
  append key "; clock trunk and spine in yellow"
}
if { $clusters == 0 } {
  utl::error FLW 954 "spares picture: [$block getName] has no spare clusters"
}

# partitions named at their centre
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] && [string match gtpu_* [$master getName]] } {
    set box [$inst getBBox]
    add_label -position [list [ord::dbu_to_microns [expr { ([$box xMin] + [$box xMax]) / 2 }]] \
      [ord::dbu_to_microns [expr { ([$box yMin] + [$box yMax]) / 2 }]]] \
      -anchor center -color white -size 22 "[$inst getName] ([$master getName])"
  }
}

# key in a strip below the die
set die [$block getDieArea]
set width [ord::dbu_to_microns [$die dx]]
set strip [expr { $width / 40.0 }]
add_label -position [list [ord::dbu_to_microns [$die xMin]] [expr { [ord::dbu_to_microns [$die yMin]] - $strip / 2 }]] \
  -anchor "left center" -color white -size 14 $key
save_image -area [list [ord::dbu_to_microns [$die xMin]] [expr { [ord::dbu_to_microns [$die yMin]] - $strip }] \
  [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]] -width 1800 \
  $::env(REPORTS_DIR)/6_spares.png
utl::report "spares picture: $clusters clusters of [$block getName] in $::env(REPORTS_DIR)/6_spares.png"
