# Liberty view of one corner (CORNERS holds one), and the abstract LEF once

source $::env(SCRIPTS_DIR)/load.tcl
set ::clock_tree_built 1
load_design 6_final.odb views.sdc
read_spef $::env(RESULTS_DIR)/6_final.spef
set_propagated_clock [all_clocks]

# The model holds the tree's insertion delay, not the source latency
set_clock_latency -source 0 [all_clocks]

set corner $::env(CORNERS)
if {[llength $corner] != 1} {
  utl::error FLW 960 "views: one corner a session, got '$corner'"
}
write_timing_model -scene $corner $::env(VIEWS_DIR)/hummock_atg_$corner.lib
if {![file exists $::env(VIEWS_DIR)/hummock_atg.lef]} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEWS_DIR)/hummock_atg.lef
}
