# Timing ECO on the routed database, with extracted parasitics

source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] eco_round.tcl]
load_design [eco_start] 5_route.sdc
set ::clock_tree_built 1
source $::env(HUMMOCK_SDC)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

proc report_slack {label} {
  foreach corner $::env(CORNERS) {
    puts [format "eco %s %s: setup WNS %.1f ps TNS %.1f ps, hold WNS %.1f ps TNS %.1f ps" $label $corner \
      [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
      [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
  }
}

foreach corner $::env(CORNERS) {
  read_spef -corner $corner [eco_spef]
}
report_slack before

# Snapshot of cells and connections
set block [ord::get_db_block]
set before_cells [dict create]
foreach inst [$block getInsts] {
  dict set before_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  foreach bterm [$net getBTerms] { lappend pins [$bterm getName] }
  return [lsort $pins]
}
set before_nets [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  dict set before_nets [$net getName] [net_pins $net]
}

# Repair. The resized and new cells are legalized with the rest held.
remove_fillers
source $::env(FASTROUTE_TCL)
global_route -start_incremental
repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_SLEW_MARGIN) -verbose
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns 100 -verbose
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before_cells $name] && [$inst getPlacementStatus] eq "PLACED"
      && [lindex [dict get $before_cells $name] 0] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
  }
}
check_placement

# Wires of every net whose pins changed or whose cells moved are removed,
# so the router connects them again
set touched 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  set changed [expr {![dict exists $before_nets $name] || [dict get $before_nets $name] ne [net_pins $net]}]
  if {!$changed} {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
      if {![dict exists $before_cells [$inst getName]] || [dict get $before_cells [$inst getName]] ne $now} {
        set changed 1
        break
      }
    }
  }
  if {$changed && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr touched
  }
}
puts "eco: wires removed from $touched nets"
global_route -end_incremental

set route_args [list -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -verbose 1]
if {[env_var_exists_and_non_empty DETAILED_ROUTE_END_ITERATION]} {
  lappend route_args -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)
}
# The router can stop with DRT-1231 on a pin that has no access point, on a
# net that the repair did not touch. Each time, the wires of the nets it
# names go as well and the route runs again. The error carries only its
# code, so the pins are read from a copy of the router's log.
for {set attempt 1} {1} {incr attempt} {
  set route_log $::env(LOG_DIR)/5_4_eco_route_$attempt.log
  utl::teeFileBegin $route_log
  set failed [catch {detailed_route {*}$route_args} message]
  utl::teeFileEnd
  if {!$failed} break
  set stream [open $route_log]
  set pins [regexp -all -inline {Pin (\S+)/(\S+) does not have access point} [read $stream]]
  close $stream
  if {$attempt > 4 || ![llength $pins]} {
    error $message
  }
  foreach {match inst_name pin_name} $pins {
    set inst [$block findInst $inst_name]
    set net [expr {$inst eq "NULL" ? "NULL" : [[$inst findITerm $pin_name] getNet]}]
    if {$net eq "NULL"} {
      error "no net on $inst_name/$pin_name after $message"
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    puts "eco: no access point on $inst_name/$pin_name, wires of [$net getName] removed"
  }
}
filler_placement $::env(FILL_CELLS)

# The scan_en trunk was held from repair until here. global_connect skips
# dont_touch cells, so held, its 91 buffers kept no supply pins in the
# database (run T11 before this line, 182 pins).
set released 0
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} {
    $inst setDoNotTouch 0
    incr released
  }
}
puts "eco: $released cells released from dont_touch"
global_connect
check_placement

orfs_write_db $::env(RESULTS_DIR)/5_route.odb

# Extraction after the write, which it would spoil
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
report_slack after
