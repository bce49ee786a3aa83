# scan_en fan-out rebuilt as a balanced buffer tree
#
# The placer's fan-out buffering left scan_en six buffers deep to the 7,606
# SE pins (run T8: 380 ps from the port). Its paths into the rclk registers
# are a crossing with one aclk period from a port whose budget already holds
# half the period, and the clock gates' SE pins see an early clock, so both
# missed at sign-off. The tree is built again from the port: clusters of at
# most 24 pins by recursive bisection, each level driving at most 8 up to a
# single driver, with repeaters every 80 um, and the rclk registers, the
# clock gates and the aclk registers on branches of their own. Each branch
# is one trunk from the port to that driver, and every buffer is SLVT,
# because the rclk registers have about 200 ps from the port (run T10).

source [file join [file dirname [info script]] floorplan_lib.tcl]
set block [ord::get_db_block]
set port_net [[$block findBTerm scan_en] getNet]

# Old tree: every buffer reached from the port through buffers
set old_buffers {}
set sinks {}
set pending [list $port_net]
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      lappend old_buffers $inst
      lappend pending [[$inst findITerm Y] getNet]
    } else {
      lappend sinks $iterm
    }
  }
}

# Sinks in three branches: rclk registers, clock gates, aclk registers
proc sink_point {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $iterm]
}
set branch_sinks [dict create rclk {} gate {} aclk {}]
foreach iterm $sinks {
  set inst [$iterm getInst]
  set clock_pin [$inst findITerm CLK]
  if {[string match ICG* [[$inst getMaster] getName]]} {
    dict lappend branch_sinks gate [sink_point $iterm]
  } elseif {$clock_pin ne "NULL" && [$clock_pin getNet] ne "NULL" && [string match *rclk* [[$clock_pin getNet] getName]]} {
    dict lappend branch_sinks rclk [sink_point $iterm]
  } else {
    dict lappend branch_sinks aclk [sink_point $iterm]
  }
}

foreach iterm $sinks { $iterm disconnect }
foreach inst $old_buffers {
  set net [[$inst findITerm Y] getNet]
  odb::dbInst_destroy $inst
  if {$net ne "NULL"} { odb::dbNet_destroy $net }
}

# Recursive bisection into groups of at most size points, split across the
# longer side at the median
proc bisect {points size} {
  if {[llength $points] <= $size} { return [list $points] }
  set xs [lmap point $points { lindex $point 0 }]
  set ys [lmap point $points { lindex $point 1 }]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $points]
  set half [expr {[llength $sorted] / 2}]
  return [concat [bisect [lrange $sorted 0 [expr {$half - 1}]] $size] [bisect [lrange $sorted $half end] $size]]
}

# The flow sources this inside a procedure, so what the procedures below
# share lives in a namespace
namespace eval scan_tree {}
set scan_tree::block $block
set scan_tree::leaf_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_SL]
set scan_tree::branch_master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_SL]
set scan_tree::repeater_step [fp::dbu 80.0]
set scan_tree::index 0

proc new_buffer {master name x y} {
  set buffer [odb::dbInst_create $scan_tree::block $master $name]
  set net [odb::dbNet_create $scan_tree::block ${name}_net]
  [$buffer findITerm Y] connect $net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $buffer
}

# Connect an input pin to a driver's net, with a repeater every
# repeater_step along the way, so no connection is a long unbuffered wire
proc connect_far {net from_x from_y iterm to_x to_y} {
  set distance [expr {abs($to_x - $from_x) + abs($to_y - $from_y)}]
  set count [expr {int($distance / $scan_tree::repeater_step)}]
  for {set step 1} {$step <= $count} {incr step} {
    set x [expr {$from_x + ($to_x - $from_x) * $step / ($count + 1)}]
    set y [expr {$from_y + ($to_y - $from_y) * $step / ($count + 1)}]
    set repeater [new_buffer $scan_tree::branch_master scan_en_repeater_$scan_tree::index $x $y]
    incr scan_tree::index
    [$repeater findITerm A] connect $net
    set net [[$repeater findITerm Y] getNet]
  }
  $iterm connect $net
}

# One buffer per group at the group's centroid, driving the group's items.
# Returns the new buffers as points.
proc drive_groups {groups master level} {
  set drivers {}
  foreach group $groups {
    set x [expr {round([tcl::mathop::+ {*}[lmap point $group { lindex $point 0 }]] / double([llength $group]))}]
    set y [expr {round([tcl::mathop::+ {*}[lmap point $group { lindex $point 1 }]] / double([llength $group]))}]
    set buffer [new_buffer $master scan_en_${level}_$scan_tree::index $x $y]
    incr scan_tree::index
    set net [[$buffer findITerm Y] getNet]
    foreach point $group {
      lassign $point item_x item_y item
      if {![string match "*dbITerm*" $item]} { set item [$item findITerm A] }
      connect_far $net $x $y $item $item_x $item_y
    }
    lappend drivers [list $x $y $buffer]
  }
  return $drivers
}

# Each branch has its own root beside the port, so the rclk registers and
# the clock gates do not wait on the long aclk trunk
set pin_box [[$block findBTerm scan_en] getBBox]
set core [$block getCoreArea]
set root_x [expr {max([$core xMin], min([$core xMax], ([$pin_box xMin] + [$pin_box xMax]) / 2))}]
set root_y [expr {max([$core yMin], min([$core yMax], ([$pin_box yMin] + [$pin_box yMax]) / 2))}]

# With SCAN_EN_ROOT_FANOUT above 1 the root drives up to that many trunks,
# one level fewer where a branch's sinks lie far from the port
set root_fanout [expr {[info exists ::env(SCAN_EN_ROOT_FANOUT)] ? $::env(SCAN_EN_ROOT_FANOUT) : 1}]
dict for {name points} $branch_sinks {
  if {![llength $points]} continue
  set level 0
  set drivers [drive_groups [bisect $points 24] $scan_tree::leaf_master ${name}_leaf]
  while {[llength $drivers] > $root_fanout} {
    incr level
    set drivers [drive_groups [bisect $drivers 8] $scan_tree::branch_master ${name}_$level]
  }
  set root [new_buffer $scan_tree::branch_master scan_en_${name}_root $root_x $root_y]
  [$root findITerm A] connect $port_net
  set root_net [[$root findITerm Y] getNet]
  foreach driver $drivers {
    lassign $driver x y buffer
    connect_far $root_net $root_x $root_y [$buffer findITerm A] $x $y
  }
  puts "scan_en tree: branch $name, [llength $points] pins, [expr {$level + 1}] levels below its root"
}
# The timing repair that follows removed trunk repeaters as needless buffers
# (run T10: one wire of 130 um from a repeater beside the port to the rclk
# registers, 20 ps short after the ECO). The buffers above the leaves are
# dont_touch from here on. Their nets are not, because repair_timing stops
# with ODB-0373 when a move connects a pin to a dont_touch net.
set held 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match scan_en_* $name] || [string match scan_en_*_leaf_* $name]} continue
  $inst setDoNotTouch 1
  incr held
}
puts "scan_en tree: [llength $old_buffers] buffers removed, $scan_tree::index built, $held held from repair"
