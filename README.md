# Hummock-ATG

Hummock-ATG is an AXI4 manager that stresses an interconnect with seeded random traffic and reused IDs, and checks every response in line: same-ID order, legal interleaving, LAST, response codes, the order of each response against its address and data, handshake stability, and read data against a 16 KB golden memory. One copy sits at each of the eight injection points of the interconnect validation die. The block is built flat in ASAP7 on a seven-layer stack (M1 to M7) with `aclk` at 900 MHz, from about 48,000 instances and 19 SRAM macros.

![Placement of run T5](runs/t5_place.png)

The golden memory lies as a band of eight banks along the south edge, with the error log macro at its east end. The write table is in the north-west and the read table in the north-east. The AXI port is on the north edge, the mesh link crosses from west to east, and the ring and scan pins are on the south edge.

## Status

The design is **not signed off**. This is the trial netlist: the specification, models, full RTL, testbench, constraints and the flow through placement. Clock tree, routing, GDS and the full sign-off run come next. Layout figures come from run T5, the CI flow on commit `f9a0d3c` (RTL of `34cd5c3`), unless the table names another run. Run T4 took the earlier placement T3 through the clock tree and global route to see the next stage's cost, and run T6 took T5 to detailed routing, which stopped at the read table's pin edge (DRT-0255), so there is no GDS yet.

| target (specification) | measured | run |
|---|---|---|
| aclk 900 MHz, setup at SS 0.63 V 100 C, 3% uncertainty, 5% OCV | WNS -50.4 ps, TNS -2,874 ps after placement, ideal clocks, estimated parasitics, no timing repair; -46.3 ps after the tree and global route of T3 | T5, T4 |
| hold at FF, 8 ps uncertainty | -9.6 ps before the clock tree; repaired by the flow after it, at the cost of 2,587 hold buffers with 213 ps of skew and a 5 ps margin (8,162 with a 20 ps margin in T4) | T5, T6 |
| rclk 100 MHz, asynchronous | met after placement | T5 |
| modes func and shift | both SDCs written; shift not yet timed on a layout | |
| full scan | 7,606 scan flops in 8 chains (1,014 to 1,015 on aclk, 507 on rclk); shift simulation through every chain: 26 passed, 0 failed | T5 |
| clock gating | 67 ICG cells behind `atg_clock_gate` | synthesis |
| outline 2:1, 48% starting utilization | die 232.20 x 116.10 um, 48.07% on the floorplan database with scan flops | T5 |
| pins: AXI north, link west to east, ring and scan south | held by `scripts/check_floorplan.py` (PASS) | T5 |
| signals on M2 to M7 | flow settings held by `scripts/check_floorplan.py`; global route used M2 to M7 with no overflow | T5, T4 |
| straps on M6 and M7 at most 20% of tracks | M6 3.88%, M7 9.32% | T5 |
| static IR drop 3% per rail | not run | |
| SLVT at most 25% of cells | 17.41% of the synthesized netlist | T5 |
| 0.8 beats per cycle per direction | read 0.946, write 0.885 in the workload run (32 cycles of subordinate latency) | bench at `f671b02` |
| read mismatch flagged within 7 cycles | flagged exactly 5 cycles after the handshake, checked on every injected mismatch | bench at `f671b02` |
| no shapes on M8, M9, V7, V8 in the GDS | no GDS yet | |
| DRC and LVS | not run: detailed routing stopped at the read table's pins | T6 |

The sign-off checks that CI runs (lock, design, bench and mutants, and the early check of the placed database) pass, so `signoff/pending` lists nothing yet. The full sign-off has not run, because there is no GDS. What is open is this table's unmet rows, the run records in `runs/`, and the known weaknesses on the verification page. Coverage is 99.3% of lines and 97.2% of branches, and the mutants check catches 29 of 30 and 18 of 20.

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
| `make test` | the CI test: reference-model tests, ring test, `signoff run --only lock,design,bench,coverage,mutants`, the flow through placement, `signoff run --early` on the placed database, and the floorplan check |
| `make place` | synthesis, floorplan, scan swap, placement and chain stitching in `build/flow/` |
| `make finish` | the rest of the flow: clock tree, global and detailed routing, the timing ECO on extracted parasitics, fill and the GDS |
| `make views` | the hand-off views in `build/flow/views/`: GDS, abstract LEF, Liberty at SS and FF (one session each), netlist, SPEF and SDC |
| `make layout-checks` | the project's own checks of the final layout: no shapes on deleted layers, strap share, SLVT share, scan shift, four-state reset, clock insertion and skew |
| `make model` | the Murphi models (outside CI, about five minutes) |
| `make cases` | regenerates `tests/cases/` from the reference model |
| `make xprop`, `make scan-shift` | four-state reset run, scan shift through every chain |
| `make signoff` | every stage to the views, the layout checks, then the whole sign-off in both modes |

CI runs `.ci/run`, which installs what it needs and calls `make test`. `build/` is a scratch folder and is never committed.
