# gtpu_top, timing ECO round 2: the shared round, with one edit of this level's own

# The register file's flop axil_rdata[13] takes the scan chain from lockup latch
# scan_lockup_10_end across the die, and its scan input missed setup by 2.0 ps at SS in
# func mode (run mend-1), where every buffer on the wire is already the largest SLVT one.
# Its SLVT twin has about 6 ps less setup time on the same footprint, so it needs no new
# wire. The round stops if the flop is not there as the LVT cell, since then the netlist is
# not the one this edit was made for.
proc eco_own_edits { } {
  set block [ord::get_db_block]
  set name {u_registers.axil_rdata\[13\]$_SDFFCE_PP0P_}
  set inst [$block findInst $name]
  if { $inst eq "NULL" } {
    set inst [$block findInst [string map {\\ {}} $name]]
  }
  if { $inst eq "NULL" || [[$inst getMaster] getName] ne "SDFHx1_ASAP7_75t_L" } {
    error "eco: $name is not an SDFHx1_ASAP7_75t_L in this database"
  }
  set twin [[ord::get_db] findMaster SDFHx1_ASAP7_75t_SL]
  $inst swapMaster $twin
  puts "eco: $name swapped to SDFHx1_ASAP7_75t_SL"
}

source $::env(GTPU_ROOT)/eco/common/round2.tcl
