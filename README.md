# Hummock-ATG

Hummock-ATG is an AXI4 manager that stresses an interconnect with seeded random traffic and reused IDs, and checks every response in line: same-ID order, legal interleaving, LAST, response codes, the order of each response against its address and data, handshake stability, and read data against a 16 KB golden memory. One copy sits at each of the eight injection points of the interconnect validation die. The block is built flat in ASAP7 on a seven-layer stack (M1 to M7) with `aclk` at 900 MHz, from about 48,000 instances and 19 SRAM macros.

![Layout of run T9](runs/t9_final.png)

The golden memory lies as a band of eight banks along the south edge, with the error log macro at its east end. The write table is in the north-west and the read table in the north-east. The AXI port is on the north edge, the mesh link crosses from west to east, and the ring and scan pins are on the south edge.

## Status

The RTL is frozen at commit `1326318` (doc/plan.rst, RTL freeze). Run T9, the frozen RTL through the flow of commit `a7811ff`, gave **SIGNOFF PASS** from `signoff run signoff/hummock_atg.toml` in both modes, `func` and `shift`, at the slow, typical and fast corners with extracted parasitics. `signoff/pending` is empty. Figures below come from T9 unless the table names another run.

| target (specification) | measured | run |
|---|---|---|
| aclk 900 MHz, setup at SS, 3% uncertainty, 5% OCV | worst slack +12.2 ps (TT +135.6, FF +196.5) | T9 |
| hold at every corner, 8 ps uncertainty | worst slack +4.2 ps (FF), +21.5 ps at SS | T9 |
| rclk 100 MHz, asynchronous; crossings within one aclk period | met; 247 crossings under four listed schemes | T9 |
| modes func and shift | both timed at SS, TT and FF; shift setup +907.4 ps | T9 |
| full scan, 8 chains | 7,606 scan flops (1,014 or 1,015 on aclk, 507 on rclk); shift simulation on the final netlist: 26 passed, 0 failed | T9 |
| clock gating | 67 ICG cells behind `atg_clock_gate` | synthesis |
| clock tree on M5, macros on the register tree | aclk skew 68.2 ps (sign-off), port skew 35.0 ps; macro clock pins 231.6 to 279.4 ps against a register median of 281.1 ps | T9 |
| outline 2:1, 48% starting utilization | die 232.20 x 116.10 um, core 227.88 x 111.78 um, 48.02% on the floorplan database | T8, T9 |
| pins: AXI north, link west to east, ring and scan south | held by `scripts/check_floorplan.py` (PASS) | T9 |
| signals on M2 to M7, no M8, M9, V7, V8 in the GDS | routed with no violations; no shapes on the removed layers | T9 |
| straps on M6 and M7 at most 20% of tracks | M6 4.47%, M7 9.32% | T9 |
| static IR drop 3% per rail | 1.07% (7.5 mV) at the workload's power of 148.8 mW | T9 |
| SLVT at most 25% of cells | 9.41% of 50,150 placed cells | T9 |
| 0.8 beats per cycle per direction | read 0.946, write 0.885 in the workload run (32 cycles of subordinate latency) | T9 |
| read mismatch flagged within 7 cycles | flagged exactly 5 cycles after the handshake, checked on every injected mismatch | T9 |
| DRC and LVS | 0 markers in the judged rules, in two draws of 58 of the 288 windows; LVS traced every pin to its net | T9 |
| coverage 90% of lines and branches | 99.5% of lines, 97.6% of branches | T9 |
| mutants | 29 of 30 over all modules, 20 of 20 in control logic | T9 |

The sign-off's drc check samples windows of the die, and the SRAM macros have typical timing views only. Run records with the worst paths and pictures are in `runs/`, including the failed runs T6 to T8, and the known weaknesses of the testbench are listed on the verification page.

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
| `make layout-checks-bad` | runs each layout check on a bad input, on which it must fail |
| `make signoff` | every stage to the views, the layout checks, then the whole sign-off in both modes; about two hours from an empty build on twelve threads |

CI runs `.ci/run`, which installs what it needs and calls `make test`. `build/` is a scratch folder and is never committed.
