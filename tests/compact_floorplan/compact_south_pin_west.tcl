# A compact floorplan with scan_out[7] on the south edge at x 150 um, under
# the golden band instead of in the gap east of it, for check_floorplan.py
# --variant compact
# ODB=<floorplan database> OUT=<copy> openroad -no_init -exit tests/compact_floorplan/compact_south_pin_west.tcl

read_db $::env(ODB)
set width [ord::dbu_to_microns [[[ord::get_db_tech] findLayer M5] getWidth]]
place_pin -pin_name {scan_out[7]} -layer M5 -location {150 0} -pin_size [list $width 0.2] -force_to_die_boundary
write_db $::env(OUT)
