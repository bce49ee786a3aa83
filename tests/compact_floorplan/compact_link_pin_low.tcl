# A compact floorplan with link bit 0 at y 45 um on both edges: still level
# and above the log macro's top (44.16 um), but inside its 2 um halo, for
# check_floorplan.py --variant compact
# ODB=<floorplan database> OUT=<copy> openroad -no_init -exit tests/compact_floorplan/compact_link_pin_low.tcl

read_db $::env(ODB)
set die [[ord::get_db_block] getDieArea]
set width [ord::dbu_to_microns [[[ord::get_db_tech] findLayer M4] getWidth]]
place_pin -pin_name {link_in[0]} -layer M4 -location [list [ord::dbu_to_microns [$die xMin]] 45] \
  -pin_size [list 0.2 $width] -force_to_die_boundary
place_pin -pin_name {link_out[0]} -layer M4 -location [list [ord::dbu_to_microns [$die xMax]] 45] \
  -pin_size [list 0.2 $width] -force_to_die_boundary
write_db $::env(OUT)
