# Global-route parasitics of the top's longest signal nets against their extraction
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_1_grt.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]

set net_count [expr {[info exists ::env(CORRELATION_NETS)] ? $::env(CORRELATION_NETS) : 50}]
set fit_count [expr {[info exists ::env(CORRELATION_FIT_NETS)] ? $::env(CORRELATION_FIT_NETS) : 200}]
set stem [expr {[info exists ::env(CORRELATION_STEM)] ? $::env(CORRELATION_STEM) : "5_9_correlation"}]

# The sign-off command's extraction is used when it is newer than the routed database.
set spef $::env(RESULTS_DIR)/6_final.spef
set spef_source "flow (6_final.spef)"
set signoff_spef $::env(GTPU_ROOT)/build/signoff-top/parasitics/SS.spef
if {[info exists ::env(CORRELATION_SPEF)]} {
  set spef $::env(CORRELATION_SPEF)
  set spef_source "given ($spef)"
} elseif {[file exists $signoff_spef] &&
          [file mtime $signoff_spef] >= [file mtime $::env(RESULTS_DIR)/6_final.odb]} {
  set spef $signoff_spef
  set spef_source "sign-off (signoff-top/parasitics/SS.spef)"
}

# routed layers, bottom up
set tech [ord::get_db_tech]
set layers {}
foreach layer [$tech getLayers] {
  set level [$layer getRoutingLevel]
  if {$level > 0 && $level <= [[ord::get_db_block] getMaxRoutingLayer]} {
    lappend layers [$layer getName] [$layer getNumber]
  }
}

# Routed wires are read from the final database into a second database, so that the
# timing graph stays on the global-routed design.
set final_db [odb::dbDatabase_create]
odb::read_db $final_db $::env(RESULTS_DIR)/6_final.odb
set final_block [[$final_db getChip] getBlock]

proc layer_lengths {lengths} {
  set result {}
  foreach {name number} $::layers {
    lappend result [ord::dbu_to_microns [lindex $lengths $number]]
  }
  return $result
}

proc sum {values} {
  set total 0.0
  foreach value $values { set total [expr {$total + $value}] }
  return $total
}

# signal nets by routed length
set clock_nets {}
foreach net [sta::find_all_clk_nets] { dict set clock_nets [$net getName] 1 }
set candidates {}
foreach net [$final_block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [dict exists $clock_nets [$net getName]]} { continue }
  set wire [$net getWire]
  if {$wire eq "NULL"} { continue }
  set routed [layer_lengths [drt::route_layer_lengths $wire]]
  lappend candidates [list [$net getName] [sum $routed] $routed]
}
set candidates [lsort -real -decreasing -index 1 $candidates]
set sample [lrange $candidates 0 [expr {max($net_count, $fit_count) - 1}]]

# Wire delay is the arrival at the worst load less the arrival at the driver, for the
# same transition, since every net here has one driver.
proc arrival {pin transition} {
  set value [get_property $pin arrival_max_$transition]
  if {![string is double -strict $value] || [regexp -nocase {inf|nan} $value]} { return "" }
  return $value
}

proc net_figures {name} {
  set net [get_nets $name]
  set driver_pins [get_pins -quiet -of_objects $net -filter "direction == output"]
  set drivers $driver_pins
  foreach port [get_ports -quiet -of_objects $net -filter "direction == input"] {
    lappend drivers [sta::get_port_pin $port]
  }
  set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
  foreach port [get_ports -quiet -of_objects $net -filter "direction == output"] {
    lappend loads [sta::get_port_pin $port]
  }
  set delay ""
  foreach driver $drivers {
    foreach load $loads {
      foreach transition {rise fall} {
        set start [arrival $driver $transition]
        set end [arrival $load $transition]
        if {$start eq "" || $end eq ""} { continue }
        set wire_delay [expr {$end - $start}]
        if {$delay eq "" || $wire_delay > $delay} { set delay $wire_delay }
      }
    }
  }
  set cell ""
  if {[llength $driver_pins] == 1} {
    set cell [get_property [get_cells -of_objects $driver_pins] ref_name]
  }
  return [list $delay $cell [llength $loads]]
}

# Total R (ohm) and C (fF) of the named nets, from a SPEF file. Coupling capacitance
# counts as grounded, as the sign-off's timing reads it.
proc spef_rc {file names} {
  foreach name $names { dict set wanted [string map {\\ ""} $name] 1 }
  set result {}
  set r_scale 1.0
  set c_scale 1000.0
  set map {}
  set current ""
  set channel [open $file]
  while {[gets $channel text] >= 0} {
    switch -glob -- $text {
      {\*R_UNIT *} { set r_scale [expr {[lindex $text 1] * ([lindex $text 2] eq "KOHM" ? 1000.0 : 1.0)}] }
      {\*C_UNIT *} {
        set c_scale [expr {[lindex $text 1] * ([lindex $text 2] eq "PF" ? 1000.0 : ([lindex $text 2] eq "FF" ? 1.0 : 1e15))}]
      }
      {\*D_NET *} {
        set key [lindex $text 1]
        set name [string map {\\ ""} [expr {[dict exists $map $key] ? [dict get $map $key] : $key}]]
        if {[dict exists $wanted $name]} {
          set current $name
          dict set result $name [list 0.0 [expr {[lindex $text 2] * $c_scale}]]
        } else {
          set current ""
        }
        set section ""
      }
      {\*RES} { set section res }
      {\*CAP} - {\*CONN} { set section other }
      {\*END} { set current "" }
      default {
        if {[string match {\*[0-9]* *} $text] && $current eq "" && [llength $text] == 2} {
          dict set map [lindex $text 0] [lindex $text 1]
        } elseif {$current ne "" && $section eq "res" && [llength $text] == 4} {
          lassign [dict get $result $current] resistance capacitance
          dict set result $current [list [expr {$resistance + [lindex $text 3] * $r_scale}] $capacitance]
        }
      }
    }
  }
  close $channel
  return $result
}

# estimate at global route
set estimate_spef $::env(OBJECTS_DIR)/${stem}_estimate.spef
log_cmd estimate_parasitics -global_routing -spef_file $estimate_spef
report_wns
report_tns
report_checks -path_delay max -group_path_count 5 -format end
set block [ord::get_db_block]
foreach item $sample {
  set name [lindex $item 0]
  set net [$block findNet $name]
  if {$net eq "NULL"} { continue }
  dict set estimate $name [net_figures $name]
  dict set guided $name [layer_lengths [grt::route_layer_lengths $net]]
}

# nets whose global route runs furthest beyond their routed wire
set detours {}
foreach item $candidates {
  lassign $item name routed_total
  set net [$block findNet $name]
  if {$net eq "NULL"} { continue }
  set guided_total [sum [layer_lengths [grt::route_layer_lengths $net]]]
  lappend detours [list $name $guided_total $routed_total [expr {$guided_total - $routed_total}]]
}
set detours [lrange [lsort -real -decreasing -index 3 $detours] 0 9]
foreach item $detours {
  set name [lindex $item 0]
  if {![dict exists $estimate $name]} { dict set estimate $name [net_figures $name] }
}

# one file per corner, named after it
set corner_spef [file rootname $estimate_spef]_[sta::cmd_scene].spef
if {[file exists $corner_spef]} { set estimate_spef $corner_spef }
set estimate_rc [spef_rc $estimate_spef [dict keys $estimate]]

# extraction, with the nets renamed as they are before the final netlist is written
if {[env_var_exists_and_non_empty PRE_FINAL_REPORT_TCL]} {
  source $::env(PRE_FINAL_REPORT_TCL)
}
puts "Extraction: $spef_source"
log_cmd read_spef $spef
report_parasitic_annotation
report_wns
report_tns
report_checks -path_delay max -group_path_count 5 -format end
foreach name [dict keys $estimate] {
  dict set extracted $name [net_figures $name]
}
set extracted_rc [spef_rc $spef [dict keys $estimate]]

# R, C, delay, driver cell and fanout of each net, estimated and extracted
foreach name [dict keys $estimate] {
  set plain [string map {\\ ""} $name]
  foreach source {estimate extracted} rc {estimate_rc extracted_rc} {
    lassign [dict get [set $source] $name] delay cell fanout
    if {[dict exists [set $rc] $plain]} {
      lassign [dict get [set $rc] $plain] resistance capacitance
    } else {
      lassign {"" ""} resistance capacitance
    }
    dict set $source $name [list $resistance $capacitance $delay $cell $fanout]
  }
}

# per-net table
set report [open $::env(REPORTS_DIR)/$stem.rpt w]
proc line {text} {
  puts $::report $text
  puts $text
}
line "Layer RC: $::env(LAYER_PARASITICS_FILE)"
line "Extraction: $spef_source"
line "Lengths in um (routed by layer, then global route), R in ohm, C in fF, wire delay in ps"
set header [format "%-44s %-20s %4s" net driver fanout]
foreach {name number} $layers { append header [format " %6s" $name] }
append header [format " %7s %7s | %7s %7s %7s | %7s %7s %7s | %5s %5s %5s" \
  routed grt R_est C_est d_est R_ext C_ext d_ext R% C% d%]
line $header
set shown 0
set errors {r {} c {} d {}}
set fit_estimate {}
set fit_extracted {}
foreach item $sample {
  lassign $item name routed_total routed
  if {![dict exists $estimate $name]} { continue }
  lassign [dict get $estimate $name] r_est c_est d_est cell fanout
  lassign [dict get $extracted $name] r_ext c_ext d_ext
  set guided_lengths [dict get $guided $name]
  lappend fit_estimate [list $guided_lengths $r_est $c_est]
  lappend fit_extracted [list $routed $r_ext $c_ext]
  if {$shown >= $net_count} { continue }
  incr shown
  set text [format "%-44s %-20s %4d" [string range $name 0 43] $cell $fanout]
  foreach length $routed { append text [format " %6.1f" $length] }
  set ratio {}
  foreach {estimated extracted_value} [list $r_est $r_ext $c_est $c_ext $d_est $d_ext] key {r c d} {
    if {$estimated ne "" && $extracted_value ne "" && $extracted_value != 0} {
      set error [expr {100.0 * ($estimated - $extracted_value) / $extracted_value}]
      dict lappend errors $key $error
      lappend ratio [format %+5.0f $error]
    } else {
      lappend ratio "    -"
    }
  }
  foreach value {d_est d_ext} {
    set $value [expr {[set $value] eq "" ? "-" : [format %.1f [set $value]]}]
  }
  append text [format " %7.1f %7.1f | %7.0f %7.1f %7s | %7.0f %7.1f %7s | %s" \
    $routed_total [sum $guided_lengths] $r_est $c_est $d_est $r_ext $c_ext $d_ext [join $ratio " "]]
  line $text
}

# Least squares of R and C on the length of each layer gives the per-um values that each
# source implies. Layers that carry under 2% of the sample's wire are left out.
proc solve {matrix vector} {
  set size [llength $vector]
  for {set column 0} {$column < $size} {incr column} {
    set pivot $column
    for {set row $column} {$row < $size} {incr row} {
      if {abs([lindex $matrix $row $column]) > abs([lindex $matrix $pivot $column])} { set pivot $row }
    }
    set swap [lindex $matrix $column]
    lset matrix $column [lindex $matrix $pivot]
    lset matrix $pivot $swap
    set swap [lindex $vector $column]
    lset vector $column [lindex $vector $pivot]
    lset vector $pivot $swap
    set diagonal [lindex $matrix $column $column]
    if {abs($diagonal) < 1e-12} { return "" }
    for {set row 0} {$row < $size} {incr row} {
      if {$row == $column} { continue }
      set factor [expr {[lindex $matrix $row $column] / $diagonal}]
      for {set k 0} {$k < $size} {incr k} {
        lset matrix $row $k [expr {[lindex $matrix $row $k] - $factor * [lindex $matrix $column $k]}]
      }
      lset vector $row [expr {[lindex $vector $row] - $factor * [lindex $vector $column]}]
    }
  }
  set result {}
  for {set row 0} {$row < $size} {incr row} {
    lappend result [expr {[lindex $vector $row] / [lindex $matrix $row $row]}]
  }
  return $result
}

proc layer_fit {rows index} {
  set totals {}
  foreach {name number} $::layers { lappend totals 0.0 }
  foreach row $rows {
    set position 0
    foreach length [lindex $row 0] {
      lset totals $position [expr {[lindex $totals $position] + $length}]
      incr position
    }
  }
  set used {}
  set position 0
  foreach total $totals {
    if {$total > 0.02 * [sum $totals]} { lappend used $position }
    incr position
  }
  set matrix {}
  set vector {}
  foreach i $used {
    set matrix_row {}
    foreach j $used {
      set value 0.0
      foreach row $rows {
        set value [expr {$value + [lindex $row 0 $i] * [lindex $row 0 $j]}]
      }
      lappend matrix_row $value
    }
    lappend matrix $matrix_row
    set value 0.0
    foreach row $rows {
      set value [expr {$value + [lindex $row 0 $i] * [lindex $row $index]}]
    }
    lappend vector $value
  }
  set solution [solve $matrix $vector]
  set result {}
  set share {}
  set k 0
  foreach {name number} $::layers {
    set position [lsearch -exact -integer $used $k]
    if {$position >= 0 && $solution ne ""} {
      lappend result [lindex $solution $position]
    } else {
      lappend result ""
    }
    lappend share [expr {100.0 * [lindex $totals $k] / max([sum $totals], 1e-9)}]
    incr k
  }
  return [list $result $share]
}

line ""
line "Per-um values implied by the [llength $fit_extracted] longest nets (least squares on layer lengths)"
line [format "%-6s %8s %8s | %10s %10s | %10s %10s" layer "grt %" "route %" \
  "R_est/um" "R_ext/um" "C_est/um" "C_ext/um"]
lassign [layer_fit $fit_estimate 1] r_estimate share_estimate
lassign [layer_fit $fit_extracted 1] r_extracted share_extracted
lassign [layer_fit $fit_estimate 2] c_estimate
lassign [layer_fit $fit_extracted 2] c_extracted
set k 0
foreach {name number} $layers {
  set text [format "%-6s %8.1f %8.1f |" $name [lindex $share_estimate $k] [lindex $share_extracted $k]]
  foreach value [list [lindex $r_estimate $k] [lindex $r_extracted $k]] {
    if {$value eq ""} { append text [format " %10s" -] } else { append text [format " %10.2f" $value] }
  }
  append text " |"
  foreach value [list [lindex $c_estimate $k] [lindex $c_extracted $k]] {
    if {$value eq ""} { append text [format " %10s" -] } else { append text [format " %10.4f" $value] }
  }
  line $text
  incr k
}

# totals over the table's nets
set sums [dict create r_est 0.0 c_est 0.0 d_est 0.0 r_ext 0.0 c_ext 0.0 d_ext 0.0]
foreach name [lrange [lmap item $sample {lindex $item 0}] 0 [expr {$net_count - 1}]] {
  if {![dict exists $estimate $name]} { continue }
  set figures [concat [lrange [dict get $estimate $name] 0 2] [lrange [dict get $extracted $name] 0 2]]
  if {"" in $figures} { continue }
  foreach key {r_est c_est d_est r_ext c_ext d_ext} value $figures {
    dict set sums $key [expr {[dict get $sums $key] + $value}]
  }
}
line ""
foreach key {r c d} label {R C "wire delay"} {
  set values [dict get $errors $key]
  set within [llength [lmap value $values {expr {abs($value) <= 10.0 ? 1 : [continue]}}]]
  set mean [expr {[sum $values] / max([llength $values], 1)}]
  set absolute [expr {[sum [lmap value $values {expr {abs($value)}}]] / max([llength $values], 1)}]
  set worst [lindex [lsort -real -command {apply {{a b} {expr {abs($a) < abs($b) ? -1 : abs($a) > abs($b)}}}} $values] end]
  line [format "%-10s estimate against extraction: mean %+.1f%%, mean absolute %.1f%%, worst %+.1f%%, %d of %d nets within 10%%" \
    $label $mean $absolute $worst $within [llength $values]]
}
line [format "Sum over the %d nets: R %.0f against %.0f ohm, C %.1f against %.1f fF, wire delay %.1f against %.1f ps (estimate against extraction)" \
  $net_count [dict get $sums r_est] [dict get $sums r_ext] [dict get $sums c_est] [dict get $sums c_ext] \
  [dict get $sums d_est] [dict get $sums d_ext]]

proc figure {value pattern} {
  if {$value eq ""} { return - }
  return [format $pattern $value]
}
line ""
line "Nets with the most global-route wire beyond their routed wire"
line [format "%-44s %-20s %7s %7s | %7s %7s | %7s %7s" net driver grt routed C_est C_ext d_est d_ext]
foreach item $detours {
  lassign $item name guided_total routed_total
  lassign [dict get $estimate $name] r_est c_est d_est cell
  lassign [dict get $extracted $name] r_ext c_ext d_ext
  line [format "%-44s %-20s %7.1f %7.1f | %7s %7s | %7s %7s" [string range $name 0 43] $cell \
    $guided_total $routed_total [figure $c_est %.1f] [figure $c_ext %.1f] \
    [figure $d_est %.1f] [figure $d_ext %.1f]]
}
close $report
