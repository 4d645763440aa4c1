# Floorplan and scan targets on a placed partition, with the level's flow settings
source $::env(GTPU_ROOT)/flow/common/census.tcl
read_db $::env(RESULTS_DIR)/3_place.odb
set block [ord::get_db_block]
set design $::env(DESIGN_NAME)
set misses {}

proc miss { text } {
  global misses
  lappend misses $text
  puts "MISS $text"
}

proc um { value } {
  ord::dbu_to_microns $value
}

proc overlaps { a b } {
  expr { [lindex $a 0] < [lindex $b 2] && [lindex $b 0] < [lindex $a 2]
         && [lindex $a 1] < [lindex $b 3] && [lindex $b 1] < [lindex $a 3] }
}

proc box_of { object } {
  if { [catch { $object getBBox } box] } {
    set box $object
  }
  list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]
}

set core [$block getCoreArea]
set core_box [list [um [$core xMin]] [um [$core yMin]] [um [$core xMax]] [um [$core yMax]]]
lassign $core_box core_left core_bottom core_right core_top
set die [$block getDieArea]
set die_box [list [um [$die xMin]] [um [$die yMin]] [um [$die xMax]] [um [$die yMax]]]
lassign $die_box die_left die_bottom die_right die_top

# targets of each level: pin edges by interface, and the clock pin's place on its edge
set targets {
  gtpu_lane {
    aspect 1.5
    edges {
      west {li_* lr_* cfg_* lane_id* ready}
      east {le_*}
      south {core_clk core_rst busy scan_*}
    }
    clock {south 0.5}
    cluster {}
    macros {fakeram_256x64 2 fakeregfile_128x64 12}
  }
  gtpu_parser {
    aspect 1.0
    edges {
      west {hdr_*}
      east {pd_* pe_* busy core_clk core_rst scan_*}
    }
    clock {east 0.5}
    cluster {east 0.3 0.7}
    macros {}
  }
}
set target [dict get $targets $design]

# utilization, standard cells and macros over the core, and the outline's aspect
set figures [census]
set utilization [dict get $figures utilization]
set goal $::env(OUTLINE_UTILIZATION)
puts [format "utilization %.2f%% (target %s%%)" $utilization $goal]
if { abs($utilization - $goal) > 1.0 } {
  miss [format "utilization %.2f%% is more than a point from %s%%" $utilization $goal]
}
set aspect [expr { ($die_right - $die_left) / ($die_top - $die_bottom) }]
if { abs($aspect - [dict get $target aspect]) > 0.03 } {
  miss [format "outline aspect %.3f, target %s" $aspect [dict get $target aspect]]
}

# pin edges
proc edge_of { box } {
  global die_left die_bottom die_right die_top
  lassign $box left bottom right top
  set tolerance 0.1
  if { $left <= $die_left + $tolerance } { return west }
  if { $right >= $die_right - $tolerance } { return east }
  if { $bottom <= $die_bottom + $tolerance } { return south }
  if { $top >= $die_top - $tolerance } { return north }
  return inside
}

set pins 0
foreach bterm [$block getBTerms] {
  if { [[$bterm getNet] getSigType] in {POWER GROUND} } {
    continue
  }
  incr pins
  set name [$bterm getName]
  set expected ""
  dict for {edge patterns} [dict get $target edges] {
    foreach pattern $patterns {
      if { [string match $pattern $name] } {
        set expected $edge
      }
    }
  }
  set pin_boxes [$bterm getBPins]
  if { [llength $pin_boxes] == 0 || [[lindex $pin_boxes 0] getPlacementStatus] eq "NONE" } {
    miss "pin $name is not placed"
    continue
  }
  set box [box_of [lindex [[lindex $pin_boxes 0] getBoxes] 0]]
  set layer [[[lindex [[lindex $pin_boxes 0] getBoxes] 0] getTechLayer] getName]
  set edge [edge_of $box]
  if { $expected eq "" } {
    miss "pin $name has no edge in the targets"
  } elseif { $edge ne $expected } {
    miss "pin $name is on the $edge edge, target $expected"
  }
  if { [[[ord::get_db_tech] findLayer $layer] getRoutingLevel] >
       [[[ord::get_db_tech] findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel] } {
    miss "pin $name is on $layer, above $::env(MAX_ROUTING_LAYER)"
  }
  set centre_x [expr { ([lindex $box 0] + [lindex $box 2]) / 2 }]
  set centre_y [expr { ([lindex $box 1] + [lindex $box 3]) / 2 }]
  set along [expr { $edge in {north south} ?
    ($centre_x - $die_left) / ($die_right - $die_left) :
    ($centre_y - $die_bottom) / ($die_top - $die_bottom) }]
  if { $name eq "core_clk" } {
    lassign [dict get $target clock] clock_edge clock_place
    if { abs($along - $clock_place) > 0.05 } {
      miss [format "clock pin at %.2f of its edge, target %s" $along $clock_place]
    }
  }
  if { [llength [dict get $target cluster]] > 0 } {
    lassign [dict get $target cluster] cluster_edge low high
    if { $edge eq $cluster_edge && ($along < $low || $along > $high) } {
      miss [format "pin $name at %.2f of the $edge edge, outside the middle" $along]
    }
  }
}
puts "$pins signal pins checked"

# macros: counts, legality, halos, rows, orientation, pin channels and order
set halo_x $::env(MACRO_ROWS_HALO_X)
set halo_y $::env(MACRO_ROWS_HALO_Y)
set channel 10.8
set macros {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend macros $inst
  }
}
dict for {master count} [dict get $target macros] {
  set found 0
  foreach inst $macros {
    if { [[$inst getMaster] getName] eq $master } {
      incr found
    }
  }
  if { $found != $count } {
    miss "$found $master macros, target $count"
  }
}
if { [llength $macros] > 0 && [llength [dict get $target macros]] == 0 } {
  miss "[llength $macros] macros in a level without any"
}

set rows {north {} south {}}
foreach inst $macros {
  set name [$inst getName]
  set box [box_of $inst]
  lassign $box left bottom right top
  set orientation [$inst getOrient]
  if { [$inst getPlacementStatus] ni {FIRM LOCKED COVER} } {
    miss "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if { $left < $core_left || $bottom < $core_bottom || $right > $core_right || $top > $core_top } {
    miss "macro $name leaves the core"
  }
  foreach other $macros {
    if { $other ne $inst && [overlaps $box [box_of $other]] } {
      miss "macro $name overlaps [$other getName]"
    }
  }

  # rows: flush with the north or south core edge, pins on a vertical edge
  if { $core_top - $top <= $halo_y + 0.3 } {
    set row north
    set allowed {R0 MY}
  } elseif { $bottom - $core_bottom <= $halo_y + 0.3 } {
    set row south
    set allowed {MX R180}
  } else {
    miss "macro $name stands in neither the north nor the south row"
    continue
  }
  if { $orientation ni $allowed } {
    miss "macro $name in the $row row is $orientation, allowed $allowed"
    continue
  }
  dict lappend rows $row [list $left $name [[$inst getMaster] getName]]

  # the pin edge faces a channel clear of macros
  set facing [expr { $orientation in {R0 MX} ? "west" : "east" }]
  if { $facing eq "west" } {
    set clear [list [expr { $left - $channel + 0.1 }] $bottom $left $top]
  } else {
    set clear [list $right $bottom [expr { $right + $channel - 0.1 }] $top]
  }
  if { [lindex $clear 0] < $core_left - 0.1 || [lindex $clear 2] > $core_right + 0.1 } {
    miss "macro $name has its pins within $channel um of the core edge"
  }
  foreach other $macros {
    if { $other ne $inst && [overlaps $clear [box_of $other]] } {
      miss "macro $name faces [$other getName] across less than $channel um"
    }
  }

  # keep-out: no row and no cell within the halo
  set keep_out [list [expr { $left - $halo_x + 0.01 }] [expr { $bottom - $halo_y + 0.01 }] \
    [expr { $right + $halo_x - 0.01 }] [expr { $top + $halo_y - 0.01 }]]
  foreach row_object [$block getRows] {
    if { [overlaps $keep_out [box_of $row_object]] } {
      miss "row [$row_object getName] enters the keep-out of $name"
      break
    }
  }
}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] || [$inst getPlacementStatus] eq "NONE" } {
    continue
  }
  set box [box_of $inst]
  foreach macro $macros {
    set macro_box [box_of $macro]
    set keep_out [list [expr { [lindex $macro_box 0] - $halo_x + 0.01 }] \
      [expr { [lindex $macro_box 1] - $halo_y + 0.01 }] \
      [expr { [lindex $macro_box 2] + $halo_x - 0.01 }] \
      [expr { [lindex $macro_box 3] + $halo_y - 0.01 }]]
    if { [overlaps $box $keep_out] } {
      miss "cell [$inst getName] sits in the keep-out of [$macro getName]"
    }
  }
}

# data-flow order in each row: TEID ways west of the context, context west of the handles
dict for {row entries} $rows {
  set order {}
  foreach entry [lsort -real -index 0 $entries] {
    lassign $entry left name master
    if { $master eq "fakeram_256x64" } {
      lappend order teid
    } elseif { [string match $::env(LANE_CONTEXT_PATTERN) $name] } {
      lappend order context
    } else {
      lappend order handle
    }
  }
  if { [llength $order] > 0 && $order ne [lsort -command {apply {{a b} {
        expr { [lsearch {teid context handle} $a] - [lsearch {teid context handle} $b] }
      }}} $order] } {
    miss "$row row is not in data-flow order: $order"
  }
}

# scan flops and clock gates: every SE on scan_en, through its buffer tree
set scan_nets [list [[$block findBTerm scan_en] getNet]]
for { set index 0 } { $index < [llength $scan_nets] } { incr index } {
  foreach iterm [[lindex $scan_nets $index] getITerms] {
    set inst [$iterm getInst]
    if { [$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]] } {
      lappend scan_nets [[$inst findITerm Y] getNet]
    }
  }
}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if { [regexp {^(SDF|ICG)} $name] && [[$inst findITerm SE] getNet] ni $scan_nets } {
    miss "SE of [$inst getName] ($name) is not on scan_en"
  }
}
set flops [dict get $figures flops]
set gated [percent [dict get $figures gated_flops] $flops]
puts [format "%d flops, %d scan flops, %d clock gates, %.1f%% of flops gated" \
  $flops [dict get $figures scan_flops] [dict get $figures clock_gates] $gated]
if { $flops == 0 || [dict get $figures scan_flops] != $flops } {
  miss "[expr { $flops - [dict get $figures scan_flops] }] of $flops flops are not scan flops"
}
if { [dict get $figures clock_gates] == 0 || $gated < 90.0 } {
  miss [format "%.1f%% of flops behind clock gates, target 90%%" $gated]
}

# Scan chains: each scan_in bit reaches its scan_out bit through scan flops (SI to QN),
# lockup latches and buffers, every scan flop is on one chain, the chains are within a flop of
# each other, and none ends on a synchronizer's first stage.
proc chain_steps { net } {
  set steps {}
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if { [string match SDF* $master] && $pin eq "SI" } {
      lappend steps [list $inst QN 1]
    } elseif { [string match DLL* $master] && $pin eq "D" } {
      lappend steps [list $inst Q 0]
    } elseif { [regexp {^(BUF|INV|HB)} $master] && $pin eq "A" } {
      lappend steps [list $inst Y 0]
    }
  }
  return $steps
}

proc leads_on { net depth } {
  foreach bterm [$net getBTerms] {
    if { [string match scan_out* [$bterm getName]] } {
      return 1
    }
  }
  if { $depth > 8 } {
    return 0
  }
  foreach step [chain_steps $net] {
    lassign $step inst pin flops
    if { $flops || [string match DLL* [[$inst getMaster] getName]] } {
      return 1
    }
    set next [[$inst findITerm $pin] getNet]
    if { $next != "NULL" && [leads_on $next [expr { $depth + 1 }]] } {
      return 1
    }
  }
  return 0
}

set chain_lengths {}
set chained {}
foreach bterm [$block getBTerms] {
  if { ![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index] } {
    continue
  }
  set net [$bterm getNet]
  set length 0
  set last ""
  set end ""
  for { set hops 0 } { $hops < 200000 } { incr hops } {
    foreach output [$net getBTerms] {
      if { [string match scan_out* [$output getName]] } {
        set end [$output getName]
      }
    }
    if { $end ne "" } {
      break
    }
    set steps {}
    foreach step [chain_steps $net] {
      lassign $step inst pin flops
      set next [[$inst findITerm $pin] getNet]
      if { $flops || ($next != "NULL" && [leads_on $next 0]) } {
        lappend steps $step
      }
    }
    if { [llength $steps] != 1 } {
      break
    }
    lassign [lindex $steps 0] inst pin flops
    if { $flops } {
      if { [dict exists $chained [$inst getName]] } {
        break
      }
      dict set chained [$inst getName] $index
      incr length
      set last [$inst getName]
    }
    set net [[$inst findITerm $pin] getNet]
    if { $net == "NULL" } {
      break
    }
  }
  puts "scan chain $index: $length flops, ends at [expr { $end eq "" ? "nothing" : $end }]"
  if { $end ne "scan_out\[$index\]" } {
    miss "scan chain $index does not reach scan_out\[$index\] (stops after $length flops at $last)"
  } else {
    lappend chain_lengths $length
  }
  foreach pattern $::env(SCAN_SYNC_FIRST_STAGE) {
    if { $last ne "" && [string match $pattern $last] } {
      miss "scan chain $index ends on a synchronizer's first stage, $last"
    }
  }
}
if { [llength $chain_lengths] != 2 } {
  miss "[llength $chain_lengths] scan chains stitched, target 2"
} elseif { [tcl::mathfunc::max {*}$chain_lengths] - [tcl::mathfunc::min {*}$chain_lengths] > 1 } {
  miss "scan chains of unequal lengths: $chain_lengths"
}
if { [dict size $chained] != [dict get $figures scan_flops] } {
  miss "[expr { [dict get $figures scan_flops] - [dict size $chained] }] scan flops are on no chain"
}

# routing layers: the flow's limit and every shape so far
set top_layer $::env(MAX_ROUTING_LAYER)
if { $top_layer ne "M6" } {
  miss "MAX_ROUTING_LAYER is $top_layer, target M6"
}
set top_level [[[ord::get_db_tech] findLayer M6] getRoutingLevel]
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if { [$wire isVia] } {
        continue
      }
      set layer [$wire getTechLayer]
      if { [$layer getRoutingLevel] > $top_level } {
        miss "supply [$net getName] shape on [$layer getName]"
        break
      }
    }
  }
}

if { [llength $misses] > 0 } {
  puts "floorplan check: [llength $misses] misses"
  exit 1
}
puts "floorplan check: all targets met"
