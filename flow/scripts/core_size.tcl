# Starting utilization on the frozen outline, from the synthesized netlist
#
# Starting utilization is standard cells after the scan swap, taps and spare
# cells included, plus macros, over the core. DIE_AREA and CORE_AREA come
# from the flow settings, and nothing here changes them.

source [file join [file dirname [info script]] floorplan_lib.tcl]

read_db $::env(RESULTS_DIR)/1_synth.odb
set block [ord::get_db_block]
set db [ord::get_db]
set target $::env(CORE_TARGET_UTILIZATION)

proc master_area {master} {
  return [expr {[fp::um [$master getWidth]] * [fp::um [$master getHeight]]}]
}

# Cell and macro area, each DFFHQN counted as its SDFH twin
set cell_area 0.0
set macro_area 0.0
set registers 0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [master_area $master]}]
    continue
  }
  if {[regexp {^DFFHQN(x\d+)_ASAP7_75t_(\w+)$} [$master getName] -> drive vt]} {
    set master [$db findMaster SDFH${drive}_ASAP7_75t_$vt]
    incr registers
  }
  set cell_area [expr {$cell_area + [master_area $master]}]
  incr cells
}

# Trial floorplan on the outline, with macros and taps placed as the real one
initialize_floorplan -site $::env(PLACE_SITE) -die_area $::env(DIE_AREA) -core_area $::env(CORE_AREA)
if {[info exists ::env(MAKE_TRACKS)] && $::env(MAKE_TRACKS) ne ""} {
  source $::env(MAKE_TRACKS)
} else {
  make_tracks
}
source $::env(MACRO_PLACEMENT_TCL)
source $::env(TAPCELL_TCL)

set tap_area 0.0
set spare_area 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(TAP_CELL_NAME)} {
    set tap_area [expr {$tap_area + [master_area [$inst getMaster]]}]
  } elseif {[string match spare_* [$inst getName]]} {
    set spare_area [expr {$spare_area + [master_area [$inst getMaster]]}]
  }
}

set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [fp::um [$die dx]]
set die_height [fp::um [$die dy]]
set width [fp::um [$core dx]]
set height [fp::um [$core dy]]
set core_area [expr {$width * $height}]
set utilization [expr {($cell_area + $macro_area + $tap_area + $spare_area) / $core_area}]

set report [format "%-32s %d\n" "cells after synthesis" $cells]
append report [format "%-32s %d\n" "registers counted as SDFH" $registers]
append report [format "%-32s %.1f um2\n" "cell area after scan swap" $cell_area]
append report [format "%-32s %.1f um2\n" "macro area" $macro_area]
append report [format "%-32s %.1f um2, %.2f %% of the core\n" "tap area" $tap_area [expr {100.0 * $tap_area / $core_area}]]
if {$spare_area > 0} {
  append report [format "%-32s %.1f um2\n" "spare cell area" $spare_area]
}
append report [format "%-32s %.3f x %.3f um\n" "core (CORE_AREA)" $width $height]
append report [format "%-32s %.3f x %.3f um, aspect %.4f, %.1f um2\n" "die (DIE_AREA)" \
  $die_width $die_height [expr {$die_width / $die_height}] [expr {$die_width * $die_height}]]
append report [format "%-32s %.2f %%, target %s %%\n" "expected starting utilization" \
  [expr {100.0 * $utilization}] [format %.4g [expr {100.0 * $target}]]]
puts $report

set out [open $::env(REPORTS_DIR)/core_size.txt w]
puts -nonewline $out $report
close $out
