# Clock insertion inside a partition, from its Liberty view

# A view gives the spread of the partition's own registers behind its clock pin as the
# rising min_clock_tree_path and max_clock_tree_path of that pin. Returns both, in ps, from
# the first of the files that is the master's view.
proc view_tree_paths { master pin_name files } {
  foreach file $files {
    if { ![string match */${master}_*.lib $file] } {
      continue
    }
    set handle [open $file]
    set text [read $handle]
    close $handle
    set start [string first "pin(\"$pin_name\")" $text]
    set section [string range $text $start [string first "pin(" $text [expr { $start + 4 }]]]
    set found {}
    foreach kind {min_clock_tree_path max_clock_tree_path} {
      set pattern [string map [list KIND $kind] {timing_type : KIND;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)}]
      if { ![regexp $pattern $section -> value] } {
        error "$file has no $kind on $pin_name"
      }
      lappend found $value
    }
    return $found
  }
  error "no Liberty view of $master among $files"
}
