# Clock tree helpers shared by the hooks around the tree builder

proc um { value } {
  ord::dbu_to_microns $value
}

proc centre { box } {
  list [um [expr { ([$box xMin] + [$box xMax]) / 2 }]] [um [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

proc distance { from to } {
  expr { abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1]) }
}

# input pins on a net
proc loads_of { net } {
  set loads {}
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      lappend loads $iterm
    }
  }
  return $loads
}

# Late arrival of a clock's rising edge at a pin, in ps, or "" where no clock reaches it.
# A reg_clk register's pin is reached by core_clk too, so a clock can be named.
proc rising_arrival { pin { clock "" } } {
  sta::worst_slack_cmd max
  set latest ""
  set paths [[lindex [$pin vertices] 0] path_iterator rise max]
  while { [$paths has_next] } {
    set path [$paths next]
    if { [regexp {\S+ (\S+) \^ \(clock prop} [$path tag] -> name] && ($clock eq "" || $name eq $clock) } {
      if { $latest eq "" || [$path arrival] > $latest } {
        set latest [$path arrival]
      }
    }
  }
  $paths finish
  if { $latest eq "" } {
    return ""
  }
  expr { $latest * 1e12 }
}

# a clock buffer of the given master at a location in um, driving a new net of its own name
proc clock_buffer { name master location input } {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set output [odb::dbNet_create $block $name]
  $output setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  $inst setLocation [ord::microns_to_dbu [lindex $location 0]] [ord::microns_to_dbu [lindex $location 1]]
  $inst setPlacementStatus PLACED
  return $output
}
