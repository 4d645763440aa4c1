# Hold slack at each partition pin of gtpu_top, flat or on the partitions' views, one mode at one corner

set mode $::env(BOUNDARY_MODE)
set corner $::env(BOUNDARY_CORNER)
set model $::env(BOUNDARY_MODEL)
set label "$model $mode $corner"

proc fail { message } {
  puts "FAIL boundary $::label: $message"
  exit 1
}

# design
# On views the partitions' Liberty goes in first, so that they link as cells.
if { $model == "views" } {
  foreach view $::env(BOUNDARY_VIEWS) {
    if { [catch { read_liberty $view } message] } {
      fail "cannot read $view: $message"
    }
  }
}
source [file join [file dirname [info script]] flat_design.tcl]
read_flat_design $corner $::env(BOUNDARY_NETLISTS) gtpu_top $::env(BOUNDARY_SPEFS)

# constraints
set clock_tree_built 1
if { [catch { read_sdc $::env(BOUNDARY_SDC) } message] } {
  fail "cannot read $::env(BOUNDARY_SDC): $message"
}
set_propagated_clock [all_clocks]
foreach chosen [array names ::clock_arrival::chosen] {
  puts "INFO boundary $label: port budgets of [lindex [split $chosen ,] 0] count from [lindex [split $chosen ,] 1]"
}

# The flat check releases scan_en in shift, since holding it disables the clock gates' arcs.
# Sign-off on views keeps the SDC as written, and BOUNDARY_SCAN_EN=free releases it there too.
set scan_en_free [expr { $model == "flat" }]
if { [info exists ::env(BOUNDARY_SCAN_EN)] } {
  set scan_en_free [expr { $::env(BOUNDARY_SCAN_EN) == "free" }]
}
if { $mode == "shift" && $scan_en_free } {
  unset_case_analysis [get_ports scan_en]
  puts "INFO boundary $label: scan_en released"
}

# leaf pin that carries a partition pin's timing
# On views that is the pin itself. Flat, it is the driver inside the partition for an
# output and the loads inside it for an input, since hierarchical pins have no slack.
proc boundary_leaves { pin direction } {
  if { ![get_property $pin is_hierarchical] } {
    return [list $pin]
  }
  set name [get_full_name $pin]
  set instance [file dirname $name]
  set leaves {}
  set net [sta::find_net $name]
  if { $net == "NULL" || $net == "" } {
    return {}
  }
  foreach leaf [get_pins -quiet -of_objects $net] {
    if { [get_property $leaf is_hierarchical] } {
      continue
    }
    if { ![string match $instance/* [get_full_name $leaf]] } {
      continue
    }
    if { ($direction == "output" && [$leaf is_driver]) || ($direction == "input" && [$leaf is_load]) } {
      lappend leaves $leaf
    }
  }
  return $leaves
}

# slack at every partition pin
set out [open $::env(BOUNDARY_OUT) w]
set worst {}
set unmatched 0
set instances {}
foreach cell [get_cells {u_parser u_lane0 u_lane1 u_lane2 u_lane3}] {
  lappend instances [get_full_name $cell]
}
foreach instance [lsort $instances] {
  foreach pin [get_pins $instance/*] {
    set direction [get_property $pin direction]
    set port [file tail [get_full_name $pin]]
    if { $port == "core_clk" } {
      continue
    }
    set leaves [boundary_leaves $pin $direction]
    if { ![llength $leaves] } {
      incr unmatched
      continue
    }
    set slack 1e30
    set leaf_worst [lindex $leaves 0]
    foreach leaf $leaves {
      set value [get_property $leaf slack_min]
      if { $value != "INF" && $value < $slack } {
        set slack $value
        set leaf_worst $leaf
      }
    }
    if { $slack >= 1e29 } {
      puts $out "$instance,$port,$direction,unconstrained"
      continue
    }
    puts $out [format "%s,%s,%s,%.1f" $instance $port $direction $slack]
    set key $direction
    if { ![dict exists $worst $key] || $slack < [lindex [dict get $worst $key] 0] } {
      dict set worst $key [list $slack $leaf_worst]
    }
  }
}
close $out
if { $unmatched } {
  puts "INFO boundary $label: $unmatched partition pins have no leaf pin"
}

# worst path each way
dict for {direction entry} $worst {
  lassign $entry slack leaf
  puts [format "INFO boundary %s: worst %s %.1f ps through %s" $label $direction $slack [get_full_name $leaf]]
  report_checks -path_delay min -through $leaf -format full_clock_expanded -fields {slew capacitance} -digits 1
}
