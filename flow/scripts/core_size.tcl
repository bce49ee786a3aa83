# Core size for the starting utilization, from the synthesized netlist
#
# Starting utilization is standard cells after the scan swap, taps included,
# plus macros, over the core. The die is 2:1 with the core inside a fixed margin.

source [file join [file dirname [info script]] floorplan_lib.tcl]

read_db $::env(RESULTS_DIR)/1_synth.odb
set block [ord::get_db_block]
set db [ord::get_db]
set target $::env(CORE_TARGET_UTILIZATION)
set margin $::env(CORE_MARGIN_UM)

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

# 2:1 die around a core of the given area: Wc = 2 Hc + 2 m
proc core_for_area {area margin} {
  set height [expr {(-2.0 * $margin + sqrt(4.0 * $margin * $margin + 8.0 * $area)) / 4.0}]
  set height [expr {round($height / 0.27) * 0.27}]
  set width [expr {round((2.0 * $height + 2.0 * $margin) / 0.054) * 0.054}]
  return [list $width $height]
}

proc initialize {width height margin} {
  set die_width [expr {$width + 2.0 * $margin}]
  set die_height [expr {$height + 2.0 * $margin}]
  initialize_floorplan -site $::env(PLACE_SITE) \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$margin + $width}] [expr {$margin + $height}]]

  # The macro plan places the tables on the M4 tracks
  if {[info exists ::env(MAKE_TRACKS)] && $::env(MAKE_TRACKS) ne ""} {
    source $::env(MAKE_TRACKS)
  } else {
    make_tracks
  }
}

# Trial floorplan to count the taps that the real one will get
lassign [core_for_area [expr {($cell_area + $macro_area) / $target}] $margin] width height
initialize $width $height $margin
source $::env(MACRO_PLACEMENT_TCL)
source $::env(TAPCELL_TCL)

set tap_area 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(TAP_CELL_NAME)} {
    set tap_area [expr {$tap_area + [master_area [$inst getMaster]]}]
  }
}
set tap_share [expr {$tap_area / ($width * $height)}]

# Taps grow with the core, so they come off the target
set core_area [expr {($cell_area + $macro_area) / ($target - $tap_share)}]
lassign [core_for_area $core_area $margin] width height
set die_width [expr {$width + 2.0 * $margin}]
set die_height [expr {$height + 2.0 * $margin}]
set utilization [expr {($cell_area + $macro_area + $tap_share * $width * $height) / ($width * $height)}]

set report [format "%-32s %d\n" "cells after synthesis" $cells]
append report [format "%-32s %d\n" "registers counted as SDFH" $registers]
append report [format "%-32s %.1f um2\n" "cell area after scan swap" $cell_area]
append report [format "%-32s %.1f um2\n" "macro area" $macro_area]
append report [format "%-32s %.2f %%\n" "tap share of the trial core" [expr {100.0 * $tap_share}]]
append report [format "%-32s %.3f x %.3f um\n" "core" $width $height]
append report [format "%-32s %.3f x %.3f um, aspect %.4f\n" "die" $die_width $die_height [expr {$die_width / $die_height}]]
append report [format "%-32s %.2f %%\n" "expected starting utilization" [expr {100.0 * $utilization}]]
puts $report

set out [open $::env(REPORTS_DIR)/core_size.txt w]
puts -nonewline $out $report
close $out

set out [open $::env(OBJECTS_DIR)/core_size.mk w]
puts $out "export DIE_AREA = 0 0 [format %.3f $die_width] [format %.3f $die_height]"
puts $out "export CORE_AREA = $margin $margin [format %.3f [expr {$margin + $width}]] [format %.3f [expr {$margin + $height}]]"
close $out
