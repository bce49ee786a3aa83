Run T8: first GDS and first full sign-off
=========================================

T8 is the frozen RTL (commit ``1326318``) through the flow of commit ``19540fc`` on twelve threads, from synthesis to GDS, followed by ``make signoff``. Detailed routing finished with no violations in 15 minutes. The timing ECO on extracted parasitics found SS setup at +1.7 ps and FF hold at +3.4 ps, added five hold buffers, and routed them clean.

The project's layout checks all passed. The sign-off passed 25 checks and failed four: ``drc``, ``slack``, ``electrical`` and ``record``.

Misses
------

Every setup miss is on ``scan_en``. The flow had dropped setup checks from ``scan_en`` after the clock tree, on the belief that sign-off holds it at 0 in func mode, but the func mode times it with half the ``aclk`` period as its budget, as the specification's port table asks. Of the 613 failing endpoints 495 are SE pins of ``rclk`` registers. Their paths are a crossing bounded to one ``aclk`` period without clock latency, and the port's input delay already holds 555.5 ps plus the mean clock arrival (291 ps), so about 200 ps are left for the fan-out. The placer's buffering took 380 ps over six buffers::

    slack max setup -0.178495 u_ring.config_q[97]$_SDFFE_PN0P_/SE scan_en

The other 118 are ``aclk`` SE pins, most of them on clock gates, whose early clock leaves less time. Without ``scan_en``, the worst SS setup slack is +16.1 ps.

The drc check found nine V6.M6.EN.1 markers in the 58 windows it ran, all where an M6 strap ends on the V6 cut of its last M7 strap. A one-track M6 strap (32 nm) leaves the 32 nm cut no enclosure above and below, and at a strap's end none at the side either. The same holds at every strap end, so there are many more in the windows not run.

The electrical check found 47 to 50 pins over the 320 ps slew limit at the three corners (worst 356 ps at FF) and six scan ports that meet a flop with no buffer. The chains are stitched after the flow buffers the ports.

Fixes for the next run
----------------------

* ``scan_en`` is timed throughout the flow again, and after the clock tree its fan-out is rebuilt as a tree of at most 24 pins a leaf and 8 a branch, with repeaters every 40 um and separate roots for the ``rclk`` registers, the clock gates and the ``aclk`` registers (``flow/scripts/scan_enable_tree.tcl``). On the T8 tree database this took the worst ``rclk`` SE slack from -185.9 to -15.0 ps and the worst ``aclk`` one from -54.2 to +12.6 ps before any repair.
* The M6 straps are 54 nm wide, so each V6 cut has 11 nm of M6 above and below it.
* ``repair_design`` runs after the tree and in the ECO with 20% slew and capacitance margins.
* Each scan port that meets a flop directly gets a BUFx4 after the tree.

Figures
-------

====================================== ==============================
figure (sign-off, T8)                  value
====================================== ==============================
placed cells                           49,881
standard cell area                     7,030.7 um2 (50.5% with macros)
SS setup, func                         -178.5 ps (scan_en), +16.1 ps without
TT / FF setup, func                    +4.0 / +95.5 ps
hold, func and shift, worst (FF)       +3.7 ps
shift setup, SS                        +911.8 ps
clock skew / port skew                 81.6 / 47.6 ps
power (workload, TT)                   148.7 mW
static IR drop                         1.07% (7.5 mV)
router violations / DRC markers        0 / 9 (V6.M6.EN.1, 58 of 288 windows)
LVS (metal traced to cell pins)        pass
equivalence, RTL match, gate sims      pass
SLVT share / M6, M7 strap share        9.44% / 3.88%, 9.32%
====================================== ==============================

The project's clock report on the final database with its SPEF gave an ``aclk`` spread of 89.0 ps over all register and macro clock pins (free registers 281 to 332 ps, gated 243 to 303 ps, macros 257 to 307 ps) and 9.7 ps on ``rclk``. The layout picture is ``t8_final.png``.

The ``record`` check failed because ``runs/signoff.csv`` did not exist yet.
