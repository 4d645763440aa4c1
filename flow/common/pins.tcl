# Pin helpers shared by the partitions' pin scripts

# port bit names that match any of the patterns
proc ports_matching { patterns } {
  set found {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if { [[$bterm getNet] getSigType] in {POWER GROUND} } {
      continue
    }
    foreach pattern $patterns {
      if { [string match $pattern $name] } {
        lappend found $name
        break
      }
    }
  }
  return $found
}

# die edges in microns
proc die_box { } {
  set die [[ord::get_db_block] getDieArea]
  list [ord::dbu_to_microns [$die xMin]] [ord::dbu_to_microns [$die yMin]] \
    [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]
}
