# Global route of the placed top, and the load of its channels
#
# For each channel, the wires that the router put across a cut in the channel's direction
# are counted at every gcell along it, and the worst cut is reported per layer with the
# router's own tracks there (after the power grid and its layer adjustments).
source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
source $::env(FASTROUTE_TCL)
global_route -allow_congestion -verbose -congestion_report_file $::env(REPORTS_DIR)/3_congestion.rpt

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set grid [$block getGCellGrid]
set xs [$grid getGridX]
set ys [$grid getGridY]
set die [$block getDieArea]

# partitions by master, lanes by their number
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    gtpu_parser { set parser [$inst getBBox] }
    gtpu_lane {
      regexp {(\d+)$} [$inst getName] -> number
      set lane($number) [$inst getBBox]
    }
  }
}

# gcell index range whose cells lie inside [low, high]
proc inside {edges low high} {
  set first -1
  set last -1
  set count [llength $edges]
  for {set i 0} {$i + 1 < $count} {incr i} {
    if {[lindex $edges $i] >= $low && [lindex $edges [expr {$i + 1}]] <= $high} {
      if {$first < 0} { set first $i }
      set last $i
    }
  }
  return [list $first $last]
}

# channel name, direction, along range, across range (dbu)
set channels [list \
  mid_west horizontal [list [$lane(0) xMin] [$lane(0) xMax]] [list [$lane(2) yMax] [$lane(0) yMin]] \
  mid_east horizontal [list [$lane(1) xMin] [$lane(1) xMax]] [list [$lane(3) yMax] [$lane(1) yMin]] \
  parser_to_lanes vertical [list [$lane(2) yMin] [$lane(0) yMax]] [list [$parser xMax] [$lane(0) xMin]] \
  central vertical [list [$lane(3) yMin] [$lane(1) yMax]] [list [$lane(0) xMax] [$lane(1) xMin]]]

# The router's guides give the wires: a guide on one of the channel's layers that lies in
# the channel and spans a cut is one wire across that cut.
set report [open $::env(REPORTS_DIR)/3_channels.rpt w]
proc line {channel text} {
  puts $channel $text
  puts $text
}
line $report [format "%-16s %8s %8s %6s %6s %6s %6s %6s %6s %6s" \
  channel cut_at width nets wires1 tracks1 wires2 tracks2 wires3 tracks3]
foreach {name direction along across} $channels {
  if {$direction eq "horizontal"} {
    set edges $xs
    set across_edges $ys
    set layers {M2 M4 M6}
  } else {
    set edges $ys
    set across_edges $xs
    set layers {M3 M5 M7}
  }
  lassign [inside $edges {*}$along] first last
  lassign [inside $across_edges {*}$across] across_first across_last
  set low [lindex $across 0]
  set high [lindex $across 1]

  # wires and nets over each cut, a cut at the middle of each gcell along the channel
  array unset wires
  array unset nets
  foreach net [$block getNets] {
    foreach guide [$net getGuides] {
      set layer_name [[$guide getLayer] getName]
      if {[lsearch $layers $layer_name] < 0} continue
      set box [$guide getBox]
      if {$direction eq "horizontal"} {
        lassign [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]] start end side_low side_high
      } else {
        lassign [list [$box yMin] [$box yMax] [$box xMin] [$box xMax]] start end side_low side_high
      }
      if {$side_low < $low || $side_high > $high} continue
      for {set i $first} {$i <= $last} {incr i} {
        set cut [expr {([lindex $edges $i] + [lindex $edges [expr {$i + 1}]]) / 2}]
        if {$start < $cut && $end > $cut} {
          incr wires($i,$layer_name)
          set nets($i,[$net getName]) 1
        }
      }
    }
  }

  # worst cut by wires over all three layers, with the router's tracks there
  set worst $first
  set worst_total -1
  for {set i $first} {$i <= $last} {incr i} {
    set total 0
    foreach layer_name $layers {
      if {[info exists wires($i,$layer_name)]} { incr total $wires($i,$layer_name) }
    }
    if {$total > $worst_total} {
      set worst_total $total
      set worst $i
    }
  }
  set fields {}
  foreach layer_name $layers {
    set layer [$tech findLayer $layer_name]
    set tracks 0
    for {set c $across_first} {$c <= $across_last} {incr c} {
      lassign [expr {$direction eq "horizontal" ? [list $worst $c] : [list $c $worst]}] x y
      incr tracks [expr {int([$grid getCapacity $layer $x $y])}]
    }
    lappend fields [expr {[info exists wires($worst,$layer_name)] ? $wires($worst,$layer_name) : 0}] $tracks
  }
  set dbu [$block getDbUnitsPerMicron]
  line $report [format "%-16s %8.1f %8.2f %6d %6d %6d %6d %6d %6d %6d" $name \
    [expr {[lindex $edges $worst] / double($dbu)}] [expr {($high - $low) / double($dbu)}] \
    [llength [array names nets $worst,*]] {*}$fields]
}
line $report "layers: M2 M4 M6 across horizontal channels, M3 M5 M7 across vertical ones"
close $report
