# Ingress registers in a band along the west edge

# The header ports load about a thousand registers straight from their input buffers. Left
# to the placer these spread over the west third of the block, so their two clock gates drove
# the widest and latest branches of the tree, and the stream's inputs needed two or three delay
# cells a bit for hold. In a band along the pins those branches come out level with the rest,
# and hold repair after the tree took a third fewer cells.
set block [ord::get_db_block]
set core [$block getCoreArea]
set band_fill 0.35

# registers that a header port drives, through buffers at most
set registers {}
set area 0.0
set nets {}
foreach bterm [$block getBTerms] {
  if { [string match hdr_* [$bterm getName]] } {
    lappend nets [$bterm getNet]
  }
}
while { [llength $nets] > 0 } {
  set nets [lassign $nets net]
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if { [regexp {^(BUF|INV)} [$master getName]] } {
      lappend nets [[$inst findITerm Y] getNet]
    } elseif { [string match SDF* [$master getName]] && [[$iterm getMTerm] getName] eq "D" } {
      lappend registers $inst
      set area [expr { $area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]] }]
    }
  }
}

# The band spans the core's height, deep enough for the registers to fill a third of it, so
# that their hold cells and the port buffers fit beside them.
set depth [expr { $area / ([ord::dbu_to_microns [$core dy]] * $band_fill) }]
set region [odb::dbRegion_create $block ingress]
$region setRegionType INCLUSIVE
odb::dbBox_create $region [$core xMin] [$core yMin] \
  [expr { [$core xMin] + [ord::microns_to_dbu $depth] }] [$core yMax]
set group [odb::dbGroup_create $region ingress]
foreach inst $registers {
  $group addInst $inst
}
utl::report [format "ingress: %d registers in a band %.1f um deep" [llength $registers] $depth]
