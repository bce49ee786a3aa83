Hummock-ATG verification
========================

The block is verified against its interface document (Hummock-ATG interface) by a self-checking top-level testbench, a transaction-level reference model that writes the testbench's expected streams and results, two Murphi models of the protocol and the gate, and a few small checks of the project's own. The sign-off command runs the testbench on the RTL and on the netlists, and measures coverage and mutants. This page says what each part checks and what it leaves out.

Reference model and case files
------------------------------

``model/atg_ref.py`` models the generator (the three xorshift streams, preload, field rules, legalisation, line ranges, write data and strobes) and the checker (log entries and counters for each injected fault). ``model/gen_cases.py`` writes one folder per case under ``tests/cases/`` in the formats that the document Case files gives. Where an outcome depends on timing that the model does not simulate, the model refuses to predict it rather than guess, so the cases avoid such faults. ``python3 -m pytest -q model`` runs 64 tests of the model against worked examples of the interface document. One of them takes 4,096 write beats of a run and requires every pair of the 128 bit lanes to differ in 40 to 60% of them, so that no lane of the write data is a fixed function of another. It was seen to fail on the earlier write data derivation, where bit 127 equalled bit 31 in every beat.

Testbench runs
--------------

Every run also checks the block's own AXI outputs (valid held and payload stable while stalled, P3, P4, P5 and P8 of the EXPECT paper's Table 2), WLAST, the AR, AW and W streams against the case files (each issued request must be one of the two oldest not yet issued of its direction, and a request or W burst past the end of the file fails at once), window and attributes, no handshake output high in reset or while idle, no write overlapping a request in flight as seen on the port, and the block's handshake counters against the port. On a copy of the RTL that issues one read past ``READ_COUNT``, the workload run now fails at that AR, where before only the counts at the end of the run caught it.

============= ===================================================================================
run           what it adds
============= ===================================================================================
workload      sustained workload at 32 cycles of latency, prints the read and write beats per cycle
random        narrow, unaligned, FIXED and WRAP bursts, strobe holes, throttles on both sides,
              AWREADY waiting for WVALID, configuration written while running
faults_r      every R error class with exact log entries and counters, R stamps exactly five
              cycles after the handshake, early R with RREADY high and low, RDATA bits 127
              and 31 swapped on one beat
faults_b      SLVERR write then reads of its lines, B_UNSTABLE, extra B responses for an ID with nothing outstanding (B_UNEXPECTED), B in the cycle of the last W and
              before its AW under a low BREADY, R and B errors at one edge (R logged first),
              B stamps exactly two cycles after the handshake
timeout       dropped R and B, time-out entries, IDs removed, LOCKED, start refused until
              ``aresetn``, then a clean run, a read and a write each allocated at the edge at
              which its ID times out
log_full      more than 256 errors and NOT_LOGGED, log readout while errors are logged, a log
              fetch across ``aresetn``
aresetn       ``aresetn`` alone in mid-traffic with a fetch under way, ring access during the
              reset, R and B offered right after release, a pulse shorter than an ``rclk`` period
              with RUN high
rresetn       ``rresetn`` alone in mid-traffic, registers back to reset values, engine drains,
              frames in the first and second cycles after release, ``aresetn`` released at eight
              points into ``rresetn``
directed      one-ID pool with long ARREADY and AWREADY stalls (R1), same-ID bursts of one and two
              beats back to back (R2), the WRAP container both ways (R7), configuration written while
              running (R8), ring hop addressing and refused addresses
latency       beats per cycle against subordinate latency from 40 to 128 cycles
============= ===================================================================================

Each check was seen to fail on a deliberately broken copy of the bench (27 variants, kept out of the repository).

Some runs take more than one case folder. The timeout run also plays ``timeout_held`` (the subordinate holds every later response of the dropped request's ID, so the timed-out ID fills several gate entries) and ``timeout_all_r`` and ``timeout_all_w`` (all 16 IDs held in one direction, so the run ends when the pool is empty, with 16 time-out entries), and checks that all 32 counters and the engine state read 0 right after ``aresetn``. The faults_b run also plays ``late_aw`` (every random write gets its B before its AW, whose handshake is then held 200 cycles, and an overlapping read must wait for it) and ``unknown_all`` (SLVERR on all 64 preload writes, then reads over all 256 lines, so ``R_CHECKED`` is 0 and ``R_UNCHECKED`` equals ``R_BEATS``). The directed run plays ``alternate`` (one-beat requests at four cycles of latency, where at least three address handshakes in four must change channel in mid-run), and the faults_r run plays ``last_beat``. The lane swap in faults_r stands for an interconnect that crosses two bit lanes of RDATA. It is placed on a beat whose line only the preload wrote and where the two bits differ, so the model knows the data, and the checker must log it as ``R_DATA`` at byte lane 3. With the swap taken out of a copy of the subordinate, the run fails on the missing entry and its counters. Every run checks that ``STATUS.ISSUING`` reads 1 after the start and 0 once ``BUSY`` has fallen.

The directed run also plays ``wrap_held_write`` for review finding R7. Its first read is the 16-beat WRAP read at 0x1F0, whose container covers lines 4 to 7, and its third random write is an INCR at 0x100 over lines 4 and 5, inside the container but short of line 7, where the read's beats start. The subordinate answers reads 400 cycles after the AR, so the write reaches the gate while the read is in flight. Neither its AW nor its W data may show on the port before the read's last beat, and later writes must pass it in the meantime. On the RTL the write showed 7 cycles after the read's last beat, behind five later writes. On a copy of the RTL that takes a WRAP burst's lines from its start address (7 to 11), the write showed 365 cycles before the read's last beat and the run failed.

The timeout run ends with ``timeout_edge``. The first read of one ID is dropped, and that ID's next read comes five reads later and waits behind a read cap of 2, since the dropped read keeps one place until it times out. Only ``TIMEOUT`` changes between plays, and nothing before the time-out depends on it. The run searches ``TIMEOUT`` from 245 to 309 for the shortest value at which the second read reaches the port under its own ID. One cycle less and it is discarded, so at that value it is allocated at the very edge at which its ID times out. The outcome is then the one that Hummock-ATG interface, Time-out gives: the read is issued and counted, the time-out retires it, and its beats come back as ``R_UNEXPECTED`` (counted each, logged once on line 0) and are not compared. Every play checks its own outcome, and that both reads issue at the same cycles in every play that issues them. On the RTL the edge is at ``TIMEOUT`` 277. With the read checker's count of a read granted at the time-out edge taken out of a copy of the RTL, the play at 277 failed, because the late beats were checked as the read's own and no ``R_UNEXPECTED`` was logged.

The run then plays ``timeout_edge_w``, the same search for writes. The first random write of one ID gets no B, and that ID's next write comes five writes later and waits behind a write cap of 2. The run has no reads. ``TIMEOUT`` is searched from 207 to 271, and the subordinate answers a write 48 cycles after its AW and last W, so the second write's B comes after the time-out in every play that issues the write. At the edge the write is issued and counted and its W data is sent, the time-out retires it along with the dropped write, and its B comes back as ``B_UNEXPECTED`` (counted, logged on line 0). On the RTL the edge is at ``TIMEOUT`` 236. On a copy of the RTL whose B checker leaves a write granted at the time-out edge out of the retired writes, only the play at 236 failed. The B checker took the late B as that write's response, so no ``B_UNEXPECTED`` was logged and ``ERRORS``, ``B_ERRORS`` and ``LOG_COUNT`` read 1 instead of 2.

Mutants
-------

``signoff run --only mutants`` catches 29 of 30 mutants drawn over all modules and all 20 in control logic (release run T11). Two tests answer the mutants that survived the earlier draw.

The faults_r run also plays ``last_unexpected``, in which the subordinate sends one extra beat after each of the four reads, with an ID outside the pool (8 to 11), after some idle R cycles. The last of these beats arrives once its read has left the gate, so only the read checker keeps ``BUSY`` up, and the beat's stamp is five cycles after its handshake only if ``BUSY`` lasts until the beat has been flagged. The case is played once for every gap from 2 to 8 idle cycles, which moves the last extra beat's handshake across the edge at which the drain would otherwise end. A beat offered after that edge meets a low ``RREADY`` and is never taken, as the interface allows, and its entry and counts then leave the case. On the RTL the last extra beat is taken after gaps of 2 to 7 cycles and not after 8. The run requires the shortest gap to be taken and the longest not, so a drain that ends elsewhere fails the run instead of leaving the edge untested. This catches mutant 91, a read checker that reports idle while beats are still in its first four stages. On a copy of the RTL whose read checker idle term keeps only stages 4 and 5, gaps 3 to 6 gave stamps four to one cycles after the handshake, and after gap 7 the port saw a beat that ``R_BEATS`` did not count. Before the fix of the read and B checkers' idle terms, the beat taken at the last drain edge was stamped one cycle after its handshake, because the idle term left out the port register and the handshake in progress.

The rresetn run holds ``aresetn`` low until the ring has acknowledged it, asserts ``rresetn`` and releases ``aresetn`` after the ring node's registers have taken the ring reset, at eight points a quarter ``rclk`` period apart, from 4 ns to 21.5 ns. At each point the first frame that the node takes after its release must find ``STATUS.IN_RESET`` set, and in a second pass a ``RUN`` written in that frame must not start a run. A fresh start of ``directed_wrap`` follows. The points start at 4 ns because the ``aclk`` side sees the ring's acknowledge fall only after two synchronizer stages. Released at the node's reset edge itself, ``aresetn`` lets the engine take the acknowledge that the ring gave before its reset, and the first frame then finds ``IN_RESET`` clear, which the interface does not forbid (seen on the RTL at 0 ns). This catches mutant 98, which keeps the ring's reset acknowledge for one ``rclk`` cycle into ``rresetn`` and so lets the engine leave its reset while the ring node is in reset. On a copy of the RTL without the ring reset of that acknowledge, the points at 4, 6.5 and 9 ns each failed alone (``STATUS`` answered with ``IN_RESET`` clear), and the five later points passed.

The survivor of that draw, mutant 9, reads the high half of golden bank 7 on every golden read, whatever bank is addressed. No port can tell. The golden read data is used only by the read checker's expected-data register, which is loaded only in the cycle after a real read, and the bank select is loaded by the same reads. When the real read is to bank 7, the extra read is that read at the same address, and otherwise bank 7 is masked by the bank select. A read leaves the macro's contents unchanged, so later reads are not affected either. Only the macros' read enables show it, and the bench may not reach inside the design (the sign-off's design check rejects a ``bind`` into the macro model), so ``tests/golden/run.sh`` checks them outside the sign-off (Own checks). On a copy of the RTL with mutant 9 (``make golden-check-bad`` makes one), both of its runs failed, the workload run at its first golden read outside bank 7 (``golden read enabled 3 macros: bank 0 low row 69 bank 0 high row 69 bank 7 high row 69``). The sign-off's mutants check runs only the bench, so it still counts mutant 9 as a survivor.

Mutant 109 leaves the stage 2 stability probe (``s2_probe_q``) out of the read checker's idle term. Release 1.0's sign-off (run T12) set it aside, and the eco1 sign-off (run T13) left it a survivor, because there the sign-off's analysis ended without a result. No output of the block can show it. A probe at stage 2 was at stage 1 one edge before and will be at stage 3 one edge later, and both keep idle low, so the mutant can raise ``drained`` for single cycles only. The run control ends the drain only when ``drained`` is high at two edges in a row, so ``drained_q`` differs for one cycle and nothing else does. We checked this by running the mutated RTL as a shadow beside the design, fed with the same inputs and compared at every cycle. In the ten bench runs no probe reached stage 2 at all, because the one R stability fault (faults_r) is taken at the edge that sees the change. A scratch testbench that changed every stalled R beat and raised the ``RREADY`` low weight brought 371 probes to stage 2 with the rest of the read pipeline empty (112 runs on release 1.0), 26 of them while the rest of the block was drained. In each, ``drained`` and then ``drained_q`` differed for one cycle, while ``BUSY``, the status, every port and the pins of the golden, log and table RAMs stayed the same. The eco1 RTL gave the same result (286 and 25 in 70 runs), and a copy with all four probe terms left out did change ports and status in that harness. So ``tests/rcheck_idle/run.sh`` drives the read checker alone (Own checks) and requires idle to be low from each handshake and each probe until its flag, and high otherwise. On a copy with mutant 109 (``make rcheck-idle-bad``) it failed the 11 of its 17 scenarios in which a probe reaches stage 2 alone, the first with ``idle is 1 after edge 62 with probe at stage 2 in flight``. Like mutant 9, the sign-off still counts mutant 109 as a survivor whenever its analysis does not finish.

Results of the commit that added the testbench (``signoff run --only design,bench``): every run passes, the workload gives 0.946 read and 0.885 write beats per cycle, and the latency run gives 0.893 and 0.807 at 48 cycles and 0.832 and 0.737 at 56, so 0.8 on writes holds up to about 48 cycles of subordinate latency. The cycle model put that limit at about 56 cycles.

Coverage
--------

``signoff run --only coverage`` on the commit that added the mutant tests gives 99.3% of the RTL's lines (1,064 of 1,071) and 97.2% of its branches (453 of 466). The misses were 13 unreached arms: a B for an ID with nothing outstanding (now exercised by the faults_b run) and the B stability probe in the B checker, error-queue overflow in the log, caps above HAZARD_ENTRIES, a longest length below the shortest, a fetch dropped by a ring reset in the crossings, and the ring's default register case. On the frozen RTL the sign-off run T8 measured 99.5% of lines and 97.6% of branches, and on the release RTL the release run T11 measured 99.5% of lines (1,065 of 1,070) and 97.6% of branches (453 of 464). CI runs the coverage check with the bench on every landing (``make bench``), against the specification's bar of 90%.

Own checks
----------

=================================== =====================================================================
check                               what it does
=================================== =====================================================================
``tests/ring/run.sh``               two ring nodes in series: hop addressing, registers, RUN and
                                    configuration capture, fetches, short engine resets, ring reset
``tests/golden/run.sh``             the workload and random runs of the testbench with a probe bound
                                    into every register file macro: each golden read enables exactly
                                    the two macros of one bank at one row (plan, Memories), and at
                                    least one golden read is checked
``tests/rcheck_idle/run.sh``        the read checker alone with beats taken at once and beats changed
                                    while stalled: idle is low from each handshake and each stability
                                    probe until its flag, and high otherwise
``make xprop``                      four-state Icarus run from unknown register states: no control
                                    output unknown after reset and during a short run
``make scan-shift``                 shifts random bits through all eight chains of a layout's netlist and
                                    checks length and inversion, and traces every register's clock pin
                                    back to ``aclk`` (chains 0 to 6) or ``rclk`` (chain 7)
``scripts/check_floorplan.py``      utilization, frozen die and core box, aspect, macros, keep-outs, pin
                                    sides and order, chains, routing layers of the placed database
``scripts/strap_share.py``          strap track share on M6 and M7
``scripts/slvt_share.py``           SLVT share of cells
``scripts/check_deleted_layers.py`` no shapes on M8, M9, V7 and V8 in the GDS
``make model``                      the Murphi models and their six mutants
=================================== =====================================================================

Each was seen to fail once on a bad input, kept under ``tests/cases/`` where it is a file. The golden check's bad input is a copy of the RTL with mutant 9, which ``make golden-check-bad`` makes and runs. That of the read checker idle check is a copy of ``atg_rcheck.sv`` with mutant 109, made and run by ``make rcheck-idle-bad``.

Known weaknesses
----------------

* The testbench's unknown-value check uses ``$isunknown``, which never fires in two-state Verilator. Unknown outputs are covered by ``make xprop`` instead.
* ``make xprop`` simulates the RTL as Yosys writes it after slang's elaboration, because Icarus cannot read some of the RTL's forms. Its multiplexers merge both inputs on an unknown select, so an unknown select shows as an unknown output. The macro and clock-gate models in ``models/`` are behavioural and were not checked for this.
* The testbench's hazard check sees only lifetimes visible on the port and is off in faults_r, timeout and log_full. Log stamps are matched to the nearest earlier handshake with the same ID, beat and line, and R_STABLE and time-out stamps are not checked.
* The timeout and log_full cases pass with seeds that the model accepted, and a change of the gate's timing can make a same-ID request pass another and move them.
* The golden read-enable check runs outside the sign-off (CI runs it as ``make golden-check``), so the sign-off's mutants check still counts mutant 9 as a survivor.
* The read checker idle check (``make rcheck-idle``) also runs outside the sign-off, so mutant 109 stays a survivor there whenever the sign-off's analysis of it does not finish. The same check does not cover ``violation_q``, which the idle term leaves out. A watcher over 52 stress runs of a scratch testbench saw no beat or probe in the read pipeline while the engine was not busy, but this was not proved.
* ``timeout_edge_w`` runs no reads, so no run shows that the time-out marks the lines of a write allocated at its edge unknown.
* The alternation check is a ratio of channel changes, not a cycle-exact rule. In the held time-out cases the hazard check is off for the held direction, and handshake counters are held only to the port monitor.
* The bench swaps only RDATA bits 127 and 31, on one beat of a line that only the preload wrote. That other lane pairs would be caught rests on the model's test of the write data lanes, not on a bench run.
* The gate pipeline model shows one candidate per stream; passing a held head rests on an argument (plan, Protocol models).
* The scan shift simulation has no timing, and it drives ``aclk`` and ``rclk`` from one clock, so a mixed chain shifts in it. The clock of each chain is checked by tracing the netlist instead.
* The rresetn run releases ``aresetn`` from 4 ns to 21.5 ns after the ring node took its reset, and the points that catch mutant 98 lie from 4 ns to 9 ns. No check shows that this window is still inside the span, so crossings retimed by more than about one ``rclk`` period could move it out unseen.

Release 1.1
-----------

Release 1.1 clears the payload outputs of AR, AW and W while the channel's valid is low, and holds them while it is high (P15 and P16 of "EXPECT: On the Security Implications of Violations in AXI Implementations", Section 4.2, Table 2). It is built as patches on a copy of the release 1.0 sources. ``make eco1-src`` applies every patch in ``eco/eco1/`` to a copy in ``build/eco1/src``, and ``signoff/hummock_atg_eco1.toml`` reads that copy.

The testbench patch adds a check to the port monitor, so every run has it. At each ``aclk`` edge the AR and AW payloads (68 bits each, AxLEN[7:4] included) and the W payload (145 bits) must be 0 when the channel's valid is 0. Outputs launched before the first reset edge are not judged. We count the checked cycles by what ``aresetn`` was at the edge that launched the outputs: low (in reset), high for the first time after a low (first cycle after reset), and anything else. Every run starts with a reset and an idle spell, so a run fails if any of its nine counts is 0. No release 1.0 check expected payload values while valid was low, so none had to change.

These counts come from ``make eco1-bench`` (``signoff run signoff/hummock_atg_eco1.toml --only lock,design,bench``), in which all 10 runs passed. The first two columns are the same for all three channels.

========== ======== ============ =========== =========== ===========
run        in reset first cycle  AR          AW          W
                    after reset  otherwise   otherwise   otherwise
========== ======== ============ =========== =========== ===========
workload   50       1            11,990      11,926      8,000
random     50       1            11,135      8,293       8,281
faults_r   50       1            111,306     110,771     101,059
faults_b   50       1            90,650      88,805      87,090
timeout    130      21           228,103     226,664     205,698
log_full   54       2            62,518      62,470      61,457
aresetn    482      4            14,628      14,446      11,206
rresetn    2,246    17           25,211      25,099      23,365
directed   50       1            45,790      43,791      41,139
latency    50       1            61,958      61,640      47,794
========== ======== ============ =========== =========== ===========

``make eco1-bench-bad`` runs the patched testbench on the release 1.0 RTL, in a copy under ``build/eco1/bad``. All 10 runs fail on the new check, the workload run first at 1,168 ns with an AW payload (ID 3, address 0x300, 16 beats) left on the port while ``awvalid`` was low. The 1.0 payload registers start at 0 in Verilator, so this bad input fails only after the first handshake and not in reset.

The fault ``eco/eco1/faults/ungated_awaddr7.patch`` leaves ``m_axi_awaddr[7]`` alone ungated. With it applied to the copy, all 10 runs fail, the workload run first at 2,270 ns with only that bit set. ``signoff run signoff/hummock_atg_eco1.toml --only faults`` reports it caught by the bench. Note that the patch names files under ``build/eco1/src``, so that copy must exist first. GNU patch 2.8 will not follow the ``build`` link of the project root, so by hand it is applied with ``patch -p2 -d build``. The sign-off applies it with ``patch -p1`` in its own copy, where ``build`` is a folder.

The four-state reset check gets ``eco/eco1/xprop.patch``. The payloads must now be known at every sample and not only while valid is high, 0 whenever valid is low after reset and in the run and drain, and 0 in reset. ``make eco1-xprop`` gives 33 passed, 0 failed. ``make eco1-xprop-bad`` runs it on the release 1.0 RTL, whose port registers have no reset, and gives 20 passed, 13 failed. All 13 failures are payload items.

Weak points of these checks:

* The hold while valid is high is checked as in release 1.0, from a valid until its handshake. A payload change between two back-to-back handshakes is legal and is not flagged.
* The third count does not separate idle time before the first request from gaps between bursts. The bad RTL and the fault show that the gaps are judged, because both fail only after traffic has started.
* Coverage, mutants and gate-level simulation were not run on the release 1.1 copy for this section.

Release 2.1
-----------

Release 2.1 fixes three defects of the checkers and the run control as a metal-only ECO on the compact derivative. The interface document, the reference model, the case generator and the testbench change as patches in ``eco/eco2/``. ``make eco2-src`` applies them to a copy in ``build/eco2/src`` after release 1.1's patches, and the copy's generator writes every case again. ``make eco2-cases-check`` requires the 20 cases of releases 1.0 to 2.0 to come out byte for byte as they are locked. In the copy, ``python3 -m pytest -q model`` runs 79 tests. The patched testbench reads its cases from ``tests/cases/`` under the folder that holds its own ``tb/``, so the copy's bench reads the copy's cases, and the copy's ``design.json`` lists two more runs, 12 in all.

A stalled response can only be changed where the ready is low at two edges in a row. The subordinate finds the throttle generator's place from the readies seen in the run (Hummock-ATG interface, Ready throttles) and raises such a response only where both edges are predicted low. It fails the run if the ready was high at the edge of the change. Every run also requires each ready whose throttle weight is 0 to rise exactly once in a run.

========= ==================== =====================================================================
run       case                 what it shows
========= ==================== =====================================================================
stalled   id_change_r          a stalled beat shows RID 12 and then its own ID at the next stalled
                               edge; only R_STABLE, for ID 12 on line 0
stalled   id_change_r_early    a read's first beat shows the ID of an earlier finished read one edge
                               before the AR handshake and its own ID from that edge; R_EARLY stays
stalled   early_change_r       an early first beat whose RDATA changes at the next stalled edge;
                               R_EARLY, R_STABLE and R_DATA
stalled   id_change_b          the same as id_change_r for a B; only B_STABLE, for ID 12
stalled   id_change_b_early    BID 0 (preload writes only) one edge before the last W handshake, then
                               its own ID; B_EARLY stays
stalled   early_change_b       an early B whose BRESP changes to SLVERR at the next stalled edge;
                               B_EARLY, B_STABLE and B_RESP
preload   directed_wrap        played twice with ``THROTTLE`` at 0 and no ``aresetn`` between
preload   preload_hang         reset configuration, no B for ID 0 from preload write 0 on; the run
                               ends by itself with ``ENDED`` and ``LOCKED``, without a read
preload   preload_timeout      no B for preload write 5 while the AW of write 9 is held; nothing is
                               discarded and the run completes on seven IDs
========= ==================== =====================================================================

``make eco2-bench`` runs the bench on the release 2.1 copy, and ``make eco2-bench-old`` runs it on a copy with release 2.0's RTL. The second target passes only when the bench fails with the lines below and the early and preload time-out cases pass. Both run in CI.

=================== ============================================================= ===============
case                release 2.0 RTL                                               release 2.1 RTL
=================== ============================================================= ===============
id_change_r         R_EARLY counted 1, the case expects 0                         passed
id_change_r_early   R_EARLY counted 0, the case expects 1                         passed
early_change_r      passed                                                        passed
id_change_b         B_EARLY counted 1, the case expects 0                         passed
id_change_b_early   B_EARLY counted 0, the case expects 1                         passed
early_change_b      passed                                                        passed
directed_wrap run 2 m_axi_rready and m_axi_bready rose 2 times                    passed
preload_hang        the run did not end by itself, STATUS 0x0073 after 1,500 rclk passed
preload_timeout     passed                                                        passed
=================== ============================================================= ===============

On release 2.0's RTL the ready check also fails the faults_r, faults_b, directed and latency runs, which start runs back to back. On release 2.1's RTL all 12 runs pass, and the two new runs took 0.45 s and 0.44 s of the 7.3 s of simulation that the 12 runs took together when the bench was written. The preload_hang run ended after 63 writes: 62 preload writes and one random write that the gate allocated in the cycle the run stopped. Each of the three fault patches of the eco2 sign-off (each undoes one fix) failed the bench on a scratch copy, and so did the two first drafts of the fixes: a snapshot taken again at any change lost R_EARLY and B_EARLY in the early cases, and ending the run at any preload time-out failed preload_timeout.

Weak points of these checks:

* The ports do not show a run's first cycle, so the ready check proves only that each ready rises once. A ready raised in the first cycle and kept high would pass.
* An ID change sampled at the handshake edge, and a STABLE entry for a first ID with requests outstanding, are specified but have no case.
* The model takes six reads, and ten writes past the held AW, as the most that can be generated before a preload time-out.
* The copy's ``design.json`` still names the root's ``tests/cases`` as the bench's data, although the patched bench reads the copy's.
