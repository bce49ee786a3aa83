# Repair on global-route parasitics, with a full reroute after each repair.
# The stock step reroutes only the nets that repair touched. In run T10 that
# incremental route ended in overflow (GRT-0116) after 292 hold buffers,
# while a full route of the same placement had none.

proc grt_full_route {} {
  global_route -congestion_iterations 30 -congestion_report_file $::env(REPORTS_DIR)/congestion_grt_repair.rpt
  estimate_parasitics -global_routing
}

# slew, capacitance and fanout
estimate_parasitics -global_routing
repair_design_helper
detailed_placement
grt_full_route

# setup, then hold with the flow's margin
repair_timing_helper
detailed_placement
grt_full_route

# The full route moves long nets, so the last round reroutes only what it
# changes (T10: setup on the estimates fell from +0.1 to -21.8 ps on aclk
# over the full route after the hold buffers)
global_route -start_incremental
repair_timing_helper
detailed_placement
global_route -end_incremental -allow_congestion -congestion_report_file $::env(REPORTS_DIR)/congestion_grt_last.rpt
estimate_parasitics -global_routing

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
check_placement -verbose
write_guides $::env(RESULTS_DIR)/route.guide
