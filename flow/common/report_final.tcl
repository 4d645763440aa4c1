# Routed timing of one mode at one corner, the clock tree's figures, and a picture
source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source $::env(GTPU_ROOT)/flow/common/census.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
set corner $::env(CORNERS)
set mode $::env(REPORT_MODE)
# as in sign-off, port budgets count from the registers' mean clock arrival
set ::clock_tree_built 1
read_sdc $::env(GTPU_ROOT)/constraints/$::env(DESIGN_NAME)_$mode.sdc
read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
set_propagated_clock [all_clocks]
set stem $::env(REPORTS_DIR)/6_final_${mode}_$corner
set summary [open $stem.txt w]

proc line { channel text } {
  puts $channel $text
  puts $text
}

# census
set figures [census]
foreach key {cells logic_cells flops clock_gates macros utilization} {
  line $summary [format "%-16s %s" $key [dict get $figures $key]]
}
set hold_buffers 0
set clock_buffers 0
set lockups 0
foreach inst [[ord::get_db_block] getInsts] {
  switch -glob [$inst getName] {
    hold* { incr hold_buffers }
    clkbuf* - clkload* { incr clock_buffers }
    scan_lockup* { incr lockups }
  }
}
line $summary [format "%-16s %s" hold_buffers $hold_buffers]
line $summary [format "%-16s %s" clock_buffers $clock_buffers]
line $summary [format "%-16s %s" lockup_latches $lockups]

# slack
line $summary [format "%-16s %.1f" setup_wns [worst_slack -max]]
line $summary [format "%-16s %.1f" setup_tns [total_negative_slack -max]]
line $summary [format "%-16s %.1f" hold_wns [worst_slack -min]]
line $summary [format "%-16s %.1f" hold_tns [total_negative_slack -min]]

# Rising clock arrival at every register and SRAM clock pin. Insertion counts from the clock
# pin, since the driving cell in front of it belongs to the level above; skew is the spread of
# the latest arrivals.
proc rising_arrival { pin } {
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
  if { $path eq "NULL" } {
    return ""
  }
  expr { [$path arrival] * 1e12 }
}
set clock_port [lindex [get_property [lindex [all_clocks] 0] sources] 0]
set pin_arrival [rising_arrival [lindex [get_pins -of_objects [get_nets [get_full_name $clock_port]]] 0]]
set sinks [all_registers -clock_pins]
set srams {}
foreach pattern $::env(CTS_SRAM_MASTERS) {
  foreach cell [get_cells -quiet -filter "ref_name =~ $pattern"] {
    lappend srams [get_full_name $cell]
    foreach pin [get_pins -of_objects $cell -filter "is_clock == 1"] {
      if { [lsearch -exact $sinks $pin] < 0 } {
        lappend sinks $pin
      }
    }
  }
}
set arrivals {}
set sram_arrivals {}
foreach pin $sinks {
  set arrival [rising_arrival $pin]
  if { $arrival eq "" } {
    continue
  }
  set arrival [expr { $arrival - $pin_arrival }]
  lappend arrivals $arrival
  if { [get_full_name [get_cells -of_objects $pin]] in $srams } {
    lappend sram_arrivals $arrival
  }
}
set arrivals [lsort -real $arrivals]
set mean [expr { [tcl::mathop::+ {*}$arrivals] / [llength $arrivals] }]
line $summary [format "%-16s %.1f" clock_pin_arrival $pin_arrival]
line $summary [format "%-16s %d" clock_sinks [llength $arrivals]]
line $summary [format "%-16s %.1f" insertion_max [lindex $arrivals end]]
line $summary [format "%-16s %.1f" insertion_min [lindex $arrivals 0]]
line $summary [format "%-16s %.1f" insertion_mean $mean]
line $summary [format "%-16s %.1f" skew [expr { [lindex $arrivals end] - [lindex $arrivals 0] }]]
if { [llength $sram_arrivals] > 0 } {
  set sram_arrivals [lsort -real $sram_arrivals]
  line $summary [format "%-16s %.1f %.1f" sram_arrival [lindex $sram_arrivals 0] [lindex $sram_arrivals end]]
}
close $summary

report_clock_latency > $stem.clock.rpt
report_clock_skew >> $stem.clock.rpt
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -fields {slew cap} -digits 1 > $stem.timing.rpt
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -digits 1 >> $stem.timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1 >> $stem.timing.rpt

# a small picture of the routed layout
if { [ord::openroad_gui_compiled] && [gui::enabled] } {
  set die [[ord::get_db_block] getDieArea]
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Nets/*" visible true
  gui::set_display_controls "Shape Types/*" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  save_image -area [list [ord::dbu_to_microns [$die xMin]] [ord::dbu_to_microns [$die yMin]] \
    [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]] -width 480 \
    $::env(REPORTS_DIR)/6_final.png
}
