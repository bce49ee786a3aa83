# After the tree: macro clock pins back on the register tree, SDC again, repair

global macro_clock_pins
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
source [file join [file dirname [info script]] floorplan_lib.tcl]

proc center {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Each macro's two clock pins load its net with 50 fF. On a register leaf
# net they came 30 to 70 ps after the registers, with 124 ps of slew (run
# T7), so each macro gets a buffer of its own beside its clock pins, fed
# from the net two levels above the nearest leaf buffer. One level up still
# left them about 30 ps late.
set pins_of [dict create]
foreach entry $macro_clock_pins {
  lassign $entry inst_name pin_name net_name registers
  dict lappend pins_of $inst_name [list $pin_name $net_name $registers]
}

set buffer_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set core [$block getCoreArea]
set halo [fp::dbu $fp::halo_um]
set channel [fp::dbu $fp::pin_channel_um]
set index 0
dict for {inst_name pins} $pins_of {
  set inst [$block findInst $inst_name]
  set box [$inst getBBox]
  lassign [center [[$inst findITerm [lindex $pins 0 0]] getBBox]] pin_x pin_y

  # North of the macro where there are rows, else beyond its pin channel
  if {[$box yMax] + $halo + [fp::dbu 1.0] < [$core yMax]} {
    set x $pin_x
    set y [expr {[$box yMax] + $halo + [fp::dbu 0.5]}]
  } elseif {[fp::pin_edge $inst] eq "west"} {
    set x [expr {[$box xMin] - $channel - [fp::dbu 1.0]}]
    set y $pin_y
  } else {
    set x [expr {[$box xMax] + $channel + [fp::dbu 1.0]}]
    set y $pin_y
  }

  # Leaf nets of the registers that shared the macro's clock net
  set leaf_nets {}
  foreach pin $pins {
    foreach register_name [lindex $pin 2] {
      set register [$block findInst $register_name]
      if {$register eq "NULL"} continue
      set net [[$register findITerm CLK] getNet]
      if {$net ne "NULL" && $net ni $leaf_nets} { lappend leaf_nets $net }
    }
  }

  # The nearest leaf buffer, and the net that feeds it. Never above a clock gate.
  set source ""
  set best ""
  foreach net $leaf_nets {
    foreach peer [$net getITerms] {
      if {![$peer isOutputSignal]} continue
      set driver [$peer getInst]
      lassign [center [$driver getBBox]] driver_x driver_y
      set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
      if {$best eq "" || $distance < $best} {
        set best $distance
        set source $net
        # Two levels up, through buffers only
        for {set level 0} {$level < 2} {incr level} {
          if {![string match BUF* [[$driver getMaster] getName]]} break
          set source [[$driver findITerm A] getNet]
          set driver ""
          foreach upstream [$source getITerms] {
            if {[$upstream isOutputSignal]} { set driver [$upstream getInst] }
          }
          if {$driver eq ""} break
        }
      }
    }
  }
  if {$source eq ""} {
    set source [$block findNet [lindex $pins 0 1]]
  }
  if {$source eq "NULL" || $source eq ""} {
    utl::error FLW 940 "no clock net left for $inst_name"
  }

  set buffer [odb::dbInst_create $block $buffer_master clkbuf_macro_$index]
  set net [odb::dbNet_create $block clknet_macro_$index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $source
  [$buffer findITerm Y] connect $net
  foreach pin $pins {
    [$inst findITerm [lindex $pin 0]] connect $net
  }
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  puts "post-CTS: $inst_name clocked by clkbuf_macro_$index at [fp::um $x] [fp::um $y] from [$source getName]"
  incr index
}
puts "post-CTS: [llength $macro_clock_pins] macro clock pins on $index macro clock buffers"

source [file join [file dirname [info script]] scan_enable_tree.tcl]

# Scan ports stitched after placement meet their flops with no buffer.
# Each gets one, as every other port has.
set port_buffer [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
foreach bterm [$block getBTerms] {
  if {![string match scan_in* [$bterm getName]] && ![string match scan_out* [$bterm getName]]} continue
  set net [$bterm getNet]
  set unbuffered 0
  foreach iterm [$net getITerms] {
    if {![string match BUF* [[[$iterm getInst] getMaster] getName]]} { set unbuffered 1 }
  }
  if {!$unbuffered} continue
  set name [string map {[ _ ] _} [$bterm getName]]
  set buffer [odb::dbInst_create $block $port_buffer port_buffer_$name]
  set inner [odb::dbNet_create $block port_net_$name]
  if {[$bterm getIoType] eq "INPUT"} {
    foreach iterm [$net getITerms] { $iterm connect $inner }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $inner
  } else {
    foreach iterm [$net getITerms] { $iterm connect $inner }
    [$buffer findITerm A] connect $inner
    [$buffer findITerm Y] connect $net
  }
  lassign [center [$bterm getBBox]] x y
  set x [expr {max([[$block getCoreArea] xMin], min([[$block getCoreArea] xMax], $x))}]
  set y [expr {max([[$block getCoreArea] yMin], min([[$block getCoreArea] yMax], $y))}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  puts "post-CTS: port buffer on [$bterm getName]"
}

# Port delays follow the built tree
set ::clock_tree_built 1
source $::env(HUMMOCK_SDC)

# Slew and capacitance with a margin for sign-off's RC at the slow corner
estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 20 -verbose
repair_timing_helper
detailed_placement
check_placement -verbose
