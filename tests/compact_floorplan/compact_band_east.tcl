# A compact floorplan whose golden band is shifted 0.81 um east, which
# leaves the south pin gap 9.028 um wide, short of the 9.088 um that 53 pins
# and the halos take, for check_floorplan.py --variant compact
# ODB=<floorplan database> OUT=<copy> openroad -no_init -exit tests/compact_floorplan/compact_band_east.tcl

read_db $::env(ODB)
set block [ord::get_db_block]
set shift [expr {round(0.81 * [$block getDbUnitsPerMicron])}]
set moved 0
foreach inst [$block getInsts] {
  if {![string match {u_golden.g_bank*} [$inst getName]] || ![[$inst getMaster] isBlock]} continue
  set status [$inst getPlacementStatus]
  lassign [$inst getLocation] x y
  $inst setPlacementStatus PLACED
  $inst setLocation [expr {$x + $shift}] $y
  $inst setPlacementStatus $status
  incr moved
}
if {$moved != 16} {
  error "moved $moved band macros, expected 16"
}
write_db $::env(OUT)
