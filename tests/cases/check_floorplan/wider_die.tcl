# A placed database whose die reaches 2.16 um further east than the frozen
# outline, for check_floorplan.py
# ODB=<placed database> OUT=<copy> openroad -no_init -exit tests/cases/check_floorplan/wider_die.tcl

read_db $::env(ODB)
set block [ord::get_db_block]
set die [$block getDieArea]
set step [expr {int(round(2.16 * [$block getDbUnitsPerMicron]))}]
$die set_xhi [expr {[$die xMax] + $step}]
$block setDieArea $die
write_db $::env(OUT)
