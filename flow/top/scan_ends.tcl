# Scan chain ends beside their scan_out pins, after the common stitching

# The chains sweep the top from the scan pins outwards and back, so that one of the top's
# two chains ends halfway round: chain 10 ended in the east strip, and the budget of its
# scan_out port, which binds in the functional mode too, was missed by 24.4 ps at SS
# (top-route-3). Each chain's flop nearest its scan_out pin is taken out where it stood and
# linked after the last flop, through a lockup latch clocked by the last flop's branch
# where their branches differ. A chain keeps its flops and so its inversions. A
# synchronizer's first stage, and a second stage that follows one, stay where they are.
set block [ord::get_db_block]
set lockup_master [[ord::get_db] findMaster $::env(SCAN_LOCKUP_CELL)]

proc scan_end_location { inst } {
  lassign [$inst getLocation] x y
  list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]
}

proc scan_end_distance { a b } {
  expr { abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1]) }
}

# the pin that carries a chain on from a net: a flop's SI, a lockup latch's D or the
# scan_out buffer's A
proc scan_link { net index } {
  set found {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if { ([string match SDF* [[$inst getMaster] getName]] && $pin eq "SI")
         || ([string match scan_lockup_* [$inst getName]] && $pin eq "D")
         || ([$inst getName] eq "scan_out_buffer_$index" && $pin eq "A") } {
      lappend found $iterm
    }
  }
  if { [llength $found] != 1 } {
    utl::error FLW 941 "scan ends: chain $index continues to [llength $found] pins from [$net getName]"
  }
  return [lindex $found 0]
}

proc scan_first_stage { inst } {
  foreach pattern $::env(SCAN_SYNC_FIRST_STAGE) {
    if { [string match $pattern [$inst getName]] } {
      return 1
    }
  }
  return 0
}

set report [open $::env(REPORTS_DIR)/scan_chains.txt a]
set moved 0
foreach bterm [$block getBTerms] {
  if { ![regexp {^scan_out\[(\d+)\]$} [$bterm getName] -> index] } {
    continue
  }
  set start [$block findInst scan_in_buffer_$index]
  if { $start == "NULL" } {
    continue
  }
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set pin [list [ord::dbu_to_microns [expr { ([$box xMin] + [$box xMax]) / 2 }]] \
    [ord::dbu_to_microns [expr { ([$box yMin] + [$box yMax]) / 2 }]]]

  # the chain's flops in order, each with the net that feeds its SI
  set flops {}
  set net [[$start findITerm Y] getNet]
  set previous "NULL"
  while { 1 } {
    set link [scan_link $net $index]
    set inst [$link getInst]
    if { [$inst getName] eq "scan_out_buffer_$index" } {
      break
    }
    if { [string match SDF* [[$inst getMaster] getName]] } {
      lappend flops [list $inst $previous]
      set previous $inst
      set net [[$inst findITerm QN] getNet]
    } else {
      set net [[$inst findITerm Q] getNet]
    }
    if { [llength $flops] > 100000 } {
      utl::error FLW 942 "scan ends: chain $index does not reach scan_out_buffer_$index"
    }
  }
  if { [llength $flops] < 2 } {
    continue
  }
  set last [lindex $flops end 0]

  set best "NULL"
  set best_distance 1e30
  foreach entry [lrange $flops 0 end-1] {
    lassign $entry inst before
    if { [scan_first_stage $inst] || ($before != "NULL" && [scan_first_stage $before]) } {
      continue
    }
    set d [scan_end_distance [scan_end_location $inst] $pin]
    if { $d < $best_distance } {
      set best $inst
      set best_distance $d
    }
  }
  set last_distance [scan_end_distance [scan_end_location $last] $pin]
  if { $best == "NULL" || $best_distance >= $last_distance } {
    puts [format "scan ends: chain %s ends on %s, %.1f um from its pin" $index [$last getName] $last_distance]
    continue
  }

  # out of its place: what followed it now takes what fed it
  set input [[$best findITerm SI] getNet]
  set output [[$best findITerm QN] getNet]
  set follower [scan_link $output $index]
  $follower disconnect
  $follower connect $input
  [$best findITerm SI] disconnect
  # A lockup latch that followed it holds for the branch that now feeds it.
  set feeder [$input getFirstOutput]
  if { [string match scan_lockup_* [[$follower getInst] getName]] && $feeder != "NULL"
       && [string match SDF* [[[$feeder getInst] getMaster] getName]] } {
    set clock_pin [[$follower getInst] findITerm CLK]
    $clock_pin disconnect
    $clock_pin connect [[[$feeder getInst] findITerm CLK] getNet]
  }

  # after the last flop
  set end_net [[$last findITerm QN] getNet]
  set out_buffer [[$block findInst scan_out_buffer_$index] findITerm A]
  set feed $end_net
  set lockup ""
  if { [[[$last findITerm CLK] getNet] getName] ne [[[$best findITerm CLK] getNet] getName] } {
    set latch [odb::dbInst_create $block $lockup_master "scan_lockup_${index}_end"]
    [$latch findITerm CLK] connect [[$last findITerm CLK] getNet]
    [$latch findITerm D] connect $end_net
    set feed [odb::dbNet_create $block "scan_link_${index}_end"]
    [$latch findITerm Q] connect $feed
    $latch setLocation {*}[$last getLocation]
    $latch setPlacementStatus PLACED
    set lockup " through a lockup latch"
  }
  [$best findITerm SI] connect $feed
  $out_buffer disconnect
  $out_buffer connect $output
  incr moved

  set line [format "chain %s: ends on %s, %.1f um from scan_out\[%s\], after %s (%.1f um)%s" $index \
    [$best getName] $best_distance $index [$last getName] $last_distance $lockup]
  puts "scan ends: $line"
  puts $report $line
}
close $report
utl::report "scan ends: $moved chain ends moved beside their scan_out pins"
