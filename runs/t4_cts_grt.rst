Clock tree and global route, run T4
===================================

T4 continued from T3's placement (RTL at a3ff192, flow hooks at f31e574) through the clock tree, post-tree repair at SS and FF together, and global route, on four threads. It was started to learn what the next stage costs, not as a sign-off candidate. Detailed routing was not run.

The tree builder saw 4,202 register sinks on the main aclk net and one tree for each of the 67 gated nets. The 37 macro clock pins were taken off before the tree and hung on the nearest register leaf net after it. The post-tree repair then found 7,052 endpoints with hold violations and inserted 7,146 hold buffers, and the global-route repair 338 more::

    [INFO RSZ-0046] Found 7052 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 7146 hold buffers.
    ...
    [WARNING RSZ-0062] Unable to repair all setup violations.
    [INFO RSZ-0032] Inserted 338 hold buffers.

The cause is the clock skew, 209 ps on aclk after global route (report_clock_skew), together with the flow's 20 ps hold margin on top of the 8 ps hold uncertainty. The chains' SI pins and the macros' 50 ps hold requirement take most of the buffers. The hold buffers in turn slowed the setup paths they sit on, and the worst setup endpoints are now the scan-enable fanout into the ring's configuration registers and the gate's entry registers, which start behind 290 ps of clock latency.

=============================== ============ ============
figure                          T3 (place)   T4 (GRT)
=============================== ============ ============
instances                       47,376       57,221
hold buffers                    0            8,162
clock buffers                   0            818
utilization                     48.45%       52%
SS setup WNS                    -5.7 ps      -46.3 ps
SS setup TNS                    -42.8 ps     -14,927 ps
hold violations (flow's count)  not repaired 0
aclk skew                       ideal        209 ps
global route overflow           not run      0
wire length                     not run      582,860 um
=============================== ============ ============

Global route had no overflow on any layer. M2 carries 40% of its resource, M3 33%, M4 34%, M5 11%, M6 28% and M7 0.7%.

What follows from it for the next run: the tree must balance the gated branches against the free one and bring the skew down to a few tens of picoseconds, the hold margin must come down, and the scan order should follow the tree's leaves so that chain neighbours share a leaf. Timing here uses global-route parasitics, and none of these figures comes from the sign-off command.
