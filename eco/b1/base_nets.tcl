# Nets of a database with their driver, its cell and the loads, for the patch's cut points
# and kept gates (eco/b1/cones.py)
read_db $::env(B1_BASE_ODB)
set channel [open $::env(B1_BASE_NETS) w]
foreach net [[ord::get_db_block] getNets] {
  if { [$net isSpecial] } {
    continue
  }
  set driver ""
  set loads {}
  foreach iterm [$net getITerms] {
    set pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    if { [$iterm isOutputSignal] } {
      set driver [list [[$iterm getInst] getName] [[[$iterm getInst] getMaster] getName]]
    } else {
      lappend loads $pin
    }
  }
  foreach bterm [$net getBTerms] {
    lappend loads "port/[$bterm getName]"
  }
  if { $driver ne "" } {
    puts $channel [join [concat [list [$net getName]] $driver $loads] " "]
  }
}
close $channel
