# Bookkeeping of B1 against B0, counted as sign-off's frozen check counts

proc b1_write_list { file_name items } {
  set channel [open $file_name w]
  foreach item [lsort $items] {
    puts $channel $item
  }
  close $channel
}

# every cell of the start, whatever its master now
proc b1_lock_start { start } {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [dict exists $start [$inst getName]] && [$inst getPlacementStatus] eq "PLACED" } {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  puts "b1: [llength $locked] B0 cells locked"
  return $locked
}

proc b1_unlock { locked } {
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

# dont_touch on every start cell and on every net that no new cell touches
proc b1_hold_start { start new_insts } {
  set free [dict create]
  foreach inst $new_insts {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net ne "NULL" } {
        dict set free [$net getName] 1
      }
    }
  }
  set held {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [dict exists $start [$inst getName]] && ![$inst isDoNotTouch] } {
      $inst setDoNotTouch 1
      lappend held $inst
    }
  }
  foreach net [[ord::get_db_block] getNets] {
    if { ![$net isSpecial] && ![dict exists $free [$net getName]] && ![$net isDoNotTouch] } {
      $net setDoNotTouch 1
      lappend held $net
    }
  }
  puts "b1: [llength $held] B0 cells and nets held for the repair"
  return $held
}

proc b1_release { held } {
  foreach object $held {
    $object setDoNotTouch 0
  }
}

# Added, removed, resized and moved each on their own, so that a resized cell that moved
# counts twice, as in sign-off. No B0 cell may be resized or moved.
proc b1_count { start file_name } {
  set current [eco_instances]
  set counts [dict create added 0 removed 0 resized 0 moved 0]
  set channel [open $file_name w]
  dict for {name entry} $current {
    if { ![dict exists $start $name] } {
      puts $channel "added $name [lindex $entry 0]"
      dict incr counts added
      continue
    }
    set old [dict get $start $name]
    if { [lindex $old 0] ne [lindex $entry 0] } {
      puts $channel "resized $name [lindex $old 0] [lindex $entry 0]"
      dict incr counts resized
    }
    if { [lrange $old 1 end] ne [lrange $entry 1 end] } {
      puts $channel "moved $name [lrange $old 1 end] [lrange $entry 1 end]"
      dict incr counts moved
    }
  }
  foreach name [dict keys $start] {
    if { ![dict exists $current $name] } {
      puts $channel "removed $name [lindex [dict get $start $name] 0]"
      dict incr counts removed
    }
  }
  close $channel
  puts [format "b1 changes against B0: %d added, %d removed, %d resized, %d moved" \
    [dict get $counts added] [dict get $counts removed] [dict get $counts resized] [dict get $counts moved]]
  if { [dict get $counts resized] > 0 || [dict get $counts moved] > 0 } {
    error "b1: B0 cells were resized or moved"
  }
  return $counts
}
