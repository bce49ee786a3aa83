Run E1: release 2.1 (eco2), fixes and ECO mapping, route not converged
======================================================================

E1 is the first work on release 2.1 on a replaced machine. It rebuilt release 2.0's compact layout, wrote the RTL fix and the bench, mapped the change onto the spare cells and tried to route it. The mapped netlist passed the sign-off's equivalence check, but the metal-only route did not converge, so there is no release 2.1 layout, no eco2 sign-off and no release run yet. Commands ran in the main checkout with ``build/`` under ``/var/cache``.

Release 2.0 rebuilt
-------------------

``make compact-finish THREADS=12`` from an empty ``build/`` took 2 hours. Its ``6_final.def`` (md5 2f594abc...) and ``6_final.v`` (f441c59a...) equal runs C3 and T17 byte for byte, so the ECO starts from release 2.0's own database. ``signoff run signoff/hummock_atg_compact.toml --only timing`` on it passed (slack 36 of 36 items) and gave the parasitics that the slack reading below uses. Its five worst SS setup paths in func mode are release 2.0's: four from ``u_control.state_q[0]`` (+12.9, +13.7, +14.6 and +14.9 ps) and one from ``areset_pin_q`` (+13.1 ps).

Fixes and bench
---------------

==================================================== =============================================================
check                                                result
==================================================== =============================================================
``make eco2-bench`` (patched copy)                   lock, design and bench passed, 16 of 16 items, 12 runs
``make eco2-bench-old`` (release 2.0's RTL)          bench failed with every expected line (F1 on R and B in both
                                                     directions, F2, F3); the G1 and G5 cases passed
``make eco2-cases-check``                            the 20 locked cases were written again byte for byte
bench of the old bench on the patched RTL            16 of 16 (the RTL fix alone keeps every release 2.0 run)
``--only coverage,mutants`` on the eco2 copy         lines 99.5%, branches 98.3%; mutants 29 of 30, 20 of 20 in
                                                     control logic (survivor 9, caught by ``make golden-check``)
``--only mutants`` on release 2.0's copy             29 of 30, 19 of 20 (survivors 9 and 109)
``--only equiv`` on the mapped netlist               passed, 6 of 6 items, against ``make eco2-synth``
==================================================== =============================================================

The equivalence check ran on the database that ``eco/eco2/eco2_gates.tcl`` wrote after reconnecting the spares and before any routing (``-D layout=build/flow_compact_eco2/eco/eco2_gates``), so the mapping in ``eco/eco2/spares.txt`` is the patched RTL's function. The three fault patches of the eco2 sign-off each failed the bench on a scratch copy when the bench was written.

Slack of the tapped nets
------------------------

``eco/eco2/eco2_slack.tcl`` read the worst SS setup slack through each net that the change taps, on release 2.0's layout with the sign-off's SS parasitics. It uses the project's func SDC without the sign-off's own setup, so its figures are a guide (its worst AXI input path read +29.3 ps where the sign-off reads +25.4 ps).

============================ ============================ ========= ==========================================
use                          net                          slack ps  worst path through it
============================ ============================ ========= ==========================================
F1 R, RID bits 0 to 3        net665 to net668             206 - 251 ``m_axi_rid`` to ``u_rcheck.reported_q``
F1 R, held RID QN            _07692_ _07691_ _07690_      120 - 193 to ``read_oldest_slot`` and ``_81997_``
                             _07502_
F1 R, !stalled term          _33755_                      843.4
F1 B, BID bits 0 to 3        net11236 net11252 net10840   506 - 514 to ``response_event_id``
                             net11014
F1 B, held BID QN            _07688_ _07687_ _07686_      41.7 -    to ``u_bcheck.s1_early_q``
                             _05678_                      174.3
F1 B, !stalled term          _35748_                      693.3
F2, idle decode              net9058                      123.7     ``state_q[1]`` to an error counter
F2, comparator terms         _29370_ _29359_              462.3,    from ``throttle_q``
                                                          386.9
F3, register QNs             _03263_ _03231_ _07761_      254.9,
                                                          223.9,
                                                          109.1
F3, AO32 product inputs      _23939_ _23940_              416.7,
                                                          502.5
============================ ============================ ========= ==========================================

The first choices for F2 (the seed-load QN into the ready AND4) and F3 (the AO32's output) were dropped because their nets reach M5 and M6, so they could not be cut without changing those masks.

Route attempts
--------------

Each attempt ran ``eco/eco2/eco2_route.sh`` with four threads on the patched DEF (23 spares, 5 cut pins, 19 new nets).

=========================================== ======================================================== =============
order                                       result                                                   time
=========================================== ======================================================== =============
one pass, every changed net                 0 router violations, but the whole-layout check found    7 min
                                            39 markers more than release 2.0's 375, 20 of them
                                            shorts, each against a tapped net's old wiring
rerouted nets, then taps in batches         tap of ``_03231_`` onto ``spare_g14_nand2/A``: 2 shorts  about 15 min
                                            with held wiring at the pin, route failed
rerouted nets except the tie nets, then      the tie nets' pass stopped at 11 violations              stopped
taps, then tie nets
taps (M5 nets only), then every other net   the last pass stopped at 4 to 5 violations after 48      stopped
                                            iterations
taps (all 20), then every other net         the taps routed clean in 9 passes; the last pass stopped stopped
                                            at 8 violations
one pass, each tap's old wiring held as a   6 violations after 64 iterations, every one between a    26 min
special net of its own, the branch ending   branch and its own net's held copy (``net9058``,
on a block pin over its nearest old         ``_07686_``), which are one net in the final layout
segment (5 taps, the rest rerouted)
=========================================== ======================================================== =============

The first attempt showed that the router does not see the special wiring of a net that it routes, and the whole-layout check (``drt::check_drc`` of both DEFs) caught every short that this caused. In the passes that followed, wiring held from an earlier pass closes off pins of the spares beside it, and no order cleared the last violations. The last try, with every changed net in one pass and the taps' old wiring visible, left only markers between a branch and its own held copy. ``eco/eco2/eco2_route_onepass.tcl`` is that script with those markers passed on to the whole-layout check. It was started again at the end of E1 and had not finished when E1 landed, so it is not yet proved. It repeats most of ``eco2_route.tcl``, and the two are to become one script once it is. doc/plan.rst (Release 2.1: metal-only ECO, Routing) gives the next step.

The route check itself (``eco/eco2/eco2_check.py``) was seen to fail on five bad inputs of a synthetic one-spare edit on a copy of release 2.0's database, with the single-pass version of the route: a held M2 segment moved, a filler moved, a tapped net without its branch, a copied segment, and a cut on a net that uses M5 and V4. That test (``eco/eco2/eco2_route_test.sh``) was not run again with the pass-based driver.

Not run
-------

The ``--used-spares`` option of the compact floorplan check (the spares-used rule) has not run on any input, good or bad. No eco2 layout exists, so the eco2 sign-off, its layout checks, views, picture, ``--record`` rows and the release run of release 2.1 were not run. The flow's ECO layout target (``make eco2-layout``) ran only in parts, by hand, with the same commands.
