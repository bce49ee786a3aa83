# Hummock-ATG

Hummock-ATG is an AXI4 manager that stresses an interconnect with seeded random traffic and reused IDs, and checks every response in line: same-ID order, legal interleaving, LAST, response codes, the order of each response against its address and data, handshake stability, and read data against a 16 KB golden memory. One copy sits at each of the eight injection points of the interconnect validation die. The block is built flat in ASAP7 on a seven-layer stack (M1 to M7) with `aclk` at 900 MHz, from about 48,000 instances and 19 SRAM macros.

![Layout of the release run T12](runs/t12_final.png)

The golden memory lies as a band of eight banks along the south edge, with the error log macro at its east end. The write table is in the north-west and the read table in the north-east. The AXI port is on the north edge, the mesh link crosses from west to east, and the ring and scan pins are on the south edge.

## Release 2.1 (in progress, not signed off)

Release 2.1 fixes three defects of the checkers and the run control (F1 to F3 below) as a metal-only ECO, `eco2`, on release 2.0's routed database: the same cells in the same places, with spare cells reconnected by wires and vias on M1 to M4. Every change of the interface document, the reference model, the case generator, the bench and the RTL is a patch in `eco/eco2/`, applied to a copy in `build/eco2/`. doc/plan.rst (Release 2.1: metal-only ECO) gives the netlist change on 23 spare cells of 10 groups and the routing method, doc/verification.rst (Release 2.1) the new cases, and doc/design_review.rst (Release 2.1 review) the defects and the review findings G1 to G5 with what covers each.

Release 2.1 is not signed off, it has no layout yet, and release 1.1 stays the block of record. What stands (run E1, runs/e1_eco2.rst): the RTL fix and the eco2 bench pass (`make eco2-bench`, 12 runs), release 2.0's RTL fails that bench on each defect and passes the G1 and G5 cases (`make eco2-bench-old`, in CI), the locked cases come out of the patched generator unchanged, and the spare mapping passed the sign-off's equivalence check against the patched copy's synthesis before routing. The metal-only route does not converge: in one pass the router crossed the old wiring of tapped nets (20 shorts, caught by the route's own whole-layout check), and in passes, wiring held from an earlier pass closed off pins of the spares beside it, so the last pass stopped at 4 to 11 violations. A single pass that holds each tapped net's old wiring as a net of its own ended with 6 markers, all between a branch and its own net's copy, which the final layout joins; `eco/eco2/eco2_route_onepass.tcl` passes those on to the whole-layout check and has not yet run to the end. doc/plan.rst (Release 2.1, Routing) gives the next step. The eco2 sign-off configuration (`signoff/hummock_atg_compact_eco2.toml`, with the [frozen] table and the three new faults), `make signoff-compact-eco2`, `make eco2-views` and the eco2 steps in `make signoff` are in place but have not run to the end, so `make signoff` now fails at eco2 until the route converges. There are no record rows for eco2 and no release run of 2.1.

### Errata of releases 1.0, 1.1 and 2.0

| | defect | effect at the ports | workaround |
|---|---|---|---|
| F1 | A stalled R or B whose ID changes is judged with the first ID's snapshot. | No effect on the AXI outputs. The error log and counters can hold a false `R_EARLY` or `B_EARLY`, or miss a real one, for a response whose RID or BID changed while RREADY or BREADY was low. That change is itself logged as `R_STABLE` or `B_STABLE`. | Treat `R_EARLY` and `B_EARLY` of a transfer that also has a `STABLE` entry as unreliable. With `THROTTLE` at 0 the readies are high from a run's third cycle, so no response is stalled after it. |
| F2 | `throttling_q` outlives a run, and `start` does not clear the ready terms. | In a run that follows another without an `aresetn` between them, `m_axi_rready` and `m_axi_bready` are high for the run's first cycle, where the interface document says they are low for two cycles. A response offered then is taken before the throttle generator is loaded. | Pulse `aresetn` between runs, which clears the throttle state. |
| F3 | A write time-out in the preload pass that discards a preload candidate stops the preload. | The run stays in PRELOAD with `BUSY` 1 and `ENDED` and `PRELOAD_DONE` 0, and no read is issued, until `RUN` is written 0. | When `LOCKED` is set and `PRELOAD_DONE` stays 0, write `RUN` 0. The engine drains and becomes idle; `aresetn` then clears `LOCKED`. |

### Mutants across releases

The sign-off draws 30 mutants over all modules and 20 in control logic. The count in control logic has varied between runs of the same RTL, because mutant 109 (`s2_probe_q` left out of the read checker's idle term) changes no output of the block. The sign-off sets it aside when its own analysis of it finishes and counts it a survivor when it does not. `make rcheck-idle` catches it outside the sign-off (doc/verification.rst, Mutants).

| release | all modules | control logic | runs |
|---|---|---|---|
| 1.0 | 29 of 30 | 20 of 20 | T9, T11, T12 |
| 1.1 | 29 of 30 | 19 to 20 of 20 | T13 to T16 |
| 2.0 | 29 of 30 | 19 to 20 of 20 | 19 of 20 in a `--only mutants` run on this machine (E1); 2.0 shares release 1.1's RTL |
| 2.1 | 29 of 30 | 20 of 20 | a `--only coverage,mutants` run of the eco2 copy (E1), with 99.5% of lines and 98.3% of branches |

## Release 2.0

Release 2.0 is commit `419f19b`. It adds a compact derivative, `hummock_atg_compact`, beside release 1.1. It has release 1.1's function, ports, clocks, modes, budgets, limits and macros, in the smallest 2:1 outline that holds release 1.0's macro row: 212.76 x 106.38 um (22,633.4 um2), 16% less area per copy than 232.20 x 116.10 um. The validation die carries eight copies, so this saves about 35,000 um2 of die. Its outline is the derivative's own target, a ceiling of 23,500 um2 in its locked limits, and not the specification's 48% starting utilization. Release 1.1 stays the block signed off at that 48% and the block of record. The derivative starts at 58.72%, and it carries 39 groups of spare cells (468 cells, one scan flop in each group, stitched into the chains) for later metal-only fixes. doc/plan.rst (Release 2.0: compact derivative) derives the outline, density, fences and spares. doc/integration.rst (Compact derivative) gives what differs at the die.

The derivative is synthesized afresh from the patched copy of the sources (release 1.1's RTL) and built in `build/flow_compact/` by the release 1.0 stages with settings of its own (`flow/compact/`), so the release 1.0 and eco1 builds do not change. `make signoff-compact` builds and signs it off alone, and `make signoff` runs it first and then release 1.0 and eco1.

The release run, T17, was `make signoff THREADS=12 SIGNOFF_FLAGS=--release` in a clean checkout of `419f19b` with an empty `build/`. It took 15,268 s (4 hours 14 minutes: 133 minutes for the derivative, 121 for releases 1.0 and 1.1) and gave **SIGNOFF PASS** for all three: `hummock_atg_compact` 30 checks passed, `hummock_atg` 29 and `hummock_atg_eco1` 31, each with its record check at 33 of 33 figures, and every layout check passed. The derivative's record rows come from run C3, whose sign-off with `--record` wrote them, and T17 rebuilt C3's layout byte for byte. Release 1.0 and release 1.1 came out with the layouts of T12 and T13, so the scripts that the compact flow shares with them changed nothing there. runs/t17_release20.rst has the run, with the derivative and release 1.1 side by side. Runs C1 to C3 (runs/c1_c3_compact.rst) built the derivative. The commits after `419f19b` add the run records, documents and `make compact-views-compare`, which `make signoff` does not run. `signoff/pending` is empty.

| target | derivative (T17) | release 1.1 |
|---|---|---|
| outline (the derivative's own target) | die 212.76 x 106.38 um, aspect 2.000, 22,633.4 um2 (at most 23,500) | 232.20 x 116.10 um, 26,958.4 um2 |
| starting utilization | 58.72% with spare cells | 48.86% |
| aclk 900 MHz, setup at SS, 3% uncertainty, 5% OCV | +12.9 ps (TT +145.9, FF +193.8) | +20.2 ps |
| hold at every corner | +5.5 ps (FF), +19.1 ps at SS | +5.7 ps (FF) |
| modes func and shift | both at SS, TT and FF; shift setup +861.7 ps, hold +5.5 ps | shift setup +879.3 ps |
| link registers by the east pins | in a fence; `link_in` +134.7 / +36.7 ps, `link_out` +375.4 / +44.6 ps (setup SS / hold FF) | +198.7 / +10.9, +406.1 / +47.1 ps |
| AXI port slack | inputs +25.4 / +11.9 ps, payload +190.4 / +55.7 ps | +121.5 / +9.9, +277.9 / +71.7 ps |
| clock tree | aclk skew 88.2 ps, port skew 45.2 ps (limit 55.6) | 51.5 ps, 26.6 ps |
| static IR drop 3% per rail | VDD 1.07% (7.5 mV), VSS 0.88%, at 151.7 mW | 1.07% at 150.9 mW |
| straps, SLVT | M6 4.18%, M7 9.33%; SLVT 10.55% of 54,670 cells | 4.47%, 9.32%; 11.02% |
| full scan | 7,821 scan flops with the 39 spares, shift simulation 34 passed | 34 passed |
| payload 0 while valid is 0 | bench and fault (ungated `m_axi_awaddr[7]` fails it); four-state reset 33 passed | the same |
| 0.8 beats per cycle | read 0.946, write 0.885 | the same |
| DRC and LVS | 0 judged markers in 49 of 242 windows; 0 opens of 55,410 nets, 0 shorts | 0; 0 |

Closed for the derivative: the outline and its floorplan check in CI (macro row, 53 south pins in the band-log gap, link pins, spare grid, link fence), the spare cells with their flops on the chains, the link register fence, the ring node fence that took `scan_en` into the `rclk` registers from -52 ps after the tree (C2) to +95 ps at sign-off, its hand-off views and their comparison with its sign-off timing (`make compact-views-compare`), the release run, and every finding D1 to D4 of its plan (doc/design_review.rst).

Open for the derivative: the AXI inputs keep 25.4 ps of setup where release 1.1 keeps 121.5 ps (the worst path runs from `m_axi_rvalid` through ten gates to `u_control.bready_q`). The timing models need larger margins at the die than release 1.1's, 269.1 ps early on the AXI outputs and 41.3 ps late on `scan_out` at SS (doc/integration.rst). A few link registers stand up to 1.3 um outside their fence after detailed placement, because the fences are dropped before it (OpenROAD's `check_placement` stops on any region with members). The ring fence has no check of its own. The open items of releases 1.0 and 1.1 below hold for it too.

## Release 1.1

Release 1.1 is commit `3e6dd91`. It is release 1.0 with one functional change, made as an ECO on the release 1.0 routed database: every payload output of AR (64 switching bits), AW (64) and W (145) is 0 in every cycle in which its channel's valid is 0, through `aresetn` too (doc/interface.rst). Release 1.0 drove the payload straight from port registers without reset and from the run's configuration, so while valid was low it showed the last transfer or the run's attributes, which the reference study counts as a fault of the manager (EXPECT: On the Security Implications of Violations in AXI Implementations, Section 4.2 and Table 2, P15 and P16). The block exists to find such faults in the interconnect, so it must not present one itself.

The RTL and test changes are patches under `eco/eco1/` that make applies to a copy of the sources in `build/`; the release 1.0 sources, scripts and database stay as they are, and `make signoff` still rebuilds release 1.0 first. The ECO script puts 273 AND2 gates ahead of the 1.0 port buffers, with a buffer tree from each valid register (3 roots, 20 leaves), legalizes them with every 1.0 cell locked, routes incrementally and repairs on extracted parasitics (two cells swapped to SLVT in place, no buffer). doc/plan.rst (Release 1.1 ECO) has the method and budget, flow/README.rst the scripts, runs/t13_eco1.rst the ECO's run.

Its release run, T14, was `make signoff THREADS=12 SIGNOFF_FLAGS=--release` in a clean checkout of that commit with an empty `build/`. It gave **SIGNOFF PASS** for both configurations with the release bars: `hummock_atg` 29 checks passed (release 1.0 rebuilt to the same database as T12), `hummock_atg_eco1` 31 passed, each with its record check at 33 of 33 figures, and every layout check passed. Its build was lost when its machine was replaced, so T15 repeated the run in a new clean checkout of the same commit: the same verdicts, and the same 1.0 and eco1 layouts as T12, T13 and T14. `signoff/pending` is empty. runs/t14_release11.rst records both runs, with slack per mode and corner for 1.0 and 1.1 side by side and the five worst paths, none of which passes through the ECO's cells. T16 repeated the release run on the current machine, in a clean checkout of `dccf72c` (this commit's README and run records plus a fix to `.ci/run`, which now installs pytest for the `python3` that make calls; no file that `make signoff` reads changed): SIGNOFF PASS for both, record 33 of 33 each, and the same layouts again (runs/t16_release11_repeat.rst). CI failed on `71b1962` on this machine for the missing pytest, and passes from `dccf72c` on.

| target (specification) | release 1.1 | run |
|---|---|---|
| aclk 900 MHz, setup at SS, 3% uncertainty, 5% OCV | worst slack +20.2 ps (TT +152.8, FF +205.0) | T13 to T16 |
| hold at every corner, 8 ps uncertainty | worst slack +5.7 ps (FF), +22.7 ps at SS | T13 to T16 |
| modes func and shift | both timed at SS, TT and FF; shift setup +879.3 ps, hold +5.7 ps | T13 to T16 |
| frozen against release 1.0 | ports, pins, pin order, outline, clock tree and placement unchanged; 296 cells added, 0 removed, 2 resized in place, 0 moved; 804 nets rerouted | T13 to T16 |
| payload outputs 0 while valid is 0 | bench assertion at every `aclk` edge in all 10 runs (fails on the 1.0 RTL and on a patch that leaves `m_axi_awaddr[7]` ungated); four-state reset with the payload known and 0 after reset: 33 passed | T13 to T16 |
| AXI output port slack | payload +277.9 ps setup at SS, +71.7 ps hold at FF (1.0: +311.3, +62.0) | T13 |
| full scan, 8 chains | shift simulation on the final netlist, chain clocks included: 34 passed, 0 failed | T13 to T16 |
| clock tree | aclk skew 51.5 ps, port skew 26.6 ps | T13 to T16 |
| outline, pins, layers | die 232.20 x 116.10 um (26,958 um2), floorplan check passed on the final layout; no shapes on M8, M9, V7, V8, V9 | T13 to T16 |
| straps, SLVT | M6 4.47%, M7 9.32%; SLVT 11.02% of 52,186 placed cells | T13 to T16 |
| static IR drop 3% per rail | 1.07% (7.5 mV) at 150.9 mW | T13 to T16 |
| 0.8 beats per cycle per direction | read 0.946, write 0.885 | T13 to T16 |
| DRC and LVS | 0 markers in the judged rules in 58 of the 288 windows; LVS 0 opens, 0 shorts | T13 to T16 |
| coverage, mutants | 99.5% of lines, 97.6% of branches; mutants 29 of 30 and 19 of 20 in control logic (doc/verification.rst, Mutants) | T13 to T16 |

Closed for release 1.1: the payload rule, the ECO on the 1.0 database with its frozen items, the hand-off views of 1.1 beside those of 1.0 (`make eco1-views`, doc/integration.rst), the cause of the short output arcs in the timing models (runs/t13_views_compare.rst), and the link register placement record (doc/plan.rst, Link register placement). Every finding E1 to E6 of the ECO's plan has its covering run (doc/design_review.rst).

Open for release 1.1, besides those of release 1.0 below: the timing models carry only the late clock-to-output arc, so the die must add an early margin of up to 171.2 ps at SS on the AXI outputs, where a payload output changes through its short register path (doc/integration.rst). Mutant 109 of the control draw changes no output of the block, and the sign-off counts it a survivor when its own analysis of it does not finish; `make rcheck-idle` catches it outside the sign-off (doc/verification.rst, Mutants). DRC judges samples of windows, and neither draw was chosen to cover the ECO's cells.

## Release 1.0

Release 1.0 is commit `be5bf06`. Its release run, T12, was `make signoff THREADS=12 SIGNOFF_FLAGS=--release` in a clean checkout of that commit with an empty `build/`, which ran every flow stage, the hand-off views, the project's layout checks and `signoff run signoff/hummock_atg.toml --release`. It gave **SIGNOFF PASS** with the release bars: 29 checks passed in both modes, `func` and `shift`, at the slow, typical and fast corners with extracted parasitics, and every layout check passed. `signoff/pending` is empty. It rebuilt the layout of run T11 (commit `6c0bda7`, the same flow inputs) exactly, the same database with a GDS that differs only in its record dates, and the figures below were measured on that layout. `runs/t12_release.rst` records both runs.

The RTL was frozen at commit `1326318` and changed after that only for two findings (doc/plan.rst, RTL freeze): a write-data derivation in which no bit lane of a beat follows another, and two fixes that the four-state reset check needed. The outline is fixed in the flow settings and is a goal of the locked limits.

| target (specification) | measured | run |
|---|---|---|
| aclk 900 MHz, setup at SS, 3% uncertainty, 5% OCV | worst slack +6.4 ps (TT +152.2, FF +204.5) | T11, T12 |
| hold at every corner, 8 ps uncertainty | worst slack +5.6 ps (FF), +22.6 ps at SS | T11, T12 |
| rclk 100 MHz, asynchronous; crossings within one aclk period | met; 247 crossings under four listed schemes | T11, T12 |
| modes func and shift | both timed at SS, TT and FF; shift setup +879.3 ps, hold +5.6 ps | T11, T12 |
| full scan, 8 chains | 7,782 scan flops (1,039 or 1,040 on aclk, 507 on rclk); shift simulation on the final netlist, chain clocks included: 34 passed, 0 failed | T11, T12 |
| clock gating | 59 ICG cells behind `atg_clock_gate` in the synthesized netlist | T11 |
| clock tree on M5, macros on the register tree | aclk skew 52.7 ps (sign-off), port skew 26.6 ps; macro clock pins 239.6 to 292.9 ps against a register median of 291.5 ps | T11, T12 |
| outline 2:1, 48% starting utilization, fixed at RTL freeze | die 232.20 x 116.10 um (26,958 um2, the locked goal), core 227.88 x 111.78 um; 48.02% at freeze (T8), 48.86% after the post-freeze write-data fix | T8, T11 |
| pins: AXI north, link west to east, ring and scan south | held by `scripts/check_floorplan.py` (PASS) | T11, T12 |
| signals on M2 to M7, no M8, M9, V7, V8 in the GDS | routed with no violations; no shapes on the removed layers | T11, T12 |
| straps on M6 and M7 at most 20% of tracks | M6 4.47%, M7 9.32% | T11, T12 |
| static IR drop 3% per rail | VDD 1.07% (7.5 mV), VSS 0.92% at the workload's power of 150.8 mW | T11, T12 |
| SLVT at most 25% of cells | 11.08% of 51,890 placed cells | T11, T12 |
| 0.8 beats per cycle per direction | read 0.946, write 0.885 in the workload run (32 cycles of subordinate latency) | T11, T12 |
| read mismatch flagged within 7 cycles | flagged exactly 5 cycles after the handshake, checked on every injected mismatch | T11, T12 |
| no control output unknown after reset (four-state, strict) | 26 passed, 0 failed, with unknown mux selects kept | T11, T12 |
| DRC and LVS | 0 markers in the judged rules in two draws of 58 of the 288 windows (the second with `--seed 2` on T11's build); LVS traced every pin to its net, 0 opens and 0 shorts | T11, T12 |
| coverage 90% of lines and branches | 99.5% of lines, 97.6% of branches | T11, T12 |
| mutants | 29 of 30 over all modules, 20 of 20 in control logic; the survivor is caught by `make golden-check` | T11, T12 |

## Closed and open

Closed: every target of the specification above but the starting utilization (listed below), the locked outline goal, and the sign-off at release. Every finding of the two design reviews has its fix and its covering test or run (doc/design_review.rst).

Open, each written down where it belongs:

* The drc check judges a sample of the die's windows, not all of them (sign-off's rule for ASAP7 dies of over 36 windows).
* The SRAM macros have typical timing views only, so paths and power through them are estimates.
* The static drop assumes the die feeds every M7 strap along its length. The drop from the die's supply to the straps is the die's share (doc/integration.rst, Power).
* Each output of the timing models has only its late clock-to-output arc, and two outputs with long port nets come out 24 to 41 ps short in the model (runs/t9_views_compare.rst).
* Starting utilization is 48.86%, 0.86 points above the 48% for which the outline was fixed at RTL freeze, because the post-freeze write-data fix added 176 registers inside the frozen outline.
* The testbench's known weaknesses are listed in doc/verification.rst, among them the golden read-enable check that the sign-off's mutant count cannot see (mutant 9 stays a survivor there).

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file, top `hummock_atg` |
| `models/` | behavioural models of the SRAM macros and the clock-gate cell |
| `tb/` | self-checking top-level testbench |
| `model/` | reference model, case generator, throughput model, Murphi models |
| `tests/` | generated case files (`tests/cases/`), ring unit test, four-state reset test, golden read-enable check, bad cases of the compact floorplan check (`tests/compact_floorplan/`) |
| `constraints/` | SDC by mode (`func`, `shift`) |
| `flow/` | stack derivation, ORFS configuration and hooks, and the compact derivative's settings (`flow/compact/`) |
| `scripts/` | the project's own checks (floorplan, straps, SLVT, deleted layers, scan shift, worst paths) |
| `eco/` | the release 1.1 ECO (`eco1`) and the release 2.1 ECO (`eco2`): patches to a copy of the sources, the ECO scripts and their make targets |
| `signoff/` | sign-off configurations of release 1.0, of the eco1 ECO, of the compact derivative and of the eco2 ECO, and the locked limits |
| `doc/` | plan, interface, verification, integration notes, design review |
| `runs/` | run table, sign-off record and run records with layout pictures |

## Tools

The project needs the installed `signoff` command, which is the sign-off: only `SIGNOFF PASS` from `make signoff` signs the block off. It also needs OpenROAD-flow-scripts with the ASAP7 platform (`$FLOW_HOME`), Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout's Python module, Python 3 with pytest, and rumur for `make model`.

The four-state reset check runs in Icarus on the RTL as Yosys writes it after elaboration by slang, because Icarus cannot read some SystemVerilog forms of the RTL (keyed struct patterns and variable indices into packed arrays).

## Commands

| command | what it does |
|---|---|
| `make test` | the CI test: reference-model tests, ring test, golden read-enable check, read checker idle check, `signoff run --only lock,design,bench,coverage,mutants`, the eco1 bench, the eco2 bench and its run on release 2.0's RTL, the flow through placement, `signoff run --early` on the placed database, the floorplan check, and the compact floorplan from the 1.0 netlist with its check and bad cases |
| `make place` | synthesis, floorplan, scan swap, placement and chain stitching in `build/flow/` |
| `make finish` | the rest of the flow: clock tree, global route with repair, detailed route, the timing ECO on extracted parasitics, fill and the GDS |
| `make views` | the hand-off views of release 1.0 in `build/flow/views/` and of release 1.1 in `build/flow_eco1/views/`: GDS, abstract LEF, Liberty at SS, TT and FF (one session each, without port drivers and loads), netlists with and without physical cells, SPEF and the SDC of each mode, each read back once |
| `make views-compare` | Liberty arcs against the block's own timing of the same port paths, per corner |
| `make layout-checks` | the project's own checks of the final layout: no shapes on deleted layers, strap share, SLVT share, scan shift with chain clocks, four-state reset, clock insertion and skew |
| `make flow-route-usage`, `make link-picture` | global-route usage and overflow on M4 to M7, and the final layout with the 288 link registers and their nets highlighted |
| `make model` | the Murphi models (outside CI, about five minutes) |
| `make cases` | regenerates `tests/cases/` from the reference model |
| `make xprop`, `make scan-shift`, `make golden-check`, `make rcheck-idle` | four-state reset run, scan shift through every chain, golden read enables, the read checker's idle term |
| `make layout-checks-bad`, `make views-check-bad`, `make golden-check-bad`, `make rcheck-idle-bad`, `make xprop-bad` | run each check on a bad input, on which it must fail |
| `make eco1-src`, `make eco1-synth` | the patched copy of the sources in `build/eco1/src` and its synthesis, the reference for the ECO's equivalence check |
| `make eco1-layout`, `make eco1-views` | the release 1.1 ECO on the release 1.0 database, its final report, GDS and hand-off views, in `build/flow_eco1/` |
| `make eco1-bench`, `make eco1-xprop`, `make eco1-layout-checks` | the eco1 bench (lock, design and bench checks, in CI), its four-state reset run, and the layout checks on the eco1 layout |
| `make eco1-bench-bad`, `make eco1-xprop-bad` | the eco1 bench and four-state run on the release 1.0 RTL, on which they must fail |
| `make compact-place`, `make compact-finish` | the compact derivative's stages in `build/flow_compact/` (any stage: `compact-synth` to `compact-finish`) |
| `make signoff-compact`, `make compact-views`, `make compact-layout-checks` | the derivative's views, its layout checks and its sign-off, alone |
| `make compact-views-compare`, `make compact-views-compare-bad` | the derivative's timing models against its sign-off timing, and the same on a sign-off run of another layout, on which it must fail |
| `make compact-floorplan-check`, `make compact-floorplan-check-bad`, `make compact-floorplan-ci` | the compact floorplan check on the placed database, its 18 bad cases, and the CI build of the compact floorplan from the release 1.0 netlist |
| `make eco2-src`, `make eco2-synth`, `make eco2-cases-check` | the release 2.1 copy (sources, interface document, model and cases with release 1.1's and the eco2 patches) in `build/eco2/src`, its synthesis with the derivative's settings, and the check that the locked cases come out of the patched generator unchanged |
| `make eco2-bench`, `make eco2-bench-old` | the eco2 bench on the release 2.1 copy, and on release 2.0's RTL, where it must fail on F1 to F3 and pass the G1 and G5 cases (both in CI) |
| `make eco2-layout`, `make eco2-views`, `make eco2-layout-checks`, `make eco2-picture`, `make signoff-compact-eco2` | the metal-only ECO on the compact database (the route does not converge yet, run E1), its views, layout checks, picture and sign-off |
| `make signoff` | the compact derivative first (`make signoff-compact`), then release 2.1's ECO (`make signoff-compact-eco2`, which fails until its route converges), then every stage to the views, the layout checks and the whole sign-off of release 1.0 in both modes, then the same for the eco1 ECO; `SIGNOFF_FLAGS=--release` makes it a release run, and `SIGNOFF_FLAGS=--record` writes `runs/signoff.csv` in a run of its own; 118 minutes (7,065 s) from an empty build on twelve threads in T14, 106 minutes in T15, 122 minutes in T16; with the derivative first, 254 minutes (15,268 s) in T17 |

CI runs `.ci/run`, which installs what it needs and calls `make test`. `build/` is a scratch folder and is never committed. The hand-off views are not committed either: `make views` writes them into `build/flow/views/`, and doc/integration.rst describes them.
