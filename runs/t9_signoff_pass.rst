Run T9: sign-off pass
=====================

T9 is the frozen RTL (commit ``1326318``) through the flow of commit ``a7811ff`` on twelve threads, from the floorplan to the hand-off views, followed by the project's layout checks and ``signoff run signoff/hummock_atg.toml -j 12 --record``. It carries the four fixes that run T8's misses called for. The verdict was ``SIGNOFF PASS``, 28 checks passed and five had nothing to judge (frozen, antenna, rebuilt, levels, faults). The record check wrote ``runs/signoff.csv`` in this run, so it compared nothing. A second ``make signoff`` on the same build, with every flow stage found up to date, gave ``SIGNOFF PASS`` again with 29 checks, the record check among them (33 figures within their bounds).

Slack by mode and corner, at sign-off, is below. No endpoint misses, so the total negative slack is 0 everywhere.

====== ====== ============ ===========
mode   corner setup (ps)   hold (ps)
====== ====== ============ ===========
func   SS     +12.2        +21.5
func   TT     +135.6       +11.5
func   FF     +196.5       +4.2
shift  SS     +907.4       +21.5
shift  TT     +972.4       +11.5
shift  FF     +1,008.5     +4.2
====== ====== ============ ===========

The rebuilt ``scan_en`` tree (three branches, 682 buffers in place of the placer's 256) left SE paths for the repair after the clock tree to finish, which ended at +0.1 ps on the flow's estimates. The ECO on extracted parasitics then found SS setup at -2.9 ps on eight endpoints and FF hold at -0.1 ps, and fixed both with a clone, a resize and 31 hold buffers, after ``repair_design`` had buffered eleven nets for slew. At sign-off the worst SS setup slack is +12.2 ps, and no pin passes the slew limit.

Without the trim, every M6 strap now runs on past its last V6 cut, and the drc check found no marker. It judges 58 of the die's 288 windows. A second draw (``signoff run --only drc --seed 2``), 58 other windows, passed as well.

=========================================== ================= ==================
figure (sign-off)                           T8                T9
=========================================== ================= ==================
placed cells                                49,881            50,150
standard cell area                          7,030.7 um2       7,183.5 um2
utilization with macros                     50.5%             51.1%
SS setup, func                              -178.5 ps         +12.2 ps
TT / FF setup, func                         +4.0 / +95.5 ps   +135.6 / +196.5 ps
SS setup, shift                             +911.8 ps         +907.4 ps
hold, worst (FF, func and shift)            +3.7 ps           +4.2 ps
hold, SS                                    +18.3 ps          +21.5 ps
clock skew / port skew                      81.6 / 47.6 ps    68.2 / 35.0 ps
pins over the slew limit                    47 to 50          0
scan ports without a buffer                 6                 0
power (workload, TT)                        148.7 mW          148.8 mW
static IR drop                              1.07%             1.07% (7.5 mV)
router violations / judged DRC markers      0 / 9             0 / 0
coverage, lines / branches                  99.5 / 97.6%      99.5 / 97.6%
mutants, all / control                      29 of 30 / 20     29 of 30 / 20
=========================================== ================= ==================

The project's checks on the final layout: no shapes on M8, M9, V7, V8 or V9; straps take 4.47% of the M6 tracks and 9.32% of the M7 tracks (M6 rose from 3.88% because the straps are no longer trimmed); SLVT cells are 9.41% of 50,150; the scan shift simulation passed 26 checks through all eight chains on the final netlist; the four-state reset run passed 26 checks. The clock report on the final database with its SPEF gave these ``aclk`` arrivals at SS, and an ``rclk`` spread of 11.1 ps.

================ ====== ========= ========= =========
aclk sinks       pins   min (ps)  median    max
================ ====== ========= ========= =========
free registers   4,204  259.6     281.1     317.8
gated registers  2,895  241.2     279.5     296.3
port registers   622    241.2     284.5     296.3
macro clock pins 19     231.6     265.1     279.4
================ ====== ========= ========= =========

The hand-off views are in ``build/flow/views/``: GDS, abstract LEF, Liberty at SS and FF, netlist, SPEF and SDC. The layout picture is ``t9_final.png``.

What was not checked
--------------------

The drc check ran on two samples of 58 windows each, not on the whole die. The SRAM macros have typical timing views only, so paths through them are estimates, and their power is what their Liberty states. The ASAP7 kit has no LVS deck, so the lvs check traced the GDS's metal to the cells' pins and extracted no device. The mesh link's feedthrough timing was checked against the block's own port budgets, not in a die-level run.
