# Scan flops and clock gates on scan_en

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

proc reconnect { iterm net } {
  if { [$iterm getNet] != "NULL" } {
    $iterm disconnect
  }
  $iterm connect $net
}

proc tied_low { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] && [string match TIELO* [[[$iterm getInst] getMaster] getName]] } {
      return 1
    }
  }
  return 0
}

# Flops become their scan twins of the same drive and Vt under the same name. SI stays open
# until the chains are stitched.
set swapped 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if { ![regexp {^DFF([HL])QNx(\d)_ASAP7_75t_(\w+)$} $name -> edge drive vt] } {
    continue
  }
  set twin [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$vt]
  set instance_name [$inst getName]
  set connections {}
  foreach pin {CLK D QN} {
    lappend connections $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $twin $instance_name]
  foreach {pin net} $connections {
    if { $net != "NULL" } {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}

# The SE that synthesis tied low moves to scan_en, so that shift reaches every flop.
set gates 0
foreach inst [$block getInsts] {
  if { ![string match ICG* [[$inst getMaster] getName]] } {
    continue
  }
  set enable [$inst findITerm SE]
  set net [$enable getNet]
  if { $net == "NULL" || [tied_low $net] } {
    reconnect $enable $scan_enable
    incr gates
  }
}

# tie cells left without loads
foreach inst [$block getInsts] {
  if { ![string match TIELO* [[$inst getMaster] getName]] } {
    continue
  }
  set net [[$inst findITerm L] getNet]
  if { $net == "NULL" || [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0 } {
    odb::dbInst_destroy $inst
    if { $net != "NULL" } {
      odb::dbNet_destroy $net
    }
  }
}

set flops 0
set scan_flops 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if { [regexp {^(DFF|SDF)} $name] } {
    incr flops
    if { [string match SDF* $name] } {
      incr scan_flops
    }
  }
}
puts "scan: $swapped flops swapped, $scan_flops of $flops flops are scan flops, $gates clock gates on scan_en"
if { $scan_flops != $flops } {
  utl::error FLW 901 "[expr { $flops - $scan_flops }] flops have no scan twin"
}
