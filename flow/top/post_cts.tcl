# gtpu_top trunk to the partitions and the reg_clk divider, then timing repair

set block [ord::get_db_block]
global trunk_gates

proc um { value } {
  ord::dbu_to_microns $value
}

proc centre { box } {
  list [um [expr { ([$box xMin] + [$box xMax]) / 2 }]] [um [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

# Late arrival of a clock's rising edge at a pin, in ps, or "" where that clock does not
# reach it. A reg_clk register's pin is reached by core_clk too, so the clock is named.
proc rising_arrival { pin clock } {
  sta::worst_slack_cmd max
  set latest ""
  set paths [[lindex [$pin vertices] 0] path_iterator rise max]
  while { [$paths has_next] } {
    set path [$paths next]
    if { [regexp {\S+ (\S+) \^ \(clock prop} [$path tag] -> name] && $name eq $clock } {
      if { $latest eq "" || [$path arrival] > $latest } {
        set latest [$path arrival]
      }
    }
  }
  $paths finish
  if { $latest eq "" } {
    return ""
  }
  expr { $latest * 1e12 }
}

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

proc clock_buffer { name master location input } {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set output [odb::dbNet_create $block $name]
  $output setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  $inst setLocation [ord::microns_to_dbu [lindex $location 0]] [ord::microns_to_dbu [lindex $location 1]]
  $inst setPlacementStatus PLACED
  return $output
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
    if { $ceiling ne "" && $step > 0 && $arrival + $step > $ceiling } {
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

# Flops of a clock. The partitions are left out, since their views also have clock-to-output
# arcs, and so are the registers of a clock generated from this one, which it also reaches.
proc clock_registers { clock } {
  set clock [get_full_name [get_clocks $clock]]
  set others {}
  foreach other [all_clocks] {
    if { [get_property $other is_generated] && [get_full_name $other] ne $clock } {
      foreach pin [all_registers -clock $other -edge_triggered -clock_pins] {
        dict set others [get_full_name $pin] 1
      }
    }
  }
  set pins {}
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    if { ![dict exists $others [get_full_name $pin]]
         && ![[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock] } {
      lappend pins $pin
    }
  }
  return $pins
}

proc loads_of { net } {
  set loads {}
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      lappend loads $iterm
    }
  }
  return $loads
}

# root
# The root stands at the core_clk port, at the foot of the central channel, and our own
# tree hangs on it. The trunk runs up the channel to a hub level with the partitions'
# clock pins.
set clock_port [$block findBTerm [get_full_name [lindex [get_property [get_clocks core_clk] sources] 0]]]
set port_net [$clock_port getNet]
set port_location [centre [[lindex [$clock_port getBPins] 0] getBBox]]
set core [$block getCoreArea]
set root_location [list [lindex $port_location 0] [expr { [um [$core yMin]] + 1.0 }]]
set tree_loads [loads_of $port_net]
set root_net [clock_buffer clock_root $::env(CTS_TRUNK_BUFFER) $root_location $port_net]
foreach iterm $tree_loads {
  $iterm disconnect
  $iterm connect $root_net
}

# trunk
set partition_heights {}
foreach entry $trunk_gates {
  lassign $entry kind name gate_name pin_name
  if { $kind eq "partition" } {
    lappend partition_heights [lindex [centre [[sta::sta_to_db_pin [get_pins $pin_name]] getBBox]] 1]
  }
}
set hub_y [expr { [tcl::mathop::+ {*}$partition_heights] / [llength $partition_heights] }]
set hub_x [lindex $port_location 0]
set hub_net [clock_buffer clock_hub $::env(CTS_TRUNK_BUFFER) [list $hub_x $hub_y] $root_net]

# A branch buffer on the hub's line for each column of partition gates, chained outwards
# from the hub on each side. Gates within a few microns in x share one, as lanes 0 and 2 do.
set columns {}
foreach entry $trunk_gates {
  lassign $entry kind name gate_name pin_name
  if { $kind eq "partition" } {
    dict lappend columns [expr { round([lindex [centre [[$block findInst $gate_name] getBBox]] 0] / 4.0) }] $entry
  }
}
set sides [dict create west {} east {}]
dict for {column entries} $columns {
  set gate_x [lindex [centre [[$block findInst [lindex $entries 0 2]] getBBox]] 0]
  set side [expr { $gate_x < $hub_x ? "west" : "east" }]
  dict lappend sides $side [list [expr { abs($gate_x - $hub_x) }] $gate_x $entries]
}
dict for {side branches} $sides {
  set source $hub_net
  set index 0
  foreach branch [lsort -real -index 0 $branches] {
    lassign $branch distance gate_x entries
    set source [clock_buffer clock_${side}_$index $::env(CTS_TRUNK_BUFFER) [list $gate_x $hub_y] $source]
    foreach entry $entries {
      [[$block findInst [lindex $entry 2]] findITerm CLK] connect $source
    }
    incr index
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
# The builder keeps the ungated registers' tree in the central channel, so leaves far from
# it (the distribution's credits, the reset synchronizers) came up to 90 ps late on long
# repaired wires, and others 50 ps early. Each clock gate and each ungated leaf is therefore
# balanced on its own: a late leaf is fed from the ungated net that times nearest below the
# mean, and early ones are padded. Late gates are left, since a long tap to a gate came out
# later than the builder's own feed.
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

proc distance { from to } {
  expr { abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1]) }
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
set domain_tops [dict create core_clk [lmap iterm $tree_loads { [[$iterm getInst] findITerm Y] getNet }]]
foreach entry $trunk_gates {
  lassign $entry kind name gate_name pin_name
  if { $kind eq "divided" } {
    dict set domain_tops $name [list [[[$block findInst ${name}_start] findITerm Y] getNet]]
  }
}

estimate_parasitics -placement
set index 0
dict for {clock tops} $domain_tops {
  # register clock pins by their database pins
  set registers {}
  foreach pin [clock_registers $clock] {
    dict set registers [sta::sta_to_db_pin $pin] $pin
  }
  set mean [mean_arrival [dict values $registers] $clock]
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

  foreach unit $units {
    lassign $unit unit_name loads pins
    set before [mean_arrival $pins $clock]
    if { abs($before - $mean) < $tolerance } {
      continue
    }
    set note ""

    if { $before > $mean } {
      set net [[lindex $loads 0] getNet]
      if { [string match ICG* [[[[lindex $loads 0] getInst] getMaster] getName]] } {
        puts [format "cts: %s of %s, %d registers, %.1f ps against the mean %.1f ps" \
          $unit_name $clock [llength $pins] $before $mean]
        continue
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
          * [distance [centre [[$driver getInst] getBBox]] $point] }]
        if { $guess < $mean } {
          lappend guesses [list [expr { $mean - $guess }] $candidate]
        }
      }
      set tap_name clock_tap_$index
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
        puts [format "cts: %s of %s, %d registers, %.1f ps against the mean %.1f ps, no better net" \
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

    lassign [pad $pins $clock $loads ${unit_name}_clock_delay $::env(CTS_TRUNK_BUFFER) load $mean] arrival count
    puts [format "cts: %s of %s, %d registers, %.1f ps,%s %d delay cells, %.1f ps at the mean %.1f ps" \
      $unit_name $clock [llength $pins] $before $note $count $arrival $mean]
  }
}

# branches
# Each partition's registers sit behind its clock pin by the insertion that its slow view
# gives, taken here as the middle of its range, so the pin is aimed at our registers' mean
# less that. Every branch is padded up to the latest.
source $::env(GTPU_ROOT)/flow/top/partition_views.tcl
set branches {}
dict set branches core_clk [dict create pins [clock_registers core_clk] clock core_clk offset 0 \
  feed $tree_loads prefix clock_tree_delay master $::env(CTS_TRUNK_BUFFER) beside driver]
foreach entry $trunk_gates {
  lassign $entry kind name gate_name pin_name
  if { $kind eq "divided" } {
    dict set branches $name [dict create pins [clock_registers $name] clock $name offset 0 \
      feed [list [dict get $divided_feeds $name]] prefix ${name}_delay master $::env(CTS_DELAY_BUFFER) beside load]
  } else {
    set pin [get_pins $pin_name]
    set master [[[sta::sta_to_db_pin $pin] getInst] getMaster]
    lassign [view_tree_paths [$master getName] [get_property $pin lib_pin_name] $::env(SLOW_LIB_FILES)] \
      shortest longest
    dict set branches $name [dict create pins $pin clock core_clk offset [expr { ($shortest + $longest) / 2 }] \
      feed [list [[$block findInst $gate_name] findITerm CLK]] prefix ${name}_clock_delay \
      master $::env(CTS_DELAY_BUFFER) beside load]
  }
}

estimate_parasitics -placement
set goal 0
dict for {name branch} $branches {
  set arrival [mean_arrival [dict get $branch pins] [dict get $branch clock]]
  dict set branches $name natural $arrival
  set goal [expr { max($goal, $arrival + [dict get $branch offset]) }]
}
# A partition's clock pin may take at most CTS_PIN_MAX_PS. Where the balance would put it
# later, the pin stops there and the partition's registers stand that much before ours,
# which stays inside the lane's own spread of arrivals.
dict for {name branch} $branches {
  set target [expr { $goal - [dict get $branch offset] }]
  set ceiling ""
  if { [dict get $branch offset] > 0 } {
    set ceiling $::env(CTS_PIN_MAX_PS)
    set target [expr { min($target, $ceiling) }]
  }
  lassign [pad [dict get $branch pins] [dict get $branch clock] [dict get $branch feed] [dict get $branch prefix] \
    [dict get $branch master] [dict get $branch beside] $target $ceiling] arrival count
  puts [format "cts: %-10s %7.1f ps, %2d delay cells, %7.1f ps at the target %7.1f ps (inside %.1f ps)" \
    $name [dict get $branch natural] $count $arrival $target [dict get $branch offset]]
}
detailed_placement

source $::env(GTPU_ROOT)/flow/common/post_cts.tcl
