Hummock-ATG verification
========================

The block is verified against its interface document (Hummock-ATG interface) by a self-checking top-level testbench, a transaction-level reference model that writes the testbench's expected streams and results, two Murphi models of the protocol and the gate, and a few small checks of the project's own. The sign-off command runs the testbench on the RTL and on the netlists, and measures coverage and mutants. This page says what each part checks and what it leaves out.

Reference model and case files
------------------------------

``model/atg_ref.py`` models the generator (the three xorshift streams, preload, field rules, legalisation, line ranges, write data and strobes) and the checker (log entries and counters for each injected fault). ``model/gen_cases.py`` writes one folder per case under ``tests/cases/`` in the formats that the document Case files gives. Where an outcome depends on timing that the model does not simulate, the model refuses to predict it rather than guess, so the cases avoid such faults. ``python3 -m pytest -q model`` runs 61 tests of the model against worked examples of the interface document.

Testbench runs
--------------

Every run also checks the block's own AXI outputs (valid held and payload stable while stalled, P3, P4, P5 and P8 of the EXPECT paper's Table 2), WLAST, the AR, AW and W streams against the case files (each issued request must be one of the two oldest not yet issued of its direction), window and attributes, no handshake output high in reset or while idle, no write overlapping a request in flight as seen on the port, and the block's handshake counters against the port.

============= ===================================================================================
run           what it adds
============= ===================================================================================
workload      sustained workload at 32 cycles of latency, prints the read and write beats per cycle
random        narrow, unaligned, FIXED and WRAP bursts, strobe holes, throttles on both sides,
              AWREADY waiting for WVALID, configuration written while running
faults_r      every R error class with exact log entries and counters, R stamps exactly five
              cycles after the handshake, early R with RREADY high and low
faults_b      SLVERR write then reads of its lines, B_UNSTABLE, extra B responses for an ID with nothing outstanding (B_UNEXPECTED), B in the cycle of the last W and
              before its AW under a low BREADY, R and B errors at one edge (R logged first),
              B stamps exactly two cycles after the handshake
timeout       dropped R and B, time-out entries, IDs removed, LOCKED, start refused until
              ``aresetn``, then a clean run
log_full      more than 256 errors and NOT_LOGGED, log readout while errors are logged, a log
              fetch across ``aresetn``
aresetn       ``aresetn`` alone in mid-traffic with a fetch under way, ring access during the
              reset, R and B offered right after release, a pulse shorter than an ``rclk`` period
              with RUN high
rresetn       ``rresetn`` alone in mid-traffic, registers back to reset values, engine drains,
              frames in the first and second cycles after release
directed      one-ID pool with long ARREADY and AWREADY stalls (R1), same-ID bursts of one and two
              beats back to back (R2), the WRAP container (R7), configuration written while
              running (R8), ring hop addressing and refused addresses
latency       beats per cycle against subordinate latency from 40 to 128 cycles
============= ===================================================================================

Each check was seen to fail on a deliberately broken copy of the bench (27 variants, kept out of the repository).

Some runs take more than one case folder. The timeout run also plays ``timeout_held`` (the subordinate holds every later response of the dropped request's ID, so the timed-out ID fills several gate entries) and ``timeout_all_r`` and ``timeout_all_w`` (all 16 IDs held in one direction, so the run ends when the pool is empty, with 16 time-out entries), and checks that all 32 counters and the engine state read 0 right after ``aresetn``. The faults_b run also plays ``late_aw`` (every random write gets its B before its AW, whose handshake is then held 200 cycles, and an overlapping read must wait for it) and ``unknown_all`` (SLVERR on all 64 preload writes, then reads over all 256 lines, so ``R_CHECKED`` is 0 and ``R_UNCHECKED`` equals ``R_BEATS``). The directed run plays ``alternate`` (one-beat requests at four cycles of latency, where at least three address handshakes in four must change channel in mid-run), and the faults_r run plays ``last_beat``. Every run checks that ``STATUS.ISSUING`` reads 1 after the start and 0 once ``BUSY`` has fallen.

Mutants
-------

``signoff run --only mutants`` catches 29 of 30 mutants drawn over all modules and all 20 in control logic. Two tests answer the mutants that survived the earlier draw.

The faults_r run also plays ``last_unexpected``, in which the subordinate sends one extra beat after each of the four reads, with an ID outside the pool (8 to 11) and after four idle R cycles. The last of these beats arrives once its read has left the gate, so only the read checker keeps ``BUSY`` up, and the beat's stamp is five cycles after its handshake only if ``BUSY`` lasts until the beat has been flagged. This catches mutant 91, a read checker that reports idle while beats are still in its first four stages. The case is played a second time with six idle cycles, which puts the extra beat's handshake on the edge at which the drain would otherwise end. Before the fix of the read and B checkers' idle terms, that beat was stamped one cycle after its handshake, because the idle term left out the port register and the handshake in progress.

The rresetn run holds ``aresetn`` low until the ring has acknowledged it, asserts ``rresetn`` and releases ``aresetn`` 4 ns after the ring node's registers have taken the ring reset. The first frame that the node takes after its release must find ``STATUS.IN_RESET`` set, and in a second pass a ``RUN`` written in that frame must not start a run. A fresh start of ``directed_wrap`` follows. This catches mutant 98, which keeps the ring's reset acknowledge for one ``rclk`` cycle into ``rresetn`` and so lets the engine leave its reset while the ring node is in reset.

The one survivor, mutant 9, reads the high half of golden bank 7 on every golden read, whatever bank is addressed. No port can tell. The golden read data is used only by the read checker's expected-data register, which is loaded only in the cycle after a real read, and the bank select is loaded by the same reads. When the real read is to bank 7, the extra read is that read at the same address, and otherwise bank 7 is masked by the bank select. A read leaves the macro's contents unchanged, so later reads are not affected either.

Results of the commit that added the testbench (``signoff run --only design,bench``): every run passes, the workload gives 0.946 read and 0.885 write beats per cycle, and the latency run gives 0.893 and 0.807 at 48 cycles and 0.832 and 0.737 at 56, so 0.8 on writes holds up to about 48 cycles of subordinate latency. The cycle model put that limit at about 56 cycles.

Coverage
--------

``signoff run --only coverage`` on the commit that added the mutant tests gives 99.3% of the RTL's lines (1,064 of 1,071) and 97.2% of its branches (453 of 466). The misses were 13 unreached arms: a B for an ID with nothing outstanding (now exercised by the faults_b run) and the B stability probe in the B checker, error-queue overflow in the log, caps above HAZARD_ENTRIES, a longest length below the shortest, a fetch dropped by a ring reset in the crossings, and the ring's default register case. On the frozen RTL the sign-off run T8 measured 99.5% of lines and 97.6% of branches. CI runs the coverage check with the bench on every landing (``make bench``), against the specification's bar of 90%.

Own checks
----------

=================================== =====================================================================
check                               what it does
=================================== =====================================================================
``tests/ring/run.sh``               two ring nodes in series: hop addressing, registers, RUN and
                                    configuration capture, fetches, short engine resets, ring reset
``make xprop``                      four-state Icarus run from unknown register states: no control
                                    output unknown after reset and during a short run
``make scan-shift``                 shifts random bits through all eight chains of a layout's netlist and
                                    checks length and inversion
``scripts/check_floorplan.py``      utilization, aspect, macros, keep-outs, pin sides and order, chains,
                                    routing layers of the placed database
``scripts/strap_share.py``          strap track share on M6 and M7
``scripts/slvt_share.py``           SLVT share of cells
``scripts/check_deleted_layers.py`` no shapes on M8, M9, V7 and V8 in the GDS
``make model``                      the Murphi models and their six mutants
=================================== =====================================================================

Each was seen to fail once on a bad input, kept under ``tests/cases/`` where it is a file.

Known weaknesses
----------------

* The testbench's unknown-value check uses ``$isunknown``, which never fires in two-state Verilator. Unknown outputs are covered by ``make xprop`` instead.
* ``make xprop`` simulates the RTL as Yosys writes it after slang's elaboration, because Icarus cannot read some of the RTL's forms. Its multiplexers take the 0 input on an unknown select, as an RTL ``if`` does, which is optimistic for ``?:``. The stricter mode (``make xprop-strict``) fails today: ``engine_in_reset_q`` in ``atg_cdc`` holds an unknown state in one branch, and some error-class flags come from stage registers without reset.
* The directed WRAP case shows the read held by an earlier write to line 4, not the write held by the read as review finding R7 describes.
* The testbench's hazard check sees only lifetimes visible on the port and is off in faults_r, timeout and log_full. Log stamps are matched to the nearest earlier handshake with the same ID, beat and line, and R_STABLE and time-out stamps are not checked.
* The timeout and log_full cases pass with seeds that the model accepted, and a change of the gate's timing can make a same-ID request pass another and move them.
* No bench run covers a request allocated at the edge that its ID times out (fixed in the RTL after a private monitor showed it).
* The alternation check is a ratio of channel changes, not a cycle-exact rule. In the held time-out cases the hazard check is off for the held direction, and handshake counters are held only to the port monitor.
* The write data words of one beat are the xorshift of keys that differ only in the word number. The step is linear, so in words 1 to 3 of a beat 80 of the 96 bits equal the same bit of word 0 (bit 127 equals bit 31, for example), and a swap of such bits between words would not be seen.
* Once every request in a case file has been issued, the port monitor stops checking the order of further requests; a request past the count is then caught only by the counters at the end of the run.
* The gate pipeline model shows one candidate per stream; passing a held head rests on an argument (plan, Protocol models).
* The scan shift simulation has no timing, and the clock of each chain is not checked against its registers' clocks.
* The tests for mutants 91 and 98 rest on timing inside the block. Three to five idle cycles before the extra beat catch mutant 91, and the window in which ``aresetn`` must be released to catch mutant 98 is one ``rclk`` cycle wide and follows from the depth of the crossing synchronizers. A change of that timing can move either window without failing a check.
