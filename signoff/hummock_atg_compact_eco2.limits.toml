# Hummock-ATG release 2.1 sign-off limits (eco2 on the compact derivative): the
# block's limits from the specification, with the derivative's outline ceiling
# in place of the 48% outline

kind = "block"
kit = "asap7"

# ceiling: twice the planned 48,000 instances
cells = 96000

[limits]
ir_drop_pct = 3

# seven-layer stack
[routing]
top_layer = "M7"
top_supply_layer = "M7"

# analysis power of each SRAM macro
[power]
macro_mw.fakeregfile_128x64 = 2.0
macro_mw.fakeram_256x64 = 2.0

# crossings between aclk and rclk are bounded by one aclk period
[timing]
max_delay_ns = 1.111

# functional clocks
[[timing.clock]]
name = "aclk"
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.008, 0.0333]

[[timing.clock]]
name = "rclk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

# scan shift, both clock pins at 100 MHz
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

# AXI manager port, mesh stop adjacent
[[timing.port]]
name = ["m_axi_*", "aresetn"]
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

# mesh link feedthrough
[[timing.port]]
name = ["link_in*"]
modes = ["func"]
input_ns = [0.0, 0.61]

[[timing.port]]
name = ["link_out*"]
modes = ["func"]
output_ns = [0.0, 0.5]

# register ring
[[timing.port]]
name = ["ring_*", "rresetn"]
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# scan pins are static in functional operation
[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

# tester budget in scan shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# every port, every mode
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# outline: 2:1, long side east-west
[[goal]]
figure = "die_aspect"
value = "die_width_um / die_height_um"
min = 1.98
max = 2.02

# derivative outline: the smallest 2:1 die that holds the release 1.0 macro
# row, about 213.0 x 106.5 um
[[goal]]
figure = "die_area_um2"
max = 23500

# sustained workload
[[goal]]
figure = "bench_read_beats_per_cycle"
min = 0.8

[[goal]]
figure = "bench_write_beats_per_cycle"
min = 0.8
