# Scan chains by location after global placement: chains 0 to 6 take the aclk
# registers in equal shares, chain 7 the rclk registers. Every SDFH has only
# QN, so each stage inverts. The order goes to scan_chains.txt for the shift
# simulation.

set block_file $::env(RESULTS_DIR)/3_3_place_gp.odb
read_db $block_file
set block [ord::get_db_block]
set aclk_chains 7
set first_stage_pattern {(^|\.)u_(sync_\w+|\w+_sync)\.meta_q}

# Clock port of a register, traced back through buffers, inverters and gates
proc clock_source {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 32} {incr depth} {
    if {$net eq "NULL"} { return "" }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} { set driver $candidate }
    }
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Registers by clock
set domains [dict create aclk {} rclk {}]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set source [clock_source [$inst findITerm CLK]]
  if {![dict exists $domains $source]} {
    utl::error FLW 930 "register [$inst getName] is clocked from '$source', not aclk or rclk"
  }
  lassign [center $inst] x y
  dict lappend domains $source [list $inst $x $y]
}

# U-shaped order inside a stripe: north along its west half, back south along
# its east half, so both ends of a chain sit at the south edge
proc stripe_order {registers} {
  set by_x [lsort -integer -index 1 $registers]
  set half [expr {[llength $by_x] / 2}]
  set west [lsort -integer -increasing -index 2 [lrange $by_x 0 [expr {$half - 1}]]]
  set east [lsort -integer -decreasing -index 2 [lrange $by_x $half end]]
  set order {}
  foreach entry [concat $west $east] { lappend order [lindex $entry 0] }
  return $order
}

# A chain may not end on a synchronizer first stage, whose output is
# metastable, so such a register trades places with the nearest one before it.
proc move_first_stage_off_end {order pattern} {
  set last [expr {[llength $order] - 1}]
  if {![regexp $pattern [[lindex $order $last] getName]]} { return $order }
  for {set i [expr {$last - 1}]} {$i >= 0} {incr i -1} {
    if {![regexp $pattern [[lindex $order $i] getName]]} {
      set swap [lindex $order $i]
      lset order $i [lindex $order $last]
      lset order $last $swap
      return $order
    }
  }
  utl::error FLW 931 "every register of a chain is a synchronizer first stage"
}

# Chains 0 to 6: stripes of equal count across the aclk registers, west to east
set aclk_registers [lsort -integer -index 1 [dict get $domains aclk]]
set total [llength $aclk_registers]
set chains {}
for {set k 0} {$k < $aclk_chains} {incr k} {
  set start [expr {($k * $total) / $aclk_chains}]
  set end [expr {(($k + 1) * $total) / $aclk_chains - 1}]
  lappend chains [list aclk [stripe_order [lrange $aclk_registers $start $end]]]
}
lappend chains [list rclk [stripe_order [dict get $domains rclk]]]

proc signal_net {iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $iterm connect $net
  }
  return $net
}

proc remove_unread_drivers {net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} { return }
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "" || ![regexp {^(BUF|TIE)} [[$driver getMaster] getName]]} { return }
    set input [$driver findITerm A]
    set next [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $next
  }
}

# Stitch
set report ""
set k 0
foreach chain $chains {
  lassign $chain clock order
  if {[llength $order] == 0} {
    utl::error FLW 932 "chain $k on $clock is empty"
  }
  set order [move_first_stage_off_end $order $first_stage_pattern]

  set scan_in [$block findBTerm "scan_in\[$k\]"]
  set scan_out [$block findBTerm "scan_out\[$k\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
    utl::error FLW 933 "no scan_in\[$k\] or scan_out\[$k\] port"
  }
  set previous [$scan_in getNet]
  foreach inst $order {
    [$inst findITerm SI] connect $previous
    set previous [signal_net [$inst findITerm QN] "[$inst getName]_scan"]
  }

  # scan_out is tied low in the RTL until it is stitched. The buffers and tie
  # cell that drove it are removed once nothing else reads them.
  set tie_net [$scan_out getNet]
  $scan_out disconnect
  $scan_out connect $previous
  remove_unread_drivers $tie_net

  append report "chain $k clock $clock in scan_in\[$k\] out scan_out\[$k\] length [llength $order]\n"
  foreach inst $order { append report "  [$inst getName]\n" }
  puts "scan chain $k: $clock, [llength $order] registers"
  incr k
}

set out [open [file join [file dirname $::env(RESULTS_DIR)] scan_chains.txt] w]
puts $out "# Shift order from scan_in to scan_out. Each SDFH stores SI and drives QN, so every stage inverts."
puts -nonewline $out $report
close $out

write_db $block_file
