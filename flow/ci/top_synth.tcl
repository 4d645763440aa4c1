# Top synthesis for the early check, partitions as black boxes from their RTL

# Slang writes a black box's local parameters onto its instances, which the timer can't read,
# so we take them off the partitions' instances once the netlist is written.
proc write_verilog {args} {
  yosys write_verilog {*}$args
  set path [lindex $args end]
  set file [open $path]
  set lines [split [read $file] "\n"]
  close $file

  set kept {}
  set cell ""
  set count 0
  foreach line $lines {
    if { $cell eq "" && [regexp {^  (gtpu_parser|gtpu_lane) #\($} $line -> cell] } {
      continue
    }
    if { $cell ne "" } {
      if { [regexp {^  \) (u_\w+ \()$} $line -> rest] } {
        lappend kept "  $cell $rest"
        set cell ""
        incr count
      }
      continue
    }
    lappend kept $line
  }
  if { $count != 5 } {
    error "expected five partition instances in $path, found $count with parameters"
  }

  set file [open $path w]
  puts -nonewline $file [join $kept "\n"]
  close $file
}

source $::env(GTPU_ROOT)/flow/common/synth.tcl
