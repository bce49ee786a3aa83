Integrating Hummock-ATG
=======================

Hummock-ATG is a flat hard block of 232.20 x 116.10 um in ASAP7, built on a seven-layer stack (M1 to M7). The interconnect validation die places eight copies, one at each injection point of the mesh. Each copy is an AXI4 manager on its mesh stop, a node of the die's register ring and a one-cycle stage of the mesh link, which enters on the west edge and leaves on the east edge. The ports and registers are specified in the interface document (Hummock-ATG interface), and the block's own budgets are derived in the plan (Hummock-ATG plan, Timing budgets).

Every figure here comes from run T11 of release 1.0, unless its table names another run. The release run T12 rebuilt the same layout from a clean checkout (runs/t12_release.rst).

Hand-off views
--------------

``make views`` writes the views of each release's final layout, release 1.0's into ``build/flow/views/`` and release 1.1's into ``build/flow_eco1/views/``. They are build products and are not committed, so the die takes them from a build of the commit it integrates.

============================== ==================================================================
file                           contents
============================== ==================================================================
``hummock_atg.gds``            layout on M1 to M7, with no shape on M8, M9, V7, V8 or V9
``hummock_atg.lef``            abstract (CLASS BLOCK): signal pins on their layers and edges,
                               ``VDD`` and ``VSS`` as the M7 straps, obstructions on M1 to M7
                               over the whole outline
``hummock_atg_slow.lib``       timing model at SS
``hummock_atg_typ.lib``        timing model at TT
``hummock_atg_fast.lib``       timing model at FF
``hummock_atg.v``              netlist without physical cells, for timing and simulation
``hummock_atg_physical.v``     netlist with taps, fill and decaps and their supply connections
``hummock_atg.spef``           parasitics extracted from the final layout
``hummock_atg_func.sdc``       the block's constraints in functional mode
``hummock_atg_shift.sdc``      the block's constraints in scan shift
============================== ==================================================================

Release 1.1 is the release 1.0 layout with the payload gates of the eco1 ECO (doc/plan.rst, Release 1.1 ECO). Its views have the same file names as those of release 1.0 (``make eco1-views`` writes them alone). A die integrates release 1.1. The outline, pins, pin order, clock tree and the place of every 1.0 cell are the same in both, which the eco1 sign-off's frozen check holds, and the two LEF abstracts are identical (compared in run T13). The GDS, netlists and SPEF differ by 296 cells and their nets, and the timing models differ in the arcs of the AR, AW and W payload outputs (Port timing).

``make views`` reads every view back once and fails if one is missing, empty or unreadable. Both SDC files source the sign-off's helper ``/opt/signoff/sdc.tcl`` for the mean clock arrival, so they can be read only where it is installed.

The timing models are written from the functional SDC with ``set_driving_cell`` and ``set_load`` taken out, so the die's own drivers and loads apply to them. Each corner is written in a session of its own, because with several corners loaded the fast model took the slow corner's clock-to-output delays and would have hidden hold misses at the top. The models contain the block's clock-tree insertion delay and no source latency. The die can instead time the block flat from the netlist and the SPEF, with the kit's cell libraries and the two SRAM libraries of the platform below. The SRAM macros are empty cells in the GDS, because the kit's SRAMs have no layout, so the die's GDS merge must accept empty ``fake*`` cells.

Seven-layer platform
--------------------

The die must use the technology the block was built on. ``flow/platform/derive_stack.py`` makes it from the ORFS ASAP7 platform of an installed kit (``make platform`` runs the same with these defaults)::

    python3 flow/platform/derive_stack.py --kit $FLOW_HOME/platforms/asap7 --out build/platform/asap7_m7

The script copies the platform and then makes these changes:

* It deletes V7, M8, V8, M9, V9 and Pad from the technology LEF, with the vias VIA78, VIA89 and VIA9Pad and the via rules M8_M7, M9_M8 and Pad_M9.
* It removes the tracks of M8, M9 and Pad, sets ``MAX_ROUTING_LAYER`` to M7 and removes the V7 and V8 via resistances from ``setRC.tcl``.
* It cuts the extraction rules to seven layers. Every table that names a layer above M7 goes, and the M7 UNDER and DIAGUNDER tables are left empty.
* It drops the LibreLane settings, which still name M8 and M9 and are not used.
* It reads the new LEF into OpenROAD, which must report routing layers M1 to M7 and nothing else.

Each deletion must find exactly what it expects, or the script stops and leaves the old platform in place, so a kit of another release fails here rather than in the die's flow. The DRC deck and the KLayout layer files are the kit's, unchanged. ``DERIVED.txt`` in the output lists what was done. We ran the command above from ``/opt/orfs/flow/platforms/asap7`` into a fresh folder, and it gave a platform identical, file for file, to the one run T9 was built on. Every run since derives it the same way. ``openroad`` must be on the path for the read-back.

Outline and pins
----------------

The block is placed upright (R0) or translated, never mirrored, because the link's bit order depends on it. All signal pins are 0.2 um deep at the edge.

===== ======= ============================================== ========================================
edge  layer   pins                                           position in run T11
===== ======= ============================================== ========================================
north M5      ``m_axi_*`` (AW, W, B, then ``aclk`` and       x = 2.26 to 229.94 um, ``aclk`` at
              ``aresetn``, then AR and R)                    x = 115.1 um
west  M4, M6  ``link_in[0]`` to ``link_in[287]``             y = 48.25 to 114.00 um, bit 0 lowest,
                                                             even bits on M4, odd bits on M6
east  M4, M6  ``link_out[0]`` to ``link_out[287]``           each at the height and layer of
                                                             ``link_in`` of the same bit
south M5      ``ring_*``, ``rclk``, ``rresetn``, ``scan_*``  x = 186.24 to 211.08 um
===== ======= ============================================== ========================================

Power
-----

``VDD`` and ``VSS`` are the block's M7 straps, which run north to south over the whole core and are the supply pins of the LEF. Nothing of the block lies above M7.

============================== ====================================================================
item                           run T11
============================== ====================================================================
strap width and pitch          0.288 um, 7.68 um per net, ``VSS`` and ``VDD`` alternating 3.84 um apart
``VSS`` strap centres          x = 4.080 + 7.68k um, k = 0 to 29 (30 straps)
``VDD`` strap centres          x = 7.920 + 7.68k um, k = 0 to 28 (29 straps)
strap extent                   y = 2.15 to 113.95 um
supply                         0.7 V
power, workload test at TT     150.8 mW (215.5 mA), of which the SRAM macros are 130.3 mW
static drop, ``VDD``           1.07% (7.5 mV), against the specification's 3% per rail
static drop, ``VSS``           0.92% (6.4 mV)
============================== ====================================================================

The static drop was analysed with every M7 strap held at the ideal supply over its whole length. It is the block's own share of the specification's 3%, and the drop from the die's supply to the straps comes on top, so the die must budget its part separately. The die's grid must therefore feed every strap along its length from above, not only at its ends. A strap is 112 um long and has about 155 ohm from end to end (1.39 ohm/um at 0.288 um, from the platform's M7 resistance), and a ``VDD`` strap carries 215.5 / 29 = 7.4 mA spread over its length. Fed from both ends only, its middle would sag by I R / 8 = 144 mV, nearly twenty times the block's own drop.

Clocks
------

``aclk`` comes from the mesh stop's clock at 900 MHz (1.111 ns) and enters on the north edge. ``rclk`` is the ring clock at 100 MHz, has no phase relation to ``aclk``, and enters on the south edge. Each has its own tree in the block, and the SRAM macros hang on the ``aclk`` register tree.

The port budgets count from the mean clock arrival at the block's registers, so the die balances each copy against that figure. For the AXI port at SS, for example, the die's tree must reach the copy's ``aclk`` pin 264.4 ps before it reaches the mesh stop's registers. Any difference from that eats into the AXI budgets below.

The sign-off's mean arrivals in run T11, with extracted parasitics, are these.

====== ========= ========= =========
clock  SS (ps)   TT (ps)   FF (ps)
====== ========= ========= =========
aclk   264.4     195.4     156.6
rclk   163.4     124.4     102.3
====== ========= ========= =========

The insertion delay by group of sinks in run T11 is below, at SS on the final layout with its SPEF (``make flow-clocks``, late rising arrival at the clock pin). The port registers are those that launch to or capture from a top-level port, and they are also counted in the free or gated group.

====== ============================ ====== ======== ======== ========
clock  sinks                        pins   min (ps) median   max
====== ============================ ====== ======== ======== ========
aclk   free registers               4,204  264.8    291.5    314.9
aclk   gated registers              3,071  257.2    280.8    314.9
aclk   port registers               710    263.3    280.3    309.3
aclk   SRAM macro clock pins        19     239.6    283.8    292.9
rclk   registers                    507    173.7    177.1    183.6
rclk   port registers               34     175.7    177.7    178.6
====== ============================ ====== ======== ======== ========

In the same run the sign-off measured an ``aclk`` skew of 52.7 ps, and the port registers stay within 26.6 ps of the mean at SS (1.6 ps on ``rclk``), against the sign-off's limit of 5% of the period.

Port timing
-----------

Each interface has an outside budget, the part of the cycle that the die may use beyond the block's pin, counted from the mean clock arrival above. The minimum outside delay is 0, so hold is met with no delay outside. The block was built against these budgets with BUFx4 driving every input and 10 fF on every output. The slack is what the block left unused inside, which the die may spend beyond the budget, as extra delay in setup and as clock skew in hold. The worst setup is at SS and the worst hold at FF in every group.

The slacks below come from ``make flow-port-slack``: OpenSTA on the final database with its SPEF and the flow's final SDC, which holds the 5% derates, with both corners loaded. Release 1.0 is run T11, release 1.1 run T13 (``make flow-port-slack FLOW_BUILD=build/flow_eco1``).

=============================== ========== ============ =========== ============ ===========
ports                           budget     1.0 setup,   1.0 hold,   1.1 setup,   1.1 hold,
                                           SS           FF          SS           FF
=============================== ========== ============ =========== ============ ===========
``m_axi_*`` inputs, ``aresetn`` 400 ps     +121.4 ps    +10.0 ps    +121.5 ps    +9.9 ps
AR, AW and W payload outputs    400 ps     +311.3 ps    +62.0 ps    +277.9 ps    +71.7 ps
other ``m_axi_*`` outputs       400 ps     +289.3 ps    +87.8 ps    +289.2 ps    +93.2 ps
``link_in``                     610 ps     +198.9 ps    +10.8 ps    +198.7 ps    +10.9 ps
``link_out``                    500 ps     +405.9 ps    +47.1 ps    +406.1 ps    +47.1 ps
``ring_in_*``, ``rresetn``      5 ns       +4,320.2 ps  +27.7 ps    +4,320.2 ps  +27.7 ps
``ring_out_*``                  5 ns       +4,384.2 ps  +89.4 ps    +4,384.2 ps  +89.4 ps
``scan_en``, ``scan_in``        555.5 ps   +39.5 ps     +13.8 ps    +39.4 ps     +13.7 ps
``scan_out``                    555.5 ps   +294.1 ps    +62.5 ps    +294.1 ps    +62.5 ps
=============================== ========== ============ =========== ============ ===========

From release 1.1 each AR, AW and W payload output is 0 whenever its channel's valid is 0 (Hummock-ATG interface, AXI manager port). Its path then runs from the port register through an AND2 to the port buffer, and from the valid register through the valid's own buffer tree into the same AND2, so the worst payload output lost 33.4 ps of setup slack at SS and gained 9.7 ps of hold slack at FF. The other outputs and all inputs moved by 0.2 ps at most.

The scan budgets are half an ``aclk`` period, except for ``scan_in[7]`` and ``scan_out[7]``, which have 5 ns on ``rclk``. In release 1.0 every AXI output comes straight from a register, and in release 1.1 the payload outputs pass one AND2 after it. The sign-off's own worst output figures in T11 are +299.8 ps of setup at SS (``scan_out[2]``) and +46.7 ps of hold at FF (``link_out[205]``). The script reads output hold within 0.4 ps of that and the worst output setup 10.5 ps lower, so its setup figures lean to the safe side.

The AXI port has no AxLOCK, AxREGION or user signals, so the mesh stop must give the subordinate their AXI4 defaults. Bursts are at most 16 beats, so ``m_axi_awlen[7:4]`` and ``m_axi_arlen[7:4]`` are always 0.

Mesh link
---------

``link_out[i]`` is ``link_in[i]`` delayed by exactly one ``aclk`` cycle. Bit i leaves on the east edge at the height and on the layer where it enters on the west edge, so the east pins of the west neighbour meet this block's west pins bit for bit when the two copies abut. If the die leaves a gap between them, each bit is a straight wire on its own layer. The 288 link registers have no reset and no enable, so an unknown value on ``link_in`` of the first copy moves one copy east every cycle.

The per-bit sum of the west copy's ``link_out`` slack and the east copy's ``link_in`` slack is the margin of the path from one copy's link register to the next. The sums count the clock uncertainty twice, so they are safe bounds. The sum of the worst ``link_out`` and the worst ``link_in`` slack above bounds every bit's margin from below: +604.8 ps of setup at SS and +57.9 ps of hold at FF in run T11.

That margin is what the die may spend on wire between the copies and on ``aclk`` skew between neighbours. The hold margin is the one that binds. A copy's ``aclk`` may arrive at most about 58 ps later than its west neighbour's at FF, less the on-chip variation of the die's own tree.

Scan
----

Every register is a scan flop (SDFH) in one of eight chains from ``scan_in[k]`` to ``scan_out[k]``. Each SDFH passes its inverted state on, so a chain of odd length inverts. In functional operation ``scan_en`` must be 0. The flow writes the chain order to ``build/flow/scan_chains.txt`` with each layout. The chains of run T11 are these.

========== ======= ======== ================================
chains     clock   length   ``scan_out`` against ``scan_in``
========== ======= ======== ================================
0-2, 4, 5  aclk    1,039    inverted
3, 6       aclk    1,040    not inverted
7          rclk    507      inverted
========== ======= ======== ================================

In shift mode the tester holds ``scan_en`` at 1 and drives both ``aclk`` and ``rclk`` at 10 ns, because chain 7 shifts on ``rclk``. Every port then has a budget of 5 ns from the mean clock arrival, with 300 ps of setup and 8 ps of hold uncertainty. The sign-off timed shift mode at SS, TT and FF, with a worst setup slack of +879.3 ps at SS and hold slack of +5.6 ps at FF in run T11. Note that plain OpenSTA with ``scan_en`` at 1 leaves the registers behind a clock gate untimed, because the gate passes no edge, so a top-level shift analysis in OpenSTA misses them. Our sign-off times them. A shift simulation of the final netlist passed all 34 of its checks on all eight chains, including that each chain holds registers of its own clock only.

Compact derivative
------------------

Release 2.0 adds a compact derivative of release 1.1 (doc/plan.rst, Release 2.0: compact derivative), with the same ports, function, clocks, modes and budgets in a smaller outline. A die takes either the derivative or release 1.1 at every injection point, never a mix, because the pins lie elsewhere. ``make compact-views`` writes its views, under the same file names as above, into ``build/flow_compact/views/``, and ``make views`` writes them with those of releases 1.0 and 1.1. Every figure in this section comes from run C3 (runs/c1_c3_compact.rst).

==================== ===================================================================
item                 derivative (run C3)
==================== ===================================================================
die                  212.76 x 106.38 um (22,633.4 um2), core 208.44 x 102.06 um at 2.16 um
north, M5            ``m_axi_*`` in release 1.0's order, x = 2.22 to 210.49 um, ``aclk`` at
                     x = 105.37 um
west, M4 and M6      ``link_in[0]`` to ``link_in[287]``, y = 48.25 to 104.27 um, bit 0
                     lowest, even bits on M4
east, M4 and M6      ``link_out[i]`` at the height and layer of ``link_in[i]``
south, M5            the 53 pins of ``ring_*``, ``rclk``, ``rresetn`` and ``scan_*``,
                     x = 186.11 to 191.82 um
``VSS`` straps, M7   x = 4.080 + 7.68k um, k = 0 to 26, y = 2.15 to 104.24 um
``VDD`` straps, M7   x = 7.920 + 7.68k um, k = 0 to 26
power, workload, TT  151.7 mW (216.7 mA), of which the SRAM macros are 130.3 mW
static drop          ``VDD`` 1.07% (7.5 mV), ``VSS`` 0.88% (6.2 mV), straps held ideal
clock insertion, SS  ``aclk`` registers 248 to 345 ps (median 297 ps free, 288 ps gated),
                     ``rclk`` 117 to 124 ps
spare cells          39 groups of 12 cells (a tie-low cell, ten gates, one scan flop) on a
                     19 x 17 um grid, named ``spare_gNN_*``
==================== ===================================================================

Copies of the derivative abut one another on the link as release 1.x copies do, bit for bit, and the same rules for gaps and ``aclk`` skew apply. A ``VDD`` strap now carries 216.7 / 27 = 8.0 mA over 102 um, so it must again be fed along its length. The spare cells change nothing for the die. Their flops sit on the scan chains, which are longer by the 39 flops: chain 0 holds 1,044 registers and is not inverted, chains 1 to 6 hold 1,045 each and invert, and chain 7 holds 507 ``rclk`` registers and inverts.

Port slack at the die's budgets (``make flow-port-slack``, setup at SS, hold at FF):

====================== ================ ================
interface              setup (ps)       hold (ps)
====================== ================ ================
AXI inputs, aresetn    +25.4            +11.9
AR, AW, W payload      +190.4           +55.7
AXI valid and ready    +329.4           +82.8
``link_in``            +134.7           +36.7
``link_out``           +375.4           +44.6
ring inputs, rresetn   +4,361.1         +7.6
ring outputs           +4,518.4         +57.5
scan_en, scan_in       +53.0            +11.2
scan_out               +221.9           +48.0
====================== ================ ================

The AXI inputs keep 25.4 ps against 121.5 ps in release 1.1, so the derivative leaves less room for a mesh stop that arrives late. The link margin between two abutting copies is bounded from below by +510.1 ps of setup at SS and +81.3 ps of hold at FF, so a copy's ``aclk`` may arrive up to about 81 ps later than its west neighbour's at FF. ``make compact-views-compare`` compared the derivative's models with the sign-off run of the same layout (C3's build), in the same way as for release 1.1 (below). The input arcs agree to 0.0 ps once the sign-off's uncertainty and derates are taken out. The worst model errors over every output of each interface, own arrival less the model, without derates and at 10 fF on each pin, are the margins that the die must add to the derivative's models:

============ ======= ============================ ============================
outputs      count   late (ps), SS / FF / TT      early (ps), SS / FF / TT
============ ======= ============================ ============================
``m_axi_*``  278     11.8 / 15.8 / 14.3           269.1 / 170.8 / 207.2
``link_out`` 288     1.4 / 1.2 / 1.3              19.6 / 10.0 / 13.4
``ring_out`` 17      4.4 / 5.3 / 4.3              7.6 / 2.4 / 4.5
``scan_out`` 8       41.3 / 42.1 / 41.7           11.9 / 4.5 / 7.6
============ ======= ============================ ============================

Against release 1.1, two margins grow. The early margin of the AXI outputs is 269.1 ps at SS (``m_axi_wdata[103]``; 171.2 ps in 1.1), because a payload output still changes through the short path from its port register while the model's one arc follows the latest path, through the valid's tree. In the model's conditions at SS, ``m_axi_wdata[103]`` arrives 701.4 ps after the clock at the latest and 395.8 ps at the earliest. Why that spread is wider than in release 1.1 was not traced. The late margin of ``scan_out`` is 41.3 ps at SS (``scan_out[0]``; 17.5 ps in 1.1): its port net is 31.5 fF, against 21.0 fF in release 1.0, and the model cannot carry that net's resistance. The late margins grow with the load on the pin, as for release 1.1.

Release 2.1
-----------

Release 2.1 is a metal-only ECO of the compact derivative (doc/plan.rst, Release 2.1: metal-only ECO). It keeps the derivative's cells, pins, pin order, outline, power grid and clock tree, and M5 to M7 with their vias, so the die sees the same abstract, the same supply connection and the same clocks. Only the timing models can change, through the new wiring on M1 to M4. Its layout is not built yet (run E1), so there are no release 2.1 views, and the derivative's models and margins above stand for it until they are written.

Estimates and what was not checked
----------------------------------

The SRAM macros (``fakeregfile_128x64`` and ``fakeram_256x64``) have a typical timing view only. At SS and FF they are timed from that view with 10% derates, so every path inside the block into or out of a macro is an estimate, as are the macro clock arrivals above. Their power (130.3 of the 150.8 mW) is what their Liberty states, so the static drop rests on it too. No port path starts or ends at a macro (checked on run T9 at SS), so the port slacks and the models' arcs do not depend on the SRAM views.

These items were not checked:

* Timing at die level. The mesh link between copies, the AXI port against the real mesh stop and the ring wiring were timed only against the block's own budgets, with the SDC's BUFx4 and 10 fF standing in for the neighbours.
* The drop from the die's supply to the straps and along them, dynamic drop and electromigration. The block's figure is static with ideal straps.
* DRC of the whole layout. The kit's deck ran on two samples of 58 of the 288 windows, and 13 rules that the kit's own cells break were not judged. The SRAM macros are empty in the GDS and were checked as their LEF pins.
* LVS with devices. The kit has no LVS deck, so the GDS's metal was traced to the cells' pins and no device was extracted.
* Antenna rules, which the kit does not have.
* Separate RC corners. One set of extraction rules serves the slow and the fast corner.
* Power at SS and FF. Power was analysed on the workload test at TT only.
* Test patterns. No ATPG was run and no fault coverage was measured, and the shift simulation has no timing.
* The timing models at die level. ``make views-compare`` holds 15 port arcs of each model against the block's own timing of the same paths, and in the model's own conditions every output of the block (run T13, record runs/t13_views_compare.rst). The input arcs agree to 0.1 ps once the sign-off's uncertainty and derates are taken out. The earlier finding that two outputs with long port nets come out 24 to 41 ps short came mostly from the comparison, which read the tables at 10 fF while a die's timer adds the port net, which the model stores as the pin's capacitance. What the models cannot carry is the port net's resistance on the late side, and on the early side any output path shorter than the late one, because each output has only its late clock-to-output arc. The die must add the margins below to the models of release 1.1, without derates and at 10 fF on each pin. The late column grows in proportion to the load on the pin. The early column is large on the AXI outputs because a payload output changes through the short path from its port register while the arc follows the valid's tree.

  ============ ========================= ==========================
  outputs      late (ps), SS / FF / TT   early (ps), SS / FF / TT
  ============ ========================= ==========================
  ``m_axi_*``  9.8 / 16.4 / 14.6         171.2 / 97.5 / 124.3
  ``link_out`` 1.9 / 1.7 / 1.8           17.8 / 8.7 / 11.9
  ``ring_out`` 6.1 / 3.5 / 3.4           12.3 / 5.7 / 8.2
  ``scan_out`` 17.5 / 18.7 / 18.3        16.3 / 7.7 / 11.0
  ============ ========================= ==========================

  A late margin is added to the setup of the die's receiver, an early one to its hold. In release 1.0 the AXI outputs needed 10.2 / 15.7 / 13.4 ps late and 34.2 / 18.1 / 23.8 ps early. The models list ``VDD`` and ``VSS`` as plain pins.
* The abstract in a die's router. Its obstructions cover the whole outline on M1 to M7, pins included, and it has not been read by a die-level flow.
