# Cell census of a placed partition: areas, Vt mix, scan flops and clock gates

proc master_area { master } {
  expr { [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]] }
}

# dict of counts and areas over the block
proc census { } {
  set block [ord::get_db_block]
  set result [dict create cells 0 logic_cells 0 taps 0 macros 0 flops 0 scan_flops 0 \
    gated_flops 0 clock_gates 0 lvt 0 rvt 0 slvt 0 cell_area 0.0 macro_area 0.0]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    set area [master_area $master]
    if { [$master isBlock] } {
      dict incr result macros
      dict set result macro_area [expr { [dict get $result macro_area] + $area }]
      continue
    }
    # fill and decap cells count as free area, taps as cells
    if { [string match FILLER* $name] || [string match DECAP* $name] } {
      continue
    }
    dict incr result cells
    dict set result cell_area [expr { [dict get $result cell_area] + $area }]
    if { [string match TAPCELL* $name] } {
      dict incr result taps
      continue
    }
    dict incr result logic_cells
    switch -glob $name {
      *_ASAP7_75t_SL { dict incr result slvt }
      *_ASAP7_75t_L { dict incr result lvt }
      *_ASAP7_75t_R { dict incr result rvt }
    }
    if { [string match ICG* $name] } {
      dict incr result clock_gates
    }
    if { [regexp {^(DFF|SDF)} $name] } {
      dict incr result flops
      if { [string match SDF* $name] } {
        dict incr result scan_flops
      }
      set clock [[$inst findITerm CLK] getNet]
      if { $clock != "NULL" } {
        foreach iterm [$clock getITerms] {
          if { [$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]] } {
            dict incr result gated_flops
            break
          }
        }
      }
    }
  }
  set core [$block getCoreArea]
  set core_area [expr { [ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]] }]
  dict set result core_area $core_area
  dict set result utilization \
    [expr { 100.0 * ([dict get $result cell_area] + [dict get $result macro_area]) / $core_area }]
  return $result
}

proc percent { part whole } {
  if { $whole == 0 } {
    return 0.0
  }
  expr { 100.0 * $part / $whole }
}
