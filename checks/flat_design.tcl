# Reads gtpu_top flat in OpenSTA: the kit's Liberty at one corner, each level's netlist and
# each level's parasitics at its instances. Callers define fail.

proc read_flat_design { corner netlists top spefs } {
  set library_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
  set libraries {}
  # the kit's releases that ORFS reads for each family
  foreach {family release} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123} {
    foreach vt {RVT LVT SLVT} {
      set found [glob -nocomplain $library_dir/asap7sc7p5t_${family}_${vt}_${corner}_nldm_${release}.lib*]
      if { [llength $found] != 1 } {
        fail "no $family $vt library at $corner under $library_dir"
      }
      lappend libraries {*}$found
    }
  }
  # The SRAM views are typical only and serve every corner.
  lappend libraries $library_dir/fakeram_256x64.lib $library_dir/fakeregfile_128x64.lib
  foreach library $libraries {
    if { [catch { read_liberty $library } message] } {
      fail "cannot read $library: $message"
    }
  }

  foreach netlist $netlists {
    if { ![file exists $netlist] } {
      fail "missing netlist $netlist"
    }
    read_verilog $netlist
  }
  if { [catch { link_design $top } message] } {
    fail "cannot link $top: $message"
  }

  # Taps and fillers have no Liberty and stay black boxes. Any other black box is a cell or
  # a partition whose model is missing, so the design is not whole.
  set missing {}
  foreach cell [get_cells -hierarchical *] {
    if { [get_property $cell is_hierarchical] } {
      continue
    }
    set library_cell [get_property $cell liberty_cell]
    if { $library_cell != "" && $library_cell != "NULL" } {
      continue
    }
    set master [get_property $cell ref_name]
    if { ![regexp {^(TAPCELL|FILLER|DECAP)} $master] } {
      lappend missing $master
    }
  }
  if { [llength $missing] } {
    fail "[llength $missing] instances have no model, among them [lrange [lsort -unique $missing] 0 4]"
  }

  # Each file must annotate some drivers, which shows that its path and netlist match.
  set remaining [unannotated_drivers]
  foreach {path spef} $spefs {
    if { ![file exists $spef] } {
      fail "missing parasitics $spef"
    }
    if { $path == "." } {
      set status [catch { read_spef $spef } message]
    } else {
      set status [catch { read_spef -path $path $spef } message]
    }
    if { $status } {
      fail "cannot read $spef at $path: $message"
    }
    set count [unannotated_drivers]
    if { $count >= $remaining } {
      fail "$spef annotates nothing at $path"
    }
    set remaining $count
  }
  return $remaining
}

proc unannotated_drivers { } {
  sta::redirect_string_begin
  report_parasitic_annotation
  set text [sta::redirect_string_end]
  if { ![regexp {Found (\d+) unannotated drivers} $text -> count] } {
    fail "cannot read the parasitic annotation report"
  }
  return $count
}
