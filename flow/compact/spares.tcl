# Spare cells for metal-only fixes
#
# Groups on a regular grid of SPARE_PITCH_UM (x y) over the core. Each group
# is one row piece holding a tie-low cell and the gates that small fixes
# need, every input tied low through the group's tie cell and every output
# open. ASAP7 has no two-input multiplexer, so AO22x1 with the group's
# inverter stands in for one. With SPARE_FLOPS 1 a group also holds one
# scan flop, clocked by aclk and enabled by scan_en, its D tied low; the
# scan stitch puts it on a chain like any other register. A grid point whose
# rows are taken by macros, halos, pin channels or fences is
# moved by up to SPARE_SEARCH_UM, or else left without a group. The cells are
# FIRM, so placement works around them, and all but the flop are
# dont_touch, so repair leaves them. Every instance and net is named spare_*.

source [file join $::env(PROJECT_ROOT) flow/scripts/floorplan_lib.tcl]

namespace eval spare {
  variable gates {
    nand2 NAND2x1_ASAP7_75t_R
    nor2  NOR2x1_ASAP7_75t_R
    and2  AND2x2_ASAP7_75t_R
    or2   OR2x2_ASAP7_75t_R
    inv   INVx1_ASAP7_75t_R
    buf   BUFx2_ASAP7_75t_R
    aoi22 AOI22x1_ASAP7_75t_R
    oai22 OAI22x1_ASAP7_75t_R
    xor2  XOR2x1_ASAP7_75t_R
    ao22  AO22x1_ASAP7_75t_R
  }
  variable tie TIELOx1_ASAP7_75t_R
  variable flop SDFHx1_ASAP7_75t_L
  variable search_um 4.0
}

# Boxes of placed cells, keyed by row bottom, to find free row pieces
proc spare::occupied {} {
  set taken [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst isPlaced] == 0 || [[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
  }
  return $taken
}

proc spare::free {taken y x0 x1} {
  if {![dict exists $taken $y]} { return 1 }
  foreach span [dict get $taken $y] {
    lassign $span a b
    if {$a < $x1 && $x0 < $b} { return 0 }
  }
  return 1
}

# Row piece and x for a group of the given width near (x, y), or {}
proc spare::find_slot {taken x y width fences} {
  set block [ord::get_db_block]
  set search [fp::dbu $spare::search_um]
  set best {}
  set best_cost {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    set dy [expr {abs([$box yMin] - $y)}]
    if {$dy > $search} continue
    set step [[$row getSite] getWidth]
    set lo [expr {max([$box xMin], $x - $search)}]
    set hi [expr {min([$box xMax] - $width, $x + $search)}]
    if {$lo > $hi} continue
    set lo [fp::snap_up $lo [$box xMin] $step]
    for {set cx $lo} {$cx <= $hi} {incr cx $step} {
      set cost [expr {$dy + abs($cx - $x)}]
      if {$best_cost ne "" && $cost >= $best_cost} continue
      set fenced 0
      foreach fence $fences {
        if {$cx + $width > [lindex $fence 0] && $cx < [lindex $fence 2]
            && [$box yMax] > [lindex $fence 1] && [$box yMin] < [lindex $fence 3]} { set fenced 1 }
      }
      if {$fenced} continue
      if {![spare::free $taken [$box yMin] $cx [expr {$cx + $width}]]} continue
      set best [list $row $cx]
      set best_cost $cost
    }
  }
  return $best
}

proc spare::place_groups {} {
  variable gates
  variable tie
  variable flop
  set block [ord::get_db_block]
  set db [ord::get_db]
  set core [$block getCoreArea]
  lassign $::env(SPARE_PITCH_UM) pitch_x pitch_y
  set flops [expr {[info exists ::env(SPARE_FLOPS)] && $::env(SPARE_FLOPS)}]

  set kinds [list tie $tie]
  foreach {kind master} $gates { lappend kinds $kind $master }
  if {$flops} { lappend kinds flop $flop }
  set width 0
  foreach {kind name} $kinds {
    set master [$db findMaster $name]
    if {$master eq "NULL"} { utl::error FLW 945 "no master $name for the spare cells" }
    dict set masters $kind $master
    incr width [$master getWidth]
  }

  # the fences hold their own cells only
  set fences {}
  foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
      lappend fences [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }

  # global_connect skips dont_touch cells, so the supplies are joined here
  foreach {supply type} {VDD POWER VSS GROUND} {
    set net [$block findNet $supply]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block $supply]
      $net setSpecial
      $net setSigType $type
    }
    dict set supplies $type $net
  }

  set aclk [[$block findBTerm aclk] getNet]
  set scan_en [[$block findBTerm scan_en] getNet]
  set taken [spare::occupied]
  set columns [expr {int(floor([fp::um [$core dx]] / $pitch_x))}]
  set rows [expr {int(floor([fp::um [$core dy]] / $pitch_y))}]
  set off_x [expr {([$core dx] - ($columns - 1) * [fp::dbu $pitch_x]) / 2}]
  set off_y [expr {([$core dy] - ($rows - 1) * [fp::dbu $pitch_y]) / 2}]
  set count 0
  set skipped 0
  set report ""
  for {set j 0} {$j < $rows} {incr j} {
    for {set i 0} {$i < $columns} {incr i} {
      set x [expr {[$core xMin] + $off_x + $i * [fp::dbu $pitch_x] - $width / 2}]
      set y [expr {[$core yMin] + $off_y + $j * [fp::dbu $pitch_y]}]
      set slot [spare::find_slot $taken $x $y $width $fences]
      if {$slot eq ""} { incr skipped; continue }
      lassign $slot row cx
      set group [format "spare_g%02d" $count]
      set ry [[$row getBBox] yMin]
      set tie_net [odb::dbNet_create $block ${group}_lo]
      set cursor $cx
      foreach {kind name} $kinds {
        set inst [odb::dbInst_create $block [dict get $masters $kind] ${group}_$kind]
        $inst setOrient [$row getOrient]
        $inst setLocation $cursor $ry
        $inst setPlacementStatus FIRM
        foreach iterm [$inst getITerms] {
          set mterm [$iterm getMTerm]
          set pin [$mterm getName]
          if {[$mterm getSigType] in {POWER GROUND}} {
            $iterm connect [dict get $supplies [$mterm getSigType]]
            continue
          }
          if {$kind eq "tie"} {
            if {[$mterm getIoType] eq "OUTPUT"} { $iterm connect $tie_net }
          } elseif {$kind eq "flop"} {
            switch $pin {
              CLK { $iterm connect $aclk }
              SE  { $iterm connect $scan_en }
              D   { $iterm connect $tie_net }
            }
          } elseif {[$mterm getIoType] eq "INPUT"} {
            $iterm connect $tie_net
          }
        }
        if {$kind ne "flop"} { $inst setDoNotTouch 1 }
        incr cursor [[dict get $masters $kind] getWidth]
      }
      dict lappend taken $ry [list $cx $cursor]
      append report [format "%s %.3f %.3f grid %d %d\n" $group [fp::um $cx] [fp::um $ry] $i $j]
      incr count
    }
  }
  puts -nonewline $report
  puts [format "spare cells: %d groups of %d cells (%.3f um wide) on a %s um grid of %d x %d points, %d points without room" \
    $count [expr {[llength $kinds] / 2}] [fp::um $width] $::env(SPARE_PITCH_UM) $columns $rows $skipped]
}

spare::place_groups
