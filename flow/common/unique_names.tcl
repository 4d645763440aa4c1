# Nets named like an instance, renamed before the final netlist is written

# Verilog gives a module's wires and instances one namespace, so a net that shares its name
# with a cell stops a netlist reader (Yosys: "Cannot add cell ... because a signal with the
# same name was already created"). The top's clock hook named each delay cell and its
# output net alike (post_cts.tcl), and the sign-off command's netlist reader stopped on it.
# Each such net gets the suffix _net, numbered further if that is taken too.
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if { [$block findInst $name] == "NULL" } {
    continue
  }
  set new ${name}_net
  set index 0
  while { [$block findNet $new] != "NULL" || [$block findInst $new] != "NULL" } {
    incr index
    set new ${name}_net$index
  }
  $net rename $new
  incr renamed
}
utl::report "unique names: $renamed nets renamed apart from instances"
