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
# A violation against a corner keep-out means that the routed net cannot keep out of it, so
# the held net whose corner it guards is named instead, and the keep-out goes.
proc release_neighbours { block report routed } {
  set names {}
  set channel [open $report]
  set obstruction 0
  while { [gets $channel line] >= 0 } {
    if { [regexp {^\s*srcs:(.*)$} $line -> sources] } {
      set obstruction [string match "*obstruction:*" $sources]
      foreach source [split [string trim $sources]] {
        if { [regexp {^net:(.+)$} $source -> name] && ![dict exists $routed $name] } {
          lappend names $name
        }
      }
    } elseif { $obstruction && [regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} \
                 $line -> x0 y0 x1 y1 layer] } {
      set box [lmap value [list $x0 $y0 $x1 $y1] { ord::microns_to_dbu $value }]
      set kept {}
      foreach entry $::held_keepouts {
        lassign $entry keepout held
        lassign $keepout name a b c d
        if { $name eq $layer && $a <= [lindex $box 2] && [lindex $box 0] <= $c && $b <= [lindex $box 3] && [lindex $box 1] <= $d } {
          puts "route_release: a routed net cannot keep out of the corner keep-out of $held, which goes"
          lappend names $held
        } else {
          lappend kept $entry
        }
      }
      set ::held_keepouts $kept
      set obstruction 0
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
  set rounds [expr { [info exists ::env(B1_ROUTE_ROUNDS)] ? $::env(B1_ROUTE_ROUNDS) : 8 }]

  set routed [dict create]
  set released {}
  log_cmd write_def $rounds_folder/before.def
  for { set round 1 } { $round <= $rounds } { incr round } {
    # Violations against held wires stand after the first passes, so the first round stops
    # early and hands them to the next, which has the neighbours free.
    set ::env(HELD_END_ITERATION) [expr { $round == 1 ? 3 : 10 }]
    # The global router of a scratch session can crash on one window's geometry (a
    # segmentation fault in FastRouteCore::getEdgeCapacity on the top's third round), so a
    # round whose session crashed runs again once with windows 3 um wider.
    set failed [catch { route_held } names]
    if { $failed && [regexp {scratch sessions failed} $names] } {
      puts "route_release: a scratch session of round $round crashed ($names); the round runs again with wider windows"
      file delete -force $rounds_folder/round_${round}_crashed
      file rename $folder $rounds_folder/round_${round}_crashed
      set margin [expr { [info exists ::env(HELD_MARGIN_UM)] ? $::env(HELD_MARGIN_UM) : 5 }]
      set ::env(HELD_MARGIN_UM) [expr { $margin + 3 }]
      set failed [catch { route_held } names]
      set ::env(HELD_MARGIN_UM) $margin
    }
    if { !$failed } {
      foreach name $names {
        dict set routed $name 1
      }
      file rename $folder $rounds_folder/round_$round
      # the router's clean result, checked for corner spacing against held wires
      set corners [held_corner_violations [dict keys $routed]]
      held_write_lines $rounds_folder/round_$round/corners.txt $corners
      if { [llength $corners] == 0 } {
        break
      }
      puts "route_release: [llength $corners] corner spacings against held wires after round $round"
      foreach corner [lrange $corners 0 9] {
        puts "route_release:   $corner"
      }
      if { $round == $rounds } {
        error "route_release: corner spacings left after $rounds rounds"
      }
      # The routed net goes again with the square beyond the other's corner kept out. The
      # other net stays as it is: released, it would be routed just as blindly against its
      # own neighbours (on the lane, releasing them took the count from 15 to 71 in three
      # rounds).
      set again {}
      foreach corner $corners {
        lassign $corner name other layer x y keepout
        lappend again [$block findNet $name]
        lappend ::held_keepouts [list $keepout $other]
      }
      foreach net [lsort -unique $again] {
        if { [$net getWire] ne "NULL" } {
          odb::dbWire_destroy [$net getWire]
        }
      }
      puts "route_release: round $round left corner spacings; [llength [lsort -unique $again]] nets go again, [llength $::held_keepouts] corner keep-outs"
      continue
    }
    set message $names
    if { ![regexp {routing violations left} $message] } {
      error $message
    }
    file rename $folder $rounds_folder/round_$round
    foreach name [split [string trim [exec cat $rounds_folder/round_$round/routed_nets.txt]] \n] {
      dict set routed $name 1
    }

    # the routed nets that a violation names and their held neighbours go again
    set named [dict create]
    foreach name [split [string trim [exec cat $rounds_folder/round_$round/named_nets.txt]] \n] {
      dict set named $name 1
    }
    set again {}
    foreach window [glob -nocomplain $rounds_folder/round_$round/window_*] {
      set count [string trim [exec cat $window/violations.txt]]
      if { $count == 0 } {
        continue
      }
      foreach name [split [string trim [exec cat $window/nets.txt]] \n] {
        if { [dict exists $named $name] } {
          lappend again [$block findNet $name]
        }
      }
      set neighbours [release_neighbours $block $window/drc.rpt $routed]
      # The first round stops early, so a window whose violations name no releasable net
      # (a spacing to a supply strap, say) goes again as it is, with the full passes.
      if { [llength $neighbours] == 0 && $round > 1 } {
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
