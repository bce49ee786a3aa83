# A compact floorplan without the link_column region. Its group stays, in no
# region, for check_floorplan.py --variant compact
# ODB=<floorplan database> OUT=<copy> openroad -no_init -exit tests/compact_floorplan/compact_no_region.tcl

read_db $::env(ODB)
set region [[ord::get_db_block] findRegion link_column]
if {$region eq "NULL"} {
  error "no region link_column"
}
odb::dbRegion_destroy $region
write_db $::env(OUT)
