# Figures of the latest stage database: size, utilization, slack per corner

source $::env(SCRIPTS_DIR)/load.tcl
foreach stage {3_place 2_floorplan} {
  if {[file exists $::env(RESULTS_DIR)/$stage.odb]} break
}
load_design $stage.odb $stage.sdc

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cells 0
set cell_area 0.0
set macro_area 0.0
set taps 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cells
    if {[string match TAPCELL* [$master getName]]} { incr taps }
  }
}
set core [$block getCoreArea]
set die [$block getDieArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]

puts "stage $stage"
puts [format "instances %d (taps %d), standard cell area %.1f um2, macro area %.1f um2" $cells $taps $cell_area $macro_area]
puts [format "die %.3f x %.3f um, core %.3f x %.3f um" \
  [expr {double([$die dx]) / $dbu}] [expr {double([$die dy]) / $dbu}] \
  [expr {double([$core dx]) / $dbu}] [expr {double([$core dy]) / $dbu}]]
puts [format "utilization %.2f %%" [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]

if {[string match 3_* $stage]} {
  estimate_parasitics -placement
}
foreach corner {slow fast} {
  puts "corner $corner: setup WNS [format %.1f [worst_slack -max -corner $corner]] ps, TNS [format %.1f [total_negative_slack -max -corner $corner]] ps, hold WNS [format %.1f [worst_slack -min -corner $corner]] ps"
}
report_checks -path_delay max -corner slow -group_path_count 5 -format end
report_checks -path_delay max -corner slow -fields {fanout cap slew}
