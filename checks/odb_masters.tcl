# Master of every instance in CHECK_ODB, one per line
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
puts "TOP [$block getName]"
foreach inst [$block getInsts] {
  puts "MASTER [[$inst getMaster] getName]"
}
