# Floorplan geometry shared by core sizing, pin placement and macro placement

namespace eval fp {
  variable halo_um 2.0
  variable channel_um 6.0
  variable link_column_um 20.0
  variable blockage_density 50
}

proc fp::dbu {um} {
  return [expr {round($um * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc fp::um {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc fp::snap_up {value origin step} {
  return [expr {$origin + (($value - $origin + $step - 1) / $step) * $step}]
}

proc fp::find_macros {} {
  set golden {}
  set tables {}
  set log {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    set name [$inst getName]
    if {$master eq "fakeregfile_128x64"} {
      if {[regexp {u_golden\.g_bank\\?\[(\d+)\\?\]\.u_(lo|hi)\.u_macro$} $name -> bank half]} {
        dict set golden $bank $half $inst
      } elseif {[regexp {u_otable\.u_(write|read)_table\.u_macro$} $name -> side]} {
        dict set tables $side $inst
      } else {
        utl::error FLW 901 "fakeregfile_128x64 instance $name has no place in the floorplan"
      }
    } elseif {$master eq "fakeram_256x64"} {
      if {$log ne ""} {
        utl::error FLW 902 "more than one fakeram_256x64 instance"
      }
      set log $inst
    }
  }

  set golden_count 0
  dict for {bank halves} $golden { incr golden_count [dict size $halves] }
  if {$golden_count != 16 || [dict size $golden] != 8 || [dict size $tables] != 2 || $log eq ""} {
    utl::error FLW 903 "expected 16 golden, 2 table and 1 log macro, found $golden_count, [dict size $tables] and [llength $log]"
  }
  return [dict create golden $golden tables $tables log $log]
}

# Lower-left corners and orientations of every macro, computed from the core
# and the macro masters alone, so pins can be placed before the macros.
proc fp::macro_plan {} {
  variable halo_um
  variable channel_um
  variable link_column_um

  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set x0 [$core xMin]
  set y0 [$core yMin]
  set x1 [$core xMax]
  set y1 [$core yMax]
  set site [[lindex [$block getRows] 0] getSite]
  set site_width [$site getWidth]
  set row_height [$site getHeight]

  set macros [fp::find_macros]
  set sample [dict get [dict get $macros golden] 0 lo]
  set width [[$sample getMaster] getWidth]
  set height [[$sample getMaster] getHeight]
  set log [dict get $macros log]
  set log_width [[$log getMaster] getWidth]
  set log_height [[$log getMaster] getHeight]
  set channel [fp::dbu $channel_um]
  set pair [expr {2 * $width + $channel}]

  # One band of eight banks if the log still fits east of it with a channel.
  # Snapping to the site grid can widen each pair by a site, hence the margin.
  set gap [expr {($x1 - $x0) - 8 * ($pair + 2 * $site_width) - $log_width}]
  if {$gap >= $channel} {
    set rows 1
    set per_row 8
  } else {
    set rows 2
    set per_row 4
    utl::warn FLW 904 "band and log do not fit the core width, so the band is split into two rows of four banks"
  }

  # Banks west to east, each pair mirrored about its pin channel, pairs
  # abutting, every edge on the site grid
  set plan {}
  set cursor [dict create]
  set golden [dict get $macros golden]
  foreach bank [lsort -integer [dict keys $golden]] {
    set halves [dict get $golden $bank]
    set row [expr {$bank / $per_row}]
    set y [expr {$y0 + $row * ($height + $channel)}]
    set x [expr {[dict exists $cursor $row] ? [dict get $cursor $row] : $x0}]
    set x_hi [fp::snap_up [expr {$x + $width + $channel}] $x0 $site_width]
    dict set plan [dict get $halves lo] [list $x $y MY]
    dict set plan [dict get $halves hi] [list $x_hi $y R0]
    dict set cursor $row [fp::snap_up [expr {$x_hi + $width}] $x0 $site_width]
  }
  set band_east [dict get $cursor 0]

  # Error log at the east end, its pins facing the band
  if {$rows == 1} {
    set log_x [expr {$x0 + (($x1 - $log_width - $x0) / $site_width) * $site_width}]
  } else {
    set log_x [fp::snap_up [expr {$band_east + $channel}] $x0 $site_width]
  }
  dict set plan $log [list $log_x $y0 R0]
  set channel_box [list $band_east $y0 $log_x [expr {$y0 + $log_height}]]

  # Tables in the north corners, pins facing the middle, clear of the link column
  set column [fp::dbu $link_column_um]
  set table_y [expr {$y0 + (($y1 - $height - $y0) / $row_height) * $row_height}]
  set write_x [expr {$x0 + ($column / $site_width) * $site_width}]
  set read_x [expr {$x0 + (($x1 - $column - $width - $x0) / $site_width) * $site_width}]
  dict set plan [dict get $macros tables write] [list $write_x $table_y MY]
  dict set plan [dict get $macros tables read] [list $read_x $table_y R0]

  # Macros must not overlap, and away from the band, where banks abut back to
  # back, their halos must not meet either
  set halo [fp::dbu $halo_um]
  set band_insts {}
  dict for {bank halves} [dict get $macros golden] { lappend band_insts {*}[dict values $halves] }
  set boxes {}
  dict for {inst place} $plan {
    lassign $place x y
    set master [$inst getMaster]
    set box [list $x $y [expr {$x + [$master getWidth]}] [expr {$y + [$master getHeight]}]]
    if {[lindex $box 0] < $x0 || [lindex $box 1] < $y0 || [lindex $box 2] > $x1 || [lindex $box 3] > $y1} {
      utl::error FLW 905 "[$inst getName] does not fit in the core"
    }
    foreach {other other_box} $boxes {
      set space [expr {($inst in $band_insts && $other in $band_insts) ? 0 : $halo}]
      if {[lindex $box 0] < [lindex $other_box 2] + $space && [lindex $other_box 0] < [lindex $box 2] + $space
          && [lindex $box 1] < [lindex $other_box 3] + $space && [lindex $other_box 1] < [lindex $box 3] + $space} {
        utl::error FLW 906 "[$inst getName] and [$other getName] are closer than their halos"
      }
    }
    lappend boxes $inst $box
  }

  set south_top [expr {$y0 + max($rows * $height + ($rows - 1) * $channel, $log_height)}]
  return [dict create macros $plan channel $channel_box south_top $south_top \
    pin_gap [list $band_east $log_x] rows $rows]
}
