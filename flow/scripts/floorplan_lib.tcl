# Floorplan geometry shared by core sizing, pin placement and macro placement

namespace eval fp {
  variable halo_um 2.0
  variable channel_um 6.0
  variable link_column_um 20.0
  variable blockage_density 50
  variable pin_channel_um 6.0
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

  # Tables in the north corners, pins facing the middle, clear of the link
  # column. Their M4 pins sit on the M4 tracks only if the macro's origin
  # does, as the band's does at the core's corner. Off the tracks every pin
  # of the read table failed detailed routing (DRT-0255, runs T6 and T7), so
  # the height steps by whole rows that are also whole M4 pitches.
  set column [fp::dbu $link_column_um]
  lassign [[$block findTrackGrid [[ord::get_db_tech] findLayer M4]] getGridPatternY 0] m4_origin m4_count m4_pitch
  set step $row_height
  while {$step % $m4_pitch} { incr step $row_height }
  set table_y [expr {$y0 + (($y1 - $height - $y0) / $step) * $step}]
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

# Edge of a placed macro that holds its signal pins: west or east
proc fp::pin_edge {inst} {
  set box [$inst getBBox]
  set west 0
  set east 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    set pin [$iterm getBBox]
    if {[$pin xMin] <= [$box xMin]} { incr west }
    if {[$pin xMax] >= [$box xMax]} { incr east }
  }
  if {$west == $east} {
    utl::error FLW 907 "[$inst getName] has no single pin edge (west $west, east $east pins)"
  }
  return [expr {$west > $east ? "west" : "east"}]
}

# Channel in front of the pin edge of each table and log macro. The bank
# pin channels need none: their rows are dropped as too narrow.
proc fp::pin_channels {} {
  variable pin_channel_um
  variable halo_um
  set macros [fp::find_macros]
  set width [fp::dbu $pin_channel_um]
  set halo [fp::dbu $halo_um]
  set channels {}
  foreach inst [list {*}[dict values [dict get $macros tables]] [dict get $macros log]] {
    set box [$inst getBBox]
    set y0 [expr {[$box yMin] - $halo}]
    set y1 [expr {[$box yMax] + $halo}]
    if {[fp::pin_edge $inst] eq "west"} {
      lappend channels [list [expr {[$box xMin] - $width}] $y0 [$box xMin] $y1]
    } else {
      lappend channels [list [$box xMax] $y0 [expr {[$box xMax] + $width}] $y1]
    }
  }
  return $channels
}

# Split every row that crosses a pin channel into the pieces outside it
proc fp::cut_pin_channels {} {
  set block [ord::get_db_block]
  set removed 0
  foreach channel [fp::pin_channels] {
    lassign $channel cx0 cy0 cx1 cy1
    foreach row [$block getRows] {
      set box [$row getBBox]
      if {[$box yMax] <= $cy0 || [$box yMin] >= $cy1} continue
      if {[$box xMax] <= $cx0 || [$box xMin] >= $cx1} continue
      set site [$row getSite]
      set step [$site getWidth]
      set name [$row getName]
      set orient [$row getOrient]
      set x0 [$box xMin]
      set x1 [$box xMax]
      set y [$box yMin]
      odb::dbRow_destroy $row
      incr removed
      # West piece ends at or before the channel, east piece starts at or after it
      set west_sites [expr {($cx0 - $x0) / $step}]
      if {$west_sites > 0} {
        odb::dbRow_create $block ${name}_w $site $x0 $y $orient HORIZONTAL $west_sites $step
      }
      set east_start [expr {$x0 + (($cx1 - $x0 + $step - 1) / $step) * $step}]
      set east_sites [expr {($x1 - $east_start) / $step}]
      if {$east_sites > 0} {
        odb::dbRow_create $block ${name}_e $site $east_start $y $orient HORIZONTAL $east_sites $step
      }
    }
    puts "pin channel [fp::um $cx0] [fp::um $cy0] [fp::um $cx1] [fp::um $cy1]"
  }
  puts "pin channels: $removed rows split"
}
