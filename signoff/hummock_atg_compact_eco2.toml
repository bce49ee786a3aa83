include = "signoff/hummock_atg_compact_eco2.limits.toml"
design = "$design"

# release 2.1's function: the eco2 copy of the sources (make eco2-src)
[vars]
design = "build/eco2/design.json"
layout = "build/flow_compact_eco2/results/6_final"

[files]
synth = "build/flow_compact_eco2/results/1_2_yosys.v"
odb = "$layout.odb"
gds = "$layout.gds"

[[mode]]
name = "func"
sdc = ["constraints/hummock_atg_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/hummock_atg_shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched into chains after floorplan and global placement"

# activity from the sustained workload's measurement window
[power]
workload = "test=workload"
from_ns = "window_start_ns"
to_ns = "window_end_ns"

# aclk and rclk are asynchronous
[[crossing]]
scheme = "synchroniser"
from = ["u_control.status_q", "u_ring.run_q", "u_ring.u_cdc.engine_in_reset_q", "u_ring.u_cdc.fetch_ack_q", "u_ring.u_cdc.fetch_pending_q", "u_ring.u_cdc.reset_ack_q"]
reason = "status bits, RUN and the fetch and engine-reset handshake flags, each a single level held until the other side answers, into two-stage synchronizers"

[[crossing]]
scheme = "qualified"
from = ["u_ring.u_cdc.fetch_address_hold_q"]
reason = "fetch address held on rclk from the fetch start until the acknowledge; aclk takes it only when the synchronized fetch request rises"

[[crossing]]
scheme = "qualified"
from = ["u_ring.u_cdc.fetch_data_hold_q"]
reason = "fetch data held on aclk from the answer until the request falls; rclk takes it only when the synchronized acknowledge completes the fetch"

[[crossing]]
scheme = "qualified"
from = ["u_ring.u_cdc.run_config"]
reason = "run configuration held on rclk while RUN is high; the aclk copy is loaded through a clock gate whose enable is the synchronized RUN start"

# AXI burst length is at most 16 beats
[[allow]]
what = "constant_output"
names = ["m_axi_arlen[4]", "m_axi_arlen[5]", "m_axi_arlen[6]", "m_axi_arlen[7]", "m_axi_awlen[4]", "m_axi_awlen[5]", "m_axi_awlen[6]", "m_axi_awlen[7]"]
reason = "a burst is at most 16 beats, so the upper four bits of AxLEN are always 0"

# release 2.0 is the start: spares are reconnected by metal and vias on
# M1 to M4 only
[frozen]
start = "build/flow_compact/results/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "base_layers"]
layers = ["M5", "M6", "M7", "V4", "V5", "V6"]

# one payload bit left ungated must fail the bench
[[fault]]
patch = "eco/eco2/faults/ungated_awaddr7.patch"
fails = "bench"

# each fix undone must fail the bench
[[fault]]
patch = "eco/eco2/faults/first_id_snapshot.patch"
fails = "bench"

[[fault]]
patch = "eco/eco2/faults/ready_after_start.patch"
fails = "bench"

[[fault]]
patch = "eco/eco2/faults/preload_hang.patch"
fails = "bench"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0
