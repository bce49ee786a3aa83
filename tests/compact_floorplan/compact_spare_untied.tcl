# A compact floorplan in which input B of the NOR2 of spare group 20 is left
# floating, for check_floorplan.py --variant compact
# ODB=<floorplan database> OUT=<copy> openroad -no_init -exit tests/compact_floorplan/compact_spare_untied.tcl

read_db $::env(ODB)
set inst [[ord::get_db_block] findInst spare_g20_nor2]
if {$inst eq "NULL"} {
  error "no spare_g20_nor2"
}

# The spare gates are dont_touch, which odb enforces on every edit
$inst setDoNotTouch 0
[$inst findITerm B] disconnect
$inst setDoNotTouch 1
write_db $::env(OUT)
