# Ring node registers in a fence above the log macro, by the south pins
#
# With no rows left in the band-log gap, the placer spread the 507 rclk
# registers from x 38 to 181 um, toward the aclk logic that their crossings
# feed. scan_en reaches them from its pin in the gap, and its crossing into
# rclk has one aclk period less the port budget and the aclk arrival, so the
# far registers missed by 41 ps after the tree (run C2). The fence holds them
# next to the pins, west of the link column. RING_NODE_UM gives its width
# and height. Global placement charges each fence with 207 um2 of fixed
# cells that lie outside it (the taps and spares of the whole core, run C2),
# so a fence sized at 60% for the registers alone stopped with GPL-0301.

source [file join $::env(PROJECT_ROOT) flow/scripts/floorplan_lib.tcl]

proc ring_clock {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    set next "NULL"
    foreach candidate [$net getITerms] {
      if {![$candidate isOutputSignal]} continue
      set inst [$candidate getInst]
      set input [$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]]
      if {$input ne "NULL"} { set next [$input getNet] }
    }
    set net $next
  }
  return ""
}

proc ring_node {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
  set plan [fp::macro_plan]
  lassign $::env(RING_NODE_UM) width_um height_um

  # East edge a micron short of the link column, bottom on the first row
  # above the log
  set column [lindex [[lindex [$block getRegions] 0] getBoundaries] 0]
  set x1 [expr {[$column xMin] - 20 * $site_width}]
  set x0 [expr {$x1 - ([fp::dbu $width_um] / $site_width) * $site_width}]
  set log_top [expr {[dict get $plan south_top] + [fp::dbu $fp::halo_um]}]
  set y0 [fp::snap_up $log_top [$core yMin] $row_height]
  set y1 [expr {$y0 + ([fp::dbu $height_um] / $row_height) * $row_height}]

  set registers {}
  foreach inst [$block getInsts] {
    if {![string match u_ring.* [$inst getName]]} continue
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL" || [ring_clock $clock] ne "rclk"} continue
    lappend registers $inst
  }
  if {[llength $registers] == 0} {
    utl::error FLW 942 "no rclk register found in u_ring"
  }

  set region [odb::dbRegion_create $block ring_node]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region $x0 $y0 $x1 $y1
  set group [odb::dbGroup_create $region ring_node]
  foreach inst $registers { $group addInst $inst }
  puts [format "ring node: %d rclk registers in %.3f %.3f %.3f %.3f" [llength $registers] \
    [fp::um $x0] [fp::um $y0] [fp::um $x1] [fp::um $y1]]
}

ring_node
