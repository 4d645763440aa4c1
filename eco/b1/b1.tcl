# Release 1.1 (B1) of a level on a copy of its B0 routed database: the parser's patch where
# B1_PATCH names one, the spare cells, and routing of the new and changed nets alone
source $::env(GTPU_ROOT)/eco/common/round.tcl
source $::env(GTPU_ROOT)/eco/b1/patch.tcl
source $::env(GTPU_ROOT)/eco/b1/spares.tcl
source $::env(GTPU_ROOT)/eco/b1/route_release.tcl
source $::env(GTPU_ROOT)/eco/b1/count.tcl
eco_load

set start [eco_instances]
set level $::env(DESIGN_NAME)
eco_figures B0

# the patch
# Every B0 cell stays where it is, resized or not, so only the patch's cells move in
# legalization (in the top's first ECO round three resized cells moved, which sign-off
# counted twice). Only the patch's own cells are sized or buffered: every B0 cell and every
# net that no new cell touches is dont_touch while the repair runs.
if { [env_var_exists_and_non_empty B1_PATCH] } {
  set pins_before [b1_net_pins]
  set patch [b1_patch $::env(B1_PATCH)]
  b1_write_list $::env(REPORTS_DIR)/b1_patch_removed.txt [lmap entry [dict get $patch removed] { join $entry " " }]
  b1_write_list $::env(REPORTS_DIR)/b1_patch_registers.txt \
    [lmap inst [dict get $patch registers] { $inst getName }]

  log_cmd remove_fillers
  set blockages [b1_block_wires]
  set locked [b1_lock_start $start]
  log_cmd detailed_placement
  set held [b1_hold_start $start [dict get $patch new]]
  estimate_parasitics -placement
  eco_figures "patch placed, its nets estimated"
  log_cmd repair_design -verbose
  log_cmd repair_timing -setup -setup_margin 10 -skip_buffer_removal -verbose
  log_cmd repair_timing -hold -hold_margin 5 -verbose
  eco_figures "patch repaired, its nets estimated"
  log_cmd detailed_placement
  b1_unblock $blockages
  set new_cells {}
  foreach name [dict keys [eco_instances]] {
    if { ![dict exists $start $name] } {
      lappend new_cells [[ord::get_db_block] findInst $name]
    }
  }
  b1_legalize_m2 $new_cells
  log_cmd check_placement
  b1_release $held
  b1_unlock $locked
  b1_write_list $::env(REPORTS_DIR)/b1_unrouted_nets.txt [b1_unroute_changed $pins_before]
}

# spare cells in free sites, every other cell locked
spares_insert $level $::env(REPORTS_DIR)/spares.txt

# the nets without wires, every other wire held but for neighbours that a new cell's pins
# cannot be reached without
lassign [route_with_release] routed released
b1_write_list $::env(REPORTS_DIR)/b1_routed_nets.txt $routed
b1_write_list $::env(REPORTS_DIR)/b1_released_nets.txt $released
log_cmd global_connect
log_cmd check_placement

b1_count $start $::env(REPORTS_DIR)/b1_changes.txt
eco_write
