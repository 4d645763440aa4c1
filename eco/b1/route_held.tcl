# Routing of B1's new and changed nets, every other wire held

# The router reroutes the neighbours of a changed net, the clock trunks included, and neither
# wire type FIXED nor dont_touch stops it. It leaves special nets alone, so the nets are
# routed in scratch sessions (held_scratch.tcl) on copies of the block in which each held
# net is special, with its shapes copied into special wires. A pass of the router costs the
# same on an empty die as on a full one (a minute on the parser's, with 24 nets to route),
# so each scratch block is cut down to a window around a group of nets. The routed wires are
# then copied into the loaded block, whose held wires are never touched, and a comparison of
# the block's DEF before and after proves it.

set ::held_folder [file dirname [file normalize [info script]]]
set ::held_halo_um 1

# nets without a wire and with two pins or more, the rest of the signal nets held
proc held_classify { block } {
  set route {}
  set held {}
  foreach net [$block getNets] {
    if { [$net isSpecial] || [$net getSigType] in {POWER GROUND} } {
      continue
    }
    if { [$net getWire] ne "NULL" } {
      lappend held $net
    } elseif { [$net getITermCount] + [$net getBTermCount] >= 2 } {
      lappend route $net
    }
  }
  return [list $route $held]
}

proc held_via { shape } {
  set via [$shape getTechVia]
  if { $via eq "NULL" } {
    set via [$shape getVia]
  }
  return $via
}

# Each shape of a net's wire as {layer x_min y_min x_max y_max}, or as {via x y} for a via.
proc held_wire_shapes { wire } {
  set shapes {}
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  $paths begin $wire
  while { [$paths getNextPath $path] } {
    while { [$paths getNextShape $path_shape] } {
      set shape [$path_shape cget -shape]
      if { [$shape isVia] } {
        lappend shapes [list [held_via $shape] {*}[$shape getViaXY]]
      } else {
        lappend shapes [list [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }
  return $shapes
}

# Layer boxes of a via at the origin, by name.
proc held_via_boxes { via } {
  global held_via_box_cache
  set name [$via getName]
  if { ![info exists held_via_box_cache($name)] } {
    set boxes {}
    foreach box [$via getBoxes] {
      set layer [$box getTechLayer]
      if { [$layer getType] eq "ROUTING" } {
        lappend boxes [list [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    set held_via_box_cache($name) $boxes
  }
  return $held_via_box_cache($name)
}

proc held_find { parent_name i } {
  upvar $parent_name parent
  while { $parent($i) != $i } {
    set parent($i) $parent($parent($i))
    set i $parent($i)
  }
  return $i
}

proc held_union { parent_name i j } {
  upvar $parent_name parent
  set parent([held_find parent $i]) [held_find parent $j]
}

# Pins of a routed net that its wire does not join. Metal of the wire, of its vias and of
# the pins is merged where it overlaps or touches on one layer.
proc held_open_pins { net } {
  set shapes {}
  set owners {}
  set pins {}
  foreach iterm [$net getITerms] {
    set pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    lappend pins $pin
    foreach geometry [$iterm getGeometries] {
      lassign $geometry layer rect
      if { [$layer getType] eq "ROUTING" } {
        lappend shapes [list [$layer getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
        lappend owners $pin
      }
    }
  }
  foreach bterm [$net getBTerms] {
    set pin "port [$bterm getName]"
    lappend pins $pin
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        lappend owners $pin
      }
    }
  }
  set via_index 0
  foreach shape [held_wire_shapes [$net getWire]] {
    if { [llength $shape] == 3 } {
      lassign $shape via x y
      incr via_index
      foreach box [held_via_boxes $via] {
        lassign $box layer x_min y_min x_max y_max
        lappend shapes [list $layer [expr { $x + $x_min }] [expr { $y + $y_min }] \
          [expr { $x + $x_max }] [expr { $y + $y_max }]]
        lappend owners "via $via_index"
      }
    } else {
      lassign $shape layer x_min y_min x_max y_max
      lappend shapes [list [$layer getName] $x_min $y_min $x_max $y_max]
      lappend owners ""
    }
  }

  # shapes of one pin or one via belong together
  set count [llength $shapes]
  for { set i 0 } { $i < $count } { incr i } {
    set parent($i) $i
  }
  set first_of [dict create]
  for { set i 0 } { $i < $count } { incr i } {
    set owner [lindex $owners $i]
    if { $owner eq "" } {
      continue
    }
    if { [dict exists $first_of $owner] } {
      held_union parent $i [dict get $first_of $owner]
    } else {
      dict set first_of $owner $i
    }
  }
  for { set i 0 } { $i < $count } { incr i } {
    lassign [lindex $shapes $i] layer a_x_min a_y_min a_x_max a_y_max
    for { set j [expr { $i + 1 }] } { $j < $count } { incr j } {
      lassign [lindex $shapes $j] other b_x_min b_y_min b_x_max b_y_max
      if { $layer eq $other && $a_x_min <= $b_x_max && $b_x_min <= $a_x_max
           && $a_y_min <= $b_y_max && $b_y_min <= $a_y_max } {
        held_union parent $i $j
      }
    }
  }

  set open {}
  set root ""
  foreach pin $pins {
    if { ![dict exists $first_of $pin] } {
      lappend open $pin
      continue
    }
    set pin_root [held_find parent [dict get $first_of $pin]]
    if { $root eq "" } {
      set root $pin_root
    } elseif { $pin_root != $root } {
      lappend open $pin
    }
  }
  return $open
}

# Copies a via of the scratch block that the loaded block lacks, box by box.
proc held_copy_via { block via } {
  set copy [$block findVia [$via getName]]
  if { $copy ne "NULL" } {
    return $copy
  }
  set tech [[$block getDb] getTech]
  set copy [odb::dbVia_create $block [$via getName]]
  foreach box [$via getBoxes] {
    odb::dbBox_create $copy [$tech findLayer [[$box getTechLayer] getName]] \
      [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
  puts "route_held: via [$via getName] copied from the scratch block"
  return $copy
}

# Writes a copy of the scratch block's wire of a net into the loaded block's net, entry by
# entry, so that the encoding is the router's own.
proc held_splice { source target } {
  set block [$target getBlock]
  set tech [[$block getDb] getTech]
  set decoder [odb::dbWireDecoder]
  set encoder [odb::dbWireEncoder]
  set wire [$source getWire]
  $decoder begin $wire
  $encoder begin [odb::dbWire_create $target]
  set junctions [dict create]
  set opcode [$decoder next]
  while { $opcode != $::odb::dbWireDecoder_END_DECODE } {
    set rule NULL
    if { $opcode in [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_JUNCTION \
                      $::odb::dbWireDecoder_SHORT $::odb::dbWireDecoder_VWIRE] } {
      set layer [$tech findLayer [[$decoder getLayer] getName]]
      set type [$decoder getWireType]
      set junction [expr { $opcode == $::odb::dbWireDecoder_PATH ? "" : [$decoder getJunctionValue] }]
      if { $junction ne "" } {
        set junction [dict get $junctions $junction]
      }
      if { [$decoder peek] == $::odb::dbWireDecoder_RULE } {
        $decoder next
        set source_rule [$decoder getRule]
        set rule_name [[$source_rule getNonDefaultRule] getName]
        set ndr [$block findNonDefaultRule $rule_name]
        if { $ndr eq "NULL" } {
          set ndr [$tech findNonDefaultRule $rule_name]
        }
        set rule [$ndr getLayerRule $layer]
      }
    }
    switch $opcode \
      $::odb::dbWireDecoder_PATH {
        if { $rule eq "NULL" } {
          $encoder newPath $layer $type
        } else {
          $encoder newPath $layer $type $rule
        }
      } \
      $::odb::dbWireDecoder_JUNCTION {
        if { $rule eq "NULL" } {
          $encoder newPath $junction $type
        } else {
          $encoder newPath $junction $type $rule
        }
      } \
      $::odb::dbWireDecoder_SHORT {
        if { $rule eq "NULL" } {
          $encoder newPathShort $junction $layer $type
        } else {
          $encoder newPathShort $junction $layer $type $rule
        }
      } \
      $::odb::dbWireDecoder_VWIRE {
        if { $rule eq "NULL" } {
          $encoder newPathVirtualWire $junction $layer $type
        } else {
          $encoder newPathVirtualWire $junction $layer $type $rule
        }
      } \
      $::odb::dbWireDecoder_POINT {
        dict set junctions [$decoder getJunctionId] [$encoder addPoint {*}[$decoder getPoint]]
      } \
      $::odb::dbWireDecoder_POINT_EXT {
        dict set junctions [$decoder getJunctionId] [$encoder addPoint {*}[$decoder getPoint_ext]]
      } \
      $::odb::dbWireDecoder_TECH_VIA {
        set via [$tech findVia [[$decoder getTechVia] getName]]
        dict set junctions [$decoder getJunctionId] [$encoder addTechVia $via]
      } \
      $::odb::dbWireDecoder_VIA {
        set via [held_copy_via $block [$decoder getVia]]
        dict set junctions [$decoder getJunctionId] [$encoder addVia $via]
      } \
      $::odb::dbWireDecoder_RECT {
        # getRect returns nothing in Tcl, so the offsets are read from the entry and its three operands
        set entry [$decoder getJunctionId]
        $encoder addRect {*}[lmap offset {0 1 2 3} { $wire getData [expr { $entry + $offset }] }]
      } \
      $::odb::dbWireDecoder_ITERM {
        set iterm [$decoder getITerm]
        set inst [$block findInst [[$iterm getInst] getName]]
        $encoder addITerm [$inst findITerm [[$iterm getMTerm] getName]]
      } \
      $::odb::dbWireDecoder_BTERM {
        $encoder addBTerm [$block findBTerm [[$decoder getBTerm] getName]]
      } \
      default {
        error "route_held: wire entry $opcode of [$source getName] is not copied"
      }
    set opcode [$decoder next]
  }
  $encoder end
}

# Windows of the nets to route: each net's pins and a margin, merged where they come within
# a micrometre of each other, so that no two scratch sessions route side by side.
proc held_windows { route margin } {
  set gap [[ord::get_db_block] getDbUnitsPerMicron]
  set windows {}
  foreach net $route {
    set box [$net getTermBBox]
    lappend windows [list [expr { [$box xMin] - $margin }] [expr { [$box yMin] - $margin }] \
      [expr { [$box xMax] + $margin }] [expr { [$box yMax] + $margin }] [list $net]]
  }
  set merged 1
  while { $merged } {
    set merged 0
    set count [llength $windows]
    for { set i 0 } { $i < $count && !$merged } { incr i } {
      lassign [lindex $windows $i] a_x_min a_y_min a_x_max a_y_max a_nets
      for { set j [expr { $i + 1 }] } { $j < $count } { incr j } {
        lassign [lindex $windows $j] b_x_min b_y_min b_x_max b_y_max b_nets
        if { $a_x_min <= $b_x_max + $gap && $b_x_min <= $a_x_max + $gap
             && $a_y_min <= $b_y_max + $gap && $b_y_min <= $a_y_max + $gap } {
          set union [list [expr { min($a_x_min, $b_x_min) }] [expr { min($a_y_min, $b_y_min) }] \
            [expr { max($a_x_max, $b_x_max) }] [expr { max($a_y_max, $b_y_max) }] [concat $a_nets $b_nets]]
          set windows [lreplace [lreplace $windows $j $j] $i $i $union]
          set merged 1
          break
        }
      }
    }
  }

  # die-clipped windows
  set die [[ord::get_db_block] getDieArea]
  return [lmap window $windows {
    lassign $window x_min y_min x_max y_max nets
    list [expr { max($x_min, [$die xMin]) }] [expr { max($y_min, [$die yMin]) }] \
      [expr { min($x_max, [$die xMax]) }] [expr { min($y_max, [$die yMax]) }] $nets
  }]
}

# Every net's wiring in FOLDER/after.def as in FOLDER/before.def, but for the nets that
# FOLDER/routed_nets.txt lists; fails with the message given.
proc held_compare { folder message { unrouted "" } } {
  set python [expr { [info exists ::env(PYTHON_EXE)] ? $::env(PYTHON_EXE) : "python3" }]
  set extra [expr { $unrouted eq "" ? {} : [list --unrouted $unrouted] }]
  if { [catch { exec $python $::held_folder/held_def.py $folder/before.def $folder/after.def \
                  --routed $folder/routed_nets.txt {*}$extra } result] } {
    puts $result
    error $message
  }
  puts $result
}

proc held_write_lines { file_name lines } {
  set channel [open $file_name w]
  puts $channel [join $lines \n]
  close $channel
}

# Runs a scratch session for each window, largest first, each with threads in proportion to
# its area and all of them together on at most NUM_CORES threads. On the parser, eight
# windows on one thread each took 316 s, 298 of them in the largest.
proc held_run_sessions { folder areas } {
  set openroad [expr { [info exists ::env(OPENROAD_EXE)] ? $::env(OPENROAD_EXE) : "openroad" }]
  set cores $::env(NUM_CORES)
  set total [tcl::mathop::+ {*}$areas]
  set waiting {}
  set index 0
  foreach area $areas {
    set threads [expr { max(1, min($cores, int(round($cores * $area / $total)))) }]
    lappend waiting [list $index $area $threads]
    incr index
  }
  set waiting [lsort -real -decreasing -index 1 $waiting]
  set running [dict create]
  set free $cores
  set failed {}
  while { [llength $waiting] > 0 || [dict size $running] > 0 } {
    while { [llength $waiting] > 0 && ([lindex $waiting 0 2] <= $free || [dict size $running] == 0) } {
      lassign [lindex $waiting 0] index area threads
      set waiting [lrange $waiting 1 end]
      set ::env(HELD_WINDOW) $folder/window_$index
      set ::env(HELD_THREADS) $threads
      set channel [open "|$openroad -no_init -no_splash -exit $folder/held_scratch.tcl 2>@1"]
      fconfigure $channel -blocking 0
      dict set running $index [list $channel [open $folder/window_$index/scratch.log w] $threads]
      incr free -$threads
    }
    after 500
    dict for {index session} $running {
      lassign $session channel log threads
      puts -nonewline $log [read $channel]
      if { [eof $channel] } {
        fconfigure $channel -blocking 1
        if { [catch { close $channel } message] } {
          lappend failed $index
          puts "route_held: scratch session of window_$index failed ($message)"
        }
        close $log
        dict unset running $index
        incr free $threads
      }
    }
  }
  foreach index $failed {
    puts [exec tail -n 20 $folder/window_$index/scratch.log]
  }
  if { [llength $failed] > 0 } {
    error "route_held: [llength $failed] scratch sessions failed"
  }
}

# Routes the nets that have no wire and returns their names. It stops on violations left by
# the router, on an open net, and on any held net whose wire changed.
proc route_held { } {
  set block [ord::get_db_block]
  set folder $::env(OBJECTS_DIR)/route_held
  file delete -force $folder
  file mkdir $folder
  set python [expr { [info exists ::env(PYTHON_EXE)] ? $::env(PYTHON_EXE) : "python3" }]
  set start [clock seconds]

  lassign [held_classify $block] route held
  set names [lmap net $route { $net getName }]
  puts "route_held: [llength $route] nets to route, [llength $held] held"
  if { [llength $route] == 0 } {
    return {}
  }
  held_write_lines $folder/routed_nets.txt $names
  # corner keep-outs of earlier rounds (route_release.tcl), as obstructions in every session
  held_write_lines $folder/keepouts.txt [lmap entry $::held_keepouts { lindex $entry 0 }]
  # The sessions read their script as they go, so they run copies that an edit cannot reach.
  file copy $::held_folder/held_scratch.tcl $::held_folder/route_held.tcl $folder
  log_cmd write_def $folder/before.def
  log_cmd write_db $folder/scratch.odb

  # a window for each group of nets, with the held nets that reach into it
  set micron [$block getDbUnitsPerMicron]
  set margin_um [expr { [info exists ::env(HELD_MARGIN_UM)] ? $::env(HELD_MARGIN_UM) : 5 }]
  set windows [held_windows $route [expr { int($margin_um * $micron) }]]
  set halo [expr { int($::held_halo_um * $micron) }]
  set count [llength $windows]
  for { set i 0 } { $i < $count } { incr i } {
    set reaching($i) {}
  }
  foreach net $held {
    set x_min 1e12
    set y_min 1e12
    set x_max -1e12
    set y_max -1e12
    foreach shape [held_wire_shapes [$net getWire]] {
      if { [llength $shape] == 3 } {
        lassign $shape via x y
        set box [$via getBBox]
        set shape [list {} [expr { $x + [$box xMin] }] [expr { $y + [$box yMin] }] \
          [expr { $x + [$box xMax] }] [expr { $y + [$box yMax] }]]
      }
      lassign $shape layer a_x_min a_y_min a_x_max a_y_max
      set x_min [expr { min($x_min, $a_x_min) }]
      set y_min [expr { min($y_min, $a_y_min) }]
      set x_max [expr { max($x_max, $a_x_max) }]
      set y_max [expr { max($y_max, $a_y_max) }]
    }
    for { set i 0 } { $i < $count } { incr i } {
      lassign [lindex $windows $i] b_x_min b_y_min b_x_max b_y_max
      if { $x_min <= $b_x_max + $halo && $b_x_min - $halo <= $x_max
           && $y_min <= $b_y_max + $halo && $b_y_min - $halo <= $y_max } {
        lappend reaching($i) [$net getName]
      }
    }
  }
  set areas {}
  for { set i 0 } { $i < $count } { incr i } {
    lassign [lindex $windows $i] x_min y_min x_max y_max nets
    file mkdir $folder/window_$i
    held_write_lines $folder/window_$i/window.txt [list "$x_min $y_min $x_max $y_max"]
    held_write_lines $folder/window_$i/nets.txt [lmap net $nets { $net getName }]
    held_write_lines $folder/window_$i/held.txt $reaching($i)
    lappend areas [expr { ($x_max - $x_min) * ($y_max - $y_min) / double($micron * $micron) }]
  }
  puts [format "route_held: %d windows, %.0f um2 in all, after %d s" $count [tcl::mathop::+ {*}$areas] \
    [expr { [clock seconds] - $start }]]

  held_run_sessions $folder $areas
  puts "route_held: scratch sessions done after [expr { [clock seconds] - $start }] s"

  # Nets that a violation names keep no wire and go again; the others' wires are copied.
  # With all of a window's nets sent round again, the parser's patch (one window of 116
  # nets) kept about 30 violations after each of four rounds.
  set violations 0
  set named [dict create]
  for { set i 0 } { $i < $count } { incr i } {
    set window $folder/window_$i
    set channel [open $window/violations.txt]
    set found [string trim [read $channel]]
    close $channel
    if { $found > 0 } {
      puts "route_held: $found violations in window_$i, in $window/drc.rpt"
      incr violations $found
      set channel [open $window/drc.rpt]
      while { [gets $channel line] >= 0 } {
        if { [regexp {^\s*srcs:(.*)$} $line -> sources] } {
          foreach source [split [string trim $sources]] {
            if { [regexp {^net:(.+)$} $source -> name] } {
              dict set named $name 1
            }
          }
        }
      }
      close $channel
    }
  }

  # routed wires into the loaded block
  set copied 0
  for { set i 0 } { $i < $count } { incr i } {
    set scratch_db [odb::dbDatabase_create]
    odb::read_db $scratch_db $folder/window_$i/routed.odb
    set scratch [[$scratch_db getChip] getBlock]
    foreach net [lindex $windows $i 4] {
      if { [dict exists $named [$net getName]] } {
        continue
      }
      set source [$scratch findNet [$net getName]]
      if { $source ne "NULL" && [$source getWire] ne "NULL" } {
        held_splice $source $net
        incr copied
      }
    }
    odb::dbDatabase_destroy $scratch_db
  }
  if { $violations > 0 } {
    log_cmd write_def $folder/after.def
    held_write_lines $folder/named_nets.txt [dict keys $named]
    held_compare $folder "route_held: held wiring changed ($folder/before.def against after.def)" \
      $folder/named_nets.txt
    error "route_held: $violations routing violations left; wires of $copied nets that no violation names copied"
  }
  puts "route_held: wires copied after [expr { [clock seconds] - $start }] s"

  # held wiring unchanged, and the routed nets' wiring as the scratch sessions routed it
  log_cmd write_def $folder/after.def
  held_compare $folder "route_held: held wiring changed ($folder/before.def against after.def)"
  for { set i 0 } { $i < $count } { incr i } {
    set window $folder/window_$i
    if { [catch { exec $python $::held_folder/held_def.py $window/routed.def $folder/after.def \
                    --only $window/nets.txt } result] } {
      puts $result
      error "route_held: routed wiring differs from the scratch session's in $window"
    }
  }
  puts "route_held: routed wiring as in the scratch sessions"

  set open 0
  foreach net $route {
    if { [$net getWire] eq "NULL" } {
      puts "route_held: [$net getName] has no wire"
      incr open
      continue
    }
    set pins [held_open_pins $net]
    if { [llength $pins] > 0 } {
      puts "route_held: [$net getName] does not reach [join $pins {, }]"
      incr open
    }
  }
  if { $open > 0 } {
    error "route_held: $open of the routed nets are open"
  }

  set antenna_nets 0
  foreach net $route {
    if { [check_antennas -net [$net getName]] > 0 } {
      puts "route_held: antenna violation on [$net getName]"
      incr antenna_nets
    }
  }
  puts "route_held: [llength $route] nets routed in [expr { [clock seconds] - $start }] s, no violation, none open, $antenna_nets with antenna violations, held wiring unchanged"
  return $names
}

# Corner spacing between the routed nets and the held wires
#
# In a scratch session the held wires are special, and the router checks its own wires
# against them for shorts and spacing but not for the kit's convex corner spacing (the
# lane's second B1 passed the router clean and then failed 15 corner spacings at sign-off,
# each between a routed and a held wire). A pair of rectangles, one of a routed net and one
# of another net's wire or via on the same layer, that lie diagonally apart by no more than
# the layer's corner spacing in both x and y is listed as {routed other layer x y}
# (microns), where both facing corners are convex corners of their nets' metal on that
# layer, followed by a keep-out square beyond the other's corner. Sign-off also counted
# pairs exactly 20 nm apart on M3, hence "no more than". On M2 it counted pairs 18 nm
# apart in y and 26 nm in x beside a lone via pad (below), and those are listed too.
# A margin of 26 nm both ways listed 19 pairs that sign-off did not count, and their
# keep-outs released more nets than they mended.
# Keep-outs {{layer x_min y_min x_max y_max} held_net} in dbu that the scratch sessions turn
# into obstructions, each on the diagonal beyond a held net's corner that a routed wire came
# too near
set ::held_keepouts {}
set ::held_corner_spacing_um {M2 0.02 M3 0.02 M4 0.04 M5 0.04 M6 0.04 M7 0.04}
set ::held_m2_track_nm 18
set ::held_m2_end_nm 26
set ::held_corner_bin 2000

proc held_net_rects { net } {
  set rects {}
  foreach shape [held_wire_shapes [$net getWire]] {
    if { [llength $shape] == 5 } {
      lassign $shape layer x0 y0 x1 y1
      lappend rects [list [$layer getName] $x0 $y0 $x1 $y1]
    } else {
      lassign $shape via x y
      foreach box [held_via_boxes $via] {
        lassign $box name x0 y0 x1 y1
        lappend rects [list $name [expr { $x + $x0 }] [expr { $y + $y0 }] [expr { $x + $x1 }] [expr { $y + $y1 }]]
      }
    }
  }
  return $rects
}

# Whether the corner (x, y) that faces the quadrant (sx, sy) is convex in the rectangles
# of one layer: the metal just outside it, along both edges and on the diagonal, is empty.
proc held_convex { rects layer x y sx sy } {
  foreach point [list [list [expr { 2 * $x + $sx }] [expr { 2 * $y - $sy }]] \
                   [list [expr { 2 * $x - $sx }] [expr { 2 * $y + $sy }]] \
                   [list [expr { 2 * $x + $sx }] [expr { 2 * $y + $sy }]]] {
    lassign $point px py
    foreach rect $rects {
      lassign $rect name x0 y0 x1 y1
      if { $name eq $layer && 2 * $x0 < $px && $px < 2 * $x1 && 2 * $y0 < $py && $py < 2 * $y1 } {
        return 0
      }
    }
  }
  return 1
}

# Whether a rectangle is all its net's metal there: no other rectangle of the same layer
# touches it.
proc held_alone { rects layer x0 y0 x1 y1 } {
  foreach rect $rects {
    lassign $rect name a b c d
    if { $name ne $layer || ($a == $x0 && $b == $y0 && $c == $x1 && $d == $y1) } {
      continue
    }
    if { $a <= $x1 && $x0 <= $c && $b <= $y1 && $y0 <= $d } {
      return 0
    }
  }
  return 1
}

proc held_corner_violations { routed_names } {
  set block [ord::get_db_block]
  set bin $::held_corner_bin
  set spacing [dict create]
  dict for {layer value} $::held_corner_spacing_um {
    dict set spacing $layer [ord::microns_to_dbu $value]
  }
  # the routed nets' rectangles by net, and by layer and bin
  set own [dict create]
  array set bins {}
  foreach name $routed_names {
    set net [$block findNet $name]
    if { $net eq "NULL" || [$net getWire] eq "NULL" } {
      continue
    }
    set rects [held_net_rects $net]
    dict set own $name $rects
    foreach rect $rects {
      lassign $rect layer x0 y0 x1 y1
      if { ![dict exists $spacing $layer] } {
        continue
      }
      set s [dict get $spacing $layer]
      for { set bx [expr { ($x0 - $s) / $bin }] } { $bx <= ($x1 + $s) / $bin } { incr bx } {
        for { set by [expr { ($y0 - $s) / $bin }] } { $by <= ($y1 + $s) / $bin } { incr by } {
          lappend bins($layer,$bx,$by) [list $name $x0 $y0 $x1 $y1]
        }
      }
    }
  }
  set found [dict create]
  foreach net [$block getNets] {
    if { [$net isSpecial] || [$net getWire] eq "NULL" } {
      continue
    }
    set other_name [$net getName]
    set other_rects [held_net_rects $net]
    foreach rect $other_rects {
      lassign $rect layer x0 y0 x1 y1
      if { ![dict exists $spacing $layer] } {
        continue
      }
      set s [dict get $spacing $layer]
      set candidates {}
      for { set bx [expr { $x0 / $bin }] } { $bx <= $x1 / $bin } { incr bx } {
        for { set by [expr { $y0 / $bin }] } { $by <= $y1 / $bin } { incr by } {
          if { [info exists bins($layer,$bx,$by)] } {
            lappend candidates {*}$bins($layer,$bx,$by)
          }
        }
      }
      foreach candidate [lsort -unique $candidates] {
        lassign $candidate name a0 b0 a1 b1
        if { $name eq $other_name } {
          continue
        }
        set dx [expr { max($a0 - $x1, $x0 - $a1) }]
        set dy [expr { max($b0 - $y1, $y0 - $b1) }]
        # On M2, whose wires run in x, sign-off also counts a pair on neighbouring tracks
        # (18 nm apart in y) whose ends are up to 26 nm apart in x, where one of them is a
        # via's pad with no other metal of its net on M2 (on the lane it counted the one
        # such pair and none of 16 where both pads end wires).
        set near [expr { $dx > 0 && $dy > 0 && $dx <= $s && $dy <= $s }]
        set ends [expr { $layer eq "M2" && $dx > 0 && $dy > 0 && $dy <= $::held_m2_track_nm && $dx <= $::held_m2_end_nm }]
        if { $ends && !$near } {
          set ends [expr { [held_alone [dict get $own $name] $layer $a0 $b0 $a1 $b1] ||
                           [held_alone $other_rects $layer $x0 $y0 $x1 $y1] }]
        }
        if { !$near && !$ends } {
          continue
        }
        # the routed rectangle's corner that faces the other, and the other's facing it
        set sx [expr { $a0 >= $x1 ? -1 : 1 }]
        set sy [expr { $b0 >= $y1 ? -1 : 1 }]
        set ax [expr { $sx < 0 ? $a0 : $a1 }]
        set ay [expr { $sy < 0 ? $b0 : $b1 }]
        set ox [expr { $sx < 0 ? $x1 : $x0 }]
        set oy [expr { $sy < 0 ? $y1 : $y0 }]
        if { [held_convex [dict get $own $name] $layer $ax $ay $sx $sy] &&
             [held_convex $other_rects $layer $ox $oy [expr { -$sx }] [expr { -$sy }]] } {
          # the keep-out: the square of the corner spacing beyond the other's corner
          set kx [expr { $ox - $sx * ($ends ? $::held_m2_end_nm : $s) }]
          set ky [expr { $oy - $sy * $s }]
          dict set found [list $name $other_name $layer [ord::dbu_to_microns $ox] [ord::dbu_to_microns $oy] \
            [list $layer [expr { min($ox, $kx) }] [expr { min($oy, $ky) }] [expr { max($ox, $kx) }] [expr { max($oy, $ky) }]]] 1
        }
      }
    }
  }
  return [dict keys $found]
}
