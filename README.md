# Hummock-ATG

Hummock-ATG is an AXI4 manager that stresses an interconnect with seeded random traffic and reused IDs, and checks every response in line: same-ID order, legal interleaving, LAST, response codes, the order of each response against its address and data, handshake stability, and read data against a 16 KB golden memory. One copy sits at each of the eight injection points of the interconnect validation die. The block is built flat in ASAP7 on a seven-layer stack (M1 to M7) with `aclk` at 900 MHz, from about 48,000 instances and 19 SRAM macros.

![Placement of run T3](runs/t3_place.png)

The golden memory lies as a band of eight banks along the south edge, with the error log macro at its east end. The write table is in the north-west and the read table in the north-east. The AXI port is on the north edge, the mesh link crosses from west to east, and the ring and scan pins are on the south edge.

## Status

The design is **not signed off**. This is the trial netlist: the specification, models, full RTL, testbench, constraints and the flow through placement. Clock tree, routing, GDS and the full sign-off run come next. Figures below come from commit `a3ff192` for the layout (run T3) unless the table names another run.

| target (specification) | measured | run |
|---|---|---|
| aclk 900 MHz, setup at SS 0.63 V 100 C, 3% uncertainty, 5% OCV | WNS -5.7 ps, TNS -42.8 ps after placement, ideal clocks, estimated parasitics | T3 |
| hold at FF, 8 ps uncertainty | -8.6 ps before the clock tree (not repaired yet) | T3 |
| rclk 100 MHz, asynchronous | met after placement | T3 |
| modes func and shift | both SDCs written; shift not yet timed on a layout | |
| full scan | 7,604 scan flops in 8 chains (1,013 to 1,014 on aclk, 507 on rclk); shift simulation 26 passed | T3 database |
| clock gating | 67 ICG cells behind `atg_clock_gate` | synthesis |
| outline 2:1, 48% starting utilization | die 232.20 x 116.10 um, 48.07% on the floorplan database with scan flops | T3 |
| pins: AXI north, link west to east, ring and scan south | held by `scripts/check_floorplan.py` (PASS) | T3 |
| signals on M2 to M7 | flow settings held by `scripts/check_floorplan.py` | T3 |
| straps on M6 and M7 at most 20% of tracks | M6 3.88%, M7 9.32% | T3 floorplan |
| static IR drop 3% per rail | not run | |
| SLVT at most 25% of cells | 16.01% of the synthesized netlist | T3 synthesis |
| 0.8 beats per cycle per direction | testbench workload run; see `runs/` once recorded | bench |
| read mismatch flagged within 7 cycles | flagged 5 cycles after the handshake, asserted by the testbench | bench |
| no shapes on M8, M9, V7, V8 in the GDS | no GDS yet | |
| DRC and LVS | not run | |

Open items are listed in `signoff/pending` and `tb/pending`.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file, top `hummock_atg` |
| `models/` | behavioural models of the SRAM macros and the clock-gate cell |
| `tb/` | self-checking top-level testbench |
| `model/` | reference model, case generator, throughput model, Murphi models |
| `tests/` | generated case files (`tests/cases/`), ring unit test, four-state reset test |
| `constraints/` | SDC by mode (`func`, `shift`) |
| `flow/` | stack derivation, ORFS configuration and hooks |
| `scripts/` | the project's own checks (floorplan, straps, SLVT, deleted layers, scan shift) |
| `signoff/` | sign-off configuration and the locked limits |
| `doc/` | plan, interface, integration notes, design review |
| `runs/` | run table and run records with layout pictures |

## Tools

The project needs the installed `signoff` command, which is the sign-off: only `SIGNOFF PASS` from `make signoff` signs the block off. It also needs OpenROAD-flow-scripts with the ASAP7 platform (`$FLOW_HOME`), Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout's Python module, Python 3 with pytest, and rumur for `make model`.

The four-state reset check runs in Icarus on the RTL as Yosys writes it after elaboration by slang, because Icarus cannot read some SystemVerilog forms of the RTL (keyed struct patterns and variable indices into packed arrays).

## Commands

| command | what it does |
|---|---|
| `make test` | the CI test: reference-model tests, ring test, `signoff run --only lock,design,bench`, the flow through placement, `signoff run --early` on the placed database, and the floorplan check |
| `make place` | synthesis, floorplan, scan swap, placement and chain stitching in `build/flow/` |
| `make model` | the Murphi models (outside CI, about five minutes) |
| `make cases` | regenerates `tests/cases/` from the reference model |
| `make xprop`, `make scan-shift` | four-state reset run, scan shift through every chain |
| `make signoff` | the whole sign-off on what the flow has built; the flow stops at placement for now, so the layout checks fail |

CI runs `.ci/run`, which installs what it needs and calls `make test`. `build/` is a scratch folder and is never committed.
