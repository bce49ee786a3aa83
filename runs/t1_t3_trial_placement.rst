Trial placement, runs T1 to T3
==============================

These three runs took the full-size RTL through synthesis, floorplan, scan swap, global placement, chain stitching and detailed placement on eight (T1) or six to seven threads (T2, T3). Timing is at SS with estimated placement parasitics and ideal clocks, before any timing repair, with the specification's 3% setup uncertainty and 5% derates (10% on the macros).

T1 (HAZARD_ENTRIES 16, RTL at d3bc894, flow scripts as they stood before their first commit) placed 49,821 instances, 2,522 of them taps, at 48.50% utilization. The worst path went from the read-table macro through the beat-offset adder into read-check stage 2::

    u_otable.u_read_table.u_macro/rdata_out[15]   239.80 (macro, typical view)
    ... 8 x MAJx2 carry chain ...
    u_rcheck.s2_offset_q[11]/D                    1075.33   slack -34.61

T2 (HAZARD_ENTRIES 12, 67f57ba) moved that add to stage 2 and came to 47,601 instances, but the gate's decision then failed by 72.4 ps with a TNS of -3,787 ps. The path started at the registered allocation, went through the skid buffers' room check (count plus this edge's push) into the decision, and fanned out to the 64-bit stream slots::

    u_hazard.alloc_valid_q/QN              89.2
    _42574_ OR2x2 (fanout 14)             220.2
    ... room check, eligibility, alternation ...
    _45462_ AOI211x1 (fanout 11)          880.3
    place6558 BUFx5 (fanout 32)          1053.7
    u_stim.read_request[44]/D            1119.6   slack -70.6

Read-check stage 2 also failed by up to 57 ps (s3_compare_q and the s3 clock-gate enable through the unknown-line lookup, and golden bank 7's read address at -43.7 ps).

T3 (a3ff192) registers the room flags of the AR, AW and W queues (one entry of each four stays unused), forms the beat's base, step and wrap mask in stage 1 so that stage 2 only adds, and moves the unknown-line lookup to stage 3. The worst paths are now spread over the per-ID beat counters of the read check, a few picoseconds each::

    _79851_/D                         1053.47  1059.17   -5.70
    u_rcheck.beat_count_q[60]/D       1053.54  1058.96   -5.43

=========================== ========== ========== ==========
figure                      T1         T2         T3
=========================== ========== ========== ==========
HAZARD_ENTRIES              16         12         12
synthesized cells           46,714     44,912     45,046
placed instances            49,821     47,601     47,376
utilization                 48.50%     48.40%     48.45%
SS setup WNS                -34.6 ps   -72.4 ps   -5.7 ps
SS setup TNS                -57.1 ps   -3,787 ps  -42.8 ps
FF hold WNS (unrepaired)    -7.4 ps    -8.4 ps    -8.6 ps
GPL overflowed tiles        1.41%      not kept   2.19%
=========================== ========== ========== ==========

Global placement did not reach its routability target in T1 (best weighted congestion 1.064); routing has not been run, so that figure is unchecked. The clock tree, timing repair and the fast corner's hold repair come in the next stage. The layout picture is ``t3_place.png`` (golden band along the south edge, log macro at the east end, tables in the north-west and north-east).
