# Routing of B1 in rounds: route_held with every other wire held, and where a window keeps
# violations against held wires, those neighbours are released and routed again with it
#
# A new cell stands in a site that fill held before, under wires that passed over it. With
# those wires held the router can find no room for its pins (the parser's patch kept 108
# violations after five passes, nearly all M2 shorts with held wires). The nets named in a
# violation are released, never a clock net, and the round runs again on what is left. Every
# released net is listed and counted as routed again.

source $::env(GTPU_ROOT)/eco/b1/route_held.tcl

proc release_is_clock { net } {
  if { [$net getSigType] eq "CLOCK" } {
    return 1
  }
  foreach iterm [$net getITerms] {
    if { [[$iterm getMTerm] getSigType] eq "CLOCK" || [string match ICG* [[[$iterm getInst] getMaster] getName]] } {
      return 1
    }
  }
  return 0
}

# held nets that the violations of one window name
proc release_neighbours { block report routed } {
  set names {}
  set channel [open $report]
  while { [gets $channel line] >= 0 } {
    if { [regexp {^\s*srcs:(.*)$} $line -> sources] } {
      foreach source [split [string trim $sources]] {
        if { [regexp {^net:(.+)$} $source -> name] && ![dict exists $routed $name] } {
          lappend names $name
        }
      }
    }
  }
  close $channel
  set nets {}
  foreach name [lsort -unique $names] {
    set net [$block findNet $name]
    if { $net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND} } {
      continue
    }
    if { [release_is_clock $net] } {
      puts "route_release: clock net $name is named in a violation and stays held"
      continue
    }
    lappend nets $net
  }
  return $nets
}

proc route_with_release { } {
  set block [ord::get_db_block]
  set folder $::env(OBJECTS_DIR)/route_held
  set rounds_folder $::env(OBJECTS_DIR)/route_rounds
  file delete -force $rounds_folder
  file mkdir $rounds_folder
  set rounds [expr { [info exists ::env(B1_ROUTE_ROUNDS)] ? $::env(B1_ROUTE_ROUNDS) : 4 }]

  set routed [dict create]
  set released {}
  log_cmd write_def $rounds_folder/before.def
  for { set round 1 } { $round <= $rounds } { incr round } {
    # Violations against held wires stand after the first passes, so the first round stops
    # early and hands them to the next, which has the neighbours free.
    set ::env(HELD_END_ITERATION) [expr { $round == 1 ? 3 : 10 }]
    if { ![catch { route_held } names] } {
      foreach name $names {
        dict set routed $name 1
      }
      file rename $folder $rounds_folder/round_$round
      break
    }
    set message $names
    if { ![regexp {routing violations left} $message] } {
      error $message
    }
    file rename $folder $rounds_folder/round_$round
    foreach name [split [string trim [exec cat $rounds_folder/round_$round/routed_nets.txt]] \n] {
      dict set routed $name 1
    }

    # the failed windows' nets and their neighbours lose their wires and go again
    set again {}
    foreach window [glob -nocomplain $rounds_folder/round_$round/window_*] {
      set count [string trim [exec cat $window/violations.txt]]
      if { $count == 0 } {
        continue
      }
      foreach name [split [string trim [exec cat $window/nets.txt]] \n] {
        lappend again [$block findNet $name]
      }
      set neighbours [release_neighbours $block $window/drc.rpt $routed]
      if { [llength $neighbours] == 0 } {
        error "route_release: $count violations in [file tail $window] name no held net that can be released"
      }
      foreach net $neighbours {
        lappend again $net
        lappend released [$net getName]
        dict set routed [$net getName] 1
      }
    }
    if { $round == $rounds } {
      error "route_release: violations left after $rounds rounds"
    }
    foreach net [lsort -unique $again] {
      if { [$net getWire] ne "NULL" } {
        odb::dbWire_destroy [$net getWire]
      }
    }
    puts "route_release: round $round left violations; [llength $again] nets go again, [llength [lsort -unique $released]] neighbours released so far"
  }

  # every wire that no round routed is as B0 had it
  set released [lsort -unique $released]
  held_write_lines $rounds_folder/routed_nets.txt [dict keys $routed]
  held_write_lines $rounds_folder/released_nets.txt $released
  log_cmd write_def $rounds_folder/after.def
  held_compare $rounds_folder "route_release: wiring changed outside the routed nets"
  puts "route_release: [dict size $routed] nets routed in $round rounds, [llength $released] of them held neighbours released"
  return [list [dict keys $routed] $released]
}
