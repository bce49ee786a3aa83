# Pin placement by port name, on the die edges

source [file join [file dirname [info script]] floorplan_lib.tcl]

set block [ord::get_db_block]
set die [$block getDieArea]
set plan [fp::macro_plan]
set edge_margin [fp::dbu 2.0]

proc pins_matching {patterns} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend names $name
        break
      }
    }
  }
  if {$names eq ""} {
    utl::error FLW 910 "no port matches $patterns"
  }

  # Bus bits in index order within each bus
  return [lsort -command {apply {{a b} {
    regexp {^(.*?)(?:\[(\d+)\])?$} $a -> base_a index_a
    regexp {^(.*?)(?:\[(\d+)\])?$} $b -> base_b index_b
    set order [string compare $base_a $base_b]
    if {$order != 0} { return $order }
    return [expr {($index_a eq "" ? 0 : $index_a) - ($index_b eq "" ? 0 : $index_b)}]
  }}} $names]
}

# Spread pins evenly from low to high along one edge
proc place_along {names edge layers low high} {
  set count [llength $names]
  set step [expr {double($high - $low) / max($count, 1)}]
  set die [[ord::get_db_block] getDieArea]
  set index 0
  foreach name $names {
    set layer [lindex $layers [expr {$index % [llength $layers]}]]
    set width [fp::um [[[ord::get_db_tech] findLayer $layer] getWidth]]
    set along [expr {round($low + ($index + 0.5) * $step)}]
    switch $edge {
      north { set x $along; set y [$die yMax]; set size [list $width 0.2] }
      south { set x $along; set y [$die yMin]; set size [list $width 0.2] }
      west  { set x [$die xMin]; set y $along; set size [list 0.2 $width] }
      east  { set x [$die xMax]; set y $along; set size [list 0.2 $width] }
    }
    place_pin -pin_name $name -layer $layer -location [list [fp::um $x] [fp::um $y]] \
      -pin_size $size -force_to_die_boundary
    incr index
  }
  return $step
}

# North edge: AXI groups west to east, clock and reset at the centre
set center [expr {([$die xMin] + [$die xMax]) / 2}]
set clock_gap [fp::dbu 2.0]
set west_groups [list {m_axi_aw*} {m_axi_w*} {m_axi_b*}]
set east_groups [list {m_axi_ar*} {m_axi_r*}]
set west_pins {}
foreach group $west_groups { lappend west_pins {*}[pins_matching $group] }
set east_pins {}
foreach group $east_groups { lappend east_pins {*}[pins_matching $group] }

place_along $west_pins north {M5} [expr {[$die xMin] + $edge_margin}] [expr {$center - $clock_gap}]
place_along [list aclk aresetn] north {M5} [expr {$center - $clock_gap}] [expr {$center + $clock_gap}]
place_along $east_pins north {M5} [expr {$center + $clock_gap}] [expr {[$die xMax] - $edge_margin}]

# Link: bit i at the same height on both edges, between the south macros and
# the north edge, alternating M4 and M6
set link_low [expr {[dict get $plan south_top] + [fp::dbu $fp::halo_um] + $edge_margin}]
set link_high [expr {[$die yMax] - $edge_margin}]
set link_in [pins_matching {link_in*}]
set link_out [pins_matching {link_out*}]
if {[llength $link_in] != [llength $link_out]} {
  utl::error FLW 911 "link_in has [llength $link_in] bits and link_out [llength $link_out]"
}
set link_step [place_along $link_in west {M4 M6} $link_low $link_high]
place_along $link_out east {M4 M6} $link_low $link_high
if {$link_step < 2 * [fp::dbu 0.064]} {
  utl::error FLW 912 "link pins are [fp::um $link_step] um apart, closer than two M6 tracks"
}

# South edge, in the channel east of the golden band
set south_pins {}
foreach group {ring_in_* ring_out_* rclk rresetn scan_en scan_in* scan_out*} {
  lappend south_pins {*}[pins_matching [list $group]]
}
lassign [dict get $plan pin_gap] gap_low gap_high
set south_step [place_along $south_pins south {M5} \
  [expr {$gap_low + [fp::dbu $fp::halo_um]}] [expr {$gap_high - [fp::dbu $fp::halo_um]}]]
if {$south_step < 2 * [fp::dbu 0.048]} {
  utl::error FLW 913 "south pins are [fp::um $south_step] um apart, closer than two M5 tracks"
}

# Every port must have been placed by name
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {[llength [$bterm getBPins]] == 0} {
    utl::error FLW 914 "port [$bterm getName] was not placed"
  }
}
