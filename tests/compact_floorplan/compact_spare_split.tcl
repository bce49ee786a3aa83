# A compact floorplan in which the flop of spare group 25 sits two rows above
# the rest of its group, for check_floorplan.py --variant compact
# ODB=<floorplan database> OUT=<copy> openroad -no_init -exit tests/compact_floorplan/compact_spare_split.tcl

read_db $::env(ODB)
set block [ord::get_db_block]
set inst [$block findInst spare_g25_flop]
if {$inst eq "NULL"} {
  error "no spare_g25_flop"
}

# Two rows keep the row's orientation, so the flop stays legal on its own
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
lassign [$inst getLocation] x y
$inst setPlacementStatus PLACED
$inst setLocation $x [expr {$y + 2 * $row_height}]
$inst setPlacementStatus FIRM
write_db $::env(OUT)
