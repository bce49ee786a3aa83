# Clock insertion and skew at the registers, the port registers and the
# macro clock pins, per clock, on the newest database with a clock tree
#
# Groups: "free" registers hang on the ungated tree, "gated" ones sit behind
# a clock gate, "port" registers launch to or capture from a top port through
# logic alone, and "macro" is every SRAM clock pin. Arrivals are the late
# rising arrival at the clock pin at the slow corner, from the propagated
# tree. The script fails when no database with a tree is there, when a
# register clock pin has no arrival, or when a clock reaches no register.

source $::env(SCRIPTS_DIR)/load.tcl

set stage ""
foreach candidate {6_final 5_1_grt 4_cts} {
  if {[file exists $::env(RESULTS_DIR)/$candidate.odb]} {
    set stage $candidate
    break
  }
}
if {$stage eq ""} {
  utl::error FLW 950 "clock report: no database with a clock tree (6_final, 5_1_grt or 4_cts) in $::env(RESULTS_DIR)"
}
set sdc $stage.sdc
if {$stage eq "6_final" || ![file exists $::env(RESULTS_DIR)/$sdc]} {
  set sdc [expr {[file exists $::env(RESULTS_DIR)/$stage.sdc] ? "$stage.sdc" : "4_cts.sdc"}]
}
load_design $stage.odb $sdc
set ::clock_tree_built 1
source $::env(HUMMOCK_SDC)
set_propagated_clock [all_clocks]

if {$stage eq "6_final" && [file exists $::env(RESULTS_DIR)/6_final.spef]} {
  read_spef $::env(RESULTS_DIR)/6_final.spef
  set parasitics "extracted (6_final.spef)"
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  set parasitics "estimated from placement, clock wires on M5"
}

set block [ord::get_db_block]

# A clock tree has buffers on it; a database before the tree has none
set tree_buffers 0
foreach inst [$block getInsts] {
  if {[string match clkbuf* [$inst getName]] || [string match *clkbuf* [[$inst getMaster] getName]]} { incr tree_buffers }
}
foreach net [$block getNets] {
  if {[string match clknet_* [$net getName]]} { incr tree_buffers; break }
}
if {$tree_buffers == 0} {
  utl::error FLW 951 "clock report: $stage has no clock tree (no clknet_* nets)"
}

proc median {values} {
  set sorted [lsort -real $values]
  set n [llength $sorted]
  if {$n % 2} { return [lindex $sorted [expr {$n / 2}]] }
  return [expr {([lindex $sorted [expr {$n / 2 - 1}]] + [lindex $sorted [expr {$n / 2}]]) / 2.0}]
}

# Is the clock pin's net driven, through buffers only, from the clock port,
# or is there a clock gate on the way?
proc behind_gate {pin} {
  set net [get_nets -of_objects $pin]
  for {set depth 0} {$depth < 64} {incr depth} {
    set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $drivers] == 0} { return 0 }
    set driver [lindex $drivers 0]
    set cell [get_property [get_cells -of_objects $driver] ref_name]
    if {[string match ICG* $cell]} { return 1 }
    set inputs [get_pins -of_objects [get_cells -of_objects $driver] -filter "direction == input"]
    if {[llength $inputs] != 1} { return 0 }
    set net [get_nets -of_objects [lindex $inputs 0]]
  }
  return 0
}

# Registers next to ports: the end of a path from an input port, or the
# start of a path to an output port. Scan ports and resets reach nearly
# every register and are left out.
proc functional_ports {ports} {
  set kept {}
  foreach port $ports {
    set name [get_full_name $port]
    if {[string match scan_* $name] || [string match *resetn $name]} continue
    lappend kept $port
  }
  return $kept
}
set port_registers [dict create]
foreach path_end [find_timing_paths -from [functional_ports [all_inputs -no_clocks]] -sort_by_slack \
                    -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
  set pin [get_property $path_end endpoint]
  if {![get_property $pin is_port]} {
    dict set port_registers [get_full_name [get_cells -of_objects $pin]] 1
  }
}
foreach path_end [find_timing_paths -to [functional_ports [all_outputs]] -sort_by_slack \
                    -group_path_count 100000 -endpoint_path_count 100000] {
  set pin [get_property $path_end startpoint]
  if {![get_property $pin is_port]} {
    dict set port_registers [get_full_name [get_cells -of_objects $pin]] 1
  }
}
puts "port registers: [dict size $port_registers]"

puts "clock report: $stage, parasitics $parasitics, slow corner, late rising arrival at the clock pin"
set failures 0
foreach clock [all_clocks] {
  set name [get_name $clock]
  if {[get_property $clock is_virtual]} continue
  set groups [dict create free {} gated {} port {} macro {}]
  set all {}
  foreach pin [all_registers -clock $name -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || $arrival eq "INF" || $arrival eq "-INF"} {
      puts "FAIL $name: no arrival at [get_full_name $pin]"
      incr failures
      continue
    }
    set cell [get_cells -of_objects $pin]
    set ref [get_property $cell ref_name]
    if {[string match fake* $ref]} {
      dict lappend groups macro $arrival
    } else {
      dict lappend groups [expr {[behind_gate $pin] ? "gated" : "free"}] $arrival
      if {[dict exists $port_registers [get_full_name $cell]]} {
        dict lappend groups port $arrival
      }
    }
    lappend all $arrival
  }
  if {[llength $all] == 0} {
    puts "FAIL $name: the clock reaches no register"
    incr failures
    continue
  }
  foreach group {free gated port macro} {
    set values [dict get $groups $group]
    if {[llength $values] == 0} {
      puts [format "%-5s %-6s %6d pins" $name $group 0]
      continue
    }
    puts [format "%-5s %-6s %6d pins, insertion min %.1f median %.1f max %.1f ps, spread %.1f ps" \
      $name $group [llength $values] [tcl::mathfunc::min {*}$values] [median $values] \
      [tcl::mathfunc::max {*}$values] [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]]
  }
  puts [format "%-5s all    %6d pins, skew %.1f ps" $name [llength $all] \
    [expr {[tcl::mathfunc::max {*}$all] - [tcl::mathfunc::min {*}$all]}]]
}
if {$failures} {
  utl::error FLW 952 "clock report: $failures failures"
}
