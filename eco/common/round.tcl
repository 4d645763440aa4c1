# Timing ECO rounds: loading, bookkeeping and rerouting shared by the round scripts
#
# A round reads RESULTS_DIR/eco_start.odb and eco_start.spef (copies of the routed database
# that the round starts from), or the database and extraction that a first step of the same
# variant wrote (ECO_START), and writes RESULTS_DIR/5_route.odb and .sdc for the flow's
# finishing stages. ECO_BASE_INSTANCES holds the base's instances, written by round 1 and
# copied forward, so that every round counts its changes against the base.

source $::env(SCRIPTS_DIR)/load.tcl

# A round reads eco_start.odb and .spef, or the database and extraction that a step ahead
# of it in the same variant wrote (ECO_START).
proc eco_start_name { } {
  expr { [info exists ::env(ECO_START)] ? $::env(ECO_START) : "eco_start.odb" }
}

# routed database, ECO constraints and extraction at every corner
proc eco_load { } {
  source_env_var_if_exists PLATFORM_TCL
  source $::env(SCRIPTS_DIR)/read_liberty.tcl
  log_cmd read_db $::env(RESULTS_DIR)/[eco_start_name]
  # port budgets count from the registers' mean clock arrival, as in sign-off
  set ::clock_tree_built 1
  log_cmd read_sdc $::env(ECO_SDC)
  source $::env(LAYER_PARASITICS_FILE)
  set_propagated_clock [all_clocks]
  foreach corner $::env(CORNERS) {
    log_cmd read_spef -corner $corner $::env(RESULTS_DIR)/[file rootname [eco_start_name]].spef
  }
  source $::env(FASTROUTE_TCL)
  set_dont_use $::env(DONT_USE_CELLS)
}

proc eco_figures { stage } {
  foreach corner $::env(CORNERS) {
    puts [format "eco %s, %s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, TNS %.1f ps" \
      $stage $corner [worst_slack -corner $corner -max] [total_negative_slack -corner $corner -max] \
      [worst_slack -corner $corner -min] [total_negative_slack -corner $corner -min]]
  }
  puts [format "eco %s: %d slew and %d capacitance violations" $stage \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}

# fill and decap cells, which the round removes and places again
proc is_fill { inst } {
  regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]
}

# name -> {master x y orientation} of every instance but fill and decap
proc eco_instances { } {
  set table [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if { [is_fill $inst] } {
      continue
    }
    dict set table [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $table
}

proc eco_write_instances { table file_name } {
  set channel [open $file_name w]
  dict for {name entry} $table {
    puts $channel "$name $entry"
  }
  close $channel
}

# Names keep their backslashes (u_fifo.storage\[0\]...), which list parsing would take off,
# so the name is split off as text: read as a list, 5,430 of round 1's names did not match
# in round 2 and the round counted them as removed and added again.
proc eco_read_instances { file_name } {
  set table [dict create]
  set channel [open $file_name]
  while { [gets $channel line] >= 0 } {
    if { ![regexp {^(\S+) (.*)$} $line -> name entry] } {
      error "eco: unreadable line in $file_name: $line"
    }
    dict set table $name $entry
  }
  close $channel
  return $table
}

# Each net's pins, with their instances' places, so that a changed or moved pin shows.
proc net_signature { net } {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins "[$inst getName]/[[$iterm getMTerm] getName]@[join [$inst getLocation] ,]/[$inst getOrient]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins "port:[$bterm getName]"
  }
  lsort $pins
}

proc eco_net_signatures { } {
  set table [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if { ![$net isSpecial] } {
      dict set table [$net getName] [net_signature $net]
    }
  }
  return $table
}

# Cells that the round left as they were are LOCKED while the placer legalizes, so only
# new, resized and moved cells move. The list is returned to set them PLACED again after.
proc eco_lock_unchanged { start } {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if { [$inst getPlacementStatus] ne "PLACED" || ![dict exists $start $name] } {
      continue
    }
    if { [dict get $start $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]] } {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  puts "eco: [llength $locked] unchanged cells locked"
  return $locked
}

proc eco_unlock { locked } {
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

proc eco_destroy_wire { net } {
  set wire [$net getWire]
  if { $wire ne "NULL" } {
    odb::dbWire_destroy $wire
    return 1
  }
  return 0
}

# New nets and nets whose pins changed or moved lose their wires; the rest keep them. A
# repair that only swaps a cell's Vt keeps its nets' signatures, but the resizer drops their
# wires (lane eco1: _22196_ left its two nets open, and with no changed net counted the
# router did not run), so nets of two or more pins without wires are routed as well.
proc eco_clear_changed_nets { before } {
  set cleared 0
  set unwired 0
  foreach net [[ord::get_db_block] getNets] {
    if { [$net isSpecial] } {
      continue
    }
    set name [$net getName]
    if { [dict exists $before $name] && [dict get $before $name] == [net_signature $net] } {
      if { [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] >= 2 } {
        incr unwired
      }
      continue
    }
    eco_destroy_wire $net
    incr cleared
  }
  puts "eco: $cleared nets with new, changed or moved pins to route, and $unwired other nets without wires"
  return [expr { $cleared + $unwired }]
}

# An instance by the name that a report gives. Messages escape the brackets of a bus bit,
# which the database's name does not.
proc eco_find_inst { name } {
  set block [ord::get_db_block]
  set inst [$block findInst $name]
  if { $inst eq "NULL" } {
    set inst [$block findInst [string map {\\ {}} $name]]
  }
  return $inst
}

# Swaps each named cell to a twin of the same footprint, from a list of name, the master it
# must have and the new master. Anything else means a netlist that the edits were not made
# for, and the round stops.
proc eco_swap_masters { swaps } {
  foreach {name from to} $swaps {
    set inst [eco_find_inst $name]
    set master [[ord::get_db] findMaster $to]
    if { $inst eq "NULL" || [[$inst getMaster] getName] ne $from || $master eq "NULL" } {
      error "eco: $name is not a $from in this database, or there is no $to"
    }
    $inst swapMaster $master
    puts "eco: $name from $from to $to"
  }
}

# The router can stop with DRT-1231 on a pin without an access point, on a net that the
# round did not touch. That net loses its wires too and the router runs again.
proc eco_detailed_route { args } {
  for { set attempt 1 } { $attempt <= 4 } { incr attempt } {
    # The error itself carries only its code, so the pin is read from the router's log.
    utl::teeStringBegin
    set failed [catch { detailed_route {*}$args } message]
    set log [utl::teeStringEnd]
    if { !$failed } {
      return
    }
    if { ![regexp {No access point for ([^/ ]+)/(\S+)} $log -> inst_name pin_name]
         && ![regexp {Pin (\S+)/(\S+) does not have access point} $log -> inst_name pin_name] } {
      error $message
    }
    set inst [eco_find_inst $inst_name]
    if { $inst eq "NULL" } {
      error "eco: DRT-1231 names $inst_name, which is not in the block"
    }
    set net [[$inst findITerm $pin_name] getNet]
    puts "eco: DRT-1231 at $inst_name/$pin_name, net [$net getName] routed again"
    eco_destroy_wire $net
  }
  error "eco: detailed route stopped four times on pins without access"
}

# Instances added, resized and moved against the base, and their share of its instances.
proc eco_changes { base } {
  set current [eco_instances]
  set added {}
  set resized {}
  set moved {}
  dict for {name entry} $current {
    if { ![dict exists $base $name] } {
      lappend added $name
      continue
    }
    set old [dict get $base $name]
    if { [lindex $old 0] ne [lindex $entry 0] } {
      lappend resized $name
    } elseif { [lrange $old 1 end] ne [lrange $entry 1 end] } {
      lappend moved $name
    }
  }
  set removed 0
  foreach name [dict keys $base] {
    if { ![dict exists $current $name] } {
      incr removed
    }
  }
  set changed [expr { [llength $added] + [llength $resized] + [llength $moved] }]
  set share [expr { 100.0 * $changed / [dict size $base] }]
  puts [format "eco changes against the base: %d added, %d resized, %d moved, %d removed; %d of %d instances (%.2f%%, limit 4%%)" \
    [llength $added] [llength $resized] [llength $moved] $removed $changed [dict size $base] $share]
  set channel [open $::env(REPORTS_DIR)/eco_changes.txt w]
  foreach {kind names} [list added $added resized $resized moved $moved] {
    foreach name [lsort $names] {
      puts $channel "$kind $name"
    }
  }
  close $channel
  if { $share > 4.0 } {
    error "eco: the rounds changed more than 4% of the base's instances"
  }
}

# Repair and routing of a round, from the instances and net signatures taken at its start:
# repair on the extraction, then the changes legalized and routed (eco_route_changes).
proc eco_repair_and_route { start nets } {
  # Repair on the extraction, sizing before buffering. Setup keeps 10 ps for what the
  # estimate of a changed net misses against its extraction. Hold is repaired only where it
  # fails, since the period does not move it.
  log_cmd remove_fillers
  log_cmd global_route -start_incremental
  log_cmd repair_design -verbose
  log_cmd repair_timing -setup -setup_margin 10 -sequence vt_swap,sizeup -skip_buffer_removal -verbose
  log_cmd repair_timing -setup -setup_margin 10 -skip_buffer_removal -verbose
  log_cmd repair_timing -hold -hold_margin 0 -verbose
  eco_figures "after repair, changed nets estimated"
  eco_route_changes $start $nets
}

# Legalization with unchanged cells locked, routing of what changed, fill and supply
# connections, after a repair that removed the fillers and started incremental global
# routing.
proc eco_route_changes { start nets } {
  # only new, resized and moved cells move
  set locked [eco_lock_unchanged $start]
  log_cmd detailed_placement
  eco_unlock $locked
  log_cmd check_placement

  # Routing of what changed. On the unchanged lane the router started over every net along
  # its guide (a third of its first pass in 8 minutes, with new violations), so with no net
  # changed it is left out and every wire stays.
  set changed_nets [eco_clear_changed_nets $nets]
  log_cmd global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt
  if { $changed_nets > 0 } {
    eco_detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -verbose 1
  }
  log_cmd filler_placement $::env(FILL_CELLS)
  log_cmd global_connect
  log_cmd check_placement
}

proc eco_write { } {
  log_cmd write_db $::env(RESULTS_DIR)/5_route.odb
  log_cmd write_sdc -no_timestamp $::env(RESULTS_DIR)/5_route.sdc
}
