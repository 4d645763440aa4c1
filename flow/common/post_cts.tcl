# SRAM clock pins back on the tree, then timing repair

set block [ord::get_db_block]

proc um { value } {
  ord::dbu_to_microns $value
}

proc centre { box } {
  list [um [expr { ([$box xMin] + [$box xMax]) / 2 }]] [um [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

# Arrivals are searched only on demand, so a slack query comes first.
proc rising_arrival { pin } {
  worst_slack -max
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
  if { $path eq "NULL" } {
    return ""
  }
  expr { [$path arrival] * 1e12 }
}

# Each SRAM gets a clock buffer of its own beside its clock pins, fed from a net of the
# ungated tree. The net is chosen for the arrival it gives: CTS_SRAM_ADVANCE_PS ahead of the
# registers' mean, which gives the macros' inputs part of the hold they need and stays inside
# the skew budget. The buffer keeps the long wire off the tree's own nets.
if { [info exists ::gtpu_sram_clocks] && [llength $::gtpu_sram_clocks] > 0 } {
  set buffer_master [[ord::get_db] findMaster $::env(CTS_SRAM_BUFFER)]
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  set arrivals {}
  foreach pin [all_registers -clock_pins] {
    set arrival [rising_arrival $pin]
    if { $arrival ne "" } {
      lappend arrivals $arrival
    }
  }
  set target [expr { [tcl::mathop::+ {*}$arrivals] / [llength $arrivals] - $::env(CTS_SRAM_ADVANCE_PS) }]

  # the ungated tree, from the nets that fed the SRAMs before
  set sources {}
  foreach entry $::gtpu_sram_clocks {
    dict set sources [lindex $entry 2] 1
  }
  set candidates {}
  set nets [lmap net_name [dict keys $sources] { $block findNet $net_name }]
  for { set index 0 } { $index < [llength $nets] } { incr index } {
    set net [lindex $nets $index]
    foreach iterm [$net getITerms] {
      set load [$iterm getInst]
      if { [$iterm isInputSignal] && [regexp {^(BUF|INV|CKINV)} [[$load getMaster] getName]] } {
        set output [[$load findITerm Y] getNet]
        if { $output != "NULL" } {
          lappend nets $output
        }
      }
    }
    set driver [$net getFirstOutput]
    if { $driver != "NULL" } {
      set pin [get_pins -quiet "[[$driver getInst] getName]/[[$driver getMTerm] getName]"]
      if { [llength $pin] == 1 && ![string match INV* [[[$driver getInst] getMaster] getName]] } {
        lappend candidates [list $net [centre [[$driver getInst] getBBox]] [rising_arrival $pin]]
      }
    }
  }

  # The arrival through a candidate is guessed from its own arrival, the buffer and the wire.
  # Guesses miss by up to 50 ps, so each SRAM tries its best few candidates and keeps the one
  # whose timed arrival comes nearest the target.
  proc ranked { candidates point target } {
    set scored {}
    foreach candidate $candidates {
      lassign $candidate net where arrival
      set distance [expr { abs([lindex $where 0] - [lindex $point 0]) + abs([lindex $where 1] - [lindex $point 1]) }]
      set guess [expr { $arrival + $::env(CTS_SRAM_BUFFER_PS) + 0.2 * $distance }]
      lappend scored [list [expr { abs($guess - $target) + 0.1 * $distance }] $net]
    }
    lmap entry [lsort -real -index 0 $scored] { lindex $entry 1 }
  }

  set macros {}
  foreach entry $::gtpu_sram_clocks {
    dict lappend macros [lindex $entry 0] [lindex $entry 1]
  }
  set index 0
  set buffers {}
  dict for {inst_name pin_names} $macros {
    set inst [$block findInst $inst_name]
    set point [centre [[$inst findITerm [lindex $pin_names 0]] getBBox]]
    set buffer [odb::dbInst_create $block $buffer_master "sram_clock_buffer_$index"]
    set net [odb::dbNet_create $block "sram_clock_$index"]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    foreach pin_name $pin_names {
      [$inst findITerm $pin_name] connect $net
    }
    $buffer setLocation [ord::microns_to_dbu [lindex $point 0]] [ord::microns_to_dbu [lindex $point 1]]
    $buffer setPlacementStatus PLACED
    lappend buffers [list $inst_name $buffer $point [lindex $pin_names 0]]
    incr index
  }
  detailed_placement

  proc feed { buffer net } {
    set input [$buffer findITerm A]
    if { [$input getNet] != "NULL" } {
      $input disconnect
    }
    $input connect $net
  }
  set choices {}
  set actual {}
  set feeds {}
  foreach entry $buffers {
    lassign $entry inst_name buffer point pin_name
    dict set choices $inst_name [lrange [ranked $candidates $point $target] 0 $::env(CTS_SRAM_TRIALS)-1]
  }
  for { set trial 0 } { $trial < $::env(CTS_SRAM_TRIALS) } { incr trial } {
    foreach entry $buffers {
      lassign $entry inst_name buffer point pin_name
      set net [lindex [dict get $choices $inst_name] $trial]
      if { $net ne "" } {
        feed $buffer $net
      }
    }
    estimate_parasitics -placement
    foreach entry $buffers {
      lassign $entry inst_name buffer point pin_name
      set net [lindex [dict get $choices $inst_name] $trial]
      set arrival [rising_arrival [get_pins "$inst_name/$pin_name"]]
      if { $net ne "" && (![dict exists $actual $inst_name]
                          || abs($arrival - $target) < abs([dict get $actual $inst_name] - $target)) } {
        dict set actual $inst_name $arrival
        dict set feeds $inst_name $net
      }
    }
  }
  foreach entry $buffers {
    lassign $entry inst_name buffer point pin_name
    feed $buffer [dict get $feeds $inst_name]
  }
  estimate_parasitics -placement
  foreach entry $buffers {
    set inst_name [lindex $entry 0]
    puts [format "cts: %s from %s at %.1f ps (target %.1f ps)" $inst_name \
      [[dict get $feeds $inst_name] getName] [dict get $actual $inst_name] $target]
  }
}

# Port budgets count from the mean clock arrival at the registers, which exists only once the
# tree is built, so the constraints are read again before repair, at global level like
# read_sdc, since ORFS sources this hook inside a procedure.
set ::clock_tree_built 1
uplevel #0 [list source $::env(GTPU_SDC)]
estimate_parasitics -placement
repair_timing_helper
detailed_placement
global_connect
check_placement -verbose
