# A compact floorplan whose bank 3 high half sits 0.54 um further west, so
# its channel is narrower than 6 um and bank 4 no longer abuts it, for
# check_floorplan.py --variant compact
# ODB=<floorplan database> OUT=<copy> openroad -no_init -exit tests/compact_floorplan/compact_bank_channel.tcl

read_db $::env(ODB)
set block [ord::get_db_block]
set inst [$block findInst {u_golden.g_bank\[3\].u_hi.u_macro}]
if {$inst eq "NULL"} {
  error "no bank 3 high half"
}

# Macros are FIRM, which odb will not move
set status [$inst getPlacementStatus]
lassign [$inst getLocation] x y
$inst setPlacementStatus PLACED
$inst setLocation [expr {$x - round(0.54 * [$block getDbUnitsPerMicron])}] $y
$inst setPlacementStatus $status
write_db $::env(OUT)
