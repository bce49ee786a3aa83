# After the tree: macro clock pins back on the register tree, SDC again, repair

global macro_clock_pins
set block [ord::get_db_block]

proc pin_distance {iterm inst} {
  set pin [$iterm getBBox]
  set box [$inst getBBox]
  set dx [expr {abs(([$pin xMin] + [$pin xMax]) / 2 - ([$box xMin] + [$box xMax]) / 2)}]
  set dy [expr {abs(([$pin yMin] + [$pin yMax]) / 2 - ([$box yMin] + [$box yMax]) / 2)}]
  return [expr {$dx + $dy}]
}

foreach entry $macro_clock_pins {
  lassign $entry inst_name pin_name net_name registers
  set inst [$block findInst $inst_name]
  set iterm [$inst findITerm $pin_name]

  # Leaf net of the nearest register that shared the pin's net
  set target ""
  set best ""
  foreach register_name $registers {
    set register [$block findInst $register_name]
    if {$register eq "NULL"} continue
    set distance [pin_distance $iterm $register]
    if {$best eq "" || $distance < $best} {
      set best $distance
      set target [[$register findITerm CLK] getNet]
    }
  }
  if {$target eq ""} {
    set target [$block findNet $net_name]
  }
  if {$target eq "NULL" || $target eq ""} {
    utl::error FLW 940 "no clock net left for $inst_name/$pin_name"
  }
  $iterm connect $target
}
puts "post-CTS: [llength $macro_clock_pins] macro clock pins on register leaf nets"

# Port delays follow the built tree
set ::clock_tree_built 1
source $::env(HUMMOCK_SDC)

estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
