# Lane clock tree: two buffer levels on each side of the clock gates

set block [ord::get_db_block]

proc loads { net } {
  set found {}
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      lappend found $iterm
    }
  }
  return $found
}

# The tree builder's dummy loads are inverters with an open output, so they count as
# neither buffer nor sink.
proc kind { inst } {
  set output [$inst findITerm Y]
  if { $output ne "NULL" && [$output getNet] eq "NULL" } {
    return dummy
  }
  if { [string match BUF* [[$inst getMaster] getName]] } {
    return buffer
  }
  return sink
}

proc location { inst } {
  lassign [$inst getLocation] x y
  list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]
}

proc buffers_below { net } {
  set found {}
  set nets [list $net]
  for { set k 0 } { $k < [llength $nets] } { incr k } {
    foreach iterm [loads [lindex $nets $k]] {
      set inst [$iterm getInst]
      if { [kind $inst] eq "buffer" } {
        lappend found $inst
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
  return $found
}

# Keep the root and every buffer that drives a sink, hang the latter straight on the root
# and remove the levels between.
proc flatten { root } {
  set top [[$root findITerm Y] getNet]
  set inner {}
  foreach buffer [buffers_below $top] {
    set leaf 0
    foreach iterm [loads [[$buffer findITerm Y] getNet]] {
      if { [kind [$iterm getInst]] eq "sink" } {
        set leaf 1
      }
    }
    if { $leaf } {
      set input [$buffer findITerm A]
      $input disconnect
      $input connect $top
    } else {
      lappend inner $buffer
    }
  }
  foreach buffer $inner {
    set net [[$buffer findITerm Y] getNet]
    odb::dbInst_destroy $buffer
    foreach iterm [loads $net] {
      if { [kind [$iterm getInst]] eq "dummy" } {
        odb::dbInst_destroy [$iterm getInst]
      }
    }
    odb::dbNet_destroy $net
  }
  llength $inner
}

# A root with more than limit leaves gets a twin, which takes the leaves on one side of the
# median across the branch's wider extent. Each of the two then stands at the centre of its
# own leaves. Left beside the gate, the release queue's roots drove leaves across the whole
# east side, and its branches spread over up to 25 ps at SS, against 9 to 14 ps from the
# centre.
proc split_root { root limit } {
  set leaves [loads [[$root findITerm Y] getNet]]
  if { [llength $leaves] <= $limit } {
    return 0
  }
  set points [lmap iterm $leaves { list $iterm {*}[location [$iterm getInst]] }]
  set xs [lmap point $points { lindex $point 1 }]
  set ys [lmap point $points { lindex $point 2 }]
  set axis [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                   >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2 }]
  set sorted [lsort -real -index $axis $points]
  set block [ord::get_db_block]
  set index [incr ::clock_splits]
  set twin [odb::dbInst_create $block [$root getMaster] "clock_split_$index"]
  set net [odb::dbNet_create $block "clock_branch_$index"]
  $net setSigType CLOCK
  [$twin findITerm A] connect [[$root findITerm A] getNet]
  [$twin findITerm Y] connect $net
  foreach point [lrange $sorted [expr { [llength $sorted] / 2 }] end] {
    set iterm [lindex $point 0]
    $iterm disconnect
    $iterm connect $net
  }
  foreach buffer [list $root $twin] {
    set xs {}
    set ys {}
    foreach iterm [loads [[$buffer findITerm Y] getNet]] {
      lassign [[$iterm getInst] getLocation] x y
      lappend xs $x
      lappend ys $y
    }
    $buffer setLocation [expr { [tcl::mathop::+ {*}$xs] / [llength $xs] }] \
      [expr { [tcl::mathop::+ {*}$ys] / [llength $ys] }]
    $buffer setPlacementStatus PLACED
  }
  return 1
}

# The tree builder groups the gates by twelve within 100 um, which left some a 30 um stub
# from their feed buffer while another feed buffer stood beside them. Each gate is moved to
# the nearest feed buffer under the root.
proc regroup { root gates } {
  set feeds [lmap iterm [loads [[$root findITerm Y] getNet]] { $iterm getInst }]
  set feeds [lsearch -all -inline -not -exact [lmap inst $feeds { expr { [kind $inst] eq "buffer" ? $inst : "" } }] ""]
  set moved 0
  foreach feed $feeds {
    foreach iterm [loads [[$feed findITerm Y] getNet]] {
      set gate [$iterm getInst]
      if { [lsearch -exact $gates $gate] < 0 } {
        continue
      }
      lassign [location $gate] x y
      set best $feed
      set best_distance 1e30
      foreach other $feeds {
        lassign [location $other] fx fy
        set distance [expr { abs($fx - $x) + abs($fy - $y) }]
        if { $distance < $best_distance } {
          set best $other
          set best_distance $distance
        }
      }
      if { $best ne $feed } {
        $iterm disconnect
        $iterm connect [[$best findITerm Y] getNet]
        incr moved
      }
    }
  }
  puts "clock tree: [llength $feeds] gate feed buffers, $moved gates moved to a nearer one"
}

# Arrivals are searched only on demand, so a slack query comes first.
proc mean_arrival { insts } {
  worst_slack -max
  set sum 0.0
  set count 0
  foreach inst $insts {
    foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "is_clock == 1"] {
      set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
      if { $path ne "NULL" } {
        set sum [expr { $sum + [$path arrival] * 1e12 }]
        incr count
      }
    }
  }
  expr { $sum / max($count, 1) }
}

proc sinks_below { net } {
  set found {}
  foreach net [concat [list $net] [lmap buffer [buffers_below $net] { [$buffer findITerm Y] getNet }]] {
    foreach iterm [loads $net] {
      if { [kind [$iterm getInst]] eq "sink" } {
        lappend found [$iterm getInst]
      }
    }
  }
  return $found
}

# gated branches
# The tree builder gives each gate's branch a root and up to two H-tree levels, and pads the
# shallow branches with delay buffers up to the deep ones. A BUFx24 drives eight leaf buffers
# directly, so every branch is cut to its root and leaves, and the roots of the release
# queue's branches, which have more, are split in two.
set gates {}
set removed 0
set ::clock_splits 0
foreach inst [$block getInsts] {
  if { ![string match ICG* [[$inst getMaster] getName]] } {
    continue
  }
  lappend gates $inst
  set branch [loads [[$inst findITerm GCLK] getNet]]
  if { [llength $branch] == 1 && [kind [[lindex $branch 0] getInst]] eq "buffer" } {
    set root [[lindex $branch 0] getInst]
    incr removed [flatten $root]
    split_root $root 8
  }
}
puts "clock tree: [llength $gates] gated branches cut to root and leaves, $removed buffers removed,\
  $::clock_splits roots split"

# trees on the clock port
# One tree feeds the gates, in clusters of twelve, and is cut the same way. The other feeds
# the free registers through a chain of delay buffers sized for the deep tree.
set clock_port [get_property [lindex [all_clocks] 0] sources]
set port_bterm [$block findBTerm [get_full_name $clock_port]]
set free_roots {}
foreach iterm [loads [$port_bterm getNet]] {
  set root [$iterm getInst]
  if { [kind $root] ne "buffer" } {
    continue
  }
  set feeds_gates 0
  foreach inst [sinks_below [[$root findITerm Y] getNet]] {
    if { [lsearch -exact $gates $inst] >= 0 } {
      set feeds_gates 1
    }
  }
  if { $feeds_gates } {
    puts "clock tree: gate feed under [$root getName] cut, [flatten $root] buffers removed"
    regroup $root $gates
    set gate_root $root
  } else {
    lappend free_roots $root
  }
}

set gated {}
foreach gate $gates {
  lappend gated {*}[sinks_below [[$gate findITerm GCLK] getNet]]
}
set free_registers {}
foreach root $free_roots {
  lappend free_registers {*}[sinks_below [[$root findITerm Y] getNet]]
}

# Buffers come off the top of the free chain while that brings the free registers nearer the
# gated ones, that is while they are more than half the top buffer's delay late. The next
# buffer takes the top one's place.
proc trim { root free gated } {
  while { [llength [loads [[$root findITerm Y] getNet]]] == 1 } {
    set next [[lindex [loads [[$root findITerm Y] getNet]] 0] getInst]
    if { [kind $next] ne "buffer" } {
      break
    }
    estimate_parasitics -placement
    set late [expr { [mean_arrival $free] - [mean_arrival $gated] }]
    set stage [expr { 1e12 * ([[sta::vertex_worst_arrival_path_rf [lindex [[get_pins [$root getName]/Y] vertices] 0] rise max] arrival]
                              - [[sta::vertex_worst_arrival_path_rf [lindex [[get_pins [$root getName]/A] vertices] 0] rise max] arrival]) }]
    if { $late < $stage / 2 } {
      break
    }
    set in_net [[$root findITerm A] getNet]
    set out_net [[$root findITerm Y] getNet]
    [$next findITerm A] disconnect
    [$next findITerm A] connect $in_net
    lassign [$root getLocation] x y
    $next setLocation $x $y
    puts [format "clock tree: %s taken off the free registers' chain, %.1f ps late" [$root getName] $late]
    odb::dbInst_destroy $root
    odb::dbNet_destroy $out_net
    set root $next
  }
  return $root
}

set_propagated_clock [all_clocks]

# SRAM feeds
# The common step hangs each SRAM's clock buffer on the net of the free tree whose arrival
# fits. Near the east handle macros there are only gated nets, so it chose nets 90 to 140 um
# away, which loaded the gate feeds and routed 25 ps later than the tree step estimated
# (229 ps at SS, the lane's latest sink). Here each SRAM buffer is fed from the nearest gate
# feed through a chain of up to three delay buffers beside the macro. The chain is built now,
# so that the padding below sees its load, and cut to length by timing once the padding is
# done. The common step then finds no SRAM left to feed.
proc pin_mean { pins } {
  worst_slack -max
  set sum 0.0
  set count 0
  foreach pin $pins {
    set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
    if { $path ne "NULL" } {
      set sum [expr { $sum + [$path arrival] * 1e12 }]
      incr count
    }
  }
  expr { $sum / max($count, 1) }
}

set sram_master [[ord::get_db] findMaster $::env(CTS_SRAM_BUFFER)]
set feeds {}
foreach iterm [loads [[$gate_root findITerm Y] getNet]] {
  if { [kind [$iterm getInst]] eq "buffer" } {
    lappend feeds [$iterm getInst]
  }
}
set sram_pins {}
foreach entry $::gtpu_sram_clocks {
  dict lappend sram_pins [lindex $entry 0] [lindex $entry 1]
}
set chain_length 3
set chains {}
set index 0
dict for {inst_name pin_names} $sram_pins {
  set inst [$block findInst $inst_name]
  set box [[$inst findITerm [lindex $pin_names 0]] getBBox]
  set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
  set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
  set nearest ""
  set nearest_distance 1e30
  foreach feed $feeds {
    lassign [$feed getLocation] fx fy
    set distance [expr { abs($fx - $x) + abs($fy - $y) }]
    if { $distance < $nearest_distance } {
      set nearest $feed
      set nearest_distance $distance
    }
  }
  set buffer [odb::dbInst_create $block $sram_master "sram_clock_buffer_$index"]
  set net [odb::dbNet_create $block "sram_clock_$index"]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  foreach pin_name $pin_names {
    [$inst findITerm $pin_name] connect $net
  }
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set taps [list [[$nearest findITerm Y] getNet]]
  set stages {}
  for { set k 1 } { $k <= $chain_length } { incr k } {
    set stage [odb::dbInst_create $block $sram_master "sram_delay_${index}_$k"]
    set tap [odb::dbNet_create $block "sram_delay_${index}_$k"]
    $tap setSigType CLOCK
    [$stage findITerm A] connect [lindex $taps end]
    [$stage findITerm Y] connect $tap
    $stage setLocation $x $y
    $stage setPlacementStatus PLACED
    lappend taps $tap
    lappend stages $stage
  }
  dict set chains $inst_name [list $buffer $taps $stages [lindex $pin_names 0]]
  incr index
}
detailed_placement

dict for {inst_name chain} $chains {
  lassign $chain buffer taps
  [$buffer findITerm A] disconnect
  [$buffer findITerm A] connect [lindex $taps 2]
}

# early gated branches
# Cut to a root and leaves, a branch of two to four leaves (the counters) reached its
# registers 40 to 50 ps before one of eight leaves on each of two roots (the release queue).
# The early gates of each feed get a delay buffer in front of them, in up to three rounds,
# while a branch's mean arrival is more than 12 ps (half a stage) ahead of the gated
# registers' mean.
proc pad { gates gated master } {
  set block [ord::get_db_block]
  set added 0
  for { set round 0 } { $round < 3 } { incr round } {
    estimate_parasitics -placement
    set mean [mean_arrival $gated]
    set early {}
    foreach gate $gates {
      set ahead [expr { $mean - [mean_arrival [sinks_below [[$gate findITerm GCLK] getNet]]] }]
      if { $ahead > 12 } {
        dict lappend early [[$gate findITerm CLK] getNet] $gate
      }
    }
    if { [dict size $early] == 0 } {
      break
    }
    dict for {net members} $early {
      set buffer [odb::dbInst_create $block $master "clock_pad_$added"]
      set output [odb::dbNet_create $block "clock_pad_net_$added"]
      $output setSigType CLOCK
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $output
      set xs {}
      set ys {}
      foreach gate $members {
        [$gate findITerm CLK] disconnect
        [$gate findITerm CLK] connect $output
        lassign [$gate getLocation] x y
        lappend xs $x
        lappend ys $y
      }
      $buffer setLocation [expr { [tcl::mathop::+ {*}$xs] / [llength $xs] }] \
        [expr { [tcl::mathop::+ {*}$ys] / [llength $ys] }]
      $buffer setPlacementStatus PLACED
      incr added
    }
    puts [format "clock tree: round %d, %d feeds padded, gated mean %.1f ps" $round \
      [dict size $early] $mean]
  }
  return $added
}

puts "clock tree: [pad $gates $gated [$gate_root getMaster]] delay buffers in front of early gates"
set free_roots [lmap root $free_roots { trim $root $free_registers $gated }]
detailed_placement


# SRAM feed taps
# Each SRAM takes the tap of its chain whose arrival comes nearest CTS_SRAM_ADVANCE_PS ahead
# of the registers' mean, and the buffers past it are removed.
estimate_parasitics -placement
set target [expr { [pin_mean [all_registers -clock_pins]] - $::env(CTS_SRAM_ADVANCE_PS) }]
set best {}
for { set k 0 } { $k <= $chain_length } { incr k } {
  dict for {inst_name chain} $chains {
    lassign $chain buffer taps
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect [lindex $taps $k]
  }
  estimate_parasitics -placement
  dict for {inst_name chain} $chains {
    set arrival [pin_mean [get_pins "$inst_name/[lindex $chain 3]"]]
    if { ![dict exists $best $inst_name]
         || abs($arrival - $target) < abs([lindex [dict get $best $inst_name] 1] - $target) } {
      dict set best $inst_name [list $k $arrival]
    }
  }
}
dict for {inst_name chain} $chains {
  lassign $chain buffer taps stages
  lassign [dict get $best $inst_name] k arrival
  [$buffer findITerm A] disconnect
  [$buffer findITerm A] connect [lindex $taps $k]
  foreach stage [lreverse [lrange $stages $k end]] {
    set tap [[$stage findITerm Y] getNet]
    odb::dbInst_destroy $stage
    odb::dbNet_destroy $tap
  }
  puts [format "clock tree: %s through %d delay buffers at %.1f ps (target %.1f ps)" $inst_name $k $arrival $target]
}
set ::gtpu_sram_clocks {}

# root delay
# In the flat hierarchy the top's registers stood 25 to 150 ps after the lanes' (top-route-3:
# top 487 to 564 ps, lanes 414 to 460 ps at SS), and the top's tree may take at most 300 ps
# to a lane's clock pin. So the lane's whole tree is moved later by delay buffers between
# the clock port and its two trees, beside the port, until the chain's delay comes within
# half a buffer's step of CTS_ROOT_DELAY_PS. The plan gives a partition 250 ps
# from its clock pin to its registers; the lane took 173 to 211 ps at SS (lane-route-4).
set port_net [$port_bterm getNet]
set port_box [[lindex [$port_bterm getBPins] 0] getBBox]
set core [$block getCoreArea]
set root_x [expr { max([$core xMin], min([$core xMax] - [ord::microns_to_dbu 2.0], ([$port_box xMin] + [$port_box xMax]) / 2)) }]
set root_y [expr { max([$core yMin], min([$core yMax] - [ord::microns_to_dbu 2.0], ([$port_box yMin] + [$port_box yMax]) / 2)) }]
set root_master [[ord::get_db] findMaster $::env(CTS_ROOT_DELAY_CELL)]
# The delay is measured from the chain's input to the port net's former loads, since the
# first buffer also takes their load off the port's driver, which the budgets' driving cell
# models here and the top's clock gate drives in the hierarchy.
set root_loads [loads $port_net]
set root_pins [get_pins [lmap iterm $root_loads { expr { "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" } }]]
set root_delay 0.0
set root_step 0.0
set root_count 0
while { $root_delay + ($root_step > 0 ? $root_step : 20.0) / 2 < $::env(CTS_ROOT_DELAY_PS) } {
  set stage [odb::dbInst_create $block $root_master "clock_root_delay_$root_count"]
  set net [odb::dbNet_create $block "clock_root_delay_$root_count"]
  $net setSigType CLOCK
  foreach iterm $root_loads {
    $iterm disconnect
    $iterm connect $net
  }
  [$stage findITerm Y] connect $net
  [$stage findITerm A] connect $port_net
  $stage setLocation $root_x $root_y
  $stage setPlacementStatus PLACED
  set root_loads [list [$stage findITerm A]]
  incr root_count
  estimate_parasitics -placement
  set before $root_delay
  set root_delay [expr { [pin_mean $root_pins] - [pin_mean [get_pins clock_root_delay_[expr { $root_count - 1 }]/A]] }]
  if { $root_delay <= $before } {
    error "clock root delay buffer $root_count did not delay the registers"
  }
  set root_step [expr { $root_delay - $before }]
}
puts [format "clock tree: %d delay buffers at the clock port, %.1f ps" $root_count $root_delay]
detailed_placement

# repair
# The free chain is trimmed once more, since repair can move its buffers.
source $::env(GTPU_ROOT)/flow/common/post_cts.tcl

set free_roots [lmap root $free_roots { trim $root $free_registers $gated }]
estimate_parasitics -placement
puts [format "clock tree: mean arrival %.1f ps gated, %.1f ps free" [mean_arrival $gated] [mean_arrival $free_registers]]

# SRAM clock buffers onto a strap
# The feed buffers are placed beside the macros' clock pins, which put two of them 4.5 um of
# M1 and M2 rail from the nearest M5 strap, at the halo of the east handle macros. Each
# draws about 30 uW there, and static drop reached 7.6 mV (1.09%) against 7 mV. Each buffer,
# and each delay buffer of its chain, is moved over the nearest core strap outside the
# macros' halos, if one is within 8 um.
set straps {}
foreach wire [[$block findNet VDD] getSWires] {
  foreach box [$wire getWires] {
    if { ![$box isVia] && [[$box getTechLayer] getName] eq "M5" } {
      lappend straps [list [ord::dbu_to_microns [expr { ([$box xMin] + [$box xMax]) / 2 }]] \
        [ord::dbu_to_microns [$box yMin]] [ord::dbu_to_microns [$box yMax]]]
    }
  }
}

# Rows stop at the macros' halos, so a cell that fits in a row stays clear of them.
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend rows [$box yMin] [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box xMax]]]
}

proc fits { spans left width } {
  foreach span $spans {
    if { $left >= [lindex $span 0] && $left + $width <= [lindex $span 1] } {
      return 1
    }
  }
  return 0
}

set buffers {}
foreach inst [$block getInsts] {
  if { [string match sram_delay_* [$inst getName]] } {
    dict set buffers [$inst getName] $inst
  }
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" && [$net getSigType] eq "CLOCK" && [$net getFirstOutput] ne "NULL" } {
      dict set buffers [[[$net getFirstOutput] getInst] getName] [[$net getFirstOutput] getInst]
    }
  }
}
set moved 0
foreach buffer [dict values $buffers] {
  lassign [location $buffer] x y
  set width [ord::dbu_to_microns [[$buffer getMaster] getWidth]]
  set spans [dict get $rows [lindex [$buffer getLocation] 1]]
  set best ""
  set best_shift 8.0
  foreach strap $straps {
    lassign $strap strap_x bottom top
    if { $y < $bottom || $y > $top } {
      continue
    }
    foreach left [list [expr { $strap_x - $width + 0.2 }] [expr { $strap_x - $width / 2 }] [expr { $strap_x - 0.2 }]] {
      if { [fits $spans $left $width] && abs($left - $x) < $best_shift } {
        set best $left
        set best_shift [expr { abs($left - $x) }]
      }
    }
  }
  if { $best ne "" && $best_shift > 0.5 } {
    $buffer setLocation [ord::microns_to_dbu $best] [ord::microns_to_dbu $y]
    $buffer setPlacementStatus PLACED
    incr moved
  }
}
puts "clock tree: $moved SRAM clock and delay buffers moved under a strap"
detailed_placement
check_placement -verbose
