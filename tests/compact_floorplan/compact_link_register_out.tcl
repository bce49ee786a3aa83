# A placed compact database in which one link register sits at x 100 um, far
# west of the link column, for check_floorplan.py --variant compact
# ODB=<placed database> OUT=<copy> openroad -no_init -exit tests/compact_floorplan/compact_link_register_out.tcl

read_db $::env(ODB)
set block [ord::get_db_block]
set group [$block findGroup link_column]
if {$group eq "NULL"} {
  error "no group link_column"
}
set inst [lindex [$group getInsts] 0]
lassign [$inst getLocation] x y
$inst setLocation [expr {round(100 * [$block getDbUnitsPerMicron])}] $y
puts "[$inst getName] moved from x [ord::dbu_to_microns $x] to 100 um"
write_db $::env(OUT)
