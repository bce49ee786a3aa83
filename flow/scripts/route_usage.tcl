# Global-route usage and overflow on M4 to M7

set stage ""
foreach candidate {6_final 5_route 5_1_grt} {
  if {[file exists $::env(RESULTS_DIR)/$candidate.odb]} {
    set stage $candidate
    break
  }
}
if {$stage eq ""} {
  utl::error FLW 960 "route usage: no routed database (6_final, 5_route or 5_1_grt) in $::env(RESULTS_DIR)"
}
source $::env(SCRIPTS_DIR)/load.tcl
load_design $stage.odb $stage.sdc
source $::env(FASTROUTE_TCL)
set block [ord::get_db_block]

# The database keeps no global route, so it is routed again with the
# flow's layers and adjustment, the SDC marking the clock nets. The router
# skips a net that has a detailed route, so the detailed wires are dropped
# first (in memory only). Pin access is skipped, which takes minutes.
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
  odb::dbWire_destroy [$net getWire]
}
set congestion_file $::env(REPORTS_DIR)/route_usage_congestion.rpt
tee -variable grt_log {
  global_route -congestion_iterations 30 -congestion_report_file $congestion_file -verbose
}

# Final congestion table of the router
set rows [dict create]
set in_final 0
foreach line [split $grt_log "\n"] {
  if {[string match "*Final congestion report*" $line]} {
    set in_final 1
    continue
  }
  if {$in_final && [regexp {^(M\d+)\s+(\d+)\s+(\d+)\s+([\d.]+)%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)\s*$} $line \
        -> layer resource demand usage overflow_h overflow_v overflow]} {
    dict set rows $layer [list $resource $demand $usage $overflow_h $overflow_v $overflow]
  }
}

# Link nets: from each link port through its buffers to the link register
set link_nets {}
foreach bterm [$block getBTerms] {
  if {![regexp {^link_(in|out)\[\d+\]$} [$bterm getName]]} continue
  set net [$bterm getNet]
  while {$net ne "NULL" && [lsearch -exact $link_nets $net] < 0} {
    lappend link_nets $net
    set next "NULL"
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match u_link.* [$inst getName]] || ![regexp {^(BUF|INV|HB)} $master]} continue
      if {[$bterm getIoType] eq "INPUT" && [[$iterm getMTerm] getName] eq "A"} {
        set next [[$inst findITerm Y] getNet]
      } elseif {[$bterm getIoType] eq "OUTPUT" && [$iterm isOutputSignal]} {
        set next [[$inst findITerm A] getNet]
      }
    }
    set net $next
  }
}

# Global-route length of the link nets by layer. route_layer_lengths lists
# lengths by the layer's number in the technology, cut layers included.
set link_length [dict create]
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] ne "ROUTING"} continue
  set length 0
  foreach net $link_nets {
    set value [lindex [grt::route_layer_lengths $net] [$layer getNumber]]
    if {$value ne ""} { incr length $value }
  }
  dict set link_length [$layer getName] $length
}
set dbu [$block getDbUnitsPerMicron]

set report "route usage: $stage, global route again with the flow's layers ($::env(FASTROUTE_TCL))\n"
append report [format "%-6s %10s %10s %8s %10s %10s %10s %14s\n" \
  layer resource demand usage "max H over" "max V over" "overflow" "link route um"]
set missing {}
foreach layer {M4 M5 M6 M7} {
  if {![dict exists $rows $layer]} {
    lappend missing $layer
    continue
  }
  lassign [dict get $rows $layer] resource demand usage overflow_h overflow_v overflow
  set link_um [expr {double([dict get $link_length $layer]) / $dbu}]
  append report [format "%-6s %10d %10d %7.2f%% %10d %10d %10d %14.1f\n" \
    $layer $resource $demand $usage $overflow_h $overflow_v $overflow $link_um]
}
set registers 0
foreach inst [$block getInsts] {
  if {[string match u_link.* [$inst getName]]} { incr registers }
}
append report "link: [llength $link_nets] nets between the link ports and $registers link registers\n"
puts -nonewline $report

if {[llength $missing] > 0} {
  utl::error FLW 961 "route usage: no congestion figures for [join $missing {, }] in the global route log"
}
set out [open $::env(REPORTS_DIR)/route_usage.txt w]
puts -nonewline $out $report
close $out
