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

# A root with more than limit leaves gets a twin beside it, which takes the leaves on one side
# of the median across the branch's wider extent.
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
  lassign [$root getLocation] x y
  $twin setLocation $x $y
  $twin setPlacementStatus PLACED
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
# directly, so every branch is cut to its root and leaves, which also levels them, and the
# roots of the release queue's branches, which have more, are split in two.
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
set free_roots [lmap root $free_roots { trim $root $free_registers $gated }]

# SRAM feeds and repair
# The SRAM feeds hang on the upper nets of the tree and can slow the free chain, so it is
# trimmed once more afterwards.
source $::env(GTPU_ROOT)/flow/common/post_cts.tcl

set free_roots [lmap root $free_roots { trim $root $free_registers $gated }]
estimate_parasitics -placement
puts [format "clock tree: mean arrival %.1f ps gated, %.1f ps free" [mean_arrival $gated] [mean_arrival $free_registers]]

# SRAM clock buffers onto a strap
# The feed buffers are placed beside the macros' clock pins, which put two of them 4.5 um of
# M1 and M2 rail from the nearest M5 strap, at the halo of the east handle macros. Each
# draws about 30 uW there, and static drop reached 7.6 mV (1.09%) against 7 mV. Each buffer
# is moved over the nearest core strap outside the macros' halos, if one is within 8 um.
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
puts "clock tree: $moved SRAM clock buffers moved under a strap"
detailed_placement
check_placement -verbose
