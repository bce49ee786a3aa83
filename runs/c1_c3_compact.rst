Runs C1 to C3: compact derivative
=================================

The compact derivative (doc/plan.rst, Release 2.0: compact derivative) was built in ``build/flow_compact/`` from the patched copy of the sources, on the current machine (OpenROAD 26Q2, Yosys 0.69, signoff 1.6d). C1 and C2 were runs of the early stages that changed the scripts. C3 is the build whose sign-off wrote the derivative's record rows. Its flow inputs are those of commit ``78e882f`` (the commit of this record only adds documents and ``runs/signoff.csv``), and every stage from floorplan on ran at twelve threads.

C3 was not one clean run. Stages were rerun as the scripts changed, and three times the stage keys of synthesis, floorplan or placement were saved again by hand after a settings change that did not touch them (the ring fence size, the ``scan_en`` root fanout), and the second ECO round was run by hand before ``flow.mk`` ran it. ``build/flow_compact/reports/core_size.txt`` therefore still shows the spare area of C1 (58.9 um2, 40 groups), where the floorplan database has 57.4 um2 in 39 groups. The release run of 2.0 rebuilds everything from a clean checkout and has not run yet.

A clean ``make signoff-compact THREADS=12`` from an empty ``build/`` of commit ``2b1b5e3`` was started after C3 to test that the build repeats. It was stopped with the session during its ECO stage, and up to there it gave C3's results exactly: the same synthesized netlist apart from the paths written into it, the same placement figures (50,181 instances, -44.0 ps at SS with ideal clocks) and scan chains, the same global-route slack (-0.6 / +6.1 ps) and the same routed slack before the ECO (-79.0 ps, TNS -1,393.6 ps; hold +6.2 ps at FF). From the start to the end of detailed routing and fill took 62 minutes.

Runs
----

==== ============================================================ ==============================================================
run  what ran                                                     outcome
==== ============================================================ ==============================================================
C1   first compact floorplan and placement, link fence only,      row measured (band to 184.02 um, gap 9.84 um, log from 193.86
     density 0.65. Detailed placement first stopped in            um); 58.73% starting utilization, 53.8% free-row density;
     ``check_placement`` with a vector range error, which any     49,207 placed instances, setup -1.5 ps at SS (ideal clocks,
     region with members causes, and ran once the fence was       release 1.0: -7.4 ps)
     dropped before it
C2   spare supplies joined, link fence in whole rows; tree and    placed setup -24.3 ps. After the tree, ``scan_en`` into the
     global route                                                 ``rclk`` registers missed by 52 ps (registers from x 38 to 181
                                                                  um), and by 41 ps with the root driving level one directly.
                                                                  Global route without overflow (M2 49%, M4 46%, M6 42%)
C3   ring fence for the ``rclk`` registers (first 310 um2,        SIGNOFF PASS, 29 passed (below)
     GPL-0301 at 161%, then 425 um2), the full flow, two ECO
     rounds, views, layout checks and ``signoff run
     signoff/hummock_atg_compact.toml --record``
==== ============================================================ ==============================================================

C3 step by step, with the flow's own estimates:

=========================================== ============================== ==============================
step                                        setup at SS                    hold at FF
=========================================== ============================== ==============================
placement (ideal clocks)                    -44.0 ps                       -6.4 ps
tree, after its repair                      -12.2 ps
global route, after its repair              -0.6 ps                        +6.1 ps
routed, extracted, before the ECO           -79.0 ps (TNS -1,393.6 ps)     +6.2 ps
ECO round 1, extracted again (round 2's     -72.6 ps (TNS -2,243.6 ps)     -12.2 ps
start)
ECO round 2, final SPEF                     -13.7 ps (TNS -21.3 ps)        +6.5 ps
sign-off                                    +12.9 ps                       +5.5 ps
=========================================== ============================== ==============================

The first sign-off of C3, on the layout after one ECO round, failed ``slack``: setup -43.3 ps at SS on 47 endpoints (the error log counters behind the reset fan-out, where the ECO had put a BUFx16f for 72 loads whose wire to ``u_errlog.g_counter[10]`` took 176 ps), and hold -11.6 ps at FF and -5.2 ps at TT on one scan input (``u_wdata.last_event_q`` to ``u_hazard.alloc_request_q[6]/SI``). The ECO's own closing report had read +10.2 and +6.2 ps, so it does not see the round's new wires. The second ECO round starts from the first round's database with a new extraction. Its start read -72.6 ps, and the sign-off afterwards read +12.9 ps. The ECO's incremental route stopped once with DRT-1231 on the SE pin of ``u_errlog.g_counter[8].g_count.count_q[12]``, and routed after that net's wires were removed.

Verdict
-------

``SIGNOFF PASS hummock_atg_compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record``. With ``--record`` the record check writes 31 figures to ``runs/signoff.csv`` and compares none. Goals 5 of 5 (die aspect 2.000, die area 22,633 um2 at most 23,500, read 0.946 and write 0.885 beats per cycle). Faults 1 of 1 (the patch that leaves ``m_axi_awaddr[7]`` ungated failed the bench). No item needed an ``[[allow]]`` entry for the spare cells: ``structure``, ``equiv``, ``rtl``, ``crossings``, ``placement`` and ``lvs`` passed with them in.

Release 1.1 and the derivative
------------------------------

Release 1.1's figures are those of T15 and T16 (runs/t14_release11.rst). Its port slack was measured again here with ``make flow-port-slack`` on T16's eco1 layout, and its route usage is release 1.0's global route of T11, which the ECO routed incrementally.

================================= ============================ ============================
figure                            release 1.1                  derivative (C3)
================================= ============================ ============================
die                               232.20 x 116.10 um           212.76 x 106.38 um
die area                          26,958.4 um2                 22,633.4 um2 (-16.0%)
core                              227.88 x 111.78 um           208.44 x 102.06 um
starting utilization              48.86% (1.0's floorplan)     58.72%
free-row density, floorplan       39.7%                        53.8%
free-row density, after repair    44.5%                        61.4%
cells placed (sign-off)           52,186                       54,670
spare cells                       none                         468 in 39 groups, 39 flops
utilization at sign-off           52.07%                       63.20%
setup / hold func SS              +20.2 / +22.7 ps             +12.9 / +19.1 ps
setup / hold func TT              +152.8 / +14.9 ps            +145.9 / +12.1 ps
setup / hold func FF              +205.0 / +5.7 ps             +193.8 / +5.5 ps
setup / hold shift SS             +879.3 / +22.7 ps            +861.7 / +19.1 ps
setup / hold shift TT             +954.7 / +14.9 ps            +941.4 / +12.1 ps
setup / hold shift FF             +997.1 / +5.7 ps             +984.9 / +5.5 ps
clock skew / port skew (SS)       51.5 / 26.6 ps               88.2 / 45.2 ps (limit 55.6)
aclk insertion, median (SS)       not in the 1.1 records       296.9 ps free, 287.6 gated
power (workload, TT)              150.9 mW                     151.7 mW
static drop VDD / VSS             1.07% / 0.92%                1.07% (7.5 mV) / 0.88%
straps M6 / M7                    4.47% / 9.32%                4.18% / 9.33%
SLVT share                        11.02% of 52,186             10.55% of 54,670
wire length                       537,382 um                   587,325 um
route usage M4 / M5 / M6 / M7     36.5 / 13.2 / 31.4 / 2.1%    47.8 / 22.8 / 46.4 / 6.2%
route usage M2 / M3 (global)      40.4 / 35.3%                 48.9 / 44.5%
DRC, judged rules                 0 (58 of 288 windows)        0 (49 of 242 windows)
LVS                               0 opens of 53,328, 0 shorts  0 opens of 55,410, 0 shorts
================================= ============================ ============================

Port slack by interface (``make flow-port-slack``, setup at SS, hold at FF):

====================== ================ ================
interface              release 1.1      derivative (C3)
====================== ================ ================
AXI inputs, aresetn    +121.5 / +9.9    +25.4 / +11.9
AR, AW, W payload      +277.9 / +71.7   +190.4 / +55.7
AXI valid and ready    +289.2 / +93.2   +329.4 / +82.8
link_in                +198.7 / +10.9   +134.7 / +36.7
link_out               +406.1 / +47.1   +375.4 / +44.6
ring inputs, rresetn   +4,320.2 / +27.7 +4,361.1 / +7.6
ring outputs           +4,384.2 / +89.4 +4,518.4 / +57.5
scan_en, scan_in       +39.4 / +13.7    +53.0 / +11.2
scan_out               +294.1 / +62.6   +221.9 / +48.0
====================== ================ ================

The link registers now sit in their fence by the east pins. ``link_in`` setup fell by 64 ps with the denser rows, and its hold rose from +10.9 to +36.7 ps. The AXI inputs keep +25.4 ps, down from +121.5 ps.

Worst paths
-----------

The five worst setup paths at SS and hold paths at FF of mode func, from the sign-off's reports (``scripts/worst_paths.py`` with the compact synthesis):

::

    slack (ps)  cells   pin  start -> end (RTL file:line of each register)
          12.9     27     D  u_control.state_q[0]$_SDFF_PN0_ (atg_control:80) -> _81997_ (atg_rcheck:184)
          13.1     10     D  areset_pin_q$_DFF_P_ (hummock_atg:73) -> u_errlog.g_counter[10].g_count.count_q[5]$_SDFF_PP0_ (atg_errlog:353)
          13.7     27     D  u_control.state_q[0]$_SDFF_PN0_ (atg_control:80) -> _81968_ (atg_rcheck:184)
          14.6     27     D  u_control.state_q[0]$_SDFF_PN0_ (atg_control:80) -> u_rcheck.head_q[45]$_SDFF_PP0_ (atg_rcheck:184)
          14.9     27     D  u_control.state_q[0]$_SDFF_PN0_ (atg_control:80) -> _81969_ (atg_rcheck:184)
    slack (ps)  cells   pin  start -> end (RTL file:line of each register)
           5.5      4  wdata_in[28]  u_wdata.golden_data_q[92]$_DFF_P_ (atg_wdata:239) -> u_golden.g_bank[3].u_hi.u_macro (atg_rf128x64:14)
           6.2      4  wdata_in[36]  u_wdata.golden_data_q[100]$_DFF_P_ (atg_wdata:239) -> u_golden.g_bank[3].u_hi.u_macro (atg_rf128x64:14)
           6.2      1    SI  u_stim.read_request[7]$_DFF_P_ (atg_stim:333) -> u_bcheck.write_retire_id_q[3]$_DFFE_PP_ (atg_bcheck:210)
           6.5      4  wdata_in[12]  u_wdata.golden_data_q[76]$_DFF_P_ (atg_wdata:239) -> u_golden.g_bank[2].u_hi.u_macro (atg_rf128x64:14)
           6.5      4  wdata_in[49]  u_wdata.golden_data_q[113]$_DFF_P_ (atg_wdata:239) -> u_golden.g_bank[3].u_hi.u_macro (atg_rf128x64:14)

Layout checks
-------------

``make compact-layout-checks`` exited 0: no shapes on M8, M9, V7, V8 or V9; straps M6 4.18% and M7 9.33% of tracks (limit 20%); SLVT 5,765 of 54,670 cells, 10.55% (limit 25%); scan shift 34 passed, 0 failed, with all 7,821 SDFH registers (39 spare flops among them) on the eight chains; four-state reset of the patched copy 33 passed, 0 failed, with the payload known and 0; clock report (``rclk`` skew 7.8 ps); compact floorplan check passed, with 39 spare groups on the grid and all 288 link registers inside their fence on the database after global placement. ``make compact-floorplan-check-bad`` failed every one of its 18 cases on the check that each names.

.. image:: c3_compact_final.png

The picture shows the final layout with the spare groups and their tie nets highlighted.

What was not checked
--------------------

The drc check judged 49 of the die's 242 windows (36,775 markers in 15 rules that stock blocks break are not judged). The ring fence has no check of its own in the floorplan check; its effect shows in the ``scan_en`` slack above. After detailed placement a few link registers stand up to about 1.3 um outside their fence, which the floorplan check does not judge on the final layout. The C3 build is not a clean run (see above), so the release run is the first from an empty ``build/``. The views of the derivative were written and read back by ``make compact-views`` but not compared with the sign-off's timing as ``make views-compare`` did for release 1.0. The timing of a full ``make signoff-compact`` from an empty build was not measured. Adding the stage times of C3 gives about 105 minutes for the flow (detailed routing 36 minutes, against 19 for release 1.0) and about 25 minutes for the views, layout checks and sign-off at twelve threads.
