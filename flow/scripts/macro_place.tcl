# Macro placement: golden band on the south edge, log at its east end, tables north

source [file join [file dirname [info script]] floorplan_lib.tcl]

set block [ord::get_db_block]
set plan [fp::macro_plan]

dict for {inst place} [dict get $plan macros] {
  lassign $place x y orient
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  puts "macro [$inst getName] [fp::um $x] [fp::um $y] $orient"
}

# The channel between band and log gets a partial blockage. The global placer
# keeps its density low there, and the legalizer and repair can still put
# hold buffers next to the log pins.
lassign [dict get $plan channel] x0 y0 x1 y1
set blockage [odb::dbBlockage_create $block $x0 $y0 $x1 $y1]
$blockage setSoft
$blockage setMaxDensity $fp::blockage_density
