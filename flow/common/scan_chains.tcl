# Scan chains by clock branch and location

set db [ord::get_db]
set block [ord::get_db_block]
set lockup_master [$db findMaster $::env(SCAN_LOCKUP_CELL)]
set buffer_master [$db findMaster $::env(SCAN_BUFFER_CELL)]

proc um { value } {
  ord::dbu_to_microns $value
}

proc location { inst } {
  lassign [$inst getLocation] x y
  list [um $x] [um $y]
}

proc distance { a b } {
  expr { abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1]) }
}

proc pin_location { bterm } {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  list [um [expr { ([$box xMin] + [$box xMax]) / 2 }]] [um [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

proc place_at { inst point } {
  $inst setLocation [ord::microns_to_dbu [lindex $point 0]] [ord::microns_to_dbu [lindex $point 1]]
  $inst setPlacementStatus PLACED
}

# The chains are the scan_in and scan_out bits that the RTL left open: scan_in drives nothing
# and scan_out is tied low. At the top the other bits go to the partitions.
set chains {}
foreach bterm [$block getBTerms] {
  if { ![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index] } {
    continue
  }
  set input_net [$bterm getNet]
  set output [$block findBTerm "scan_out\[$index\]"]
  if { [llength [$input_net getITerms]] > 0 || $output == "NULL" } {
    continue
  }
  set output_net [$output getNet]
  set drivers {}
  foreach iterm [$output_net getITerms] {
    if { [$iterm isOutputSignal] } {
      lappend drivers [$iterm getInst]
    }
  }
  if { [llength $drivers] != 1 || ![string match TIELO* [[[lindex $drivers 0] getMaster] getName]] } {
    continue
  }
  lappend chains [list $index $bterm $output [lindex $drivers 0]]
}
set chains [lsort -integer -index 0 $chains]
if { [llength $chains] == 0 } {
  utl::warn FLW 931 "scan: no open scan_in and scan_out pair to stitch"
  return
}

# Flops by clock branch. Before the tree a branch is the net on CLK: the clock itself, or the
# output of one clock gate.
set branches {}
set flop_count 0
foreach inst [$block getInsts] {
  if { ![string match SDF* [[$inst getMaster] getName]] } {
    continue
  }
  if { [[$inst findITerm SI] getNet] != "NULL" } {
    utl::error FLW 932 "scan: [$inst getName] is stitched already"
  }
  dict lappend branches [[[$inst findITerm CLK] getNet] getName] $inst
  incr flop_count
}

# A synchronizer's first stage is followed by its second stage, so that it feeds nothing else
# and never ends a chain.
proc follower { inst } {
  set net [[$inst findITerm QN] getNet]
  for { set depth 0 } { $depth < 3 && $net != "NULL" } { incr depth } {
    set next "NULL"
    foreach iterm [$net getITerms] {
      set load [$iterm getInst]
      set name [[$load getMaster] getName]
      if { [string match SDF* $name] && [[$iterm getMTerm] getName] eq "D" } {
        return $load
      }
      if { [regexp {^(BUF|INV)} $name] && [$iterm isInputSignal] } {
        set next [[$load findITerm Y] getNet]
      }
    }
    set net $next
  }
  return "NULL"
}
set first_stages {}
foreach pattern $::env(SCAN_SYNC_FIRST_STAGE) {
  foreach inst [$block getInsts] {
    if { [string match SDF* [[$inst getMaster] getName]] && [string match $pattern [$inst getName]] } {
      dict set first_stages [$inst getName] [follower $inst]
    }
  }
}

# The branches are visited in order of the angle of their centre seen from the scan pins, so
# that the chains sweep the block from one side to the other and come back to the pins. Each
# branch is walked by nearest neighbour from where the last one ended.
set pins [pin_location [lindex $chains 0 1]]
set visits {}
dict for {branch members} $branches {
  set sum_x 0.0
  set sum_y 0.0
  foreach inst $members {
    lassign [location $inst] x y
    set sum_x [expr { $sum_x + $x }]
    set sum_y [expr { $sum_y + $y }]
  }
  set count [llength $members]
  set angle [expr { atan2($sum_y / $count - [lindex $pins 1], $sum_x / $count - [lindex $pins 0]) }]
  lappend visits [list $angle $branch]
}
set order {}
set position $pins
foreach visit [lsort -real -decreasing -index 0 $visits] {
  set branch [lindex $visit 1]
  set left {}
  foreach inst [dict get $branches $branch] {
    if { [dict exists $first_stages [$inst getName]] } {
      set partner [dict get $first_stages [$inst getName]]
      if { $partner != "NULL" } {
        set partners([$partner getName]) 1
      }
    }
  }
  foreach inst [dict get $branches $branch] {
    if { ![info exists partners([$inst getName])] } {
      lappend left [list $inst [location $inst]]
    }
  }
  while { [llength $left] > 0 } {
    set best 0
    set best_distance 1e30
    set index 0
    foreach entry $left {
      set d [distance $position [lindex $entry 1]]
      if { $d < $best_distance } {
        set best $index
        set best_distance $d
      }
      incr index
    }
    lassign [lindex $left $best] inst position
    set left [lreplace $left $best $best]
    lappend order [list $inst $branch]
    if { [dict exists $first_stages [$inst getName]] } {
      set partner [dict get $first_stages [$inst getName]]
      if { $partner != "NULL" } {
        lappend order [list $partner [[[$partner findITerm CLK] getNet] getName]]
        set position [location $partner]
      }
    }
  }
}

# equal lengths, with no chain ending on a synchronizer's first stage
set chain_count [llength $chains]
set cuts {}
for { set k 1 } { $k < $chain_count } { incr k } {
  set cut [expr { ($flop_count * $k + $chain_count - 1) / $chain_count }]
  while { [dict exists $first_stages [[lindex $order [expr { $cut - 1 }] 0] getName]] } {
    incr cut
  }
  lappend cuts $cut
}
lappend cuts $flop_count
if { [dict exists $first_stages [[lindex $order end 0] getName]] } {
  utl::error FLW 933 "scan: the last flop is a synchronizer's first stage"
}

# Stitch. Every SDFH passes the chain on from QN, so a chain inverts once a flop. Where the
# chain moves to another clock branch, a lockup latch clocked by the branch it leaves holds
# the bit for the low half of the cycle, so that skew between the branches can't break hold
# in shift.
set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
set start 0
foreach chain $chains cut $cuts {
  lassign $chain index input_bterm output_bterm tie
  set buffer [odb::dbInst_create $block $buffer_master "scan_in_buffer_$index"]
  [$buffer findITerm A] connect [$input_bterm getNet]
  set net [odb::dbNet_create $block "scan_in_$index"]
  [$buffer findITerm Y] connect $net
  place_at $buffer [pin_location $input_bterm]

  set lockups 0
  set previous_branch ""
  set previous_inst "NULL"
  for { set k $start } { $k < $cut } { incr k } {
    lassign [lindex $order $k] inst branch
    if { $previous_inst != "NULL" && $branch ne $previous_branch } {
      set latch [odb::dbInst_create $block $lockup_master "scan_lockup_${index}_$lockups"]
      [$latch findITerm CLK] connect [[$previous_inst findITerm CLK] getNet]
      [$latch findITerm D] connect $net
      set net [odb::dbNet_create $block "scan_link_${index}_$lockups"]
      [$latch findITerm Q] connect $net
      place_at $latch [location $previous_inst]
      incr lockups
    }
    [$inst findITerm SI] connect $net
    set net [[$inst findITerm QN] getNet]
    if { $net == "NULL" } {
      set net [odb::dbNet_create $block "scan_[$inst getName]"]
      [$inst findITerm QN] connect $net
    }
    set previous_branch $branch
    set previous_inst $inst
  }

  set output_net [$output_bterm getNet]
  odb::dbInst_destroy $tie
  set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$index"]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output_net
  place_at $buffer [pin_location $output_bterm]

  set length [expr { $cut - $start }]
  set line [format "chain %d: %d flops, %d lockup latches, from %s to %s" $index $length $lockups \
    [[lindex $order $start 0] getName] [[lindex $order [expr { $cut - 1 }] 0] getName]]
  puts "scan $line"
  puts $report $line
  set start $cut
}
close $report
