# A compact floorplan in which the AND2 of spare group 10 drives the input of
# the group's inverter, as a metal fix would wire it, for check_floorplan.py
# --variant compact
# ODB=<floorplan database> OUT=<copy> openroad -no_init -exit tests/compact_floorplan/compact_spare_output.tcl

read_db $::env(ODB)
set block [ord::get_db_block]
set gate [$block findInst spare_g10_and2]
set load [$block findInst spare_g10_inv]
if {$gate eq "NULL" || $load eq "NULL"} {
  error "no spare group 10"
}

# The spare gates are dont_touch, which odb enforces on every edit
$gate setDoNotTouch 0
$load setDoNotTouch 0
set net [odb::dbNet_create $block spare_g10_and2_y]
[$gate findITerm Y] connect $net
[$load findITerm A] disconnect
[$load findITerm A] connect $net
$gate setDoNotTouch 1
$load setDoNotTouch 1
write_db $::env(OUT)
