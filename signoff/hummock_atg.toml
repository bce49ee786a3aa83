include = "signoff/hummock_atg.limits.toml"
design = "design.json"

[files]
synth = "build/flow/results/1_2_yosys.v"
odb = "build/flow/results/6_final.odb"
gds = "build/flow/results/6_final.gds"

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
