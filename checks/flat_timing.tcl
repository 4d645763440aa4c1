# Flat timing of gtpu_top with its partitions, one mode at one corner

set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set label "$mode $corner"

proc fail { message } {
  puts "FAIL flat $::label: $message"
  exit 1
}

# worst path of one side, optionally from the given pins: {slack_ps startpoint endpoint}
proc worst_path { side args } {
  set worst {}
  foreach path_end [find_timing_paths -path_delay $side {*}$args] {
    set slack [expr { [$path_end slack] * 1e12 }]
    if { ![llength $worst] || $slack < [lindex $worst 0] } {
      set worst [list $slack [get_full_name [get_property $path_end startpoint]] \
        [get_full_name [get_property $path_end endpoint]]]
    }
  }
  return $worst
}

# endpoints with negative slack on one side, optionally from the given pins
proc failing_endpoints { side args } {
  return [llength [find_timing_paths -path_delay $side -slack_max 0 -group_path_count 1000000 \
    -endpoint_path_count 1 {*}$args]]
}

# design
source [file join [file dirname [info script]] flat_design.tcl]
set remaining [read_flat_design $corner $::env(FLAT_NETLISTS) $::env(FLAT_TOP) $::env(FLAT_SPEFS)]
puts "INFO flat $label: $remaining drivers without parasitics"

# constraints
if { ![file exists $::env(FLAT_SDC)] } {
  fail "missing constraints $::env(FLAT_SDC)"
}
set clock_tree_built 1
if { [catch { read_sdc -echo $::env(FLAT_SDC) } message] } {
  fail "cannot read $::env(FLAT_SDC): $message"
}
set_propagated_clock [all_clocks]

# clock gates in shift
# OpenSTA passes a rising edge through an ASAP7 clock gate only on its unconditional arc, and
# holding SE at 1 by case analysis disables that arc, so no register behind a gate would get
# a clock. We release scan_en instead, which times the functional paths at the shift clock too.
# scan_en itself is held in shift, as sign-off holds it, so its own paths to the SE pins
# have no requirement there; the shift paths that it opens keep theirs. Capture times them.
if { $mode == "shift" } {
  unset_case_analysis [get_ports scan_en]
  set_false_path -from [get_ports scan_en]
}

# slack
set failed 0
foreach {check side} {setup max hold min} {
  set slack [sta::worst_slack_cmd $side]
  if { $slack > 1e20 || $slack < -1e20 } {
    fail "no constrained $check path"
  }
  set verdict [expr { $slack >= 0 ? "PASS" : "FAIL" }]
  puts [format "%s flat %s %s: worst slack %.1f ps" $verdict $check $label [expr { $slack * 1e12 }]]
  lassign [worst_path $side] -> startpoint endpoint
  puts "INFO flat $check $label: worst path from $startpoint to $endpoint"
  if { $verdict == "FAIL" } {
    set failed 1
    puts "INFO flat $check $label: [failing_endpoints $side] endpoints with negative slack"
    report_checks -path_delay $side -slack_max 0 -group_path_count 100 -endpoint_path_count 1 -format end -digits 1
    report_checks -path_delay $side -format full_clock_expanded -fields {slew capacitance fanout} -digits 1
  }
}

# scan enable
# Capture is the one mode in which scan_en switches, so its own paths must be timed there. A
# case analysis or an exception on it would leave capture timed as shift is.
if { $mode == "capture" } {
  foreach {check side} {setup max hold min} {
    set worst [worst_path $side -from [get_ports scan_en]]
    if { ![llength $worst] } {
      puts "FAIL flat scan_en $check $label: no constrained path from scan_en"
      set failed 1
      continue
    }
    lassign $worst slack startpoint endpoint
    set verdict [expr { $slack >= 0 ? "PASS" : "FAIL" }]
    set count [expr { $slack >= 0 ? 0 : [failing_endpoints $side -from [get_ports scan_en]] }]
    puts [format "%s flat scan_en %s %s: worst slack %.1f ps at %s, %d endpoints with negative slack" \
      $verdict $check $label $slack $endpoint $count]
    if { $verdict == "FAIL" } {
      set failed 1
    }
  }
}

# latest arrival of a propagated clock's edge at a pin, from that clock's source edge, in s
proc late_arrival { pin } {
  set arrival ""
  set paths [[lindex [$pin vertices] 0] path_iterator rise max]
  while { [$paths has_next] } {
    set path [$paths next]
    if { ![regexp {\S+ (\S+) ([v^]) \(clock prop} [$path tag] -> clock mark] } {
      continue
    }
    set edge [expr { $mark == "^" ? "rise" : "fall" }]
    set time [expr { [$path arrival] - [[sta::find_clock $clock] time $edge] }]
    if { $arrival == "" || $time > $arrival } {
      set arrival $time
    }
  }
  $paths finish
  return $arrival
}

# clock arrival at every register
# The late arrival of the active edge at each register's clock pin, measured from that
# clock's edge at its source, so that reg_clk registers count from the core_clk port too.
# SRAM clock pins count as registers, so a tree that clocks the macros early shows here.
set latest 0.0
set earliest 1.0
set latest_pin ""
set earliest_pin ""
set registers 0
set memories 0
set unclocked {}
foreach pin [all_registers -clock_pins] {
  set cell [[$pin instance] cell]
  if { [string match ICG* [$cell name]] } {
    continue
  }
  set arrival [late_arrival $pin]
  if { $arrival == "" } {
    lappend unclocked [get_full_name $pin]
    continue
  }
  incr registers
  if { [string match fake* [$cell name]] } {
    incr memories
  }
  if { $arrival > $latest } {
    set latest $arrival
    set latest_pin [get_full_name $pin]
  }
  if { $arrival < $earliest } {
    set earliest $arrival
    set earliest_pin [get_full_name $pin]
  }
}
if { [llength $unclocked] } {
  puts "FAIL flat clocks $label: no propagated clock reaches [llength $unclocked] register clock pins, [lindex $unclocked 0] among them"
  set failed 1
}
if { $registers == 0 } {
  fail "no clocked registers"
}
if { $::env(FLAT_CLOCK_TREE) == "0" } {
  exit $failed
}

set skew [expr { ($latest - $earliest) * 1e12 }]
set skew_limit $::env(FLAT_SKEW_MAX)
set verdict [expr { $skew <= $skew_limit ? "PASS" : "FAIL" }]
puts [format "%s flat skew %s: %.1f ps over %d register clock pins, %d of them SRAMs, %s to %s (limit at most %g ps)" \
  $verdict $label $skew $registers $memories $earliest_pin $latest_pin $skew_limit]
if { $verdict == "FAIL" } {
  set failed 1
}

# clock arrival at each partition's clock pin
# The pin is hierarchical here, so its arrival is that of the leaf pin that drives it: the
# partition's clock gate, which the top's flow stands 0.5 um from the pin. late_arrival is
# the same measure as at the registers above.
set pin_limit $::env(FLAT_PIN_LATENCY_MAX)
set partition_pins [get_pins -quiet {u_parser/core_clk u_lane*/core_clk}]
if { [llength $partition_pins] != 5 } {
  puts "FAIL flat partition clock pins $label: found [llength $partition_pins] of 5"
  set failed 1
}
foreach pin $partition_pins {
  set drivers {}
  foreach net_pin [get_pins -quiet -of_objects [get_nets -of_objects $pin]] {
    if { [$net_pin is_driver] && ![$net_pin is_hierarchical] } {
      lappend drivers $net_pin
    }
  }
  set name [get_full_name $pin]
  if { [llength $drivers] != 1 } {
    puts "FAIL flat partition clock pin $label: $name has [llength $drivers] drivers"
    set failed 1
    continue
  }
  set arrival [late_arrival [lindex $drivers 0]]
  if { $arrival == "" } {
    puts "FAIL flat partition clock pin $label: no clock reaches $name"
    set failed 1
    continue
  }
  set arrival [expr { $arrival * 1e12 }]
  set verdict [expr { $arrival <= $pin_limit ? "PASS" : "FAIL" }]
  puts [format "%s flat partition clock pin %s: %.1f ps at %s, driven by %s (limit at most %g ps)" \
    $verdict $label $arrival $name [get_full_name [lindex $drivers 0]] $pin_limit]
  if { $verdict == "FAIL" } {
    set failed 1
  }
}

set insertion [expr { $latest * 1e12 }]
set insertion_limit $::env(FLAT_LATENCY_MAX)
set verdict [expr { $insertion <= $insertion_limit ? "PASS" : "FAIL" }]
puts [format "%s flat insertion delay %s: %.1f ps at %s (limit at most %g ps)" \
  $verdict $label $insertion $latest_pin $insertion_limit]
if { $verdict == "FAIL" } {
  set failed 1
}
exit $failed
