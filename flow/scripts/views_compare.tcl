# Port paths at one corner (CORNERS holds one), timed as sign-off times them

source $::env(SCRIPTS_DIR)/util.tcl

# The flow itself never loads the TT libraries
if {![info exists ::env(TYP_LIB_FILES)]} {
  set ::env(TYP_LIB_FILES) "$::env(TC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)"
}

if {[llength $::env(CORNERS)] != 1} {
  utl::error FLW 983 "views compare: one corner a session, got '$::env(CORNERS)'"
}
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb

# Parasitics ahead of the SDC, as sign-off reads them
read_spef $::env(RESULTS_DIR)/6_final.spef
set ::clock_tree_built 1
read_sdc $::env(HUMMOCK_SDC)

set out [open $::env(COMPARE_REPORT) w]
puts $out "# corner $::env(CORNERS), [file tail $::env(HUMMOCK_SDC)], 6_final.odb with 6_final.spef"
foreach port $::env(COMPARE_PORTS) {
  set object [get_ports $port]
  if {$object eq ""} {
    utl::error FLW 984 "views compare: no port $port"
  }
  set side [expr {[get_property $object direction] eq "input" ? "-from" : "-to"}]
  foreach delay {max min} {
    sta::redirect_string_begin
    report_checks $side $object -path_delay $delay -format full_clock_expanded -digits 3
    puts $out "### $port $delay"
    puts $out [sta::redirect_string_end]
  }
}
close $out
