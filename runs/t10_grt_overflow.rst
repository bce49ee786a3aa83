Run T10: global-route overflow and a stripped scan_en trunk
===========================================================

T10 is the first run of the RTL after the freeze fixes (four-state reset, the new write-data derivation) and of the frozen outline, commit ``b3bbab0``, on twelve threads from a clean checkout. It did not reach sign-off. It stopped twice, and each stop led to flow changes, so the release run starts from the commit that holds all of them (``3a5f5cf``).

Synthesis gave 46,404 cells and 7,782 registers (T9: 44,892 and 7,606). The 176 extra registers are the write data words that synthesis used to merge, because 80 of the 96 bits of words 1 to 3 were copies of word 0. In the frozen outline, starting utilization is 48.86% on the floorplan database (T9: 48.02%).

First stop: overflow after the hold buffers
-------------------------------------------

The stock grt step routed with no overflow (usage M2 40.5%, M4 36.5%, M6 31.7%, M7 2.3%), repaired setup from -46.3 to +0.1 ps on the global-route estimates, added 292 hold buffers, and then rerouted only the touched nets::

    global_route -end_incremental -congestion_report_file .../congestion_post_repair_timing.rpt
    [ERROR GRT-0116] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.

In a separate session we repeated the same steps on ``4_cts.odb`` and let the incremental route end congested (GRT-0115). A full global route of that database, with 30 congestion iterations, then had no overflow on any layer (M2 40.5%, M3 35.1%, M4 36.6%, M5 13.5%, M6 31.5%, M7 2.0%). The incremental route had too few iterations for the new nets, and the capacity was there. The fix (commit ``7dd4731``) moves the repair into ``flow/scripts/grt_repair.tcl``, which routes the whole design again after each repair.

Second stop: setup after the ECO
--------------------------------

With the hook, the grt step finished, but the full route after the hold buffers had moved long nets and no repair followed it. The estimates read -49.6 ps on SE pins of the rclk registers and -21.8 ps on ``aclk``. Detailed routing had 0 violations. The ECO on extracted parasitics then read::

    eco before slow: setup WNS -58.4 ps TNS -7479.9 ps, hold WNS 20.1 ps TNS 0.0 ps
    eco after slow: setup WNS -20.1 ps TNS -1123.3 ps, hold WNS 26.4 ps TNS 0.0 ps
    eco after fast: setup WNS 171.7 ps TNS 0.0 ps, hold WNS 5.1 ps TNS 0.0 ps
    [WARNING RSZ-0062] Unable to repair all setup violations.

All 71 failing endpoints were SE pins of ``u_ring.config_q`` and ``u_ring.u_cdc.run_config``, the rclk registers, which the placer puts in the middle of the die (x = 73 to 147 um, y = 40 to 66 um). Their ``scan_en`` paths have one ``aclk`` period less the half-period port budget, so about 200 ps for the tree. On ``4_cts.odb`` the rclk branch was already broken: the first trunk repeater beside the port (186.1, 12.2 um) drove a buffer at (92.6, 50.0 um) directly. The repair after the tree had removed the three repeaters and the branch driver between them as needless buffers (UnbufferMove), and had then added ``clone8938``, a BUFx4 at the far end of the 130 um wire, with 168.5 ps of delay. Commit ``4f5ecb8`` marked the tree above the leaves and its nets dont_touch. A rerun of the clock-tree stage on T10's placement then stopped in repair (``[ERROR ODB-0373] Attempt to connect iterm to dont_touch net scan_en_rclk_1_32_net``), and before that point the intact tree was 34 to 41 ps short. The repeaters that the repair had removed were the price of a tree with too many stages. We rebuilt the tree on T10's clock-tree database with four settings and timed the worst SE path into the rclk registers before any repair, on placement parasitics:

=================================================== ================
tree                                                SE setup, SS
=================================================== ================
40 um repeaters, LVT, up to four trunks per branch  -77.6 ps
80 um repeaters                                     -58.2 ps
80 um repeaters, SLVT                               -30.1 ps
80 um, SLVT, one trunk to a single driver           -17.4 ps
=================================================== ================

In the last one the path is the root (25.1 ps), one repeater (46.9 ps), the branch driver (49.4 ps), a level driver (34.1 ps) and a leaf (29.3 ps), from a port arrival of 895.9 ps that holds 328.7 ps of mean ``aclk`` insertion. Commit ``3a5f5cf`` builds that tree, holds only its buffers above the leaves, and leaves the nets and the leaves to repair.

The worst ``aclk`` path on the final estimates was -9.4 ps, from ``u_control.state_q[0]`` through a BUFx10 with 63 loads (a 162 ps stage into the next gate) to a head register of the read checker (``atg_rcheck.sv`` line 184), launched at 303.3 ps and captured at 245.2 ps of clock insertion. That is the family of T9's worst path (+12.2 ps). Two changes (commit ``75c9a74``) aim at it: the grt hook ends with one more round of timing repair on an incremental route, so no full route follows the last repair, and the ECO repairs to +10 ps in place of 0, since sign-off read 8.7 ps more than the ECO's own figure in T9.

================================= ================ ==========================================
figure                            T9               T10
================================= ================ ==========================================
synthesized cells / registers     44,892 / 7,606   46,404 / 7,782
starting utilization              48.02%           48.86%
hold buffers after the tree       3,123            3,184
grt setup after repair (est.)     +0.4 ps          +0.1 ps, -49.6 ps after the full route
ECO before / after, SS setup      -2.9 / +3.5 ps   -58.4 / -20.1 ps
ECO after, FF hold                +5.1 ps          +5.1 ps
================================= ================ ==========================================

What was not run
----------------

T10 was stopped after the ECO. It has no GDS, no views and no sign-off figures, and the layout checks did not run on it.
