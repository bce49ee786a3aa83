# A compact floorplan in which one spare buffer is PLACED, not FIRM, so
# placement would be free to move it, for check_floorplan.py --variant compact
# ODB=<floorplan database> OUT=<copy> openroad -no_init -exit tests/compact_floorplan/compact_spare_placed.tcl

read_db $::env(ODB)
set inst [[ord::get_db_block] findInst spare_g05_buf]
if {$inst eq "NULL"} {
  error "no spare_g05_buf"
}
$inst setPlacementStatus PLACED
write_db $::env(OUT)
