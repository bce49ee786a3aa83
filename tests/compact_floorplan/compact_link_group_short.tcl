# A compact floorplan in which one link register is taken out of the
# link_column group, which leaves 287, for check_floorplan.py --variant compact
# ODB=<floorplan database> OUT=<copy> openroad -no_init -exit tests/compact_floorplan/compact_link_group_short.tcl

read_db $::env(ODB)
set group [[ord::get_db_block] findGroup link_column]
if {$group eq "NULL"} {
  error "no group link_column"
}
set inst [lindex [$group getInsts] 0]
$group removeInst $inst
puts "[$inst getName] taken out of link_column"
write_db $::env(OUT)
