# Timing ECO on the routed database
#
# Global route's estimate of the long wires at the top was short of the extracted one: the
# routed top read setup -99.1 ps at SS and 236 pins over the slew limit, against -18.0 ps
# and none estimated at global route. This stage repairs slew, capacitance, setup and hold
# on the extracted parasitics of the routed design, legalizes, routes again the nets whose
# pins were changed or moved (or, with ECO_REROUTE_ALL=1, every signal net), and writes
# the result as the routed database of the ECO variant, whose finishing stages (fill,
# extraction, reports, GDS) are the flow's own.
#
# Inputs: RESULTS_DIR/5_route.odb and .sdc, ECO_SPEF (the routed design's extraction).
# Output: ECO_RESULTS/5_route.odb and .sdc.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
set_propagated_clock [all_clocks]

foreach corner $::env(CORNERS) {
  log_cmd read_spef -corner $corner $::env(ECO_SPEF)
}

proc eco_figures { stage } {
  set slews [sta::max_slew_violation_count]
  set caps [sta::max_capacitance_violation_count]
  puts [format "eco %s: setup WNS %s, TNS %s, hold WNS %s (time unit of the Liberty), %d slew and %d capacitance violations" \
    $stage [worst_slack -max] [total_negative_slack -max] \
    [worst_slack -min] $slews $caps]
}

# the nets and their pins' places before the repair
set block [ord::get_db_block]
proc net_signature { net } {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins "[$inst getName]/[[$iterm getMTerm] getName]@[join [$inst getLocation] ,]/[$inst getOrient]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins "port:[$bterm getName]"
  }
  return [lsort $pins]
}
set before [dict create]
foreach net [$block getNets] {
  if { [$net isSpecial] } {
    continue
  }
  dict set before [$net getName] [net_signature $net]
}

eco_figures before

log_cmd remove_fillers
log_cmd global_route -start_incremental
repair_design_helper
repair_timing_helper -setup
repair_timing_helper -hold
eco_figures "after repair (new nets estimated)"
log_cmd detailed_placement
log_cmd check_placement

# new nets, and nets whose pins changed or moved, lose their wires
set rerouted 0
foreach net [$block getNets] {
  if { [$net isSpecial] } {
    continue
  }
  set name [$net getName]
  if { [dict exists $before $name] && [dict get $before $name] == [net_signature $net] } {
    continue
  }
  set wire [$net getWire]
  if { $wire != "NULL" } {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
puts "eco: $rerouted nets changed"
log_cmd global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

# Routing only the changed nets stopped in the first run of this stage with DRT-1231 (a
# flop's D pin without an access point, on a net the repair had not changed), so every
# signal net loses its wires and is routed again along the guides.
if { [env_var_equals ECO_REROUTE_ALL 1] } {
  set cleared 0
  foreach net [$block getNets] {
    if { [$net isSpecial] } {
      continue
    }
    set wire [$net getWire]
    if { $wire != "NULL" } {
      odb::dbWire_destroy $wire
      incr cleared
    }
  }
  puts "eco: wires of all $cleared routed signal nets removed"
}

set route_args [list -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -verbose 1]
append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
log_cmd detailed_route {*}$route_args

log_cmd filler_placement $::env(FILL_CELLS)
log_cmd global_connect
log_cmd check_placement

file mkdir $::env(ECO_RESULTS)
log_cmd write_db $::env(ECO_RESULTS)/5_route.odb
log_cmd write_sdc -no_timestamp $::env(ECO_RESULTS)/5_route.sdc
