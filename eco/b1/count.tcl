# Bookkeeping of B1 against B0, counted as sign-off's frozen check counts

proc b1_write_list { file_name items } {
  set channel [open $file_name w]
  foreach item [lsort $items] {
    puts $channel $item
  }
  close $channel
}

# every cell of the start, whatever its master now
proc b1_lock_start { start } {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [dict exists $start [$inst getName]] && [$inst getPlacementStatus] eq "PLACED" } {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  puts "b1: [llength $locked] B0 cells locked"
  return $locked
}

proc b1_unlock { locked } {
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

# dont_touch on every start cell and on every net that no new cell touches
proc b1_hold_start { start new_insts } {
  set free [dict create]
  foreach inst $new_insts {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net ne "NULL" } {
        dict set free [$net getName] 1
      }
    }
  }
  set held {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [dict exists $start [$inst getName]] && ![$inst isDoNotTouch] } {
      $inst setDoNotTouch 1
      lappend held $inst
    }
  }
  foreach net [[ord::get_db_block] getNets] {
    if { ![$net isSpecial] && ![dict exists $free [$net getName]] && ![$net isDoNotTouch] } {
      $net setDoNotTouch 1
      lappend held $net
    }
  }
  puts "b1: [llength $held] B0 cells and nets held for the repair"
  return $held
}

proc b1_release { held } {
  foreach object $held {
    $object setDoNotTouch 0
  }
}

# Added, removed, resized and moved each on their own, so that a resized cell that moved
# counts twice, as in sign-off. No B0 cell may be resized or moved.
proc b1_count { start file_name } {
  set current [eco_instances]
  set counts [dict create added 0 removed 0 resized 0 moved 0]
  set channel [open $file_name w]
  dict for {name entry} $current {
    if { ![dict exists $start $name] } {
      puts $channel "added $name [lindex $entry 0]"
      dict incr counts added
      continue
    }
    set old [dict get $start $name]
    if { [lindex $old 0] ne [lindex $entry 0] } {
      puts $channel "resized $name [lindex $old 0] [lindex $entry 0]"
      dict incr counts resized
    }
    if { [lrange $old 1 end] ne [lrange $entry 1 end] } {
      puts $channel "moved $name [lrange $old 1 end] [lrange $entry 1 end]"
      dict incr counts moved
    }
  }
  foreach name [dict keys $start] {
    if { ![dict exists $current $name] } {
      puts $channel "removed $name [lindex [dict get $start $name] 0]"
      dict incr counts removed
    }
  }
  close $channel
  puts [format "b1 changes against B0: %d added, %d removed, %d resized, %d moved" \
    [dict get $counts added] [dict get $counts removed] [dict get $counts resized] [dict get $counts moved]]
  if { [dict get $counts resized] > 0 || [dict get $counts moved] > 0 } {
    error "b1: B0 cells were resized or moved"
  }
  return $counts
}

# Hard placement blockages over held wires that a new cell cannot stand under, grown by a
# margin, so that legalization keeps new cells (the patch's and the spares) from those sites:
# - M1 wires and V1 vias of every net. A cell's pins and its own inner metal are on M1, so a
#   held wire there shorts to them (the lane's first B1 kept five such shorts inside spare
#   flops, which only sign-off's tracing found).
# - M2 wires of clock nets. A new cell's pins under one cannot be reached, and clock nets are
#   never released (the parser's first B1 kept one M2 short between a patch buffer's output
#   and a clock leaf after three rounds).
# Returns the blockages.
set ::b1_block_margin_um 0.05
proc b1_block_wires { { all_m2 0 } } {
  set block [ord::get_db_block]
  set margin [ord::microns_to_dbu $::b1_block_margin_um]
  set blockages {}
  set counts [dict create M1 0 V1 0 M2 0]
  foreach net [$block getNets] {
    if { [$net isSpecial] || [$net getWire] eq "NULL" } {
      continue
    }
    set clock [release_is_clock $net]
    foreach shape [held_wire_shapes [$net getWire]] {
      if { [llength $shape] == 3 } {
        lassign $shape via x y
        if { [[$via getBottomLayer] getName] ne "M1" } {
          continue
        }
        set kind V1
        set box [$via getBBox]
        set rect [list [expr { $x + [$box xMin] }] [expr { $y + [$box yMin] }] \
          [expr { $x + [$box xMax] }] [expr { $y + [$box yMax] }]]
      } else {
        lassign $shape layer x0 y0 x1 y1
        set kind [$layer getName]
        if { !($kind eq "M1" || ($kind eq "M2" && ($clock || $all_m2))) } {
          continue
        }
        set rect [list $x0 $y0 $x1 $y1]
      }
      dict incr counts $kind
      lassign $rect x0 y0 x1 y1
      lappend blockages [odb::dbBlockage_create $block [expr { $x0 - $margin }] [expr { $y0 - $margin }] \
        [expr { $x1 + $margin }] [expr { $y1 + $margin }]]
    }
  }
  puts "b1: [llength $blockages] placement blockages over held wires: [dict get $counts M1] M1 wires and\
    [dict get $counts V1] V1 vias of every net, [dict get $counts M2] M2 wires of\
    [expr { $all_m2 ? {every net} : {clock nets} }]"
  return $blockages
}

# A cell with metal of its own on M2 (a flop's inner wiring, SDFHx1's pins) shorts to any held
# M2 wire above it, and the router never sees that, since neither shape is its to move (the
# lane's second B1 kept 13 such shorts inside spare flops, found by sign-off's tracing).
proc b1_has_m2 { master } {
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if { [$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq "M2" } {
          return 1
        }
      }
    }
  }
  foreach box [$master getObstructions] {
    if { [$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq "M2" } {
      return 1
    }
  }
  return 0
}

# The new cells with M2 metal legalized again, every other cell locked, off every held M2
# wire as well. Returns how many moved.
proc b1_legalize_m2 { insts } {
  set movable [dict create]
  foreach inst $insts {
    if { [b1_has_m2 [$inst getMaster]] } {
      dict set movable [$inst getName] [$inst getLocation]
    }
  }
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [$inst getPlacementStatus] eq "PLACED" && ![dict exists $movable [$inst getName]] } {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  set blockages [b1_block_wires 1]
  log_cmd detailed_placement
  b1_unblock $blockages
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  set moved 0
  dict for {name location} $movable {
    if { [[[ord::get_db_block] findInst $name] getLocation] ne $location } {
      incr moved
    }
  }
  puts "b1: [dict size $movable] new cells with M2 metal kept off held M2 wires, $moved of them moved"
  return $moved
}

proc b1_unblock { blockages } {
  foreach blockage $blockages {
    odb::dbBlockage_destroy $blockage
  }
}

# The pins of every net that has a wire, by net name
proc b1_net_pins { } {
  set pins [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if { [$net isSpecial] || [$net getWire] eq "NULL" } {
      continue
    }
    set names [lmap iterm [$net getITerms] { list [[$iterm getInst] getName] [[$iterm getMTerm] getName] }]
    lappend names {*}[lmap bterm [$net getBTerms] { list port [$bterm getName] }]
    dict set pins [$net getName] [lsort $names]
  }
  return $pins
}

# A B0 net whose pins the patch changed loses its wire, to be routed again with the patch's
# own nets: a leaf of a cone gains the new cells' inputs, a clock leaf and a scan enable gain
# a new register, and a swept gate's inputs leave their nets with wires down to a site that
# is free now. Returns the names of those nets.
proc b1_unroute_changed { before } {
  set block [ord::get_db_block]
  set after [b1_net_pins]
  set names {}
  set clocks {}
  dict for {name pins} $before {
    set net [$block findNet $name]
    if { $net eq "NULL" || ([dict exists $after $name] && [dict get $after $name] eq $pins) } {
      continue
    }
    lappend names $name
    if { [release_is_clock $net] } {
      lappend clocks $name
    }
    if { [$net getWire] ne "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "b1: [llength $names] B0 nets lose their wires, since the patch changed their pins;\
    [llength $clocks] of them clock nets: [join $clocks {, }]"
  return $names
}
