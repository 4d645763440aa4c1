# gtpu_top trunk to the partitions and the reg_clk divider, then timing repair

set block [ord::get_db_block]
global trunk_gates

source $::env(GTPU_ROOT)/flow/common/clock_procs.tcl

proc mean_arrival { pins clock } {
  set arrivals {}
  foreach pin $pins {
    set arrival [rising_arrival $pin $clock]
    if { $arrival ne "" } {
      lappend arrivals $arrival
    }
  }
  if { [llength $arrivals] == 0 } {
    error "no arrival of $clock at [get_full_name [lindex $pins 0]] and the rest"
  }
  expr { [tcl::mathop::+ {*}$arrivals] / [llength $arrivals] }
}

# a buffer in front of some loads of one net, beside the first load or beside the net's
# driver; returns its input pin
proc insert_clock_buffer { loads name master beside } {
  set net [[lindex $loads 0] getNet]
  if { $beside eq "driver" } {
    set location [centre [[[$net getFirstOutput] getInst] getBBox]]
  } else {
    set location [centre [[[lindex $loads 0] getInst] getBBox]]
  }
  set output [clock_buffer $name $master $location $net]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $output
  }
  [[ord::get_db_block] findInst $name] findITerm A
}

# Delay cells in front of some loads until the pins' mean arrival reaches the target less
# the tolerance. Each pass adds as many cells as the last step per cell says fit, so the
# pins end at most one cell past the target. Returns the arrival and the number of cells.
# With a ceiling, no cell is added once the last step per cell says it would pass it.
proc pad { pins clock loads prefix master beside target { ceiling "" } } {
  set arrival [mean_arrival $pins $clock]
  set step 0
  set count 0
  while { $arrival < $target - $::env(CTS_BALANCE_TOLERANCE_PS) } {
    set guess [expr { $step > 0 ? $step : $::env(CTS_DELAY_STEP_PS) }]
    if { $ceiling ne "" && $arrival + $guess > $ceiling } {
      break
    }
    set cells [expr { $step > 0 ? max(1, int(($target - $arrival) / $step)) : 1 }]
    for { set i 0 } { $i < $cells } { incr i } {
      set loads [list [insert_clock_buffer $loads ${prefix}_$count $master $beside]]
      set beside load
      incr count
    }
    estimate_parasitics -placement
    set before $arrival
    set arrival [mean_arrival $pins $clock]
    if { $arrival <= $before } {
      error "delay cells $prefix did not delay [get_full_name [lindex $pins 0]]"
    }
    set step [expr { ($arrival - $before) / $cells }]
  }
  list $arrival $count
}

# Flops and latches of a clock. The partitions are left out, since their views also have
# clock-to-output arcs, and so are the registers of a clock generated from this one, which
# it also reaches. The latches are the scan chains' lockups: left out, they stayed on the
# unpadded nets, 225 ps before the top's flops (scan_lockup_10_51, top-route-3).
proc clock_registers { clock } {
  set clock [get_full_name [get_clocks $clock]]
  set others {}
  foreach other [all_clocks] {
    if { [get_property $other is_generated] && [get_full_name $other] ne $clock } {
      foreach pin [all_registers -clock $other -clock_pins] {
        dict set others [get_full_name $pin] 1
      }
    }
  }
  set pins {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    if { ![dict exists $others [get_full_name $pin]]
         && ![[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock] } {
      lappend pins $pin
    }
  }
  return $pins
}

# trunk and taps, built before the tree (pre_cts.tcl)
set root [$block findInst clock_root]
set root_net [[$root findITerm Y] getNet]
set root_location [centre [$root getBBox]]
# The builder clones a tap together with a clock gate that has many registers (clone_1_ and
# its name): left out, the clone's gate and the five crossing write pointers under it were
# never padded and stood at 352 ps against the goal of 550 ps (top-route-3).
set taps {}
foreach inst [$block getInsts] {
  if { [regexp {^(clone_\d+_)?clock_tap_\d+$} [$inst getName]] } {
    lappend taps [[$inst findITerm Y] getNet]
  }
}

# With both corners loaded, a generated clock takes the slow corner's latency up to its
# source pin at the fast corner too, which showed 140 ps of hold misses on reg_clk that
# sign-off, one corner a session, does not see. So the divider's gate is moved beside the
# root, and its delay goes behind the gate, in front of a start buffer for its tree.
set divided_feeds {}
foreach entry $trunk_gates {
  lassign $entry kind name gate_name pin_name
  if { $kind eq "divided" } {
    set gate [$block findInst $gate_name]
    $gate setLocation [ord::microns_to_dbu [expr { [lindex $root_location 0] + 2.0 }]] \
      [ord::microns_to_dbu [lindex $root_location 1]]
    [$gate findITerm CLK] connect $root_net
    set gated_net [[$gate findITerm GCLK] getNet]
    set gated_loads [loads_of $gated_net]
    set start [clock_buffer ${name}_start $::env(CTS_TRUNK_BUFFER) [centre [$gate getBBox]] $gated_net]
    foreach iterm $gated_loads {
      $iterm disconnect
      $iterm connect $start
    }
    dict set divided_feeds $name [[$block findInst ${name}_start] findITerm A]
  }
}

# Until now the partition pins carried the flow's stand-in latency.
set partition_pins [get_pins [lmap entry $trunk_gates { expr { [lindex $entry 0] eq "partition" ? [lindex $entry 3] : [continue] } }]]
unset_clock_latency $partition_pins
set_propagated_clock [all_clocks]

# gates and leaves
# Each clock gate and each ungated leaf is balanced on its own against the goal: a late one
# is fed from the ungated net that times nearest below the goal, where that comes earlier
# than its present feed, and early ones are padded. Left late, one gate of 130 registers
# stood 36 ps past the goal at placement, the latest of the whole hierarchy.
proc buffer_output { iterm } {
  set inst [$iterm getInst]
  if { ![string match BUF* [[$inst getMaster] getName]] } {
    return NULL
  }
  [$inst findITerm Y] getNet
}

# nets below a net through buffers only
proc buffered_nets { net } {
  set nets [list $net]
  for { set i 0 } { $i < [llength $nets] } { incr i } {
    foreach iterm [loads_of [lindex $nets $i]] {
      set output [buffer_output $iterm]
      if { $output != "NULL" } {
        lappend nets $output
      }
    }
  }
  return $nets
}

# register clock pins below a net, through buffers and clock gates
proc registers_below { net registers } {
  set pins {}
  set nets [list $net]
  for { set i 0 } { $i < [llength $nets] } { incr i } {
    foreach iterm [loads_of [lindex $nets $i]] {
      if { [dict exists $registers $iterm] } {
        lappend pins [dict get $registers $iterm]
        continue
      }
      set output [buffer_output $iterm]
      if { $output == "NULL" && [string match ICG* [[[$iterm getInst] getMaster] getName]] } {
        set output [[$iterm getInst] findITerm GCLK]
        set output [$output getNet]
      }
      if { $output != "NULL" } {
        lappend nets $output
      }
    }
  }
  return $pins
}

# buffers left without loads, from a net upwards; returns the names of the nets removed
proc prune { net } {
  set removed {}
  while { [llength [loads_of $net]] == 0 && [$net getFirstOutput] != "NULL" } {
    set inst [[$net getFirstOutput] getInst]
    if { ![string match BUF* [[$inst getMaster] getName]] } {
      break
    }
    set input [[$inst findITerm A] getNet]
    lappend removed [$net getName]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $input
  }
  return $removed
}

# the ungated tops of each clock's tree
set domain_tops [dict create core_clk $taps]
foreach entry $trunk_gates {
  lassign $entry kind name gate_name pin_name
  if { $kind eq "divided" } {
    dict set domain_tops $name [list [[[$block findInst ${name}_start] findITerm Y] getNet]]
  }
}

# Each partition's registers sit behind its clock pin by the insertion that its slow view
# gives, taken here as the middle of its range. The goal for every register is the latest of
# the partitions' registers with their pins as the trunk left them, or of our own gates and
# leaves less the latest CTS_LEAF_SPARE_PERCENT of our registers, whichever is later, but
# no later than CTS_GOAL_MAX_PS, which keeps the flat insertion within its 595 ps.
source $::env(GTPU_ROOT)/flow/top/partition_views.tcl
estimate_parasitics -placement
set partitions {}
set goal 0
foreach entry $trunk_gates {
  lassign $entry kind name gate_name pin_name
  if { $kind eq "partition" } {
    set pin [get_pins $pin_name]
    set master [[[sta::sta_to_db_pin $pin] getInst] getMaster]
    lassign [view_tree_paths [$master getName] [get_property $pin lib_pin_name] $::env(SLOW_LIB_FILES)] \
      shortest longest
    set offset [expr { ($shortest + $longest) / 2 }]
    set natural [mean_arrival $pin core_clk]
    dict set partitions $name [dict create pin $pin gate $gate_name offset $offset natural $natural]
    set goal [expr { max($goal, $natural + $offset) }]
  }
}

set index 0
dict for {clock tops} $domain_tops {
  # register clock pins by their database pins
  set registers {}
  foreach pin [clock_registers $clock] {
    dict set registers [sta::sta_to_db_pin $pin] $pin
  }
  set tolerance $::env(CTS_LEAF_TOLERANCE_PS)
  set ungated {}
  foreach top $tops {
    foreach net [buffered_nets $top] {
      dict set ungated [$net getName] $net
    }
  }

  # units: a clock gate with its registers, or the registers on one ungated net
  set units {}
  foreach net [dict values $ungated] {
    set leaf {}
    foreach iterm [loads_of $net] {
      set inst [$iterm getInst]
      if { [dict exists $registers $iterm] } {
        lappend leaf $iterm
      } elseif { [string match ICG* [[$inst getMaster] getName]] } {
        set pins [registers_below [[$inst findITerm GCLK] getNet] $registers]
        if { [llength $pins] > 0 } {
          lappend units [list [$inst getName] [list $iterm] $pins]
        }
      }
    }
    if { [llength $leaf] > 0 } {
      lappend units [list [$net getName] $leaf [lmap iterm $leaf { dict get $registers $iterm }]]
    }
  }

  if { $clock eq "core_clk" } {
    set timed {}
    foreach unit $units {
      lappend timed [list [mean_arrival [lindex $unit 2] $clock] [llength [lindex $unit 2]]]
    }
    set total [tcl::mathop::+ {*}[lmap unit $timed { lindex $unit 1 }]]
    set counted 0
    foreach unit [lsort -real -index 0 $timed] {
      incr counted [lindex $unit 1]
      if { $counted >= $total * (100 - $::env(CTS_LEAF_SPARE_PERCENT)) / 100.0 } {
        break
      }
    }
    puts [format "cts: partitions' registers at %.1f ps, %.0f%% of ours by %.1f ps" $goal \
      [expr { 100 - $::env(CTS_LEAF_SPARE_PERCENT) }] [lindex $unit 0]]
    set goal [expr { min(max($goal, [lindex $unit 0]), $::env(CTS_GOAL_MAX_PS)) }]
    set mean $goal
  } else {
    set mean [mean_arrival [dict values $registers] $clock]
  }

  set early {}
  foreach unit $units {
    lassign $unit unit_name loads pins
    set before [mean_arrival $pins $clock]
    if { abs($before - $mean) < $tolerance } {
      continue
    }
    set note ""

    if { $before > $mean } {
      set net [[lindex $loads 0] getNet]
      # A gate's registers stand behind the gate and its own tree, which the guesses below
      # add, since they time a net up to the tap's loads.
      # On reg_clk, whose tree is padded as a whole afterwards, three late gates re-fed from
      # its start buffer loaded it and came out later than before, so its gates are left.
      set depth 0.0
      if { [string match ICG* [[[[lindex $loads 0] getInst] getMaster] getName]] } {
        if { $clock ne "core_clk" } {
          puts [format "cts: %s of %s, %d registers, %.1f ps against the aim %.1f ps" \
            $unit_name $clock [llength $pins] $before $mean]
          continue
        }
        set depth [expr { $before - [rising_arrival [get_pins "[[[lindex $loads 0] getInst] getName]/CLK"] $clock] }]
      }
      set points [lmap iterm $loads { centre [[$iterm getInst] getBBox] }]
      set point [list [expr { [tcl::mathop::+ {*}[lmap xy $points { lindex $xy 0 }]] / [llength $points] }] \
        [expr { [tcl::mathop::+ {*}[lmap xy $points { lindex $xy 1 }]] / [llength $points] }]]
      set guesses {}
      foreach candidate [dict values $ungated] {
        set driver [$candidate getFirstOutput]
        if { $candidate == $net || $driver == "NULL" } {
          continue
        }
        set driver_arrival [rising_arrival [get_pins "[[$driver getInst] getName]/[[$driver getMTerm] getName]"] $clock]
        if { $driver_arrival eq "" } {
          continue
        }
        set guess [expr { $driver_arrival + $::env(CTS_TAP_BUFFER_PS) + $::env(CTS_TAP_WIRE_PS_PER_UM) \
          * [distance [centre [[$driver getInst] getBBox]] $point] + $depth }]
        if { $guess < $mean } {
          lappend guesses [list [expr { $mean - $guess }] $candidate]
        }
      }
      set tap_name clock_late_tap_$index
      incr index
      set tap_net [clock_buffer $tap_name $::env(CTS_TRUNK_BUFFER) $point $net]
      set tap_input [[$block findInst $tap_name] findITerm A]
      foreach iterm $loads {
        $iterm disconnect
        $iterm connect $tap_net
      }

      # the latest timing that is not late, else the earliest, the present feed included
      set best [list [expr { 1000 + $before }] $net]
      foreach guess [lrange [lsort -real -index 0 $guesses] 0 [expr { $::env(CTS_TAP_TRIALS) - 1 }]] {
        $tap_input disconnect
        $tap_input connect [lindex $guess 1]
        estimate_parasitics -placement
        set timed [mean_arrival $pins $clock]
        set score [expr { $timed < $mean + $tolerance ? $mean - $timed : 1000 + $timed }]
        if { $score < [lindex $best 0] } {
          set best [list $score [lindex $guess 1]]
        }
      }
      if { [lindex $best 1] == $net } {
        foreach iterm $loads {
          $iterm disconnect
          $iterm connect $net
        }
        odb::dbInst_destroy [$block findInst $tap_name]
        odb::dbNet_destroy $tap_net
        estimate_parasitics -placement
        puts [format "cts: %s of %s, %d registers, %.1f ps against the aim %.1f ps, no better net" \
          $unit_name $clock [llength $pins] $before $mean]
        continue
      }
      $tap_input disconnect
      $tap_input connect [lindex $best 1]
      foreach name [prune $net] {
        dict unset ungated $name
      }
      estimate_parasitics -placement
      set note " taken from [[lindex $best 1] getName],"
      set loads [list $tap_input]
    }

    lappend early [list $unit_name $loads $pins $before $note]
  }

  # Early units are padded together, each by a first guess of cells from CTS_DELAY_STEP_PS and
  # then on the new arrivals and the step that each unit's cells gave, since one timing
  # update takes seconds at this size. Only a cell that drives a leaf net's registers is a
  # trunk buffer; the others drive a single gate or delay cell and are CTS_DELAY_BUFFER.
  # Padded with trunk buffers, 345 of them clocked every cycle in front of closed gates, and
  # idle power rose to 20.0% of full load (top-route-3).
  set counts {}
  set pending [lmap unit $early { list {*}[lrange $unit 0 3] [lindex $unit 3] 0 }]
  for { set pass 0 } { $pass < 6 && [llength $pending] > 0 } { incr pass } {
    set next {}
    foreach unit $pending {
      lassign $unit unit_name loads pins before last added
      set arrival [expr { $pass == 0 ? $before : [mean_arrival $pins $clock] }]
      if { $arrival >= $mean - $::env(CTS_BALANCE_TOLERANCE_PS) } {
        continue
      }
      # After the first pass a unit stops within half a cell of the goal: forced to take at
      # least one cell, a one-register leaf ended 28 ps past it.
      set step [expr { $added > 0 && $arrival > $last ? ($arrival - $last) / $added : $::env(CTS_DELAY_STEP_PS) }]
      set cells [expr { int(($mean - $arrival) / $step + 0.5) }]
      if { $cells == 0 && $pass == 0 } {
        set cells 1
      }
      if { $cells == 0 } {
        continue
      }
      set count [expr { [dict exists $counts $unit_name] ? [dict get $counts $unit_name] : 0 }]
      for { set i 0 } { $i < $cells } { incr i } {
        set light [regexp {^(ICG|BUF)} [[[[lindex $loads 0] getInst] getMaster] getName]]
        set master [expr { $count == 0 && !$light ? $::env(CTS_TRUNK_BUFFER) : $::env(CTS_DELAY_BUFFER) }]
        set loads [list [insert_clock_buffer $loads ${unit_name}_clock_delay_$count $master load]]
        incr count
      }
      dict set counts $unit_name $count
      lappend next [list $unit_name $loads $pins $before $arrival $cells]
    }
    estimate_parasitics -placement
    set pending $next
  }
  foreach unit $early {
    lassign $unit unit_name loads pins before note
    set count [expr { [dict exists $counts $unit_name] ? [dict get $counts $unit_name] : 0 }]
    puts [format "cts: %s of %s, %d registers, %.1f ps,%s %d delay cells, %.1f ps at the aim %.1f ps" \
      $unit_name $clock [llength $pins] $before $note $count [mean_arrival $pins $clock] $mean]
  }
}

# branches
# Our gates and leaves now stand at the goal. The reg_clk tree is padded up to it as a whole,
# and each partition's pin up to the goal less its registers' insertion. The estimate at a
# partition's clock pin may reach at most CTS_PIN_MAX_PS (config.mk relates it to the routed
# 300 ps); where the balance would put it later, the pin stops there and the partition's
# registers stand that much before ours.
estimate_parasitics -placement
set branches {}
foreach entry $trunk_gates {
  lassign $entry kind name gate_name pin_name
  if { $kind eq "divided" } {
    dict set branches $name [dict create pins [clock_registers $name] clock $name offset 0 \
      feed [list [dict get $divided_feeds $name]] prefix ${name}_delay master $::env(CTS_DELAY_BUFFER) \
      target $goal ceiling ""]
  } else {
    set partition [dict get $partitions $name]
    dict set branches $name [dict create pins [dict get $partition pin] clock core_clk \
      offset [dict get $partition offset] feed [list [[$block findInst $gate_name] findITerm CLK]] \
      prefix ${name}_clock_delay master $::env(CTS_DELAY_BUFFER) \
      target [expr { min($goal - [dict get $partition offset], $::env(CTS_PIN_MAX_PS)) }] \
      ceiling $::env(CTS_PIN_MAX_PS)]
  }
}
dict for {name branch} $branches {
  set natural [mean_arrival [dict get $branch pins] [dict get $branch clock]]
  lassign [pad [dict get $branch pins] [dict get $branch clock] [dict get $branch feed] [dict get $branch prefix] \
    [dict get $branch master] load [dict get $branch target] [dict get $branch ceiling]] arrival count
  puts [format "cts: %-10s %7.1f ps, %2d delay cells, %7.1f ps at the target %7.1f ps (inside %.1f ps)" \
    $name $natural $count $arrival [dict get $branch target] [dict get $branch offset]]
}
detailed_placement

# Hold repair after the tree pads about 3,600 scan and functional endpoints of the top,
# which is more buffers than repair_timing allows by default (20% of the instances).
rename repair_timing_helper flow_repair_timing_helper
proc repair_timing_helper { args } {
  flow_repair_timing_helper -max_buffer_percent $::env(REPAIR_MAX_BUFFER_PERCENT) {*}$args
}
source $::env(GTPU_ROOT)/flow/common/post_cts.tcl
