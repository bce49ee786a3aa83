Run T7: pin channels, and the read table off the M4 tracks
==========================================================

T7 took the RTL of T5 through the flow of commit 2f46b4f, without that commit's table placement, macro clock buffers and scan_en setup exception, and with rows removed in a 6 um channel in front of the pin edge of each table and of the error log, so that no cell, rail or M2-to-M7 stack stands in front of their pins. The hold margin was 10 ps, and the clock tree was built with ``-balance_levels``, which this OpenROAD reports as obsolete and ignores (CTS-0132). Eight threads.

Detailed routing stopped again after 4.5 minutes, in the same column as in T6::

    Failed to find a path between pin u_otable.u_read_table.u_macro/rdata_out[0] and source aps:
    ( 129 194 3 ) (Idx) / ( 199500 80268 ) (coords)
    [ERROR DRT-0255] Maze Route cannot find path of net read_table_data\[0\] in worker of routeBox ( 199500 79800 ) ( 203490 83790 ).

The channel was empty this time, with only the M7 strap and the M6 straps above it, so the cause lay in the pins. The macro's M4 pins are 0.144 um apart, three M4 pitches, and the M4 tracks lie at 0.012 + n x 0.048 um. The golden banks sit at y = 2.16 um, where every pin centre falls on a track. The tables were placed on the row grid alone, at y = 80.19 um, which puts every pin centre 0.030 um off its track. The band's pins, all on tracks, were routed without a complaint in both runs.

The tables now step down from the core's top edge by 2.16 um, the smallest height that is both a whole number of rows and of M4 pitches, which puts them at y = 79.92 um with every pin on a track.

Clock tree
----------

The clock report (``make flow-clocks``) on the tree database, at SS with clock wires estimated on M5, gave the figures below. The macro clock pins, which were hung on the nearest register leaf net, see the clock about 47 ps after the median register. One regfile's two clock pins add 50 fF to a leaf net, and the worst macro pin had a slew of 124 ps and 54 ps of wire delay. Each macro now gets a BUFx12 of its own beside its clock pins, fed from the net two levels above the nearest leaf buffer. A trial of that hook-up on the T7 placement gave macro arrivals of 248 to 298 ps against a register median of 290 ps.

================ ====== ========= ========= =========
aclk sinks       pins   min (ps)  median    max
================ ====== ========= ========= =========
free registers   4,204  265.5     286.6     324.7
gated registers  2,895  260.8     286.2     315.0
port registers   619    260.8     286.4     308.8
macro clock pins 19     307.0     333.3     376.6
================ ====== ========= ========= =========

The setup repair after the tree ended at -47.0 ps, and after global route at -56.0 ps, on the SE pins of scan flops. The flow times ``scan_en`` against ``aclk`` with half the period as input delay, but sign-off's func mode holds ``scan_en`` at 0 and its shift mode times it at 10 ns. The flow now removes setup checks from ``scan_en`` after the tree (hold stays, for the shift paths), so that repair works on functional paths.

=============================== =========== ===========
figure                          T6          T7
=============================== =========== ===========
placed instances (taps)         47,210      47,179 (2,430)
SS setup WNS after placement    -50.4 ps    -18.7 ps
hold margin                     5 ps        10 ps
hold buffers after the tree     2,351       3,182
hold buffers at global route    236         297
SS setup WNS at global route    -33.1 ps    -56.0 ps (SE pins)
global route overflow           0           0
detailed route                  DRT-0255    DRT-0255
=============================== =========== ===========

No GDS, DRC, LVS or sign-off run followed. The layout picture ``t7_grt.png`` shows the global-route database.
