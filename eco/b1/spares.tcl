# Spare cells of release 1.1, inserted in a routed database

# cluster mix, by the kind that ends each instance name
# The gates are RVT, as nearly all of each level's gates are, and the flop is LVT, as every
# flop of the levels is (SDFHx1_ASAP7_75t_L), so that a spare times like the cells it will
# join. The tie cell is the flow's own (TIELOx1_ASAP7_75t_L) and stands in the middle of its
# cluster. No spare is SLVT, which leaves the SLVT share as B0 has it.
set ::spares_mix {
  inverter_1 INVx1_ASAP7_75t_R
  inverter_2 INVx1_ASAP7_75t_R
  nand2_1 NAND2x1_ASAP7_75t_R
  nand2_2 NAND2x1_ASAP7_75t_R
  nor2_1 NOR2x1_ASAP7_75t_R
  tie TIELOx1_ASAP7_75t_L
  nor2_2 NOR2x1_ASAP7_75t_R
  aoi21 AOI21x1_ASAP7_75t_R
  oai21 OAI21x1_ASAP7_75t_R
  buffer BUFx2_ASAP7_75t_R
  flop DFFHQNx1_ASAP7_75t_L
}

# share of the level's standard cells, fill, decap and taps aside
set ::spares_share 0.01

# bins of the logic map, ten rows high
set ::spares_bin_um 2.7
# A bin holds logic when cells cover this share of the rows around it.
set ::spares_logic_share 0.25
# distance kept from the top's clock trunk, spine and mid channel crossing
set ::spares_keepout_um 5.0
# how far a cluster reaches from its grid point once legalised
set ::spares_reach_um 4.0
# Clusters that take another bin of their grid cell, at least this far from the first. At
# the top, the tie nets of x2y3 and x2y4, east of the parser, could be routed only by
# releasing held neighbours, whose corners six rounds did not mend (run b1-attempt-2).
set ::spares_move {gtpu_top {x2y3 x2y4}}
set ::spares_move_um 5.0

proc spares_is_fill { inst } {
  expr { [[$inst getMaster] getType] eq "CORE_SPACER" }
}

# name -> {master x y orientation} of every instance but fill and decap
proc spares_instances { block } {
  set table [dict create]
  foreach inst [$block getInsts] {
    if { [spares_is_fill $inst] } {
      continue
    }
    dict set table [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $table
}

# Every instance of BEFORE must stand in BLOCK with its master, location and orientation.
proc spares_compare { before block } {
  set current [spares_instances $block]
  set changed {}
  dict for {name entry} $before {
    if { ![dict exists $current $name] } {
      lappend changed "$name removed"
    } elseif { [dict get $current $name] ne $entry } {
      lappend changed "$name is [dict get $current $name], was $entry"
    }
  }
  foreach line [lrange $changed 0 9] {
    puts "spares: $line"
  }
  if { [llength $changed] > 0 } {
    error "spares: [llength $changed] of [dict size $before] instances changed"
  }
  puts "spares: [dict size $before] instances keep their master, location and orientation"
}

proc spares_grow { box margin } {
  list [expr { [lindex $box 0] - $margin }] [expr { [lindex $box 1] - $margin }] \
    [expr { [lindex $box 2] + $margin }] [expr { [lindex $box 3] + $margin }]
}

proc spares_box { rect } {
  list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]
}

proc spares_overlap { a b } {
  expr { [lindex $a 0] < [lindex $b 2] && [lindex $b 0] < [lindex $a 2] &&
    [lindex $a 1] < [lindex $b 3] && [lindex $b 1] < [lindex $a 3] }
}

# each segment and via of a net's wire, grown by a margin
proc spares_wire_boxes { net margin } {
  set boxes {}
  set wire [$net getWire]
  if { $wire eq "NULL" } {
    return $boxes
  }
  set paths [odb::dbWirePathItr]
  $paths begin $wire
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  while { [$paths getNextPath $path] } {
    while { [$paths getNextShape $path_shape] } {
      set shape [$path_shape cget -shape]
      lappend boxes [spares_grow [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] $margin]
    }
  }
  return $boxes
}

# Areas that no spare may touch, in dbu: placement blockages at every level, and at the top
# the clock trunk and spine with their wires, and the crossing of the central and mid
# channels. Tie nets routed there could move the trunk's wires.
proc spares_keepouts { block level } {
  set boxes {}
  foreach blockage [$block getBlockages] {
    lappend boxes [spares_box [$blockage getBBox]]
  }
  if { $level ne "gtpu_top" } {
    return $boxes
  }
  set margin [ord::microns_to_dbu $::spares_keepout_um]

  # trunk and spine buffers, by the names that the top's tree step gives them
  set found [dict create]
  foreach inst [$block getInsts] {
    if { ![regexp {^clock_(root|hub|west|east|spine)(_(west|east))?(_\d+)?$} [$inst getName] -> part] } {
      continue
    }
    dict incr found $part
    lappend boxes [spares_grow [spares_box [$inst getBBox]] $margin]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net ne "NULL" && ![$net isSpecial] } {
        lappend boxes {*}[spares_wire_boxes $net $margin]
      }
    }
  }
  foreach part {root hub west east spine} {
    if { ![dict exists $found $part] } {
      error "spares: no clock_$part buffer in $level"
    }
  }
  puts "spares: clock trunk and spine of $level: [join [lmap {part count} $found { list $part $count }] {, }] buffers"

  # mid channel crossing, between the four lanes
  set lanes {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getName] eq "gtpu_lane" } {
      lappend lanes [spares_box [$inst getBBox]]
    }
  }
  if { [llength $lanes] != 4 } {
    error "spares: $level has [llength $lanes] lanes, not four"
  }
  set by_x [lsort -integer -index 0 $lanes]
  set by_y [lsort -integer -index 1 $lanes]
  set crossing [list \
    [tcl::mathfunc::max [lindex $by_x 0 2] [lindex $by_x 1 2]] \
    [tcl::mathfunc::max [lindex $by_y 0 3] [lindex $by_y 1 3]] \
    [tcl::mathfunc::min [lindex $by_x 2 0] [lindex $by_x 3 0]] \
    [tcl::mathfunc::min [lindex $by_y 2 1] [lindex $by_y 3 1]]]
  puts [format "spares: mid channel crossing %.2f %.2f to %.2f %.2f um" {*}[lmap value $crossing { ord::dbu_to_microns $value }]]
  lappend boxes [spares_grow $crossing $margin]
  return $boxes
}

# Grid points for TARGET clusters. Bins of the core where logic sits, with room for a
# cluster and clear of the keep-outs, are valid. The grid spans the valid bins, and its
# column and row counts are chosen so that the number of clusters it gets comes nearest the
# target. A grid cell's cluster goes to its valid bin nearest the cell's centre, which at a
# partition is mostly the centre itself.
proc spares_grid { block level keepouts target cluster_area } {
  set bin [ord::microns_to_dbu $::spares_bin_um]
  set core [$block getCoreArea]
  set core_x [$core xMin]
  set core_y [$core yMin]
  set columns [expr { int(ceil(double([$core dx]) / $bin)) }]
  set rows [expr { int(ceil(double([$core dy]) / $bin)) }]

  # row area of each bin
  set row_area [dict create]
  foreach row [$block getRows] {
    lassign [spares_box [$row getBBox]] x0 y0 x1 y1
    for { set j [expr { ($y0 - $core_y) / $bin }] } { $j <= ($y1 - 1 - $core_y) / $bin } { incr j } {
      for { set i [expr { ($x0 - $core_x) / $bin }] } { $i <= ($x1 - 1 - $core_x) / $bin } { incr i } {
        set width [expr { min($x1, $core_x + ($i + 1) * $bin) - max($x0, $core_x + $i * $bin) }]
        set height [expr { min($y1, $core_y + ($j + 1) * $bin) - max($y0, $core_y + $j * $bin) }]
        dict incr row_area "$i $j" [expr { $width * $height }]
      }
    }
  }

  # cell area of each bin, taps apart from logic
  set logic_area [dict create]
  set used_area [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if { [$master isBlock] || [spares_is_fill $inst] } {
      continue
    }
    lassign [spares_box [$inst getBBox]] x0 y0 x1 y1
    set key "[expr { (($x0 + $x1) / 2 - $core_x) / $bin }] [expr { (($y0 + $y1) / 2 - $core_y) / $bin }]"
    set area [expr { [$master getWidth] * [$master getHeight] }]
    dict incr used_area $key $area
    if { [$master getType] ne "CORE_WELLTAP" } {
      dict incr logic_area $key $area
    }
  }

  # valid bins
  set reach [ord::microns_to_dbu $::spares_reach_um]
  set valid {}
  for { set j 0 } { $j < $rows } { incr j } {
    for { set i 0 } { $i < $columns } { incr i } {
      set rows_here [expr { [dict exists $row_area "$i $j"] ? [dict get $row_area "$i $j"] : 0 }]
      if { $rows_here < 0.95 * $bin * $bin } {
        continue
      }
      set used [expr { [dict exists $used_area "$i $j"] ? [dict get $used_area "$i $j"] : 0 }]
      if { $rows_here - $used < 2 * $cluster_area } {
        continue
      }
      set around_rows 0
      set around_logic 0
      foreach dj {-1 0 1} {
        foreach di {-1 0 1} {
          set key "[expr { $i + $di }] [expr { $j + $dj }]"
          if { [dict exists $row_area $key] } {
            incr around_rows [dict get $row_area $key]
          }
          if { [dict exists $logic_area $key] } {
            incr around_logic [dict get $logic_area $key]
          }
        }
      }
      if { $around_logic < $::spares_logic_share * $around_rows } {
        continue
      }
      set box [list [expr { $core_x + $i * $bin }] [expr { $core_y + $j * $bin }] \
        [expr { $core_x + ($i + 1) * $bin }] [expr { $core_y + ($j + 1) * $bin }]]
      set clear 1
      foreach keepout $keepouts {
        if { [spares_overlap [spares_grow $box $reach] $keepout] } {
          set clear 0
          break
        }
      }
      if { $clear } {
        lappend valid [list [expr { $core_x + $i * $bin + $bin / 2 }] [expr { $core_y + $j * $bin + $bin / 2 }]]
      }
    }
  }
  if { [llength $valid] == 0 } {
    error "spares: no free place where logic sits"
  }

  # grid over the valid bins, pitches within 3:2 of each other
  set xs [lmap point $valid { lindex $point 0 }]
  set ys [lmap point $valid { lindex $point 1 }]
  set grid [list [expr { [tcl::mathfunc::min {*}$xs] - $bin / 2 }] [expr { [tcl::mathfunc::min {*}$ys] - $bin / 2 }]]
  set width [expr { double([tcl::mathfunc::max {*}$xs] + $bin / 2 - [lindex $grid 0]) }]
  set height [expr { double([tcl::mathfunc::max {*}$ys] + $bin / 2 - [lindex $grid 1]) }]
  set best {}
  for { set across 1 } { $across <= 4 * $target } { incr across } {
    for { set down 1 } { $across * $down <= 10 * $target } { incr down } {
      set ratio [expr { ($width / $across) / ($height / $down) }]
      if { $ratio < 2.0 / 3.0 || $ratio > 1.5 } {
        continue
      }
      set points [spares_points $valid {*}$grid [expr { $width / $across }] [expr { $height / $down }] $across $down]
      set score [list [expr { abs([llength $points] - $target) }] [expr { abs(log($ratio)) }]]
      if { $best eq "" || [lindex $score 0] < [lindex $best 0 0] ||
           ([lindex $score 0] == [lindex $best 0 0] && [lindex $score 1] < [lindex $best 0 1]) } {
        set best [list $score $across $down $points]
      }
    }
  }
  lassign $best score across down points
  puts [format "spares: grid of %d x %d cells, %.2f x %.2f um from %.2f %.2f um, %d of them over logic" \
    $across $down [ord::dbu_to_microns [expr { round($width / $across) }]] [ord::dbu_to_microns [expr { round($height / $down) }]] \
    {*}[lmap value $grid { ord::dbu_to_microns $value }] [llength $points]]

  # clusters moved off their first bin
  set pitch_x [expr { $width / $across }]
  set pitch_y [expr { $height / $down }]
  set away [ord::microns_to_dbu $::spares_move_um]
  foreach label [expr { [dict exists $::spares_move $level] ? [dict get $::spares_move $level] : {} }] {
    set index [lsearch -exact -index 0 $points $label]
    if { $index < 0 || ![regexp {^x(\d+)y(\d+)$} $label -> i j] } {
      error "spares: no cluster $label to move in $level"
    }
    lassign [lindex $points $index] - first_x first_y
    set centre_x [expr { [lindex $grid 0] + ($i + 0.5) * $pitch_x }]
    set centre_y [expr { [lindex $grid 1] + ($j + 0.5) * $pitch_y }]
    set others [lreplace $points $index $index]
    set choice {}
    foreach point [lsort -real -index 0 [lmap point $valid {
        lassign $point x y
        if { $i != min($across - 1, int(($x - [lindex $grid 0]) / $pitch_x)) ||
             $j != min($down - 1, int(($y - [lindex $grid 1]) / $pitch_y)) ||
             hypot($x - $first_x, $y - $first_y) < $away } {
          continue
        }
        list [expr { hypot($x - $centre_x, $y - $centre_y) }] $x $y
      }]] {
      lassign $point distance x y
      set clear 1
      foreach other $others {
        if { hypot($x - [lindex $other 1], $y - [lindex $other 2]) < min($pitch_x, $pitch_y) / 2 } {
          set clear 0
        }
      }
      if { $clear } {
        set choice [list $label $x $y]
        break
      }
    }
    if { $choice eq "" } {
      error "spares: cluster $label of $level has no other bin in its grid cell"
    }
    puts [format "spares: cluster %s moved from %.2f %.2f to %.2f %.2f um" $label \
      [ord::dbu_to_microns [expr { round($first_x) }]] [ord::dbu_to_microns [expr { round($first_y) }]] \
      [ord::dbu_to_microns [expr { round([lindex $choice 1]) }]] [ord::dbu_to_microns [expr { round([lindex $choice 2]) }]]]
    set points [lreplace $points $index $index $choice]
  }
  return [lsort -dictionary -index 0 $points]
}

# The valid bin nearest each grid cell's centre. Cells whose centre lies nearest logic
# choose first, and no two clusters stand within half a pitch, so that cells on either side
# of a narrow channel do not both put their cluster in it.
proc spares_points { valid grid_x grid_y pitch_x pitch_y across down } {
  set candidates [dict create]
  foreach point $valid {
    lassign $point x y
    set i [expr { min($across - 1, int(($x - $grid_x) / $pitch_x)) }]
    set j [expr { min($down - 1, int(($y - $grid_y) / $pitch_y)) }]
    dict lappend candidates "$i $j" [list [expr { hypot($x - ($grid_x + ($i + 0.5) * $pitch_x),
      $y - ($grid_y + ($j + 0.5) * $pitch_y)) }] $x $y]
  }
  set cells {}
  dict for {key list} $candidates {
    set sorted [lsort -real -index 0 $list]
    lappend cells [list [lindex $sorted 0 0] $key $sorted]
  }
  set spacing [expr { min($pitch_x, $pitch_y) / 2 }]
  set points {}
  foreach cell [lsort -real -index 0 $cells] {
    lassign $cell first key sorted
    foreach candidate $sorted {
      lassign $candidate distance x y
      set clear 1
      foreach point $points {
        if { hypot($x - [lindex $point 1], $y - [lindex $point 2]) < $spacing } {
          set clear 0
          break
        }
      }
      if { $clear } {
        lassign $key i j
        lappend points [list x${i}y$j $x $y]
        break
      }
    }
  }
  return $points
}

# One cluster in a row centred on its point: every input on the tie cell's output, outputs
# open. The flop's clock pin is tied as well, so that the clock tree keeps its loads.
proc spares_cluster { block label x y } {
  set db [ord::get_db]
  set masters {}
  set length 0
  foreach {kind name} $::spares_mix {
    set master [$db findMaster $name]
    if { $master eq "NULL" } {
      error "spares: no master $name"
    }
    lappend masters $kind $master
    incr length [$master getWidth]
  }
  set net [odb::dbNet_create $block spare_${label}_low]
  set cursor [expr { $x - $length / 2 }]
  set cells {}
  foreach {kind master} $masters {
    set inst [odb::dbInst_create $block $master spare_${label}_$kind]
    $inst setOrient R0
    $inst setLocation $cursor $y
    $inst setPlacementStatus PLACED
    foreach mterm [$master getMTerms] {
      if { [$mterm getSigType] ni {SIGNAL CLOCK} } {
        continue
      }
      if { [$mterm getIoType] eq "INPUT" || ($kind eq "tie" && [$mterm getIoType] eq "OUTPUT") } {
        [$inst findITerm [$mterm getName]] connect $net
      }
    }
    lappend cells $inst
    incr cursor [$master getWidth]
  }
  return $cells
}

# spares_insert LEVEL LIST: spare clusters in the loaded routed database of design LEVEL,
# listed in the file LIST. Existing cells stay where they are, and the tie nets are left
# without wires for the routing step that follows.
proc spares_insert { level list_file } {
  set block [ord::get_db_block]
  if { [$block getName] ne $level } {
    error "spares: the database holds [$block getName], not $level"
  }

  # standard cells, fill, decap and taps aside
  set standard 0
  foreach inst [$block getInsts] {
    set type [[$inst getMaster] getType]
    if { [string match CORE* $type] && $type ni {CORE_SPACER CORE_WELLTAP} } {
      incr standard
    }
  }
  set cluster_size [expr { [llength $::spares_mix] / 2 - 1 }]
  set target [expr { max(1, round($::spares_share * $standard / $cluster_size)) }]
  puts "spares: $level has $standard standard cells, so $target clusters of $cluster_size spares"

  set before [spares_instances $block]
  foreach name [dict keys $before] {
    if { [string match spare_* $name] } {
      error "spares: $level already holds spare cells ($name)"
    }
  }

  # The flow places decap cells as fill (FILL_CELLS), so both go and come back.
  log_cmd remove_fillers
  foreach inst [$block getInsts] {
    if { [spares_is_fill $inst] } {
      error "spares: [$inst getName] is still placed after remove_fillers"
    }
  }

  set cluster_area 0
  foreach {kind name} $::spares_mix {
    set master [[ord::get_db] findMaster $name]
    incr cluster_area [expr { [$master getWidth] * [$master getHeight] }]
  }
  set keepouts [spares_keepouts $block $level]
  set points [spares_grid $block $level $keepouts $target $cluster_area]

  # every existing cell locked while the spares are legalised
  set locked {}
  foreach inst [$block getInsts] {
    if { [$inst getPlacementStatus] eq "PLACED" } {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  set spares {}
  foreach point $points {
    lassign $point label x y
    foreach inst [spares_cluster $block $label $x $y] {
      lappend spares [list $inst $x $y]
    }
  }
  # no spare under a held wire that it would short or block (b1_block_wires, count.tcl)
  set blockages [b1_block_wires]
  log_cmd detailed_placement
  b1_unblock $blockages
  b1_legalize_m2 [lmap entry $spares { lindex $entry 0 }]
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  log_cmd filler_placement $::env(FILL_CELLS)
  log_cmd global_connect

  # Spares stay where the list puts them, and no repair may size or remove them. Supplies
  # come first, since global_connect skips a dont_touch cell.
  foreach entry $spares {
    set inst [lindex $entry 0]
    $inst setPlacementStatus LOCKED
    $inst setDoNotTouch 1
  }
  log_cmd check_placement -verbose

  # supplies, keep-outs, macros and partitions
  set macros {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] isBlock] } {
      lappend macros [spares_box [$inst getBBox]]
    }
  }
  set farthest 0.0
  foreach entry $spares {
    lassign $entry inst x y
    foreach iterm [$inst getITerms] {
      if { [[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL" } {
        error "spares: [$inst getName]/[[$iterm getMTerm] getName] has no supply"
      }
    }
    set box [spares_box [$inst getBBox]]
    foreach keepout [concat $keepouts $macros] {
      if { [spares_overlap $box $keepout] } {
        error [format "spares: %s at %.3f %.3f um lies in a keep-out or on a macro" [$inst getName] \
          {*}[lmap value [$inst getLocation] { ord::dbu_to_microns $value }]]
      }
    }
    set farthest [expr { max($farthest, hypot(([lindex $box 0] + [lindex $box 2]) / 2 - $x,
      ([lindex $box 1] + [lindex $box 3]) / 2 - $y)) }]
  }
  spares_compare $before $block

  set lines {}
  foreach entry $spares {
    set inst [lindex $entry 0]
    lappend lines [format "%s %s %.3f %.3f %s" [$inst getName] [[$inst getMaster] getName] \
      {*}[lmap value [$inst getLocation] { ord::dbu_to_microns $value }] $level]
  }
  set channel [open $list_file w]
  puts $channel [join [lsort $lines] \n]
  close $channel

  set ties [llength $points]
  set count [expr { [llength $spares] - $ties }]
  puts [format "spares: %s, %d clusters, %d spares (%.2f%% of %d) and %d tie cells, at most %.2f um from their grid points, listed in %s" \
    $level [llength $points] $count [expr { 100.0 * $count / $standard }] $standard $ties \
    [ord::dbu_to_microns [expr { round($farthest) }]] $list_file]
}
