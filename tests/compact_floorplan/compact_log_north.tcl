# A compact floorplan whose log macro sits one row above the south edge of
# the core, for check_floorplan.py --variant compact
# ODB=<floorplan database> OUT=<copy> openroad -no_init -exit tests/compact_floorplan/compact_log_north.tcl

read_db $::env(ODB)
set block [ord::get_db_block]
set inst [$block findInst u_errlog.u_log_ram.u_macro]
if {$inst eq "NULL"} {
  error "no log macro"
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

set status [$inst getPlacementStatus]
lassign [$inst getLocation] x y
$inst setPlacementStatus PLACED
$inst setLocation $x [expr {$y + $row_height}]
$inst setPlacementStatus $status
write_db $::env(OUT)
