# Utilization of a placed database, and the channels between its partitions

read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set design [$block getName]
set micron [$block getDbUnitsPerMicron]

proc um { value } {
  expr { double($value) / $::micron }
}

# areas
set cell_area 0.0
set macro_area 0.0
set cells 0
set macros 0
set partitions {}
set partition_masters [expr { [info exists ::env(CHECK_PARTITIONS)] ? $::env(CHECK_PARTITIONS) : "" }]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr { [um [$master getWidth]] * [um [$master getHeight]] }]
  if { [$master isBlock] } {
    set macro_area [expr { $macro_area + $area }]
    incr macros
    if { [lsearch -exact $partition_masters [$master getName]] >= 0 } {
      lappend partitions $inst
    }
    continue
  }
  # Fillers are physical only and are left out. Taps stay in, since they take row space.
  if { [$master getType] == "CORE_SPACER" } {
    continue
  }
  set cell_area [expr { $cell_area + $area }]
  incr cells
}

set core [$block getCoreArea]
set core_area [expr { [um [$core dx]] * [um [$core dy]] }]
if { $core_area <= 0 } {
  puts "FAIL utilization $design: no core area in $::env(CHECK_ODB)"
  exit 1
}
set utilization [expr { 100.0 * ($cell_area + $macro_area) / $core_area }]
set aspect [expr { [um [$core dx]] / [um [$core dy]] }]
set summary [format "%.1f%% (%d cells %.0f um2, %d macros %.0f um2, core %.1f x %.1f um, aspect %.2f)" \
  $utilization $cells $cell_area $macros $macro_area [um [$core dx]] [um [$core dy]] $aspect]

set failed 0
if { [info exists ::env(CHECK_TARGET)] && $::env(CHECK_TARGET) != "" } {
  set target $::env(CHECK_TARGET)
  set tolerance $::env(CHECK_TOLERANCE)
  if { abs($utilization - $target) <= $tolerance } {
    puts "PASS utilization $design: $summary, target $target% +/- $tolerance"
  } else {
    puts "FAIL utilization $design: $summary, target $target% +/- $tolerance"
    set failed 1
  }
} else {
  puts "INFO utilization $design: $summary, no target"
}

if { $partition_masters == "" } {
  exit $failed
}

# channels
# A channel lies between two partitions that face each other across a gap, with no third
# partition in the part of the gap that both of them face.
set boxes {}
foreach inst $partitions {
  set box [$inst getBBox]
  dict set boxes [$inst getName] [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]] \
    [[$inst getMaster] getName]]
}
if { [dict size $boxes] < 2 } {
  puts "FAIL channels $design: [dict size $boxes] partitions of masters {$partition_masters} found"
  exit 1
}

proc blocked { boxes skip low_x low_y high_x high_y } {
  dict for {name box} $boxes {
    if { $name in $skip } {
      continue
    }
    lassign $box x0 y0 x1 y1
    if { $x0 < $high_x && $x1 > $low_x && $y0 < $high_y && $y1 > $low_y } {
      return 1
    }
  }
  return 0
}

set channels {}
set names [dict keys $boxes]
foreach a $names {
  lassign [dict get $boxes $a] ax0 ay0 ax1 ay1 amaster
  foreach b $names {
    if { $a == $b } {
      continue
    }
    lassign [dict get $boxes $b] bx0 by0 bx1 by1 bmaster
    if { $ax0 < $bx1 && $ax1 > $bx0 && $ay0 < $by1 && $ay1 > $by0 } {
      if { [string compare $a $b] < 0 } {
        puts "FAIL channels $design: partitions $a and $b overlap"
        set failed 1
      }
      continue
    }
    # b north of a
    set low [expr { max($ax0, $bx0) }]
    set high [expr { min($ax1, $bx1) }]
    if { $high > $low && $by0 >= $ay1 && ![blocked $boxes [list $a $b] $low $ay1 $high $by0] } {
      lappend channels [list horizontal $a $b [expr { $by0 - $ay1 }] [expr { $amaster == $bmaster }]]
    }
    # b east of a
    set low [expr { max($ay0, $by0) }]
    set high [expr { min($ay1, $by1) }]
    if { $high > $low && $bx0 >= $ax1 && ![blocked $boxes [list $a $b] $ax1 $low $bx0 $high] } {
      lappend channels [list vertical $a $b [expr { $bx0 - $ax1 }] 0]
    }
  }
}

set limit $::env(CHECK_CHANNEL_MAX)
set widest 0.0
set mid {}
foreach channel $channels {
  lassign $channel direction a b width same
  set widest [expr { max($widest, $width) }]
  if { $width > $limit } {
    puts [format "  %s channel between %s and %s is %.2f um" $direction $a $b $width]
  }
  # the mid channel runs east-west between lanes of the two rows
  if { $direction == "horizontal" && $same && [lindex [dict get $boxes $a] 4] == $::env(CHECK_LANE_MASTER) } {
    lappend mid [format "%.2f um between %s and %s" $width $a $b]
  }
}
if { [llength $channels] == 0 } {
  puts "FAIL channels $design: no two partitions face each other"
  exit 1
}
set verdict [expr { $widest <= $limit ? "PASS" : "FAIL" }]
puts [format "%s channels %s: %d channels between %d partitions, widest %.2f um (limit at most %g um)" \
  $verdict $design [llength $channels] [dict size $boxes] $widest $limit]
if { $verdict == "FAIL" } {
  set failed 1
}
if { [llength $mid] == 0 } {
  puts "FAIL mid channel $design: no east-west channel between two rows of $::env(CHECK_LANE_MASTER)"
  set failed 1
} else {
  puts "INFO mid channel $design: [join $mid {, }]"
}
exit $failed
