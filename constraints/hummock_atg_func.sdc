# Hummock-ATG functional mode, in ps and fF

# aclk
create_clock -name aclk -period 1111 [get_ports aclk]
set_clock_uncertainty -setup 33.3 [get_clocks aclk]
set_clock_uncertainty -hold 8 [get_clocks aclk]

# rclk, asynchronous to aclk
create_clock -name rclk -period 10000 [get_ports rclk]
set_clock_uncertainty -setup 300 [get_clocks rclk]
set_clock_uncertainty -hold 8 [get_clocks rclk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM macros have only a typical view, so they get twice the margin.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeregfile_128x64 */fakeram_256x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeregfile_128x64 */fakeram_256x64}]

# Port environment
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set aclk_arrival [at_mean_arrival aclk]
set rclk_arrival [at_mean_arrival rclk]

# AXI manager port and its reset
set axi_inputs [get_ports -filter "direction == input" {m_axi_* aresetn}]
set axi_outputs [get_ports -filter "direction == output" m_axi_*]
set_input_delay -max 400 {*}$aclk_arrival $axi_inputs
set_input_delay -min 0 {*}$aclk_arrival $axi_inputs
set_output_delay -max 400 {*}$aclk_arrival $axi_outputs
set_output_delay -min 0 {*}$aclk_arrival $axi_outputs

# Mesh link feedthrough
set_input_delay -max 610 {*}$aclk_arrival [get_ports link_in*]
set_input_delay -min 0 {*}$aclk_arrival [get_ports link_in*]
set_output_delay -max 500 {*}$aclk_arrival [get_ports link_out*]
set_output_delay -min 0 {*}$aclk_arrival [get_ports link_out*]

# Register ring
set ring_inputs [get_ports {ring_in_* rresetn}]
set_input_delay -max 5000 {*}$rclk_arrival $ring_inputs
set_input_delay -min 0 {*}$rclk_arrival $ring_inputs
set_output_delay -max 5000 {*}$rclk_arrival [get_ports ring_out_*]
set_output_delay -min 0 {*}$rclk_arrival [get_ports ring_out_*]

# Scan pins are static here. Chain 7 holds the rclk registers.
set scan_aclk_inputs [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set scan_aclk_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay -max 555.5 {*}$aclk_arrival $scan_aclk_inputs
set_input_delay -min 0 {*}$aclk_arrival $scan_aclk_inputs
set_output_delay -max 555.5 {*}$aclk_arrival $scan_aclk_outputs
set_output_delay -min 0 {*}$aclk_arrival $scan_aclk_outputs
set_input_delay -max 5000 {*}$rclk_arrival [get_ports {scan_in[7]}]
set_input_delay -min 0 {*}$rclk_arrival [get_ports {scan_in[7]}]
set_output_delay -max 5000 {*}$rclk_arrival [get_ports {scan_out[7]}]
set_output_delay -min 0 {*}$rclk_arrival [get_ports {scan_out[7]}]

# scan_en is timed on aclk, so its paths into the rclk registers and clock
# gates are a crossing. They get one aclk period and no hold check.
set_max_delay 1111 -ignore_clock_latency -from [get_ports scan_en] -to [get_clocks rclk]
set_false_path -hold -from [get_ports scan_en] -to [get_clocks rclk]

# Crossings between aclk and rclk. Every path between the clocks starts or
# ends at a register named here, and each is bounded to one aclk period
# without clock latency and has no hold check.

# Run level from the ring register into its aclk synchronizer
set_max_delay 1111 -ignore_clock_latency -from [get_cells u_ring.run_q*] -to [get_cells u_ring.u_cdc.u_run_sync.meta_q*]
set_false_path -hold -from [get_cells u_ring.run_q*] -to [get_cells u_ring.u_cdc.u_run_sync.meta_q*]

# Fetch request level into its aclk synchronizer
set_max_delay 1111 -ignore_clock_latency -from [get_cells u_ring.u_cdc.fetch_pending_q*] -to [get_cells u_ring.u_cdc.u_fetch_request_sync.meta_q*]
set_false_path -hold -from [get_cells u_ring.u_cdc.fetch_pending_q*] -to [get_cells u_ring.u_cdc.u_fetch_request_sync.meta_q*]

# Engine reset acknowledge into its aclk synchronizer
set_max_delay 1111 -ignore_clock_latency -from [get_cells u_ring.u_cdc.reset_ack_q*] -to [get_cells u_ring.u_cdc.u_reset_ack_sync.meta_q*]
set_false_path -hold -from [get_cells u_ring.u_cdc.reset_ack_q*] -to [get_cells u_ring.u_cdc.u_reset_ack_sync.meta_q*]

# Engine in reset level into its rclk synchronizer
set_max_delay 1111 -ignore_clock_latency -from [get_cells u_ring.u_cdc.engine_in_reset_q*] -to [get_cells u_ring.u_cdc.u_in_reset_sync.meta_q*]
set_false_path -hold -from [get_cells u_ring.u_cdc.engine_in_reset_q*] -to [get_cells u_ring.u_cdc.u_in_reset_sync.meta_q*]

# Fetch acknowledge level into its rclk synchronizer
set_max_delay 1111 -ignore_clock_latency -from [get_cells u_ring.u_cdc.fetch_ack_q*] -to [get_cells u_ring.u_cdc.u_fetch_ack_sync.meta_q*]
set_false_path -hold -from [get_cells u_ring.u_cdc.fetch_ack_q*] -to [get_cells u_ring.u_cdc.u_fetch_ack_sync.meta_q*]

# Engine status levels into their rclk synchronizers, each bit on its own
set_max_delay 1111 -ignore_clock_latency -from [get_clocks aclk] -to [get_cells u_ring.u_cdc.u_status_sync.meta_q*]
set_false_path -hold -from [get_clocks aclk] -to [get_cells u_ring.u_cdc.u_status_sync.meta_q*]

# Fetch address, held in rclk, is loaded into aclk after the request level.
# Synthesis names its aclk copy after the port (fetch_address), so the end
# is the clock.
set_max_delay 1111 -ignore_clock_latency -from [get_cells u_ring.u_cdc.fetch_address_hold_q*] -to [get_clocks aclk]
set_false_path -hold -from [get_cells u_ring.u_cdc.fetch_address_hold_q*] -to [get_clocks aclk]

# Fetch data, held in aclk, is loaded into rclk after the acknowledge level
set_max_delay 1111 -ignore_clock_latency -from [get_cells u_ring.u_cdc.fetch_data_hold_q*] -to [get_cells u_ring.fetch_data_q*]
set_false_path -hold -from [get_cells u_ring.u_cdc.fetch_data_hold_q*] -to [get_cells u_ring.fetch_data_q*]

# Run configuration, held in rclk (config_hold_q, named run_config after
# synthesis), is read by the engine only after the run level has been
# synchronized, and its loads are spread over the engine.
set_max_delay 1111 -ignore_clock_latency -from [get_cells u_ring.u_cdc.run_config*] -to [get_clocks aclk]
set_false_path -hold -from [get_cells u_ring.u_cdc.run_config*] -to [get_clocks aclk]
