# Scratch session of route_held: routes one window's nets on a copy of the block cut down to it

source $::env(SCRIPTS_DIR)/util.tcl
source [file join [file dirname [file normalize [info script]]] route_held.tcl]
set window $::env(HELD_WINDOW)
log_cmd read_db [file dirname $window]/scratch.odb
set_thread_count $::env(HELD_THREADS)
set block [ord::get_db_block]

proc read_lines { file_name } {
  set channel [open $file_name]
  set lines [split [string trim [read $channel]] \n]
  close $channel
  return $lines
}
lassign [lindex [read_lines $window/window.txt] 0] x_min y_min x_max y_max
set route [lmap name [read_lines $window/nets.txt] { $block findNet $name }]
set reaching [dict create]
foreach name [read_lines $window/held.txt] {
  dict set reaching $name 1
}

proc is_inside { box { halo 0 } } {
  global x_min y_min x_max y_max
  expr { [$box xMin] <= $x_max + $halo && $x_min - $halo <= [$box xMax]
         && [$box yMin] <= $y_max + $halo && $y_min - $halo <= [$box yMax] }
}

# Held and grid shapes are kept a little beyond the window, which becomes the die, so that
# the router keeps its spacing to those just outside it.
set halo [expr { int($::held_halo_um * [$block getDbUnitsPerMicron]) }]

# cells outside the window go
set removed 0
foreach inst [$block getInsts] {
  if { ![is_inside [$inst getBBox]] } {
    $inst setDoNotTouch 0
    odb::dbInst_destroy $inst
    incr removed
  }
}

# Held nets that reach into the window become special, with their shapes inside it as
# special wires. The other nets go, except those to route here.
set routed_here [dict create]
foreach net $route {
  dict set routed_here [$net getName] 1
  $net clearGuides
}
set special 0
set boxes 0
foreach net [$block getNets] {
  set name [$net getName]
  if { [$net isSpecial] || [dict exists $routed_here $name] } {
    continue
  }
  if { ![dict exists $reaching $name] } {
    $net setDoNotTouch 0
    odb::dbNet_destroy $net
    continue
  }
  set swire [odb::dbSWire_create $net ROUTED]
  foreach shape [held_wire_shapes [$net getWire]] {
    if { [llength $shape] == 3 } {
      lassign $shape via x y
      set box [$via getBBox]
      set outside [expr { $x + [$box xMin] > $x_max + $halo || $x + [$box xMax] < $x_min - $halo
                          || $y + [$box yMin] > $y_max + $halo || $y + [$box yMax] < $y_min - $halo }]
    } else {
      lassign $shape layer a_x_min a_y_min a_x_max a_y_max
      set outside [expr { $a_x_min > $x_max + $halo || $a_x_max < $x_min - $halo
                          || $a_y_min > $y_max + $halo || $a_y_max < $y_min - $halo }]
    }
    if { !$outside } {
      odb::dbSBox_create $swire {*}$shape NONE
      incr boxes
    }
  }
  odb::dbWire_destroy [$net getWire]
  $net clearGuides
  $net setSpecial
  incr special
}

# the grid's shapes outside the window go
foreach net [$block getNets] {
  if { [$net getSigType] in {POWER GROUND} } {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if { ![is_inside $box $halo] } {
          odb::dbSBox_destroy $box
        }
      }
    }
  }
}
puts "held_scratch: [llength $route] nets to route, $removed cells removed, [llength [$block getInsts]] kept, $special held nets special with $boxes boxes"

# The router writes pin access back for every pin, and stops on one read from the full
# block (a crash in dbITerm::setAccessPoint).
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    $iterm clearPrefAccessPoints
  }
}

# A macro that crosses the window's edge keeps its pins inside the die, and the router is
# kept out of what lies beyond the window by obstructions on every routing layer.
set die [list $x_min $y_min $x_max $y_max]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  lassign $die a b c d
  set die [list [expr { min($a, [$box xMin]) }] [expr { min($b, [$box yMin]) }] \
    [expr { max($c, [$box xMax]) }] [expr { max($d, [$box yMax]) }]]
}
lassign $die die_x_min die_y_min die_x_max die_y_max
set strips {}
foreach strip [list \
    [list $die_x_min $die_y_min $x_min $die_y_max] [list $x_max $die_y_min $die_x_max $die_y_max] \
    [list $x_min $die_y_min $x_max $y_min] [list $x_min $y_max $x_max $die_y_max]] {
  lassign $strip a b c d
  if { $c > $a && $d > $b } {
    lappend strips $strip
  }
}
foreach layer [[ord::get_db_tech] getLayers] {
  if { [$layer getType] eq "ROUTING" } {
    foreach strip $strips {
      odb::dbObstruction_create $block $layer {*}$strip
    }
  }
}
$block setDieArea [odb::new_Rect {*}$die]

# Special shapes that run on beyond the die (a supply strap or a long held top net across
# a window) crashed the global router (FastRouteCore::getEdgeCapacity, on the top's window
# over the central channel), so every special shape is clipped to the die.
set clipped 0
foreach net [$block getNets] {
  if { ![$net isSpecial] } {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set a [$box xMin]
      set b [$box yMin]
      set c [$box xMax]
      set d [$box yMax]
      if { $a >= $die_x_min && $b >= $die_y_min && $c <= $die_x_max && $d <= $die_y_max } {
        continue
      }
      incr clipped
      if { [$box isVia] || $c <= $die_x_min || $a >= $die_x_max || $d <= $die_y_min || $b >= $die_y_max } {
        odb::dbSBox_destroy $box
        continue
      }
      set layer [$box getTechLayer]
      set type [$box getWireShapeType]
      odb::dbSBox_destroy $box
      odb::dbSBox_create $swire $layer [expr { max($a, $die_x_min) }] [expr { max($b, $die_y_min) }] \
        [expr { min($c, $die_x_max) }] [expr { min($d, $die_y_max) }] $type
    }
  }
}
puts "held_scratch: $clipped special shapes clipped to the die"

# Corner keep-outs: the router checks its wires against held ones for shorts and spacing but
# not for corner spacing, so where a routed wire came too near a held corner in an earlier
# round, the square beyond that corner is an obstruction (route_release.tcl).
set keepouts 0
if { [file exists [file dirname $window]/keepouts.txt] } {
  foreach line [read_lines [file dirname $window]/keepouts.txt] {
    if { [string trim $line] eq "" } {
      continue
    }
    lassign $line layer_name a b c d
    if { $c >= $x_min - $halo && $a <= $x_max + $halo && $d >= $y_min - $halo && $b <= $y_max + $halo } {
      odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer_name] $a $b $c $d
      incr keepouts
    }
  }
}
puts "held_scratch: $keepouts corner keep-outs"
source_env_var_if_exists FASTROUTE_TCL
# The global router counts a track as taken wherever a held shape lies in its cell, and in
# the top's channels it saw no horizontal room at all (GRT-0116), so overflow is allowed and
# the detailed router's count of violations decides.
log_cmd global_route -allow_congestion -congestion_report_file $window/congestion.rpt

set route_args {}
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args OR_K -or_k 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args DISABLE_VIA_GEN -disable_via_gen 0
# A violation that still stands after a few passes is one that the held wires leave no room
# to mend, and from the fifth pass on the router spends minutes a pass on it.
lappend route_args -droute_end_iter [expr { [env_var_or_empty HELD_END_ITERATION] eq "" ? 8 : $::env(HELD_END_ITERATION) }]
log_cmd detailed_route -output_drc $window/drc.rpt -verbose 1 {*}$route_args

set channel [open $window/violations.txt w]
puts $channel [detailed_route_num_drvs]
close $channel
log_cmd write_db $window/routed.odb
log_cmd write_def $window/routed.def
