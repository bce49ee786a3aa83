# Link registers in a fence along the east edge, over the link pin band
#
# Release 1.0's timing-driven placement put the 288 link registers in a
# column by the east pins (run L1 records why: the long wire is cheaper on
# the input side, where it also gives the input the hold delay it needs).
# The derivative makes that column a fence: an exclusive region
# LINK_COLUMN_UM wide against the core's east edge, spanning the rows of
# the link pin band that pins.tcl uses (the top of the south macros plus
# halo and margin, up to the north edge less the margin), widened to whole
# rows.

source [file join $::env(PROJECT_ROOT) flow/scripts/floorplan_lib.tcl]

proc link_column {} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set core [$block getCoreArea]
  set plan [fp::macro_plan]
  set margin [fp::dbu 2.0]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

  # pin band as pins.tcl draws it
  set band_low [expr {[dict get $plan south_top] + [fp::dbu $fp::halo_um] + $margin}]
  set band_high [expr {min([$die yMax] - $margin, [$core yMax])}]
  set y0 [expr {[$core yMin] + (($band_low - [$core yMin]) / $row_height) * $row_height}]
  set y1 [expr {min([fp::snap_up $band_high [$core yMin] $row_height], [$core yMax])}]
  set width [fp::dbu $::env(LINK_COLUMN_UM)]
  set x1 [$core xMax]
  set x0 [expr {[$core xMin] + ((($x1 - $width) - [$core xMin]) / $site_width) * $site_width}]

  # The column must stay clear of the read table and its halo
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set halo [fp::dbu $fp::halo_um]
    if {[$box xMax] + $halo > $x0 && [$box yMax] + $halo > $y0 && [$box yMin] - $halo < $y1} {
      utl::error FLW 940 "link column [fp::um $x0] to [fp::um $x1] um meets [$inst getName] and its halo"
    }
  }

  set registers {}
  foreach inst [$block getInsts] {
    if {[regexp {^u_link\.link_out\\?\[\d+\\?\]} [$inst getName]]} { lappend registers $inst }
  }
  if {[llength $registers] != 288} {
    utl::error FLW 941 "found [llength $registers] link registers, expected 288"
  }

  set region [odb::dbRegion_create $block link_column]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region $x0 $y0 $x1 $y1
  set group [odb::dbGroup_create $region link_column]
  foreach inst $registers { $group addInst $inst }
  puts [format "link column: %d registers in %.3f %.3f %.3f %.3f" [llength $registers] \
    [fp::um $x0] [fp::um $y0] [fp::um $x1] [fp::um $y1]]
}

link_column
