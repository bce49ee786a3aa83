Runs T11 and T12: the release
=============================

T12 is the release run of release 1.0: ``make signoff THREADS=12 SIGNOFF_FLAGS=--release`` in a clean checkout of commit ``be5bf06`` with an empty ``build/``. It ran every flow stage from synthesis to the GDS, the hand-off views with their read-back, the project's layout checks, and ``signoff run signoff/hummock_atg.toml -j 12 --release``, and took 4,906 s (82 minutes). The verdict was ``SIGNOFF PASS``: 29 checks passed with the release bars applied, the record check among them (33 figures within their bounds of T11's record), and frozen, antenna, rebuilt, levels and faults had nothing to judge.

T11 was the same run of commit ``6c0bda7``, with ``--release --record`` passed together. The flow, the views and every layout check passed, and then the sign-off refused the pair (``SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own``) after 4,065 s. ``signoff run --record`` on T11's build then gave ``SIGNOFF PASS`` and wrote ``runs/signoff.csv``, and commit ``be5bf06`` adds that file, so T12's record check compares its figures with T11's. The flow's inputs are the same in both commits, and T12's final database and SPEF came out identical to T11's and its GDS identical but for the record dates, as runs at a fixed thread count do. The sign-off's 137 figures were equal in both runs but for the RTL simulation time.

The RTL is the frozen RTL with the two post-freeze changes (four-state reset fixes and the new write-data derivation). The flow differs from T9's by the frozen outline, the global-route repair hook, the rebuilt ``scan_en`` tree and the ECO's 10 ps setup margin, which run T10 called for (``t10_grt_overflow.rst``). The ECO of T11 and T12 read setup at SS from +1.3 to +11.0 ps and hold at FF from +4.5 to +5.7 ps on the flow's own extraction.

Slack by mode and corner at sign-off, with extracted parasitics and 5% OCV, is below. No endpoint misses, so the total negative slack is 0 everywhere.

====== ====== ============ ===========
mode   corner setup (ps)   hold (ps)
====== ====== ============ ===========
func   SS     +6.4         +22.6
func   TT     +152.2       +15.1
func   FF     +204.5       +5.6
shift  SS     +879.3       +22.6
shift  TT     +954.7       +15.1
shift  FF     +997.1       +5.6
====== ====== ============ ===========

Worst paths
-----------

The five worst setup paths at SS and hold paths at FF of the func mode, from the sign-off's own reports (``make worst-paths``). Gates from ABC carry no source line, so each path is placed by the RTL line of its registers. "cells" counts the cells between them.

::

    slack (ps)  cells   pin  start -> end (RTL file:line of each register)
           6.4     20     D  u_control.state_q[0]$_SDFF_PN0_ (atg_control:80) -> _82283_ (atg_bcheck:189)
          10.5     20     D  u_control.state_q[0]$_SDFF_PN0_ (atg_control:80) -> u_bcheck.answered_q[71]$_SDFF_PP0_ (atg_bcheck:189)
          11.3     20     D  u_control.state_q[0]$_SDFF_PN0_ (atg_control:80) -> _82287_ (atg_bcheck:189)
          11.7     21     D  u_control.state_q[0]$_SDFF_PN0_ (atg_control:80) -> _82253_ (atg_bcheck:189)
          12.1     21     D  u_control.state_q[0]$_SDFF_PN0_ (atg_control:80) -> _82259_ (atg_bcheck:189)
    slack (ps)  cells   pin  start -> end (RTL file:line of each register)
           5.6      2  wd_in[32]  u_errlog.queue_q[32]$_SDFF_PP0_ (atg_errlog:270) -> u_errlog.u_log_ram.u_macro (atg_ram256x64:12)
           5.7      0    SI  u_errlog.g_counter[5].g_count.count_q[13]$_SDFF_PP0_ (atg_errlog:353) -> u_errlog.g_counter[4].g_count.count_q[17]$_SDFF_PP0_ (atg_errlog:353)
           6.4      1    SI  u_stim.preload_count_q[5]$_SDFFE_PP0P_ (atg_stim:348) -> u_hazard.read_first_q[57]$_DFF_P_ (atg_hazard:311)
           6.4      1     D  u_stim.sequence_q[1]$_SDFFE_PP0P_ (atg_stim:356) -> u_stim.g_stream[0].incoming[45]$_DFF_P_ (atg_stim:261)
           6.6      1     D  u_stim.sequence_q[8]$_SDFFE_PP0P_ (atg_stim:356) -> u_stim.g_stream[0].incoming[52]$_DFF_P_ (atg_stim:261)

All five setup paths start at the run-state register of ``atg_control`` (``state_q``, line 80) and end in the B checker's per-ID answer and retire counts (``answered_q`` and ``retired_q``, the block at ``atg_bcheck.sv`` line 189), which a run start clears. They run through a buffer tree of the start signal and the retire logic, 20 or 21 cells deep. T9's worst paths were the read checker's counterpart (+12.2 ps). The hold paths are short, with none to two cells between the registers: scan connections between neighbours in a chain (SI), the log macro's write data, and the generator's sequence register into its stream buffer.

Before and after
----------------

=========================================== ================== ==================
figure (sign-off)                           T9                 T11 and T12
=========================================== ================== ==================
synthesized cells / registers               44,892 / 7,606     46,404 / 7,782
starting utilization (floorplan database)   48.02%             48.86%
placed cells                                50,150             51,890
standard cell area                          7,183.5 um2        7,408.4 um2
utilization with macros                     51.1%              52.0%
SS setup, func                              +12.2 ps           +6.4 ps
TT / FF setup, func                         +135.6 / +196.5 ps +152.2 / +204.5 ps
SS setup, shift                             +907.4 ps          +879.3 ps
hold, worst (FF) / SS                       +4.2 / +21.5 ps    +5.6 / +22.6 ps
clock skew / port skew                      68.2 / 35.0 ps     52.7 / 26.6 ps
power (workload, TT)                        148.8 mW           150.8 mW
static IR drop, VDD                         1.07% (7.5 mV)     1.07% (7.5 mV)
strap share M6 / M7                         4.47 / 9.32%       4.47 / 9.32%
SLVT share                                  9.41%              11.08%
router violations / judged DRC markers      0 / 0              0 / 0
coverage, lines / branches                  99.5 / 97.6%       99.5 / 97.6%
mutants, all / control                      29 of 30 / 20      29 of 30 / 20
beats per cycle, read / write               0.946 / 0.885      0.946 / 0.885
=========================================== ================== ==================

Power rose with the unmerged write-data registers and the SLVT ``scan_en`` tree, and SLVT with the tree's 636 buffers.

Project checks
--------------

================================= ===========================================================
check                             result
================================= ===========================================================
floorplan (placed database)       PASS: die and core box frozen, 26,958 um2, 48.86%
views read back                   PASS: LEF, netlists (0 supply pins open), SPEF, SDC, Liberty
                                  at SS, TT and FF, GDS with no shapes on deleted layers
deleted layers                    PASS: no shapes on M8, M9, V7, V8 or V9 in the GDS
strap share                       PASS: M6 4.47%, M7 9.32% (limit 20%)
SLVT share                        PASS: 5,751 of 51,890 cells, 11.08% (limit 25%)
scan shift                        PASS: 34 passed, chains 1,039 or 1,040 on aclk and 507 on rclk,
                                  each chain on its own clock
four-state reset (strict)         PASS: 26 passed, 0 failed
clock report                      aclk insertion 239.6 to 314.9 ps over 7,294 sinks at SS,
                                  macro pins 239.6 to 292.9 ps, register median 291.5 ps
================================= ===========================================================

The sign-off's drc check ran the deck on 58 of the die's 288 windows and found no marker in a judged rule. 36,809 markers lie in 15 rules that stock blocks break and are not judged (T9: 34,904 in 13 rules). A second draw on T11's build (``signoff run --only drc --seed 2``), 58 other windows, found no marker in a judged rule either (35,390 markers in 13 stock rules). The lvs check found 0 opens in 53,032 nets and 0 shorts.

Top layers
----------

``make flow-route-usage`` routed the final database globally again with the flow's layers and adjustment:

::

    layer    resource     demand    usage max H over max V over   overflow  link route um
    M4         568741     207719   36.52%          0          0          0        26868.1
    M5         595702      78724   13.22%          0          0          0          756.5
    M6         486253     152763   31.42%          0          0          0        36869.5
    M7         455899       9545    2.09%          0          0          0            0.0
    link: 1463 nets between the link ports and 288 link registers

No layer overflows. The link's 1,463 nets between its ports and its 288 registers run on M4 and M6, the layers of the link pins. ``t12_link.png`` shows the registers (in magenta, along the east edge) and these nets, so every ``link_in`` bit crosses the block from the west pins and every ``link_out`` bit is short.

What was not checked
--------------------

The drc check judges a sample of the die's windows, not all of them, and 13 rules that the kit's own cells break are counted but not judged. The SRAM macros have typical timing views only, so paths through them are estimates, and their power (130.3 of 150.8 mW) is what their Liberty states. The kit has no LVS deck, so the lvs check traced the GDS's metal to the cells' pins and extracted no device. The link between copies and the AXI port were timed against the block's own budgets, not in a die-level run. The static drop assumes every M7 strap fed along its length (doc/integration.rst, Power).
