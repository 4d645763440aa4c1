# Clock gates and SRAM clock pins before the tree

set block [ord::get_db_block]

# clock gates of the chosen size and Vt
if { [info exists ::env(CTS_GATE_CELL)] && $::env(CTS_GATE_CELL) ne "" } {
  set gate_master [[ord::get_db] findMaster $::env(CTS_GATE_CELL)]
  set swapped 0
  foreach inst [$block getInsts] {
    if { [string match ICG* [[$inst getMaster] getName]] && [$inst getMaster] ne $gate_master } {
      $inst swapMaster $gate_master
      incr swapped
    }
  }
  puts "cts: $swapped clock gates are $::env(CTS_GATE_CELL)"
}

# The tree builder gives macros a tree of their own, which clocked the SRAMs well ahead of the
# registers, so their clock pins are taken off the clock here and hung on the register tree
# once it is built (post_cts.tcl).
set ::gtpu_sram_clocks {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { ![$master isBlock] } {
    continue
  }
  set sram 0
  foreach pattern $::env(CTS_SRAM_MASTERS) {
    if { [string match $pattern [$master getName]] } {
      set sram 1
    }
  }
  if { !$sram } {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net == "NULL" } {
      continue
    }
    set pin [get_pins -quiet -of_objects [get_cells [$inst getName]] \
      -filter "lib_pin_name == [[$iterm getMTerm] getName] && is_clock == 1"]
    if { [llength $pin] == 1 } {
      lappend ::gtpu_sram_clocks [list [$inst getName] [[$iterm getMTerm] getName] [$net getName]]
      $iterm disconnect
    }
  }
}
puts "cts: [llength $::gtpu_sram_clocks] SRAM clock pins taken off the clock"
