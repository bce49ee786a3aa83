Placement after the testbench fixes, run T5
===========================================

T5 is the CI flow (``.ci/run`` in a fresh clone of f9a0d3c, eight threads) on the RTL with the three faults fixed that the testbench found (34cd5c3). Synthesis, floorplan, scan swap, placement and stitching ran from an empty build folder in about 23 minutes, and ``signoff --early`` and ``scripts/check_floorplan.py`` passed on the result.

The worst paths are in read-check stage 0, the edge-1 step that gives a beat to its read, where T3 already had its worst endpoints (the per-ID beat counters at -5.4 ps). The fixes added a term to the same per-ID head update, and this placement came out 45 ps worse there. The paths start at the R port's registered handshake, select the beat's ID (fanout 62 and 44 after buffering), pick the ID's head, tail, beat count and length through 16:1 and 128:1 multiplexers, and end at the per-ID beat counters (registers left unnamed by synthesis, from ``atg_rcheck.sv`` line 184)::

    u_rcheck.in_handshake_q/QN              105.1
    _47149_ AO21x2 (fanout 7)               315.3
    place6259 BUFx5 (fanout 62)             405.1
    place6258 BUFx5 (fanout 44)             509.3
    ... head and length multiplexers, compare ...
    _67502_ NAND2x2 (fanout 10)            1041.8
    _79955_/D                              1104.0   slack -50.43

=========================== ============ ============
figure                      T3           T5
=========================== ============ ============
RTL                         a3ff192      34cd5c3
synthesized cells           45,046       45,066
registers                   7,604        7,606
placed instances            47,376       47,210
starting utilization        48.07%       48.07%
SS setup WNS                -5.7 ps      -50.4 ps
SS setup TNS                -42.8 ps     -2,874 ps
FF hold WNS (unrepaired)    -8.6 ps      -9.6 ps
GPL overflowed tiles        2.19%        1.90%
SLVT share (synthesis)      16.01%       17.41%
=========================== ============ ============

T5 is within the trial's aim of about -55 ps at placement, but the margin is small. The next change registers a one-hot copy of RID at the R port, so that stage 0 selects by AND-OR terms without the buffered binary select, and keeps the ID's current burst length in a per-ID register beside the head. The placement picture is ``t5_place.png``.
