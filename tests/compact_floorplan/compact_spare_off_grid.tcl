# A compact floorplan in which spare group 15 sits 9.504 um east of its grid
# point, half the 19 um pitch, for check_floorplan.py --variant compact
# ODB=<floorplan database> OUT=<copy> openroad -no_init -exit tests/compact_floorplan/compact_spare_off_grid.tcl

read_db $::env(ODB)
set block [ord::get_db_block]
set shift [expr {round(9.504 * [$block getDbUnitsPerMicron])}]
set moved 0
foreach inst [$block getInsts] {
  if {![string match spare_g15_* [$inst getName]]} continue
  lassign [$inst getLocation] x y
  $inst setPlacementStatus PLACED
  $inst setLocation [expr {$x + $shift}] $y
  $inst setPlacementStatus FIRM
  incr moved
}
if {$moved == 0} {
  error "no spare group 15"
}
write_db $::env(OUT)
