# Functional patch of a routed database from a patch list (eco/b1/cones.py)
#
# The list names the new netlist's cells in the fan-in cones of the changed and added
# registers, the register inputs they drive, the inputs of kept base gates that they drive
# instead, and the leaves where the cones stop (register outputs, ports and base nets of the
# same function, which the database has under the same names). The cones are copied into
# the block with names of their own, the changed registers' inputs and the kept gates'
# inputs move over to them, and the gates that no longer drive anything are swept.

proc b1_db_name { name } {
  string map {[ \\[ ] \\]} $name
}

proc b1_find_inst { name } {
  set inst [[ord::get_db_block] findInst [b1_db_name $name]]
  if { $inst eq "NULL" } {
    error "patch: no instance $name in the database"
  }
  return $inst
}

proc b1_master { name } {
  set master [[ord::get_db] findMaster $name]
  if { $master eq "NULL" } {
    error "patch: no cell $name"
  }
  return $master
}

proc b1_net_of { inst pin } {
  set iterm [$inst findITerm $pin]
  if { $iterm eq "NULL" } {
    error "patch: [$inst getName] has no pin $pin"
  }
  set net [$iterm getNet]
  if { $net eq "NULL" } {
    set net [odb::dbNet_create [ord::get_db_block] "b1_net_[incr ::b1_nets]"]
    $iterm connect $net
  }
  return $net
}

proc b1_connect { inst pin net } {
  set iterm [$inst findITerm $pin]
  if { $iterm eq "NULL" } {
    error "patch: [[$inst getMaster] getName] has no pin $pin"
  }
  if { [$iterm getNet] ne "NULL" } {
    $iterm disconnect
  }
  $iterm connect $net
}

# a port's signal inside the block: behind its input buffer, where it has one
proc b1_port_net { name } {
  set bterm [[ord::get_db_block] findBTerm [b1_db_name $name]]
  if { $bterm eq "NULL" } {
    error "patch: no port $name"
  }
  set net [$bterm getNet]
  set loads [$net getITerms]
  if { [llength $loads] == 1 } {
    set buffer [[lindex $loads 0] getInst]
    if { [[$buffer getMaster] isBlock] == 0 && [string match BUF* [[$buffer getMaster] getName]] } {
      foreach iterm [$buffer getITerms] {
        if { [$iterm isOutputSignal] } {
          return [$iterm getNet]
        }
      }
    }
  }
  return $net
}

proc b1_is_register { inst } {
  set master [$inst getMaster]
  foreach mterm [$master getMTerms] {
    if { [$mterm getSigType] eq "CLOCK" || [$mterm getName] eq "CLK" } {
      return 1
    }
  }
  return 0
}

# clock root of a leaf net: the clock gate or port above it, through the tree's buffers
proc b1_clock_root { net } {
  while { 1 } {
    if { [dict exists $::b1_roots [$net getName]] } {
      return [dict get $::b1_roots [$net getName]]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      }
    }
    if { $driver eq "" } {
      return "port:[$net getName]"
    }
    set master [[$driver getMaster] getName]
    if { [string match ICG* $master] } {
      return "gate:[$driver getName]"
    }
    set input ""
    foreach iterm [$driver getITerms] {
      if { [$iterm isInputSignal] && [$iterm getNet] ne "NULL" } {
        set input [$iterm getNet]
      }
    }
    if { $input eq "" } {
      return "cell:[$driver getName]"
    }
    set net $input
  }
}

proc b1_pin_center { iterm } {
  set inst [$iterm getInst]
  set box [$inst getBBox]
  list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]
}

# new cells go to the middle of the placed cells they connect to, a few passes so that cells
# between new cells follow them
proc b1_initial_places { new_insts } {
  set placed [dict create]
  for { set pass 0 } { $pass < 8 } { incr pass } {
    foreach inst $new_insts {
      set xs {}
      set ys {}
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if { $net eq "NULL" || [$net isSpecial] } {
          continue
        }
        foreach other [$net getITerms] {
          set other_inst [$other getInst]
          if { $other_inst eq $inst } {
            continue
          }
          if { [$other_inst isPlaced] || [dict exists $placed [$other_inst getName]] } {
            lassign [b1_pin_center $other] x y
            lappend xs $x
            lappend ys $y
          }
        }
      }
      if { [llength $xs] == 0 } {
        continue
      }
      set x [expr { int([tcl::mathop::+ {*}$xs] / [llength $xs]) }]
      set y [expr { int([tcl::mathop::+ {*}$ys] / [llength $ys]) }]
      $inst setLocation $x $y
      dict set placed [$inst getName] 1
    }
  }
  foreach inst $new_insts {
    if { ![dict exists $placed [$inst getName]] } {
      error "patch: no placed neighbour for [$inst getName]"
    }
    $inst setPlacementStatus PLACED
  }
}

# Gates left without loads go, and then their drivers, until every net has a load.
proc b1_sweep { nets } {
  set block [ord::get_db_block]
  set removed {}
  set names [lmap net $nets { $net getName }]
  while { [llength $names] > 0 } {
    set net [$block findNet [lindex $names 0]]
    set names [lrange $names 1 end]
    if { $net eq "NULL" || [$net isSpecial] || [llength [$net getBTerms]] > 0 } {
      continue
    }
    set drivers {}
    set loads 0
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        lappend drivers [$iterm getInst]
      } else {
        incr loads
      }
    }
    if { $loads > 0 } {
      continue
    }
    foreach inst $drivers {
      if { [b1_is_register $inst] || [$inst isDoNotTouch] } {
        continue
      }
      set busy 0
      foreach iterm [$inst getITerms] {
        if { [$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net } {
          foreach other [[$iterm getNet] getITerms] {
            if { ![$other isOutputSignal] } {
              set busy 1
            }
          }
        }
      }
      if { $busy } {
        continue
      }
      foreach iterm [$inst getITerms] {
        set input [$iterm getNet]
        if { $input ne "NULL" && ![$input isSpecial] && ![$iterm isOutputSignal] } {
          lappend names [$input getName]
        }
      }
      lappend removed [list [$inst getName] [[$inst getMaster] getName]]
      odb::dbInst_destroy $inst
    }
    if { [llength [$net getITerms]] == 0 } {
      odb::dbNet_destroy $net
    }
  }
  return $removed
}

proc b1_patch { patch_file } {
  set block [ord::get_db_block]
  set ::b1_nets 0
  set ::b1_roots [dict create]
  set registers {}
  set connects {}
  set rewires {}
  set cells {}
  set nets [dict create]
  set channel [open $patch_file]
  while { [gets $channel line] >= 0 } {
    set fields [split [string trim $line] " "]
    switch [lindex $fields 0] {
      register { lappend registers [lrange $fields 1 end] }
      connect { lappend connects [lrange $fields 1 end] }
      rewire { lappend rewires [lrange $fields 1 end] }
      cell { lappend cells [lrange $fields 1 end] }
      leaf {
        lassign $fields - net kind name pin
        if { $kind eq "register" } {
          dict set nets $net [b1_net_of [b1_find_inst $name] $pin]
        } elseif { $kind eq "port" } {
          dict set nets $net [b1_port_net $name]
        } elseif { $kind eq "net" } {
          set base [$block findNet $name]
          if { $base eq "NULL" } {
            error "patch: no net $name in the database"
          }
          dict set nets $net $base
        } else {
          error "patch: unknown leaf in $patch_file: $line"
        }
      }
      "" { }
      default { error "patch: unreadable line in $patch_file: $line" }
    }
  }
  close $channel

  # new registers, scan flops of the same cell as a register beside them in the base
  set new_insts {}
  set new_registers {}
  foreach entry $registers {
    lassign $entry name cell reference output
    set reference_inst [b1_find_inst $reference]
    set inst [odb::dbInst_create $block [$reference_inst getMaster] [b1_db_name $name]]
    set net [odb::dbNet_create $block "b1_net_[incr ::b1_nets]"]
    b1_connect $inst QN $net
    dict set nets $output $net
    lappend new_insts $inst
    lappend new_registers [list $inst $reference_inst]
  }

  # the cones
  set count 0
  foreach entry $cells {
    set name [lindex $entry 0]
    set inst [odb::dbInst_create $block [b1_master [lindex $entry 1]] "b1_patch_[incr count]"]
    foreach {pin net} [lrange $entry 2 end] {
      if { ![dict exists $nets $net] } {
        dict set nets $net [odb::dbNet_create $block "b1_net_[incr ::b1_nets]"]
      }
      b1_connect $inst $pin [dict get $nets $net]
    }
    lappend new_insts $inst
  }

  # register inputs over to the new cones
  set old_nets {}
  foreach entry $connects {
    lassign $entry name pin net
    if { ![dict exists $nets $net] } {
      error "patch: register input $name/$pin from $net, which no cone drives"
    }
    set inst [b1_find_inst $name]
    set iterm [$inst findITerm $pin]
    if { [$iterm getNet] ne "NULL" } {
      lappend old_nets [$iterm getNet]
    }
    b1_connect $inst $pin [dict get $nets $net]
  }

  # inputs of kept base gates
  foreach entry $rewires {
    lassign $entry name pin net
    if { ![dict exists $nets $net] } {
      error "patch: input $name/$pin from $net, which no cone drives"
    }
    set inst [b1_find_inst $name]
    set iterm [$inst findITerm $pin]
    if { $iterm eq "NULL" || [$iterm getNet] eq "NULL" } {
      error "patch: kept gate $name has no connected pin $pin"
    }
    lappend old_nets [$iterm getNet]
    b1_connect $inst $pin [dict get $nets $net]
  }
  set removed [b1_sweep $old_nets]

  b1_initial_places $new_insts
  foreach entry $new_registers {
    b1_hang_register {*}$entry
  }
  puts "patch: [llength $registers] registers added, [llength $connects] register inputs moved,\
    [llength $rewires] inputs of kept gates rewired, [llength $cells] cells copied, [llength $removed] cells swept"
  dict create new $new_insts removed $removed registers [lmap entry $new_registers { lindex $entry 0 }]
}

# A new register takes the nearest leaf of its clock gate's tree, and joins the nearest
# chain between two registers of that tree, so that no lockup latch is needed.
proc b1_hang_register { inst reference } {
  set block [ord::get_db_block]
  set root [b1_clock_root [[$reference findITerm CLK] getNet]]
  lassign [b1_pin_center [$inst findITerm QN]] x y
  set best_leaf ""
  set best_chain ""
  foreach other [$block getInsts] {
    if { $other eq $inst || ![b1_is_register $other] } {
      continue
    }
    set clock [[$other findITerm CLK] getNet]
    if { $clock eq "NULL" || [b1_clock_root $clock] ne $root } {
      continue
    }
    lassign [b1_pin_center [$other findITerm CLK]] ox oy
    set distance [expr { abs($ox - $x) + abs($oy - $y) }]
    if { $best_leaf eq "" || $distance < [lindex $best_leaf 0] } {
      set best_leaf [list $distance $clock]
    }
    set scan_in [$other findITerm SI]
    if { $scan_in eq "NULL" || [$scan_in getNet] eq "NULL" } {
      continue
    }
    set previous ""
    foreach iterm [[$scan_in getNet] getITerms] {
      if { [$iterm isOutputSignal] } {
        set previous [$iterm getInst]
      }
    }
    if { $previous eq "" || ![b1_is_register $previous] } {
      continue
    }
    set previous_clock [[$previous findITerm CLK] getNet]
    if { [b1_clock_root $previous_clock] ne $root } {
      continue
    }
    if { $best_chain eq "" || $distance < [lindex $best_chain 0] } {
      set best_chain [list $distance $other]
    }
  }
  if { $best_leaf eq "" || $best_chain eq "" } {
    error "patch: no clock leaf or chain of $root for [$inst getName]"
  }
  b1_connect $inst CLK [lindex $best_leaf 1]
  set next [lindex $best_chain 1]
  b1_connect $inst SE [[$next findITerm SE] getNet]
  b1_connect $inst SI [[$next findITerm SI] getNet]
  b1_connect $next SI [[$inst findITerm QN] getNet]
  puts "patch: [$inst getName] on [[lindex $best_leaf 1] getName], in the chain ahead of [$next getName]"
}
