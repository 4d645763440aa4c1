# East strip units held in the strip during global placement

# Left free, the placer put the exception FIFO in the central crossing, between the parser's
# halves and the exception output register. Its head then crossed the mid channel to that
# register (-30.9 ps placed at SS in top-place-4), and its 1,200 cells crowded the crossing.
# Held alone in the strip, it pushed the merge out of it, since the placer keeps other cells
# out of a region: the output registers landed west of the lanes and the shared queue's head
# crossed the die to them (-1,570 ps). So the strip holds every unit that the plan puts
# there: the exception FIFO, the shared queue, the buffers of lanes 1 and 3, the round robin
# and both output registers. The crossing stage stays free, in the central channel.
set block [ord::get_db_block]
set core [$block getCoreArea]

# the strip starts where the rows east of the lanes start
set lanes_east [$core xMin]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] eq "gtpu_lane" } {
    set lanes_east [expr { max($lanes_east, [[$inst getBBox] xMax]) }]
  }
}
set strip_west [$core xMax]
foreach row [$block getRows] {
  set row_west [[$row getBBox] xMin]
  if { $row_west >= $lanes_east } {
    set strip_west [expr { min($strip_west, $row_west) }]
  }
}

# The region spans the middle 190 um of the strip, centred on the mid channel, where the
# descriptor and exception ports stand: over the strip's whole height the placer spread the
# merge evenly from end to end, and its grant paths ran 200 um (-607 ps placed at SS).
# The placer also counts 3,700 um2 of the design's fixed cells into a region wherever it
# stands (GPL-0017 gave that figure for every box tried), which leaves the strip alone too
# small for these units (GPL-0301), so the box reaches 25 um west over the lanes' edge,
# where the lanes themselves keep cells out.
set mid_south [$core yMax]
set mid_north [$core yMin]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] eq "gtpu_lane" } {
    set box [$inst getBBox]
    if { [$box yMin] > ([$core yMin] + [$core yMax]) / 2 } {
      set mid_north [expr { max($mid_north, [$box yMin]) }]
    } else {
      set mid_south [expr { min($mid_south, [$box yMax]) }]
    }
  }
}
set centre [expr { ($mid_south + $mid_north) / 2 }]
set half [ord::microns_to_dbu 95.0]
set overlap [ord::microns_to_dbu 25.0]
set region [odb::dbRegion_create $block east_strip]
$region setRegionType INCLUSIVE
odb::dbBox_create $region [expr { $strip_west - $overlap }] [expr { $centre - $half }] [$core xMax] \
  [expr { $centre + $half }]
set group [odb::dbGroup_create $region east_strip]

# Registers and memories keep their unit's name, but synthesis leaves the logic between
# them anonymous (_12345_), and the placer keeps non-members out of a region: with the named
# cells alone in the group, the merge's muxes landed outside the strip and its grant paths
# ran 200 um (-1,126 ps placed at SS). So an anonymous cell joins when its output reaches a
# member. Joining only where it reached members alone left the logic shared with the
# crossing's credit and the counters' events outside, pushed to the strip's ends and into
# the mid channel (-660 ps).
proc sequential { inst } {
  set master [$inst getMaster]
  expr { [$master isBlock] || [regexp {^(DFF|SDF|DLL|DHL|ICG|ASYNC|fake)} [$master getName]] }
}
# The east strip's own reset register (the reset control's east_rst) joins it too: left
# free, the placer put it beside the rest of the reset control in the south-west, and its
# net crossed the die through eight repeaters to the merge's clock gate enables (-64.9 ps at
# SS, top-route-3). In the strip the long wire is the register's input instead, a path of
# its own with a whole cycle.
proc member_name { name } {
  expr { [string match u_exception.* $name]
         || ([string match u_merge.* $name] && ![string match u_merge.u_crossing.* $name])
         || [string match {u_reset_control.east_rst[$]*} $name] }
}

# A walk backwards from the members' inputs marks the logic that reaches them.
proc mark_cones { block } {
  set marked {}
  set queue {}
  foreach inst [$block getInsts] {
    if { ![sequential $inst] } {
      continue
    }
    if { ![member_name [$inst getName]] } {
      continue
    }
    foreach iterm [$inst getITerms] {
      if { [$iterm isInputSignal] && [$iterm getNet] != "NULL" } {
        lappend queue [$iterm getNet]
      }
    }
  }
  set seen {}
  for { set i 0 } { $i < [llength $queue] } { incr i } {
    set net [lindex $queue $i]
    if { [dict exists $seen [$net getName]] } {
      continue
    }
    dict set seen [$net getName] 1
    set driver [$net getFirstOutput]
    if { $driver == "NULL" } {
      continue
    }
    set inst [$driver getInst]
    if { [sequential $inst] || [dict exists $marked [$inst getName]] } {
      continue
    }
    dict set marked [$inst getName] 1
    foreach iterm [$inst getITerms] {
      if { [$iterm isInputSignal] && [$iterm getNet] != "NULL" } {
        lappend queue [$iterm getNet]
      }
    }
  }
  return $marked
}
set to_members [mark_cones $block]

set counts [dict create exception 0 merge 0 reset 0 logic 0]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [[$inst getMaster] getType] eq "CORE_WELLTAP" } {
    continue
  }
  if { [string match u_exception.* $name] } {
    $group addInst $inst
    dict incr counts exception
  } elseif { [string match u_reset_control.* $name] && [member_name $name] } {
    $group addInst $inst
    dict incr counts reset
  } elseif { [member_name $name] } {
    $group addInst $inst
    dict incr counts merge
  } elseif { [dict exists $to_members $name] } {
    $group addInst $inst
    dict incr counts logic
  }
}
if { [dict get $counts exception] == 0 || [dict get $counts merge] == 0 || [dict get $counts reset] != 1 } {
  error "east strip: no cells matched ($counts)"
}
utl::report [format "east strip: %d exception FIFO, %d merge, %d reset and %d logic cells east of x = %.2f um, y = %.2f to %.2f um" \
  [dict get $counts exception] [dict get $counts merge] [dict get $counts reset] [dict get $counts logic] [ord::dbu_to_microns $strip_west] \
  [ord::dbu_to_microns [expr { $centre - $half }]] [ord::dbu_to_microns [expr { $centre + $half }]]]
