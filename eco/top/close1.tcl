# gtpu_top, closure round at 0.96 GHz on the routed base, after the capture step
# (eco/top/capture.tcl): the shared round on the base flow's constraints (make top-close1).
# The routed base missed setup by paths that global route had timed within a few ps; this
# round repairs them on the routed database with the base's pins and outline kept, as an
# ECO round does. It counts its changes against the base list that the capture step wrote.

# A lockup latch stands at the last flop of the branch that its chain leaves and is clocked
# by that branch's leaf. Where the next flop lies across the die, the link from the latch
# has half a cycle for the whole wire: chain 10's end link (scan_lockup_10_end to the
# register file's axil_rdata[30], 521 um through four wire buffers) missed setup by 27 ps at
# SS on the routed base, and by 48 ps at 1.0 GHz, where the repair finds no move. Such a
# latch takes the net that the first buffer below its branch's clock gate drives, which
# comes about 75 ps earlier and is still behind the same gate, so the branch that the chain
# leaves, arriving later, keeps hold at the latch. Only latches whose link misses setup are
# changed. Two other ways were tried on this base: the gate's own output net, 110 ps
# earlier, put the latch 20 ps before the earliest register and flat skew rose from 76.2 to
# 119.8 ps at SS; and the latch beside its flop, with the buffers on its D side, left 21
# shorts where the router took the rerouted net over lane 1 on M6.
proc eco_lockup_load { latch } {
  set net [[$latch findITerm Q] getNet]
  while { 1 } {
    set loads {}
    foreach iterm [$net getITerms] {
      if { [$iterm isInputSignal] } {
        lappend loads $iterm
      }
    }
    if { [llength $loads] != 1 } {
      error "eco: [$latch getName] reaches [llength $loads] pins from [$net getName]"
    }
    set load [lindex $loads 0]
    set inst [$load getInst]
    if { ![string match BUF* [[$inst getMaster] getName]] } {
      return $load
    }
    set net [[$inst findITerm Y] getNet]
  }
}

# the net that the first buffer below a clock gate drives, above this clock net
proc eco_gate_root { net } {
  while { 1 } {
    set driver ""
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      }
    }
    if { $driver eq "" } {
      error "eco: clock net [$net getName] has no driving cell"
    }
    set master [[$driver getMaster] getName]
    if { ![string match BUF* $master] } {
      error "eco: clock net [$net getName] is driven by $master"
    }
    set above [[$driver findITerm A] getNet]
    foreach iterm [$above getITerms] {
      if { [$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]] } {
        return $net
      }
    }
    set net $above
  }
}

proc eco_own_edits { } {
  foreach latch [[ord::get_db_block] getInsts] {
    if { ![string match scan_lockup_* [$latch getName]] } {
      continue
    }
    set load [eco_lockup_load $latch]
    set pin [get_pins "[[$load getInst] getName]/[[$load getMTerm] getName]"]
    set slack [expr { min([get_property $pin slack_max_rise], [get_property $pin slack_max_fall]) }]
    if { $slack >= 0 } {
      continue
    }
    set clock [$latch findITerm CLK]
    set leaf [$clock getNet]
    set root [eco_gate_root $leaf]
    if { $root == $leaf } {
      error "eco: [$latch getName] misses setup by [format %.1f $slack] ps on its gate's root net already"
    }
    $clock disconnect
    $clock connect $root
    puts [format "eco: %s (%.1f ps) from %s to %s" [$latch getName] $slack [$leaf getName] [$root getName]]
  }
}

source $::env(GTPU_ROOT)/eco/common/round2.tcl
