Hummock-ATG plan
================

Hummock-ATG is an AXI4 manager that generates seeded random traffic, keeps the requests it has in flight apart by 64-byte line, and checks every response in line against a 16 KB golden memory. One copy sits at each of the eight injection points of the interconnect validation die. The block is built flat as one level, ``hummock_atg``, in ASAP7 on a seven-layer stack (M1 to M7), with ``aclk`` at 900 MHz. What it shows at its ports and registers is specified in the interface document (Hummock-ATG interface). This plan covers how it is built: units, pipelines, memories, floorplan, clocks, power and the budgets behind them.

The checker enforces the handshake, stability and ordering properties of "EXPECT: On the Security Implications of Violations in AXI Implementations" (Section 4.2, Table 2) on the responses of the subordinate side: P1, P2, P11, P13 and P20 (order), P3, P8 and P9 (stability), P10 (response codes) and P17 (LAST).

Clocks, resets and modes
------------------------

=========== ========= ========================================================
clock       period    what it clocks
=========== ========= ========================================================
``aclk``    1.111 ns  AXI port, engine, checker, golden memory, tables, log, link
``rclk``    10 ns     register ring node and the ring half of the crossings
=========== ========= ========================================================

The clocks are asynchronous. Every path between them goes through one of the crossings in ``atg_cdc``: a two-stage synchronizer (``atg_sync``) or a holding register (``*_hold_q``) whose load is qualified by a synchronized handshake. The constraints bound each such path with ``set_max_delay`` of one ``aclk`` period, ignoring clock latency, and remove its hold check. There are no clock groups.

In mode ``func`` both clocks run at their periods. In mode ``shift`` ``scan_en`` is 1 by case analysis and the tester drives both clock pins at 10 ns. Setup uncertainty is 3% of each period (33.3 ps on ``aclk``, 300 ps on ``rclk``) and hold uncertainty 8 ps, with 5% derates early and late on cells and nets, and 10% on the SRAM macros, which have only a typical view.

Both resets are synchronous, because no ASAP7 scan flop has an asynchronous reset. Each is registered once at its pin (``areset_pin_q``, ``rreset_pin_q``) and then distributed. What a reset of one domain alone does is given in the interface document under Resets.

Units
-----

============== ================== ===================================================================
unit           module             job
============== ================== ===================================================================
generator      ``atg_stim``       read and write candidate streams from the seed, legalised, with line
                                  ranges
hazard gate    ``atg_hazard``     ``HAZARD_ENTRIES`` entries per direction, per-ID counts, one
                                  allocation a cycle
issue          ``atg_issue``      AR and AW skid buffers and port registers
write data     ``atg_wdata``      W queue, one beat a cycle in allocation order, golden writes
tables         ``atg_otable``     read and write tables (two 128x64 macros), per-ID head, tail and
                                  lengths
read check     ``atg_rcheck``     R order, stability, LAST, RRESP and the byte-lane compare
B check        ``atg_bcheck``     B order, stability, BRESP, write retirement
golden         ``atg_golden``     sixteen 128x64 macros as eight 128-bit banks
error log      ``atg_errlog``     error queue, 256x64 log macro, counters, time-outs, fetch decode
run control    ``atg_control``    run state machine, configuration copy, ready throttles, status
ring node      ``atg_ring``       ring frames, registers, crossings (``atg_cdc``)
link           ``atg_link``       288 link registers
SRAM wrappers  ``atg_rf128x64``   the two SRAM macros (``atg_ram256x64`` for the log)
clock gate     ``atg_clock_gate`` ICG cell with ``scan_en`` as test enable
synchronizer   ``atg_sync``       two-stage synchronizer
============== ================== ===================================================================

Requests
~~~~~~~~

The generator keeps one candidate head per stream. The fields of a candidate come from two xorshift outputs and are made legal over several pipeline stages, and its first and last lines are computed a stage before the gate, so the gate's compares start from registers.

The gate looks at both heads every cycle and allocates at most one. A write head is compared with every read and write entry, and a read head with every write entry and with the waiting write head. Lines are 8-bit numbers relative to the 16 KB window, and two ranges overlap when each one's first line is at most the other's last. The gate also holds a candidate whose ID already has eight requests in flight in its direction, whose direction is at its cap, whose direction has no free entry, or whose skid buffer or W queue is full (Hummock-ATG interface, In flight). When both heads may go, the directions alternate.

At allocation the gate writes the entry, raises the ID's count, reserves the table slot at the ID's tail and passes the request on. A read goes to the AR skid buffer. A write goes to the AW skid buffer and, in the same cycle, to the W queue, so that W data never waits for AWREADY. The table row for the request is written at allocation.

A read retires when the golden memory has been read for its last beat. A write retires when all three of its AW handshake, its last W handshake and its B handshake have happened.

Read check pipeline
~~~~~~~~~~~~~~~~~~~

The read check is a fixed pipeline, counted in ``aclk`` edges after the R handshake.

===== ======================================================================================
edge  step
===== ======================================================================================
0     R port registers capture the beat, with the order verdict held since RVALID first rose
1     last-beat decision from the lengths in flops, beat count and head advanced, table row addressed
2     row out, beat address and lane mask, LAST and RRESP checked
3     golden bank read issued, read entry released on the last beat
4     bank data out, bank selected into the expected-data register
5     byte-lane compare registered, errors flagged
6     error queue written, counters raised
===== ======================================================================================

A read mismatch is therefore flagged five cycles after its handshake, two cycles inside the specification's limit of seven. The lengths of every outstanding read are kept in flops (16 IDs x 8 rows x 4 bits), so a burst closes at edge 1 and the next beat of the same ID, one cycle later, already addresses the next row.

Order checks
~~~~~~~~~~~~

For each ID the checker keeps, per table slot, whether the address handshake has happened (reads and writes) and whether the last W handshake has happened (writes). At the first edge at which RVALID or BVALID is sampled high, it reads the flags of the ID's oldest slot as they stood before that edge's updates, and holds that verdict until the handshake. A response whose valid first rises in the same cycle as the address or last-data handshake therefore fails, and so does one raised early while ready is low.

Memories
--------

=============== ======================== ===== ============ =========================================
use             macro                    count size (um)    ports
=============== ======================== ===== ============ =========================================
golden memory   ``fakeregfile_128x64``   16    8.36 x 33.6  1R1W, bit write mask, both clocks on aclk
tables          ``fakeregfile_128x64``   2     8.36 x 33.6  1R1W
error log       ``fakeram_256x64``       1     16.72 x 42.0 1RW, readout only in cycles without a write
=============== ======================== ===== ============ =========================================

Golden bank k holds offsets whose bits 6:4 equal k, at row ``offset[13:7]``, so one 16-byte beat is one row of one bank. A golden read enables only the two macros of the addressed bank and leaves the other fourteen idle, because every needless SRAM read costs power. No port shows a stray read, so it is checked on the macros' read enables (Hummock-ATG verification, Own checks). The kit's regfile model has the wrong ports and its RAM model ORs writes, so the project has its own models in ``models/``. Both macros have only a typical Liberty view, so every timing figure that involves them is an estimate.

Throughput
----------

The sustained workload must hold 0.8 beats per cycle on each of R and W. We size the hazard gate for it with a cycle model of the block against a testbench subordinate (``python3 model/throughput.py --full`` prints every table below, and ``--quick`` checks the chosen setting in a few seconds). The rates quoted here are this model's results. The RTL workload run must confirm them with its own ``FIGURE`` lines.

The model
~~~~~~~~~

Both candidate streams are always full, so the model measures the most the gate can deliver. Each burst is INCR or WRAP with equal probability, 4 to 16 full-width beats, with a random 16-byte aligned start in the 16 KB window and an ID from a pool of eight. INCR bursts are shortened at a 4 KB boundary. A WRAP length is rounded down to 4, 8 or 16 and its line range is the whole container. The gate allocates at most one candidate a cycle, alternating when both are eligible, and applies the line compares, the per-ID limit of eight and the per-direction caps. The timing after allocation is as follows.

============================  ===========================================================
Event                         Cycle
============================  ===========================================================
AR or AW handshake            allocation + 2
first W beat                  allocation + 2, or after the previous write's last beat
first R beat                  AR + L, or after the previous read's last beat (AR order)
B handshake                   max(AW, last W) + L, at most one per cycle
read entry released           last R beat + 3
write entry released          B handshake (always the latest of AW, last W and B here)
============================  ===========================================================

Ready is always high. Each point runs 2,000 cycles of warm-up and 20,000 measured cycles, and is repeated over eight seeds. The tables give the mean and the 95% confidence half-width across seeds. Every run also checks its own schedule: no write overlaps a live read or write, the caps and ID limits hold, and no R or B comes before AR + L or AW/last W + L. ``--self-test`` confirms that these checks fire on a gate that ignores hazards and on schedules with an early R, an early B, an exceeded cap and an exceeded ID limit.

The generator gives a mean burst of 8.59 beats covering 2.51 lines, and two random bursts overlap with probability p = 1.57%. Each direction therefore needs 0.8 / 8.59 = 0.093 allocations a cycle. Rounding WRAP lengths to the nearest or next legal length gives 10.1 or 11.2 beats and p of 1.8% or 1.9%, and the rates at the chosen setting change by about 0.01.

Derivation
~~~~~~~~~~

Without hazards, Little's law sizes the caps. A read lives 2 + L + 8.6 + 3 = 46 cycles at L = 32 and a write 2 + 8.6 + L = 43 cycles, so about 4.3 reads and 4.0 writes in flight carry 0.8 beats per cycle. The model agrees. With hazards ignored (``--quick --ignore-hazards``) a cap of 6 gives 0.96 and 0.98 beats per cycle.

Hazards cost more than this suggests, because a stalled head holds its whole stream. A write head is compared with n entries and stalls with probability q = 1 - (1 - p)^n, and it then waits about half the lifetime of the entry it hits. A write needs one allocation every 8.59 / 0.8 = 10.7 cycles, so a stall of q times that wait comes straight out of this budget. The in-flight entries hide only part of it.

Without a cap the R channel saturates first. Reads pile up to ``HAZARD_ENTRIES`` and each lives ``HAZARD_ENTRIES`` x 8.6 cycles plus the latency (about 120 cycles at 16 entries). A write head then meets about 12 reads and 4 writes, so q is about 23% and the wait about 60 cycles, 14 cycles per write against the 10.7-cycle budget. The model gives 0.55 beats per cycle on W at 16 entries, close to the 0.5 expected, and lower with more entries.

============  ===========  ===========  ===========  ===========  ======================
Entries       R in order   W in order   R one pass   W one pass   R in flight (in order)
============  ===========  ===========  ===========  ===========  ======================
12            0.83         0.69         0.90         0.92         8.8
16            0.90         0.55         0.92         0.82         12.4
20            0.93         0.42         0.95         0.67         16.3
24            0.95         0.34         0.98         0.51         20.0
============  ===========  ===========  ===========  ===========  ======================

A cap below ``HAZARD_ENTRIES`` leaves the spare entries unused, so the rate depends only on the caps. The model confirms this by giving identical results for each cap at 12, 16, 20 and 24 entries. With the heads kept in order, raising the caps adds stalls faster than it adds backlog, and no pair reaches 0.8 on both sides with margin. The best in-order pairs are 8/8 (0.79 and 0.78) and 10/10 (0.81 and 0.74).

====  ===============  ===============  ===============  ===============
Cap   R in order       W in order       R one pass       W one pass
====  ===============  ===============  ===============  ===============
2     0.349 +- 0.005   0.390 +- 0.005   0.368 +- 0.004   0.397 +- 0.004
4     0.621 +- 0.008   0.678 +- 0.007   0.696 +- 0.011   0.756 +- 0.005
6     0.753 +- 0.012   0.787 +- 0.008   0.884 +- 0.015   0.944 +- 0.005
8     0.794 +- 0.022   0.778 +- 0.018   0.911 +- 0.009   0.955 +- 0.002
10    0.807 +- 0.016   0.740 +- 0.019   0.897 +- 0.014   0.946 +- 0.007
12    0.834 +- 0.024   0.687 +- 0.019   0.895 +- 0.019   0.924 +- 0.014
16    0.895 +- 0.022   0.546 +- 0.021   0.919 +- 0.018   0.822 +- 0.015
24    0.947 +- 0.019   0.342 +- 0.027   0.981 +- 0.017   0.509 +- 0.039
====  ===============  ===============  ===============  ===============

The table uses equal read and write caps at L = 32.

Passing a stalled head
~~~~~~~~~~~~~~~~~~~~~~

Because the caps alone miss the target, we let one candidate pass a stalled head. Each stream shows the gate its head and the next candidate. The second candidate can be allocated when the head is held, provided it passes every check the head would. A second write must also not overlap the held write head, and both read candidates are compared with both waiting write candidates so that a read never overtakes a write to its lines. Once the second candidate is allocated, the next one takes its place and the head stays where it is. The stream now stalls only when both visible candidates are blocked, roughly q squared instead of q, so the stall term drops about fivefold.

=========  ===============  ===============  ==============  ==============
Visible    R beats/cycle    W beats/cycle    R head stalled  W head stalled
=========  ===============  ===============  ==============  ==============
1          0.860 +- 0.016   0.714 +- 0.017   0.37            0.60
2          0.946 +- 0.011   0.924 +- 0.010   0.27            0.36
3          0.977 +- 0.006   0.986 +- 0.004   0.19            0.17
4          0.991 +- 0.005   0.998 +- 0.001   0.15            0.09
=========  ===============  ===============  ==============  ==============

This is at a read cap of 10 and a write cap of 8, with L = 32. The stall columns give the fraction of cycles in which the head is blocked by a line compare. Note that each extra visible candidate adds a full set of line compares to the gate, which has one cycle for its decision.

Chosen setting
~~~~~~~~~~~~~~

We choose a read cap of 10 and a write cap of 8 with one pass. This pair and 8/6 share the highest minimum rate at L = 32 (0.92), but 8/6 loses 0.8 on W by L = 48 and 10/8 holds it to about 56.

======================  ===============  ===============
Quantity                Read             Write
======================  ===============  ===============
beats per cycle         0.946 +- 0.011   0.924 +- 0.010
allocations per cycle   0.1104           0.1078
mean lifetime (cycles)  82.0             65.2
rate x lifetime         9.05             7.03
mean in flight          8.94             6.92
======================  ===============  ===============

Little's law holds in the model to within 2%. The read cap sits above the write cap because the read lifetime includes the R queue and the 3-cycle golden read, and because a read is also held behind the waiting writes. Any ``HAZARD_ENTRIES`` from 12 to 24 supports this setting. More entries raise the rate only if the caps rise with them, and at L = 32 that lowers the write rate.

Subordinate latency
~~~~~~~~~~~~~~~~~~~

At the chosen setting the write rate falls below 0.8 first, for a subordinate latency above about 56 cycles. The write lifetime grows with L while the writes in flight stay near 7.1, so the rate follows 7.1 x 8.59 / lifetime. At L = 56 this is 7.1 x 8.59 / 77 = 0.79.

====  ===============  ===============  ===========  ============
L     R beats/cycle    W beats/cycle    W in flight  W lifetime
====  ===============  ===============  ===========  ============
32    0.946 +- 0.011   0.924 +- 0.010   6.9          65
40    0.927 +- 0.013   0.896 +- 0.008   7.0          68
48    0.892 +- 0.010   0.855 +- 0.008   7.1          72
52    0.887 +- 0.014   0.827 +- 0.005   7.1          74
56    0.863 +- 0.012   0.802 +- 0.009   7.1          77
60    0.834 +- 0.014   0.775 +- 0.006   7.1          80
64    0.814 +- 0.004   0.743 +- 0.013   7.1          83
68    0.792 +- 0.010   0.714 +- 0.014   7.2          87
====  ===============  ===============  ===========  ============

Larger caps move the limit only a little, because the extra entries bring more stalls. With one pass, 8/8 loses 0.8 between 48 and 56 cycles, and 10/10 and 12/12 between 56 and 64. More entries alone will not carry a subordinate slower than about 60 cycles. Deeper passing was not swept at long latency.

Limits of the model
~~~~~~~~~~~~~~~~~~~

The model does not cover narrow or unaligned bursts, the ready throttle, the preload pass, time-outs or error responses. It assumes the first W beat two cycles after allocation, like the AW handshake. The first-order estimate printed beside the model (the ``est`` columns) follows the trends but not the values. It is pessimistic for in-order heads at large caps, where the backlog hides part of each stall, and optimistic for passing at long latencies, where stalls of the two candidates are correlated.

Floorplan
---------

Area
~~~~

================================= ===================================================== ==========
item                              basis                                                 um2
================================= ===================================================== ==========
registers                         about 7,500 at 0.3645 (SDFHx1 after the scan swap)    2,734
other standard cells              about 25,000 at 0.08                                  2,000
taps                              one per 25 um of each row                             about 100
macros                            18 x 280.9 + 702.2                                    5,759
total                                                                                   10,593
core at 48% starting utilization  10,593 / 0.48                                         22,069
================================= ===================================================== ==========

A 2:1 core of 22,069 um2 is 210 x 105 um. Starting utilization is the standard-cell area after the scan swap, taps included, plus the macro area, over the core area, measured on the floorplan database that carries the scan flops. The estimate above is replaced by the synthesized figures in the trial netlist's run record, and the outline is fixed from the measured area at RTL freeze.

Measured size and HAZARD_ENTRIES
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The first synthesis (ORFS Yosys at SS, LVT first) came out larger than the estimate above, mostly in logic cells: the error log with its counters, time-out counters and unknown-line decode, and the gate with two candidates per stream. We set ``HAZARD_ENTRIES`` from these counts to come nearest the planned 48,000 placed instances. The throughput model gives the same rates from 12 to 24 entries, because the caps (10 reads, 8 writes) are below all of them.

================ ================ ========== ================= ============== ===============
HAZARD_ENTRIES   synthesized      registers  placed instances  of them taps   run
================ ================ ========== ================= ============== ===============
16               46,714           7,791      49,821            2,522          trial place T1
12               44,912           7,588      47,601            2,496          trial place T2
================ ================ ========== ================= ============== ===============

We chose 12. With it the standard-cell area after the scan swap is 6,391 um2 (registers 7,588 x 0.3645 = 2,766 um2 of it), against 4,834 um2 in the estimate, and the macros are 5,758 um2, so 48% starting utilization needs a core of about 25,500 um2. Before RTL freeze the flow sizes the core from the synthesized area (``flow/scripts/core_size.tcl``): at 12 entries it gave a core of 227.88 x 111.78 um in a die of 232.20 x 116.10 um. The outline is fixed at RTL freeze.

RTL freeze
~~~~~~~~~~

The RTL is frozen at commit ``1326318``. Its last change keeps the read and B checkers busy for a beat taken at the edge that would end the drain, which a bench case found. From here on an RTL change needs a reason from a report, a review finding or a failing test, given in its commit message.

The outline below was measured on the floorplan database of run T8, which carries the scan flops and the taps. Its die and core are now written into the flow settings (``DIE_AREA`` and ``CORE_AREA``), and ``flow/scripts/core_size.tcl`` only reports the starting utilization on that outline, so a new synthesis can no longer move the die, the pins or the macros.

======================================= ===========================
figure                                  T8
======================================= ===========================
synthesized cells (no macros)           44,892
registers, all scan flops after swap    7,606
standard cells and taps after the swap  6,474.6 um2
macros (16 + 2 regfiles, 1 SRAM)        5,758.4 um2
core                                    227.88 x 111.78 um (25,472.4 um2)
die                                     232.20 x 116.10 um, aspect 2.000
starting utilization                    48.02%
======================================= ===========================

The write-data change after the freeze keeps 176 registers that synthesis used to merge (46,404 cells and 7,782 registers), and on the same outline the floorplan database of run T11 gives a starting utilization of 48.86%.

After ``1326318`` the RTL has changed for two reasons only. The W data follow the new derivation of the interface document (Hummock-ATG interface, Write data and strobes), built in ``atg_wdata`` from a function in ``atg_pkg``. The four-state reset run (``make xprop``) now keeps the netlist's merge of both mux inputs on an unknown select, and in that form it showed two places where an unknown power-up value outlived the reset. The two fixes below give the same values as before in every known state, and no register gained a reset.

============== ======================== ================================================ ================================================
module         register                 change                                           reason
============== ======================== ================================================ ================================================
``atg_cdc``    ``engine_in_reset_q``    the set term is tested before the clear term,    the hold branch kept an unknown value through
                                        so an engine reset sets the notice from any      the whole reset, and the reset handshake, the
                                        start value                                      AXI valid and ready outputs and ``STATUS``
                                                                                         stayed unknown
``atg_errlog`` ``config_q.timeout``     a time-out expires when its wait counter is      the configuration copy has no reset and is
               (``atg_control``)        nonzero and equals the limit, in place of the    unknown until the first run starts, so every
                                        limit being nonzero, so the reset counter        expiry was unknown and the time-out flags
                                        qualifies the compare                            reached the error counters, the log and
                                                                                         ``locked_q``
============== ======================== ================================================ ================================================

Macro placement
~~~~~~~~~~~~~~~

The golden memory forms a band along the south edge. Each bank is a pair of macros mirrored to face one shared pin channel (FN, channel, N), and the banks abut back to back, bank 0 in the west. With 6 um channels a bank is 8.36 + 6 + 8.36 = 22.72 um wide, so the band is 181.8 um wide and 33.6 um tall. The error log stands at the east end of the band, and the ring node beside it. The write table is placed in the north-west and the read table in the north-east, with the write side (``atg_wdata``, ``atg_bcheck``) between the write table and the middle, and the read side between the middle and the read table. The 8:1 bank select is an AND-OR chain along the band, so only 128 read bits travel up to the compare. Macros get a 2 um halo.

Pins
~~~~

The AXI port is on the north edge, from west to east: AW (70 pins), W (147), B (8), ``aclk`` and ``aresetn``, AR (70), R (137), 434 pins in all over 210 um. The link enters on the west edge and leaves on the east edge, 288 pins each, bit i at the same height on both edges, on M4 and M6 between the top of the golden band and the north edge. The ring, ``rclk``, ``rresetn`` and the scan pins (53 in all: ring 34, clock and reset 2, scan 17) sit on the south edge near the east end.

Timing budgets
--------------

=================== ============ ============================================================
path                budget       inside the block
=================== ============ ============================================================
AXI input           400 ps       1111 - 400 - 33 = 678 ps less setup, so ready inputs pass a
                                 few gates into flops and data inputs go straight to flops
AXI output          400 ps       678 ps from the clock edge, so every output comes from a flop
link input          610 ps       468 ps from the west pin to the link register, less setup.
                                 In release 1.0 the register is at the east edge, so this
                                 path carries the crossing, about 224 um (T11)
link output         500 ps       578 ps from the link register to the east pin, about 8 um
                                 in release 1.0 (T11)
ring                5 ns         ample
crossings           1.111 ns     ``set_max_delay`` without clock latency, hold removed
=================== ============ ============================================================

The gate's one-cycle decision is the longest planned logic path: two 8-bit magnitude compares per entry, an OR over up to 48 overlap bits, the ID count, cap and free-entry checks, the alternation, and the write enables of the allocated entry and count.

Link register placement
~~~~~~~~~~~~~~~~~~~~~~~

The plan put the link register next to the west pins, but in release 1.0 the 288 link registers stand in a narrow column by the east edge. Every ``link_in`` bit therefore crosses the block before its register, and every ``link_out`` bit is short. The figures below were measured on the final database of run T11, which the release run T12 rebuilt unchanged.

=============================== ===================================================
figure                          T11
=============================== ===================================================
register x (die 232.2 um wide)  215.8 to 228.1 um, mean 224.0 um
register y                      48.5 to 113.5 um, each within 1.1 um of its pins'
                                height
pins                            ``link_in`` on the west edge, ``link_out`` on the
                                east edge, y 48.3 to 114.0 um, M4 and M6
register to the west pins       mean 224.0 um
register to the east pins       4.1 to 16.4 um, mean 8.2 um
``link_in`` route, pin to D     218.7 to 259.3 um, mean 229.1 um, through a BUFx12f
                                or BUFx16f (and a smaller buffer on 23 bits)
``link_out`` route, QN to pin   4.8 to 23.0 um, mean 11.4 um, through an INVx1 and a
                                BUFx2
``link_in`` slack               setup +198.9 ps at SS, hold +10.8 ps at FF
``link_out`` slack              setup +405.9 ps at SS, hold +47.1 ps at FF
=============================== ===================================================

The slacks are those of ``make flow-port-slack``. The sign-off's own figures for these ports in T11 (mode func, setup at SS, hold at FF) agree within 2.5 ps: +198.1 ps setup on ``link_in[35]``, +11.4 ps hold on ``link_in[167]`` and +408.4 ps setup on ``link_out[74]``.

The link register connects to nothing but the link. Its D comes from ``link_in[i]`` through the buffer, and its QN drives ``link_out[i]`` through the inverter and the output buffer. Its other pins go to the free ``aclk`` tree (no clock gate), to the ``scan_en`` tree and to its scan neighbours, and the chains are stitched only after global placement. ``flow/scripts/pins.tcl`` puts bit i of both buses at the same height on opposite edges, so the path from pin to pin is one die width long wherever the register sits on it. Wire length gives the placer no reason to keep the register west, and the timing-driven mode of global placement decided instead. A global placement from T11's input without that mode (run L1, runs/l1_link_placement.rst) split the registers between the two edges, 155 at the west and 133 at the east. Timed on that placement, the worst bit whose long wire follows the register has +80.9 ps of setup slack, against +227.5 ps for the worst bit whose wire comes before it, because the wire is then driven by the register's own SDFHx1 output (497 ps of slew into 39 fF). The timing-driven mode raises the weight of nets with low slack, so it drew every register to the east pins.

The release 1.0 placement is frozen and stays as it is. A later derivative can keep the registers by the west pins with a placement region for ``u_link`` along the west edge over the pin band (y 48 to 114 um), or by placing the 288 registers as fixed cells next to their pins in the pin script, before global placement. The pins themselves cannot move, because the copies abut bit for bit. The output path then carries the crossing within its 578 ps, and the register's QN needs a buffer sized for about 220 um of wire. The input hold margin, +10.8 ps at FF in T11, shrinks with the input wire and must be checked again.

Power grid and layers
---------------------

Signals route on M2 to M7 and clocks prefer M5. The grid has M1 and M2 rails, horizontal straps on M6 and vertical straps on M7. Straps take at most 20% of the tracks on each of these layers, the share being the strap width plus its spacing over the layer's pitch. The macros' M4 supply pins are joined to the M7 straps by via stacks, and the M7 straps are the block's supply pins, fed from the chip grid. Static drop is held to 3% per rail with 2 mW per macro.

At build time ``flow/platform/derive_stack.py`` copies the kit's platform into the build folder and deletes M8, M9, V7 and V8 from the technology LEF, the routing layer set and the RC tables. The kit's DRC and LVS decks are used unchanged.

Scan and clock gating
---------------------

After the floorplan every flop is swapped for its scan equivalent (SDFH), and after global placement the flops are stitched by location into eight chains: chains 0 to 6 hold the ``aclk`` registers, balanced by length, and chain 7 the ``rclk`` registers. No chain ends on a synchronizer's first stage. Register banks with one common load enable are clocked through ``atg_clock_gate`` (an ICG cell whose test enable is ``scan_en``).

Release 1.1 ECO
---------------

Release 1.0 drives the AR, AW and W payload outputs straight from the port registers, which have no reset, and from the run's configuration (the window base in the upper address bits, AxCACHE, AxPROT, AxQOS). While a channel's valid is low, in a reset too, its payload therefore shows the last transfer or the run's attributes. The reference study counts that as a fault (EXPECT: On the Security Implications of Violations in AXI Implementations, Section 4.2 and Table 2, P15 and P16), and the block would present it to the interconnect that it is meant to test. Release 1.1 clears each payload output while its valid is low (Hummock-ATG interface, AXI manager port).

Change and method
~~~~~~~~~~~~~~~~~

In the RTL the change is one AND of each payload bit with its channel's valid register, after the port registers. AxLEN[7:4] are constant 0 and get no gate, so the ECO has 273 gates: 64 on AR, 64 on AW and 145 on W. Since release 1.0 is signed off, we make the change as an ECO on its routed database instead of a new run of the flow. The RTL and test changes are patches under ``eco/eco1/`` that make applies to a copy of the sources in ``build/``. The copy's synthesis is the reference for equivalence, and the 1.0 RTL, scripts and database stay as they are, so ``make signoff`` still rebuilds release 1.0 first.

The ECO script opens 1.0's ``6_final.odb`` and puts each gate ahead of its output's port buffer, so the 1.0 buffer still drives the pin and the port register's other loads keep the ungated value. Each valid register gets a buffer tree of its own (one root and one leaf for each group of at most 16 gates), so its own net sees one extra load. New cells are legalized into free sites with every 1.0 cell locked, the touched nets are routed incrementally, and setup and hold are repaired over the whole design on extracted parasitics by sizing in place and adding buffers, with the margins of the 1.0 ECO (10 ps setup, 5 ps hold). No 1.0 cell may move or go, and no clock tree cell is touched. Fill comes out only where a new cell needs its sites. No spare cells are added. flow/README.rst (Release 1.1 ECO) describes the scripts.

Frozen items and own targets
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The ECO's sign-off configuration repeats the block's limits and holds the ports, pin shapes, pin order, outline, clock tree and the placement of every 1.0 cell to the 1.0 database. Logic and netlist change by design. Its own goals bound the cells added and require that no 1.0 cell moves.

============================== ============================================ =====
item                           derivation                                   cells
============================== ============================================ =====
gates                          64 + 64 + 145                                273
tree roots                     one per valid                                3
tree leaves                    ceil(64/16) + ceil(64/16) + ceil(145/16) =   18 to
                               18, up to 6 more where a group is split by   24
                               the 30 um reach
repair                         allowance for buffers; T13 added none        30
goal ``cells_added``           sum                                          294 to
                                                                            330
goal ``cells_moved``                                                        0
============================== ============================================ =====

Budget
~~~~~~

A payload output's path becomes the valid register, its inverter, the root, a leaf with up to 16 loads, the gate and the port buffer, beside the port register's own path, which gains only the gate. Release 1.0's worst AXI output setup slack is +289.3 ps at SS (run T11, ``make flow-port-slack``). A root, a leaf and an AND2 take about 100 ps at SS with their wires, so every payload output keeps more than 150 ps. Run T13 measured +277.9 ps on the worst payload output, against +311.3 ps for the payload outputs of 1.0. The +289.3 ps of release 1.0 belongs to a valid or ready output, which the ECO leaves at +289.2 ps. The valid registers' own paths see one more load each. Input paths, the link and the ring are not touched. Starting utilization is not recomputed, because the outline is frozen and the ECO adds under 1% of the cell area.

Left out
~~~~~~~~

The ECO leaves the valid, ready, B, R, link and ring ports as they are, adds no spare cells, and does not move the link registers toward the west pins (Link register placement). The payload registers keep no reset; the gate alone makes the outputs 0.

Release 2.0: compact derivative
-------------------------------

Release 1.1 fills the outline that the specification fixed for this block at 48% starting utilization, and it stays the block of record. The validation die carries eight copies, so release 2.0 offers a derivative beside it: the same function, ports, clocks, modes, budgets, limits and macros in the smallest 2:1 outline that holds release 1.0's macro row, about 16% less area per copy, and spare cells for later metal-only fixes. Its outline is the derivative's own target, not the specification's 48%, and the locked limits of the derivative (``signoff/hummock_atg_compact.limits.toml``) replace the outline goal by a ceiling of 23,500 um2.

The derivative is the flow variant ``compact`` in ``build/flow_compact/``. Its settings file, ``flow/compact/config.mk``, includes release 1.0's and overrides the outline, the placement density, the fences and the spare cells, so the release 1.0 and eco1 builds read none of it. It synthesizes afresh, with release 1.0's synthesis settings and ``HAZARD_ENTRIES`` 12, the same patched copy of the sources that eco1's equivalence reference is built from (``rtl/`` with ``eco/eco1/rtl.patch``), so the payload gates of release 1.1 now come from synthesis. No RTL changes.

Outline
~~~~~~~

The width is set by the macro row along the south edge. Release 1.0's floorplan script places it from the core's west edge: eight mirrored bank pairs at 6 um channels, each pair snapped to the site grid, end at 181.86 um, and the log macro (16.72 um) sits against the core's east edge. Between them lies the gap for the 53 south pins. It must hold two M5 tracks per pin (53 x 0.096 = 5.09 um) and a 2 um halo on each side, 9.09 um, so the core must be at least 207.7 um wide.

Die height is 4.32 um of margin plus whole rows (0.27 um), and die width twice that, which keeps the aspect at exactly 2.000 for any row count. With 378 rows the core is 208.44 x 102.06 um and the die 212.76 x 106.38 um (22,633.4 um2, 16.0% less than 26,958.4 um2). The next smaller step, 377 rows, leaves a core of 207.90 um and a pin gap of 9.30 um, and we kept the extra 0.54 um as margin for the pin gap check. The first compact floorplan (run C1) measured the row: band 2.160 to 184.022 um, log 193.860 to 210.580 um, gap 9.838 um. C1 and C3 differ by one spare group, which fell inside the ring fence of C3.

====================================== ========================= ================== ==================================================
figure                                 release 1.0 and 1.1 (T16) derivative (C3)    derivation
====================================== ========================= ================== ==================================================
die                                    232.20 x 116.10 um        212.76 x 106.38 um 4.32 + 0.27 n, twice that
core                                   227.88 x 111.78 um        208.44 x 102.06 um n = 378 rows
die area                               26,958.4 um2              22,633.4 um2       ceiling 23,500 um2
cells, taps and spares after scan swap 6,687.7 um2               6,733.8 um2        patched copy for C3
of them spare cells                    none                      57.4 um2           39 groups of 12
macros                                 5,758.4 um2               5,758.4 um2
starting utilization                   48.86%                    58.72%             same definition
free rows less fixed cells             16,657.6 um2              12,320.0 um2       macros, halos, pin channels and dropped pieces out
free-row density at floorplan          39.7%                     53.8%              movable cells over free rows
====================================== ========================= ================== ==================================================

Starting utilization is measured on the floorplan database, as for release 1.0, with the spare cells counted as standard cells. The free-row density is the area of the movable cells over the area of the rows that remain once the macros, their halos, the pin channels and the dropped row pieces are taken out, less the fixed taps and spares.

Placement density
~~~~~~~~~~~~~~~~~

Release 1.0 placed at a density of 0.55 against a free-row density of 39.7%, 15 points above it. The derivative's rows start at 53.8%, so 0.55 would be below the cells' own density. We set ``PLACE_DENSITY`` to 0.65, about 11 points above the free-row density, which leaves the repair and hold buffers of the tree stage (about 3,200 in release 1.0) room next to their paths. The outline and the density were written into the settings after the first placed runs had been judged at SS (below).

Pins and macros
~~~~~~~~~~~~~~~

Release 1.0's pin and macro scripts serve unchanged, since they work from the core. The AXI port is on the north edge in the same order (434 pins over 208.8 um), the link enters on the west edge and leaves on the east edge with bit i at the same height, on M4 and M6 from the top of the log plus its halo to the north edge (y 48.24 to 104.29 um, 56.0 um for 288 pins), and the 53 south pins lie in the gap between band and log (x 186.02 to 191.86 um). Copies of the derivative abut each other bit for bit, never copies of release 1.x.

The 19 macros keep release 1.0's arrangement. The gap between band and log shrinks from 29 um to 9.8 um, and the log's 6 um pin channel and the band's halo take all of it, so the gap has no rows. In release 1.0 the hold buffers at the log's inputs (its worst hold path, +5.6 ps at FF) stood in the gap. In the derivative they stand in the rows above the band's east end and above the log, where the log's input nets leave the pin channel.

Fences
~~~~~~

Two exclusive placement regions hold register groups in place through global placement.

=============== ======================== ======================================= ====================================================
fence           members                  box (um)                                reason
=============== ======================== ======================================= ====================================================
``link_column`` the 288 link registers   205.20 to 210.60, 48.06 to 104.22       in release 1.0 timing-driven placement put them by
                                                                                 the east pins (run L1), and the fence keeps them there
``ring_node``   the 507 ``rclk``         173.88 to 204.12, 46.17 to 60.21        next to the ring and ``scan_en`` pins (below)
                registers of ``u_ring``
=============== ======================== ======================================= ====================================================

The link column spans the link pin band in whole rows, 5.4 um wide against the core's east edge. Without the ring fence, the placer spread the ``rclk`` registers from x 38 to 181 um, toward the ``aclk`` logic that their crossings feed (run C2). ``scan_en`` reaches them from its pin in the gap, and its path into ``rclk`` is a crossing bounded to one ``aclk`` period from an input delay of half the period after the mean ``aclk`` arrival (about 320 ps), so about 190 ps are left for the pin-to-SE tree. The far registers missed that by 41 ps after the tree. In release 1.0 the ring node sat in the 29 um gap rows, next to the pin. The fence brings the registers back within about 60 um of the pins, and the ``scan_en`` tree's root now drives the ``rclk`` branch's level-one buffers directly (``SCAN_EN_ROOT_FANOUT`` 4, release 1.0 keeps 1).

Two tool problems shape the fences. OpenROAD's ``check_placement`` stops with a vector range error on any database that has a region with member cells, even one region over the whole core, so the detailed placement step and every later one would fail. The fences therefore hold through global placement and are dropped just before detailed placement (``flow/compact/drop_link_region.tcl``). The detailed placer then legalizes the registers near their global positions, and a few end up to about 1.3 um outside their box. The floorplan check judges the fences on the database after global placement. Global placement also charges each fence with 207 um2 of fixed cells that lie outside it, so the ring fence is sized to 425 um2 for 166 um2 of registers.

Spare cells
~~~~~~~~~~~

The spare cells stand in groups on a regular grid of 19 x 17 um over the core, 10 columns by 6 rows of points. A point whose rows are taken by macros, halos, pin channels or fences is moved by up to 4 um or left empty. In run C3 39 of the 60 points hold a group: four rows of ten over the free rows above the band, less one point in the ring fence. Each group is one run of abutting cells in one row, placed and fixed (FIRM) before global placement, so the placer works around them.

============ ========================== ========= ================================================
cell         master                     per group use
============ ========================== ========= ================================================
tie          ``TIELOx1_ASAP7_75t_R``    1         drives every spare input of the group
nand2, nor2  ``NAND2x1``, ``NOR2x1``    1 each
and2, or2    ``AND2x2``, ``OR2x2``      1 each
inv, buf     ``INVx1``, ``BUFx2``       1 each
aoi22, oai22 ``AOI22x1``, ``OAI22x1``   1 each
xor2         ``XOR2x1``                 1
ao22         ``AO22x1``                 1         a two-input mux with the group's inverter, since
                                                  the library has no MUX2
flop         ``SDFHx1_ASAP7_75t_L``     1         clocked by ``aclk``, enabled by ``scan_en``, D
                                                  tied low, on a scan chain
============ ========================== ========= ================================================

The groups of run C3, by the lower-left corner of their first cell (the grid rows 0 and 1 fall on the band and hold none):

======== ======== ==================================================================================
grid row y (um)   groups, west to east, x (um)
======== ======== ==================================================================================
2        44.82    g00 to g08 at 18.14, 37.15, 56.16, 75.17, 94.18, 113.13, 132.14, 151.15, 170.15
                  (g03 at y 44.55; point 9 lies in the ring fence)
3        61.56    g09 to g18 at 18.14, 37.15, 56.16, 75.17, 94.18, 113.13, 132.14, 151.15, 170.15,
                  189.16 (g12 at y 61.83)
4        78.57    g19 to g28 at 14.53, 37.15, 56.16, 75.17, 94.18, 113.13, 132.14, 151.15, 170.15,
                  192.67 (g25 at y 78.84)
5        95.58    g29 to g38 at 14.53, 37.15, 56.16, 75.17, 94.18, 113.13, 132.14, 151.15, 170.15,
                  192.67 (g31 at y 95.85)
======== ======== ==================================================================================

The floorplan log (``2_3_floorplan_tapcell.log``) lists every group with its grid point. The gates are RVT, like most of the netlist. Every instance is named ``spare_gNN_KIND``, the tie net ``spare_gNN_lo``. A group takes 5.45 um of one row and 4.93 um2. The 39 groups hold 468 cells (39 flops), 0.9% of the placed cells.

The spare flops are stitched into the chains like any other register, so the block stays full scan. We tried them first on a placed netlist: the sign-off's ``equiv``, ``structure``, ``rtl`` and ``crossings`` checks passed on run C2's placed database with the flops in, since a register whose D is tied and whose output feeds only scan inputs changes nothing in functional mode. The flops were kept.

A metal-only fix reaches a spare through the wiring layers only. The fix cuts the spare's input from the tie net at its via, connects the inputs and the output to the nets of the fix, and leaves the cell and the diffusion, poly and M1 of every cell in place. An unused spare keeps its inputs tied, and its output has no load.

Placement, tree and closure
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The derivative runs release 1.0's tree, scan, repair and ECO stages unchanged but for the ``scan_en`` root fanout above. We judged it at each stage against release 1.0's own build (T16), with the flow's estimates.

=================================== ====================== ======================
figure                              release 1.0 (T16)      derivative (C3)
=================================== ====================== ======================
free-row density, floorplan         39.7%                  53.8%
free-row density, placed            40.5%                  55.4%
free-row density, after tree and    44.5%                  61.4%
global-route repair
setup at SS after placement (ideal  -7.4 ps                -44.0 ps
clocks, estimated wires)
setup at SS after the tree's repair -13.2 ps               -12.2 ps
setup / hold after global route     +0.2 / +10.0 ps        -0.6 / +6.1 ps
setup at SS routed, extracted       +1.3 ps                -79.0 ps
ECO rounds                          1                      2
setup / hold at sign-off (SS, FF)   +6.4 / +5.6 ps         +12.9 / +5.5 ps
global-route usage M2 / M4 / M6     40.4 / 36.5 / 31.5%    48.9 / 47.7 / 46.3%
=================================== ====================== ======================

Placed slack varied between the compact runs by more than the outline could explain (-1.5 ps in C1, -24.3 ps in C2 and -44.0 ps in C3, each with ideal clocks), and the tree stage's repair brought each to within a picosecond of release 1.0's. We judged the outline on that and kept it. After detailed routing the worst paths were the error log's counters behind the reset fan-out, where one buffer drives 106 loads over a long wire (-79.0 ps on ``u_errlog.g_counter[10]``). The ECO on extracted parasitics repaired them with release 1.0's margins, but it put a BUFx16f for 72 loads on that net, and after its route the wire to the far counter took 176 ps. The ECO's own closing report read +10.2 ps, the sign-off -43.3 ps on 47 endpoints, and a new extraction -72.6 ps. So the derivative runs the ECO twice (``ECO_ROUNDS`` 2), and the second round, on a new extraction of the first round's database, closed at +12.9 ps at sign-off. Its incremental route once stopped with DRT-1231 on a pin that the repair had not touched, so ``flow/scripts/eco.tcl`` now removes the wires of the net that the router names and routes again (one retry in C3). Release 1.0 runs one round and does not meet that error.

Release 2.1: metal-only ECO
---------------------------

A functional reading of the released RTL against the interface document found three defects, in releases 1.0, 1.1 and 2.0 alike (doc/design_review.rst, Release 2.1 review). Release 2.1 fixes them on the compact derivative as a metal-only ECO of release 2.0's routed database: the same cells in the same places, with only wires and vias changed on M1 to M4. Release 1.1 stays the block of record, with the defects listed as errata in the README.

==== ===================================================== ===========================================================
     defect                                                fix in the RTL (``eco/eco2/rtl.patch``)
==== ===================================================== ===========================================================
F1   a stalled R or B whose ID changes is judged with the  ``in_first_q <= valid && (!stalled || id != in_id_q)`` in
     first ID's snapshot                                   ``atg_rcheck`` and ``atg_bcheck``
F2   both ready outputs are high in the first cycle of a   the ready terms ANDed with ``busy``
     run that follows another
F3   a time-out that discards a preload write leaves the   ``finished`` also when LOCKED is set, the preload is not
     run in PRELOAD                                        allocated and the write head is not a preload request
==== ===================================================== ===========================================================

F3 needs no state term. The preload stays allocated for the whole of RUNNING, and IDLE and DRAINING ignore ``finished``, so the term can only act in PRELOAD. Its three inputs are registers (``locked_q``, ``preload_allocated_q`` and the preload bit of the write head, ``write_request[0]``), all outside ``state_q``'s cone.

Patches and copy
~~~~~~~~~~~~~~~~

Every change of the interface document, the reference model, the case generator, the bench and the RTL is a patch in ``eco/eco2/``. ``make eco2-src`` applies release 1.1's patches and then these to a copy in ``build/eco2/src``, and ``make eco2-synth`` synthesizes the copy with the derivative's settings into ``build/flow_compact_eco2/results/1_2_yosys.v``, the reference for the sign-off's equivalence check. The bench side is in doc/verification.rst (Release 2.1).

Netlist change on the spares
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

We mapped the change by hand onto the spare groups, reading the netlist of release 2.0 for the nets that carry each term. The table is ``eco/eco2/spares.txt``, which the ECO script reads. Synthesis left no 4-bit ID compare as a net in either checker, so each checker takes one XOR2 from each of four groups. Each XOR2 compares the registered ID's D net (the port ID after its input and hold buffers) with the held ID's QN, so its output is 1 where the bits agree. Two NAND2s and an OR2 give ``id_changed``, and a second OR2 puts it on the ``!stalled`` input of the gate that forms ``in_first_q``'s D, which is exactly the RTL's ``(!stalled || id_changed)``.

F2 ANDs ``busy`` into the throttle comparator's term of each ready, just ahead of the AND2 that drives the ready register. That input is not on the ready's critical path, which comes from ``m_axi_rvalid`` through the shared AND4 (+29.3 ps in our own reading at SS). ``busy`` is the inverted idle decode, taken from the idle buffer's net (``net9058``, +123.7 ps), so no load goes on ``start`` or ``state_q``. One INV makes ``busy`` near the ready registers, an AND2 gates ``m_axi_rready``'s term and an AO22 with its B inputs left tied gates ``m_axi_bready``'s.

F3 forms ``preload_discarded`` from the three registers' QN outputs with a NAND2 and a NOR2. The run's end is an AO32 (pool empty, or RUNNING and both directions done), whose output net reaches M5, so we leave it and OR the new term into both inputs of its second product instead: ``(B1 | d)(B2 | d) = B1 B2 | d``. One OR2 and one AO22 with its inputs doubled serve as the two ORs.

The table below is written by ``eco/eco2/eco2_table.py`` from ``spares.txt``. Where a row names pins after "to", those pins of release 2.0 cells were cut from their nets and moved onto the spare's output.

===== ===== ============================================ ========================================
group cell  inputs                                       output net (pins cut and moved onto it)
===== ===== ============================================ ========================================
g35   xor2  A=net665 B=_07692_                           eco2_r_same0
g36   xor2  A=net666 B=_07691_                           eco2_r_same1
g25   xor2  A=net667 B=_07690_                           eco2_r_same2
g26   xor2  A=net668 B=_07502_                           eco2_r_same3
g35   nand2 A=eco2_r_same0 B=eco2_r_same1                eco2_r_differ01
g25   nand2 A=eco2_r_same2 B=eco2_r_same3                eco2_r_differ23
g35   or2   A=eco2_r_differ01 B=eco2_r_differ23          eco2_r_id_changed
g25   or2   A=_33755_ B=eco2_r_id_changed                eco2_r_first to _69039_/A2
g33   xor2  A=net11236 B=_07688_                         eco2_b_same0
g32   xor2  A=net11252 B=_07687_                         eco2_b_same1
g34   xor2  A=net10840 B=_07686_                         eco2_b_same2
g23   xor2  A=net11014 B=_05678_                         eco2_b_same3
g33   nand2 A=eco2_b_same0 B=eco2_b_same1                eco2_b_differ01
g23   nand2 A=eco2_b_same2 B=eco2_b_same3                eco2_b_differ23
g33   or2   A=eco2_b_differ01 B=eco2_b_differ23          eco2_b_id_changed
g23   or2   A=_35748_ B=eco2_b_id_changed                eco2_b_first to _71112_/B
g17   inv   A=net9058                                    eco2_busy
g17   and2  A=_29370_ B=eco2_busy                        eco2_rready_term to _64186_/B
g17   ao22  A1=_29359_ A2=eco2_busy                      eco2_bready_term to _64174_/B
g14   nand2 A=_03231_ B=_07761_                          eco2_preload_pending
g14   nor2  A=_03263_ B=eco2_preload_pending             eco2_preload_discarded
g14   or2   A=_23939_ B=eco2_preload_discarded           eco2_end_counts to _57754_/B1
g14   ao22  A1=_23940_ A2=_23940_                        eco2_end_running to _57754_/B2
            B1=eco2_preload_discarded
            B2=eco2_preload_discarded
===== ===== ============================================ ========================================

Inputs that a used spare leaves free stay on the group's tie cell (the AO22 of group 17, B1 and B2). Unused spares keep every input tied and their outputs open, which the compact floorplan check confirms on the final layout (``make eco2-floorplan-check``, with the used spares exempt and checked as driven).

Slack of the tapped nets
~~~~~~~~~~~~~~~~~~~~~~~~

Before choosing a spare we read the worst SS setup slack through every net that the change taps, on release 2.0's database with the sign-off's SS parasitics (``eco/eco2/eco2_slack.tcl``, on the parasitics of a ``signoff run --only timing`` of release 2.0's layout). The lowest were the B checker's held-ID outputs (+41.7 and +48.9 ps), so their XOR2s sit in the groups nearest those registers. A net whose old wiring reached M5 could not be cut, since it would be routed again below M5. This ruled out the first choices for F2 (the seed-load QN into the shared AND4) and F3 (the AO32's output), both of which use M5.

Routing
~~~~~~~

The route must hold every wire that the ECO does not change (``eco/eco2/eco2_route.sh``). A scratch OpenROAD session reads the DEF, turns every other net into special wiring with its own shapes, routes the changed nets on M2 to M4 with ``global_route`` and ``detailed_route`` (four threads), and the wiring is spliced back into the DEF. DRT-1231 stops the route, since the flow's retry would remove wires of nets that the ECO did not touch. A net that only gains pins and whose wiring reaches M5 keeps its wiring and gains a branch (a tap). A net that loses a pin is routed again whole, and must not reach M5. ``eco/eco2/eco2_check.py`` then compares the final DEF with release 2.0's: every other net's text, every cell, and every shape on M5 to M7 and V4 to V6 must be equal, the new wiring must lie on M1 to M4, each changed net must connect all its pins, and the router's own check of the whole layout (``drt::check_drc``) may add no marker to the 375 that release 2.0's layout already has. The DEF is then read back into a database (``eco/eco2/eco2_import.tcl``) for the flow's final report and GDS steps in ``build/flow_compact_eco2``.

The route does not yet converge, so release 2.1 has no layout (run E1, runs/e1_eco2.rst). Routed in one pass, the changed nets came out with 0 router violations, but the whole-layout check found 39 new markers, 20 of them shorts, all against the old wiring of tapped nets: the router does not see the special wiring of a net that it routes, so other nets crossed it. Routing the taps in passes of their own, with everything routed before held, removed those shorts but moved the trouble into the spare groups. A spare's pins sit side by side, and wiring held from an earlier pass closed off the access to the pin of a later one (a tap onto ``spare_g14_nand2``), and in every order that we tried, the last pass stopped at 4 to 11 violations in the groups. A last try routed every changed net in one pass with each tapped net's old wiring visible, held as a special net of its own, and the branch ending on a block pin drawn over the old M2 to M4 segment nearest to the new pins. It ran all 64 iterations and ended at 6 violations, and every one of them lay between a branch and its own net's held copy (``net9058`` and ``_07686_``), which are one net in the final layout. ``eco/eco2/eco2_route_onepass.tcl`` is that route with those markers left to the whole-layout check after the splice. It has not yet run to the end, so the pass-based ``eco2_route.sh`` is still what ``make eco2-layout`` calls, and the next step is to run the one-pass route through the splice and the whole-layout check and, if that passes, to make it the ECO's route.

Protocol models
---------------

The ordering rules of the port and the gate's bookkeeping are checked with two Murphi models before their RTL is written. ``make model`` generates each verifier with rumur on four threads, compiles it with ``cc -O2 -mcx16``, runs it with a five-minute limit and fails on any error, deadlock or time-out. It then runs six mutants, each of which puts back one known fault and must be caught with the expected message. The models run outside CI. Fields that carry no information (free queue slots, an idle channel's payload, the lengths of free rows) are undefined so that they do not multiply states.

============================ ======================= =========== ========
model                        size                    states      time
============================ ======================= =========== ========
``model/axi_messages.m``     2 IDs, 2 lines, 1 or    530,402     10 s
                             2 beats, 2 reads and
                             2 writes, 3 in flight
``model/gate_pipeline.m``    2 IDs, 2 lines, 2       9,332,352   166 s
                             entries per direction,
                             2 rows per ID
============================ ======================= =========== ========

The times are from one ``make model`` run on four threads on a shared machine. The whole target, mutants included, takes about four and a half minutes.

AXI messages
~~~~~~~~~~~~

The first model holds the manager (its request queues, W queue, golden memory and response checker) and one subordinate, and steps them one clock edge at a time. At each edge every handshake is taken from the signals of the cycle that ends there, the checker classifies a response from the state before that edge's updates, and only then are the edge's updates applied. After the edge the manager may allocate one request, and the subordinate then chooses its R and B outputs for the next cycle. The ready signals of both sides are chosen at the edge itself, so a subordinate can make AWREADY depend on WVALID in the same cycle. Each line holds one data bit, and every beat of a write carries the new value of its line.

Three subordinates are explored, chosen at reset:

* a legal subordinate with free ready signals,
* a legal subordinate that holds AWREADY low until it sees WVALID or holds W data without an address,
* a misbehaving subordinate that, once per run, raises an R or B without a matching accepted request (including in the cycle of the AR, AW or last W handshake, and while ready is low before it), sends a wrong RLAST or wrong data, drops a valid before its handshake, or changes a stalled payload.

Each response carries ghost bits that record what the subordinate knew when it raised it. At the handshake the checker's flags are compared with these bits.

================================= ==============================================================
check                             rule
================================= ==============================================================
no false errors                   a legal subordinate never causes a flag
every error found                 the injected response raises its class (``R_EARLY`` or
                                  ``R_UNEXPECTED``, ``R_LAST``, ``R_DATA``, ``B_EARLY`` or
                                  ``B_UNEXPECTED``, ``R_STABLE``, ``B_STABLE``), and a legal
                                  response raises none
ownership                         no two in-flight requests conflict on a line, counting both
                                  the manager's queues and the subordinate's accepted requests
data                              the golden memory equals the subordinate's memory on every
                                  line with no write in flight
order                             same-ID R beats and B responses are matched in issue order,
                                  and R bursts of different IDs interleave freely
deadlock                          with a legal subordinate, an idle state can be reached from
                                  every state (rumur liveness)
================================= ==============================================================

The model leaves out RRESP and BRESP, unknown lines, time-outs, resets, narrow and WRAP bursts, bursts that span two lines, and the read check pipeline (a read retires at its last R handshake here, earlier than in the block, which only makes the ownership check harder). The misbehaving subordinate injects one fault and the run stops when that fault has been judged, so the model says nothing about the checker after its first error. Up to three requests are in flight at a time.

Gate pipeline
~~~~~~~~~~~~~

The second model is the gate and everything behind it, cycle by cycle: both candidate heads, the read and write hazard entries, the per-ID in-flight counts, the per-ID tail with the slot reserved at allocation, the table rows and length flops written at allocation, the AR and AW skid buffers and port registers, the W queue, and the read checker's per-ID head and beat count. The read check runs as the plan's edges 0 to 3: capture, last-beat decision from the length flops, row out, and release of the read entry on the last beat. A write retires at the last of its AW handshake, its last W handshake and its B handshake. The subordinate holds each ready low for any number of cycles, accepts W ahead of AW, returns R beats of different IDs in any interleaving and same-ID bursts of one and two beats back to back, and returns each B after its AW and last W.

======================================= =========================================================
check                                   rule
======================================= =========================================================
no live row overwritten (R1)            a slot is never reserved while its row holds a live
                                        request
own row (R2)                            each R beat's edge-1 head slot is the slot of its own
                                        burst, the last-beat decision matches the burst, and the
                                        row read at edge 2 is live
B row                                   each B is matched to its own write's row
entries                                 an entry is released only once and only if it was
                                        allocated, and the number of valid entries equals the sum
                                        of the per-ID counts
row limit                               no per-ID count exceeds the row limit
deadlock                                from any state, with no new candidates and a cooperative
                                        subordinate, the block drains to idle
======================================= =========================================================

Deadlock is checked by a drain mode that any state may enter. In it the streams stop and the subordinate takes and returns everything it can. The verifier reports a deadlock if a drain reaches a state that is not idle and whose only successor is itself. A drain that cycles through several states without reaching idle would not be reported, but every drain step either moves a request forward or leaves the state unchanged.

Writes are single beats, because with a legal subordinate the B always follows the last W and longer writes only add states. The ready throttle and the order verdicts are left to the first model. Rows of an ID with nothing in flight have their head and tail set back to slot 0 after each edge, which removes rotated copies of one state and loses no behaviour.

The model shows one candidate per stream. The plan lets a second candidate pass a held head. A version with two visible candidates per stream did not finish within five minutes (more than 23 million states), so it was cut. Passing only adds stalls on top of the one-candidate gate (the held head still blocks reads of its lines, and a second write must also clear the held write head), and the one-candidate model already lets any candidate arrive at any cycle. The allocation sequences seen behind the gate with passing are therefore a subset of those explored here, so the checks on rows, entries and counts carry over. Freedom from deadlock with passing rests on a short argument instead of the model. Write candidates wait only for requests in flight, and read candidates wait for requests in flight and for write candidates, so no cycle of waits can form.

At this size the row limit never holds a candidate, because two entries per direction can never exceed two rows of one ID. The R1 check therefore covers the slot reservation and the row writes but not the count limit itself. A run with three read entries did not finish within five minutes. The count limit is left to the bench run with one ID and a stalled AR and AW ready.

Decisions
~~~~~~~~~

The models needed these rules, which the plan left open. The RTL follows them as written here, and the interface document states those visible at the ports. Where the AXI messages model takes another rule, the bullet says so.

* A B answers the ID's oldest write that has not yet had a B. An early B is taken as that write's response, and the next B of the ID goes to the next write.
* An R beat belongs to the ID's oldest read whose beats are not all received. A read whose beats all arrive before its AR handshake (all early) retires like any other read, once the golden memory has been read for its last beat, while its AR still waits to be issued. A write that overlaps it can be allocated from then on. Only a subordinate that answers before the AR handshake, which raises ``R_EARLY``, can bring this about. The AXI messages model keeps such a read and its line until the AR handshake.
* A stalled R or B whose payload changes raises ``R_STABLE`` or ``B_STABLE``. In release 2.1 it is judged again only when its ID changes, at the first edge that samples the new ID. Any other change keeps the first verdict, so an early response stays early when its data or response code changes. Releases 1.0 to 2.0 keep the first verdict on an ID change too (erratum F1 in the README). The AXI messages model judges a response again at every change of its payload.
* A response that is dropped before its handshake raises only the stability class, and its held verdict is discarded.
* An entry, count or row freed at an edge can be used by the gate from the next edge on. (The model also lets the gate allocate only into an empty skid buffer, which is a simplification of the model, not a rule of the block.)
* The read length flops are written at allocation, together with the row. An early R beat (``R_EARLY``) is then still checked against its own burst's length and row.

Mutants
~~~~~~~

============================= =================================================================== ========================================
mutant                        fault                                                               caught by
============================= =================================================================== ========================================
``same_cycle_ar``             an AR handshake at the same edge counts as earlier (the R3 failure) R without an accepted AR not flagged
``same_cycle_last_w``         a last W handshake at the same edge counts as earlier               early B not flagged
``w_waits_for_aw``            W data waits for the AW handshake                                   liveness violated
``slot_not_reserved``         the read tail does not advance at allocation                        live read row overwritten
``head_not_advanced``         the read head does not advance at a burst's last beat               beat checked against another burst's row
``write_waits_for_read_head`` the write head is also compared with the read head                  deadlock
============================= =================================================================== ========================================

No run on the models as written has found a counterexample to a rule of the plan.
