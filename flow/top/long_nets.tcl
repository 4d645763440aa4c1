# Long top-level wires split by buffers, after placement and again after global route

# The flow's own repair_design runs without a wire length limit, so a small buffer can be
# left driving a few hundred um of wire across a channel. This step runs as PRE_RESIZE_TCL
# on placement estimates and as POST_GLOBAL_ROUTE_TCL on the router's wires, where it
# also picks up the nets of the hold buffers that global route's repair added.
set max_length [expr {[env_var_exists_and_non_empty LONG_NET_MAX_UM] ? $::env(LONG_NET_MAX_UM) : 150}]
set slew_margin [expr {[env_var_exists_and_non_empty SLEW_MARGIN] ? $::env(SLEW_MARGIN) : 0}]
set cap_margin [expr {[env_var_exists_and_non_empty CAP_MARGIN] ? $::env(CAP_MARGIN) : 0}]
set routed [grt::have_routes]

set_dont_use $::env(DONT_USE_CELLS)
if {$routed} {
  log_cmd estimate_parasitics -global_routing
} else {
  log_cmd estimate_parasitics -placement
}

# A port under case analysis is a constant to the resizer, which then leaves its fan-out
# alone: the inverter behind test_mode drove 23 pins at 1,056 ps of slew at SS
# (top-route-3), which sign-off counts in every mode. The ports of LONG_NET_FREE_PORTS are
# freed for this repair only, which sizes and buffers for slew, capacitance and length and
# does not time paths.
set free_ports [get_ports -quiet $::env(LONG_NET_FREE_PORTS)]
if { [llength $free_ports] != [llength $::env(LONG_NET_FREE_PORTS)] } {
  utl::error FLW 961 "long nets: ports '$::env(LONG_NET_FREE_PORTS)' not all found"
}
unset_case_analysis $free_ports

# RSZ-0065 is expected here: the limit is below the resizer's delay-optimal length,
# since the slew limit and not delay sets the length on the top.
log_cmd repair_design -max_wire_length $max_length -slew_margin $slew_margin \
  -cap_margin $cap_margin -verbose
set_case_analysis 0 $free_ports

# new buffers legalized and their nets routed, as the flow does after its own repair
if {$routed} {
  set resistance_aware {}
  append_env_var resistance_aware ENABLE_RESISTANCE_AWARE -resistance_aware 0
  log_cmd global_route -start_incremental
  log_cmd detailed_placement
  log_cmd global_route -end_incremental {*}$resistance_aware \
    -congestion_report_file $::env(REPORTS_DIR)/congestion_long_nets.rpt
  log_cmd estimate_parasitics -global_routing
}
report_check_types -max_slew -max_capacitance
