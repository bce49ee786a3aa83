First detailed route attempt, run T6
====================================

T6 took the T5 placement (RTL of 34cd5c3, flow of f9a0d3c) through the clock tree, global route and detailed route on eight threads, with ``HOLD_SLACK_MARGIN`` lowered to 5 ps on the command line after T4. Detailed routing stopped after 4.5 minutes::

    [ERROR DRT-0255] Maze Route cannot find path of net read_table_data\[0\] in worker of routeBox ( 199500 79800 ) ( 203490 83790 ).
    [ERROR DRT-0255] Maze Route cannot find path of net clknet_leaf_151_aclk_regs in worker of routeBox ( 199500 111720 ) ( 203490 116100 ).
    Error: detail_route.tcl, 54 DRT-0255

All six failing route boxes lie in one column from y = 79.8 to 116.1 um, x = 199.5 to 203.5 um, which is the pin edge of the read table macro (placed R0 at x = 201.636 to 209.996, y = 80.19 to 113.79, pins on M4 at its west edge). The picture ``t6_read_table_pins.png`` shows that column. A VDD strap on M7 runs at x = 199.776 to 200.064, inside the macro's 2 um halo and 1.6 um from its pins, and the grid joins every M2 rail to it by a via stack (``add_pdn_connect -layers {M2 M7}``), so the halo holds a fence of stacks through M3 to M6 every 0.54 um. About 210 macro pins at a 0.144 um pitch have to leave through what is left of the halo into a fully packed row area. Global route saw no overflow, because it does not model the stacks and pin access at this scale.

The write table is the mirror image (pins on its east edge at x = 30.5, an M7 strap at 30.816), and routing stopped before it was reached, so whether it routes is not known.

A trial with a 4 um halo on the tables' own macro grids left the strap and its stacks in place, so the fix must keep the core grid's M2-to-M7 stacks, or the strap itself, out of a channel in front of each macro's pin edge, and hold cells back from that channel with a placement blockage, as the plan asks for the channels the placer would crowd. The same holds for the golden band's 6 um channels, which each contain at most one M7 strap.

=============================== ========== ===========
figure                          T4         T6
=============================== ========== ===========
hold margin                     20 ps      5 ps
hold buffers after the tree     7,146      2,351
hold buffers at global route    338        236
SS setup WNS at global route    -46.3 ps   -33.1 ps
SS setup TNS at global route    -14,927 ps -7,557 ps
aclk skew at global route       209 ps     213 ps
global route overflow           0          0
detailed route                  not run    stopped, DRT-0255
=============================== ========== ===========

Clock arrivals after the tree
-----------------------------

The skew was read apart on T6's global-route database at SS with placement-estimated wires (a private script, not kept). The 4,204 registers on the ungated tree see the clock between 277 and 351 ps (median 302), the 3,402 registers behind the 67 clock gates between 218 and 329 ps (median 298), and the SRAM clock pins, which were hung on the nearest register leaf net after the tree, between 324 and 406 ps. So the gated branches start up to 60 ps early, and the macros are clocked 25 to 105 ps after the median register, which the macros' 50 ps hold requirement turns into hold buffers on their inputs. The next tree needs the gates' branches balanced against the free one and the macro clock pins on leaves of their own, built to the registers' insertion delay.

No GDS, DRC, LVS or sign-off run followed.
