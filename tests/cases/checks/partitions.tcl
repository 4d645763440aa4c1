# Places the stand-in partitions with CASE_GAP um between the lane rows, into CASE_ODB
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $platform/lef/fakeram_256x64.lef
read_lef $platform/lef/fakeregfile_128x64.lef
read_verilog $::env(GTPU_ROOT)/tests/cases/checks/partitions.v
link_design partitions
initialize_floorplan -die_area {0 0 120 140} -core_area {2.16 2.16 117.84 137.84} -site asap7sc7p5t

# lanes in two rows east of the parser, 12 um apart in each row
set gap $::env(CASE_GAP)
set west 40.0
set south 20.0
set north [expr { $south + 42.0 + $gap }]
set east [expr { $west + 16.72 + 12.0 }]
set middle [expr { ($south + $north + 42.0) / 2.0 }]
set places [list u_lane0 $west $north u_lane1 $east $north u_lane2 $west $south u_lane3 $east $south \
  u_parser [expr { $west - 12.0 - 8.36 }] [expr { $middle - 16.8 }] \
  u_first 80.0 21.6 u_second 80.0 27.0]
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
foreach {name x y} $places {
  set inst [$block findInst $name]
  $inst setLocation [expr { round($x * $micron) }] [expr { round($y * $micron) }]
  $inst setPlacementStatus FIRM
}
write_db $::env(CASE_ODB)
