Run T17: release 2.0
====================

Release 2.0 is commit ``419f19b``. Its release run, T17, was ``make signoff THREADS=12 SIGNOFF_FLAGS=--release`` in a clean checkout of that commit (``/work/rel20``) with an empty ``build/``, on the current machine (Debian 13.6, OpenROAD 26Q2, Yosys 0.69, sign-off tool 1.6d). The target runs three parts one after the other, each at twelve threads:

1. the compact derivative (``make signoff-compact-recorded``): the patched copy of the sources, synthesis, every flow stage in ``build/flow_compact/`` with its two ECO rounds, the compact views, the layout checks on the compact layout and ``signoff run signoff/hummock_atg_compact.toml --release``;
2. release 1.0: every flow stage to the GDS, its views, the layout checks and ``signoff run signoff/hummock_atg.toml --release``;
3. release 1.1: the ECO stages on 1.0's ``6_final.odb``, its views, its layout checks and ``signoff run signoff/hummock_atg_eco1.toml --release``.

``419f19b`` holds the flow inputs of ``78e882f`` (the compact flow) and the record rows of run C3 (``2b1b5e3``); ``419f19b`` itself adds only a paragraph to the C3 record. The commits after it add this record, the README's release 2.0 section, the comparison of the derivative's timing models (``make compact-views-compare``, a target that ``make signoff`` does not run) and documents. No file that ``make signoff`` reads changed after ``419f19b``.

The run took 15,268 s (4 hours 14 minutes) and exited 0. The compact part took 7,993 s (133 minutes: 114 to the views, 5 for the layout checks, 14 for the sign-off), and releases 1.0 and 1.1 then took 4,872 s and 2,403 s (81 and 40 minutes, as in T16).

Verdicts
--------

From the run's log:

::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  faults       1 of 1 items passed, 41 s
    PASS  record       33 of 33 items passed, 0 s
    SIGNOFF PASS hummock_atg_compact: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    PASS  lock         3 of 3 items passed, 0 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       33 of 33 items passed, 0 s
    SIGNOFF PASS hummock_atg: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS  lock         3 of 3 items passed, 0 s
    PASS  frozen       6 of 6 items passed, 150 s
    PASS  goals        9 of 9 items passed, 0 s
    PASS  faults       1 of 1 items passed, 61 s
    PASS  record       33 of 33 items passed, 0 s
    SIGNOFF PASS hummock_atg_eco1: 31 passed; not applicable: antenna, rebuilt, levels
    compact_build: exit 0
    compact_layout_checks: exit 0
    hummock_atg_compact: exit 0
    layout_checks: exit 0
    hummock_atg: exit 0
    eco1_build: exit 0
    eco1_layout_checks: exit 0
    hummock_atg_eco1: exit 0

``signoff/pending`` is empty. No row has a 'tool:' reason, and no locked limit was found to misstate the specification. The record check of the derivative compared its 33 figures with the rows that C3 wrote with ``--record`` (``runs/signoff.csv``) and passed all 33. Goals 5 of 5 (die aspect 2.000, die area 22,633 um2 at most 23,500, read 0.946 and write 0.885 beats per cycle). Faults 1 of 1 (the patch that leaves ``m_axi_awaddr[7]`` ungated failed the bench).

The layouts
-----------

md5 sums of the final layouts:

======================================== ==================================== ==========================
file                                     T17                                  same as
======================================== ==================================== ==========================
``flow_compact/results/6_final.def``     ``2f594abcbb5e5439d23de2d632bbd721`` C3
``flow_compact/results/6_final.v``       ``f441c59aefabc7b87e676a59f16629a6`` C3
``flow/results/6_final.def``             ``277e04f706e92d63e4af1c8fa1696ef8``                            T12 to T16
``flow_eco1/results/6_final.def``        ``9eeea15742215b4f756aba88024d9c1d``                           T13 to T16
``flow_eco1/results/6_final.v``          ``d60e4d95d1f339a08f2d3ccee401738c``                             T13 to T16
======================================== ==================================== ==========================

So the clean build repeats C3's layout byte for byte, and the shared scripts that the compact flow changed (``eco.tcl``, ``eco_extract.tcl``, the ``core_size.tcl`` report and ``scan_enable_tree.tcl`` with its default of one root fanout) leave release 1.0 and release 1.1 as they were. The one difference from C3 is ``reports/core_size.txt``, which C3 had left stale: T17's gives 57.4 um2 of spare cells and an expected starting utilization of 58.67% (the floorplan check measures 58.72% on the floorplan database). The flow's own ECO reports of T17 equal C3's: before the ECO -79.0 ps at SS (TNS -1,393.6 ps) and hold +6.2 ps at FF; round 2 starts from -72.6 ps and -12.2 ps and closes at +10.0 and +6.3 ps.

.. image:: t17_compact_final.png

The picture is T17's compact ``6_final.odb`` (``scripts/layout_picture.tcl`` with ``HIGHLIGHT=spare_*``): the 468 spare cells and their 78 tie nets in yellow, the macro row on the south edge, the two tables in the north half.

Release 1.1 and the derivative
------------------------------

Release 1.1's figures are those of T16 (runs/t16_release11_repeat.rst; T17 gave the same layouts); its port slack was measured with ``make flow-port-slack`` on T16's eco1 layout, and its route usage is release 1.0's global route of T11, which the ECO routed incrementally. The derivative's figures are T17's: from its sign-off report (``build/signoff/hummock_atg_compact/report.json``), its layout checks, and ``make flow-port-slack``, ``make flow-route-usage`` and the clock report on T17's compact build.

================================= ============================ ============================
figure                            release 1.1                  derivative (T17)
================================= ============================ ============================
die                               232.20 x 116.10 um           212.76 x 106.38 um
die area                          26,958.4 um2                 22,633.4 um2 (-16.0%)
core                              227.88 x 111.78 um           208.44 x 102.06 um
starting utilization              48.86% (1.0's floorplan)     58.72%
free-row density, floorplan       39.7%                        53.8% (C1)
free-row density, after repair    44.5%                        61.4% (C3)
cells placed (sign-off)           52,186                       54,670
spare cells                       none                         468 in 39 groups, 39 of them
                                                               scan flops on the chains
utilization at sign-off           52.07%                       63.20%
setup / hold func SS              +20.2 / +22.7 ps             +12.9 / +19.1 ps
setup / hold func TT              +152.8 / +14.9 ps            +145.9 / +12.1 ps
setup / hold func FF              +205.0 / +5.7 ps             +193.8 / +5.5 ps
setup / hold shift SS             +879.3 / +22.7 ps            +861.7 / +19.1 ps
setup / hold shift TT             +954.7 / +14.9 ps            +941.4 / +12.1 ps
setup / hold shift FF             +997.1 / +5.7 ps             +984.9 / +5.5 ps
clock skew / port skew (SS)       51.5 / 26.6 ps               88.2 / 45.2 ps (limit 55.6)
aclk insertion at SS, median      not in the 1.1 records       296.9 ps free, 287.6 gated,
                                                               283.2 port, 279.0 macro
rclk insertion at SS              not in the 1.1 records       116.6 to 124.4 ps
power (workload, TT)              150.9 mW                     151.7 mW (macros 130.3)
static drop VDD / VSS             1.07% / 0.92%                1.07% (7.5 mV) / 0.88%
straps M6 / M7                    4.47% / 9.32%                4.18% / 9.33%
SLVT share                        11.02% of 52,186             10.55% of 54,670
wire length                       537,382 um                   587,325 um
route usage M4 / M5 / M6 / M7     36.5 / 13.2 / 31.4 / 2.1%    47.8 / 22.8 / 46.4 / 6.2%
route usage M2 / M3 (global)      40.4 / 35.3%                 48.9 / 44.5% (C3)
DRC, judged rules                 0 (58 of 288 windows)        0 (49 of 242 windows)
LVS                               0 opens of 53,328, 0 shorts  0 opens of 55,410, 0 shorts
================================= ============================ ============================

The free-row densities and the M2 and M3 usage are measured at the stages named (C1, C3), which T17 repeated with the same results; T17 did not measure them again. Route usage on M4 to M7 is the global route of the final layout again with the flow's layers, without overflow on any layer.

Port slack by interface (``make flow-port-slack``, setup at SS, hold at FF, in ps):

====================== ================ ================
interface              release 1.1      derivative (T17)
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

The worst AXI input path at SS runs from ``m_axi_rvalid`` through ten gates to ``u_control.bready_q`` (views comparison session at SS with the functional SDC, slack +18.8 ps with the flow's SPEF).

Worst paths
-----------

The five worst setup paths at SS and hold paths at FF of mode func, from T17's sign-off reports (``scripts/worst_paths.py`` with the compact synthesis). Release 1.1's are in runs/t14_release11.rst.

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

On the compact layout (``make compact-layout-checks``, exit 0): no shapes on M8, M9, V7, V8 or V9 in the GDS or in the views; straps M6 4.18% and M7 9.33% of tracks (limit 20%); SLVT 5,765 of 54,670 cells, 10.55% (limit 25%); scan shift on the final netlist with every chain's clock checked, 34 passed, 0 failed, with all 7,821 SDFH registers on the eight chains (chains 0 to 6 of 1,044 or 1,045, chain 7 of 507 ``rclk`` registers); four-state reset of the patched copy, 33 passed, 0 failed, with the payload known and 0; compact floorplan check passed (starting utilization 58.72%, die and core boxes, macro row, south pin gap 9.838 um for 53 pins, pins edge by edge, 39 spare groups on the grid, 288 link registers in their fence after global placement). On releases 1.0 and 1.1 the layout checks exited 0 with T16's figures: straps M6 4.47% and M7 9.32% on both, SLVT 11.08% of 51,890 cells (1.0) and 11.02% of 52,186 (1.1), scan shift 34 passed on both, four-state reset 26 passed (1.0) and 33 passed (1.1), and the floorplan check of 1.1 passed.

Views
-----

The compact views were written one corner a session and read back (``views-check``): GDS, abstract LEF (212.760 x 106.380 um, 27 M7 ports each for ``VDD`` and ``VSS``), netlists (54,689 instances; 109,643 with physical cells), SPEF, the two mode SDCs and Liberty at SS, TT and FF (1,063 ports each). ``make compact-views-compare`` on C3's build, whose layout T17 repeated, compared the models with the sign-off timing: 0 failed at SS, FF and TT; the margins that the die must add are in doc/integration.rst (Compact derivative).

What was not checked
--------------------

The drc check judged 49 of the derivative's 242 windows (36,775 markers in 15 rules that stock blocks break are not judged). The ring fence has no check of its own. After detailed placement a few link registers stand up to about 1.3 um outside their fence, which the floorplan check does not judge on the final layout. The derivative's timing models were compared on C3's build, not on T17's, which has the same DEF.
