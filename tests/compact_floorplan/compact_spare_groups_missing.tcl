# A compact floorplan without spare groups 30 to 39 (the top row of the
# grid), which leaves 30 groups, for check_floorplan.py --variant compact
# ODB=<floorplan database> OUT=<copy> openroad -no_init -exit tests/compact_floorplan/compact_spare_groups_missing.tcl

read_db $::env(ODB)
set block [ord::get_db_block]
set removed 0
foreach inst [$block getInsts] {
  if {[regexp {^spare_g3\d_} [$inst getName]]} {
    $inst setDoNotTouch 0
    odb::dbInst_destroy $inst
    incr removed
  }
}
if {$removed == 0} {
  error "no spare groups 30 to 39"
}
puts "$removed spare cells removed"
write_db $::env(OUT)
