# Constraints, macros and supplies of a placed partition, in the mode that GATE_SDC gives
source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
read_db $::env(RESULTS_DIR)/3_place.odb
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set block [ord::get_db_block]
set failures {}

proc fail { text } {
  global failures
  lappend failures $text
  puts "FAIL $text"
}

# constraints, with every query that matches nothing recorded
set ::unmatched {}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename ::$command ::gate_$command
  proc ::$command { args } [string map [list COMMAND $command] {
    set found [uplevel 1 [list ::gate_COMMAND {*}$args]]
    if { [llength $found] == 0 } {
      lappend ::unmatched "COMMAND $args"
    }
    return $found
  }]
}
read_sdc $::env(GATE_SDC)
foreach query $::unmatched {
  fail "constraint matches nothing: $query"
}
source $::env(LAYER_PARASITICS_FILE)
estimate_parasitics -placement

# timing setup: unconstrained endpoints, unclocked registers, missing delays, loops
# SI pins stay open until the chains are stitched, so they are counted and left out. With
# GATE_SETUP=0 (shift) the rest is counted too: OpenSTA passes no clock edge through a clock
# gate whose SE is held at 1, so every register behind a gate looks unclocked there, while
# sign-off times them.
sta::redirect_string_begin
check_setup -verbose
set setup_report [sta::redirect_string_end]
set open_si {}
foreach inst [$block getInsts] {
  if { [string match SDF* [[$inst getMaster] getName]] && [[$inst findITerm SI] getNet] == "NULL" } {
    dict set open_si "[string map {\\ {}} [$inst getName]]/SI" 1
  }
}
set open_scan_inputs 0
set not_judged 0
set heading ""
foreach line [split $setup_report "\n"] {
  if { [regexp {^Warning: (.*)$} $line -> heading] } {
    continue
  }
  set item [string trim $line]
  if { $item eq "" } {
    continue
  }
  if { [string match "*unconstrained endpoints*" $heading] && [dict exists $open_si $item] } {
    incr open_scan_inputs
    continue
  }
  if { $::env(GATE_SETUP) } {
    fail "$heading $item"
  } else {
    incr not_judged
  }
}
puts "$open_scan_inputs open scan inputs left out until the chains are stitched"
if { !$::env(GATE_SETUP) } {
  puts "$not_judged timing setup items reported and not judged in this mode"
}

# macros: fixed, inside the core, apart from each other, and legal for the cell rows
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend macros $inst
  }
}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if { [$inst getPlacementStatus] ni {FIRM LOCKED COVER} } {
    fail "macro $name is [$inst getPlacementStatus]"
  }
  if { [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
       || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax] } {
    fail "macro $name leaves the core"
  }
  if { [$inst getOrient] ni {R0 MX MY R180} } {
    fail "macro $name is [$inst getOrient], which its symmetry (X Y) does not give on these rows"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if { $other ne $inst && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
         && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax] } {
      fail "macro $name overlaps [$other getName]"
    }
  }
}
if { [catch { check_placement -verbose } message] } {
  fail "placement: $message"
}

# supplies: every supply pin on its net, and every net joined to the grid
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if { $type ni {POWER GROUND} } {
      continue
    }
    set net [$iterm getNet]
    if { $net == "NULL" || [$net getSigType] ne $type } {
      fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
    }
  }
}
foreach net {VDD VSS} {
  if { [catch { check_power_grid -net $net } connected] || $connected != 1 } {
    fail "grid $net has unconnected shapes or instances"
  }
}

if { [llength $failures] > 0 } {
  puts "placed gate: [llength $failures] failures"
  exit 1
}
puts "placed gate: passed"
