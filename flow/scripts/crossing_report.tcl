# Paths between aclk and rclk, and whether an exception bounds each one

source $::env(SCRIPTS_DIR)/load.tcl
load_design 1_synth.odb 1_synth.sdc

foreach {from to} {aclk rclk rclk aclk} {
  puts "== $from to $to"
  report_checks -path_delay max -from [get_clocks $from] -to [get_clocks $to] \
    -group_path_count 2000 -endpoint_path_count 1 -format end -corner slow
}
