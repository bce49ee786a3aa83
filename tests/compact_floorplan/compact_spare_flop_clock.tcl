# A compact floorplan in which the flop of spare group 00 is clocked by rclk
# instead of aclk, for check_floorplan.py --variant compact
# ODB=<floorplan database> OUT=<copy> openroad -no_init -exit tests/compact_floorplan/compact_spare_flop_clock.tcl

read_db $::env(ODB)
set block [ord::get_db_block]
set inst [$block findInst spare_g00_flop]
if {$inst eq "NULL"} {
  error "no spare_g00_flop"
}
set clock [$inst findITerm CLK]
$clock disconnect
$clock connect [[$block findBTerm rclk] getNet]
write_db $::env(OUT)
