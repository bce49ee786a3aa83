# Liberty view of one corner (CORNERS holds one), the abstract LEF and netlists once

source $::env(SCRIPTS_DIR)/load.tcl

# The flow itself never loads the TT libraries
if {![info exists ::env(TYP_LIB_FILES)]} {
  set ::env(TYP_LIB_FILES) "$::env(TC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)"
}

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
write_timing_model -scene $corner -library_name hummock_atg_$corner \
  $::env(VIEWS_DIR)/hummock_atg_$corner.lib

if {![file exists $::env(VIEWS_DIR)/hummock_atg.lef]} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEWS_DIR)/hummock_atg.lef

  # Netlists for timing and for LVS
  write_verilog -remove_cells [find_physical_only_masters] $::env(VIEWS_DIR)/hummock_atg.v
  write_verilog -include_pwr_gnd $::env(VIEWS_DIR)/hummock_atg_physical.v
}
