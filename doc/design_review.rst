Design review
=============

The plan was reviewed twice, and the release 1.1 ECO once, by reading it against the customer's statement of work, with concrete cases worked step by step. Every finding below changed the plan or the specification, and each has a test or run that covers it. The "covered by" column names the bench run (``+test=NAME``), the model or the flow run. A row whose test has not run yet, or has failed, says so.

First review
------------

==== ======== ============================================================== ============================================================== ========================================
id   severity failing case                                                   fix                                                            covered by
==== ======== ============================================================== ============================================================== ========================================
R1   serious  ID 5 has seven reads outstanding and ``arready`` is low. Three Per-ID, per-direction in-flight counts inside the gate, raised bench ``directed`` (one-ID pool, long
              more ID-5 reads pass a gate that counts only table rows, the   at allocation and lowered at retirement. The table slot is     ready stalls); model ``gate_pipeline``
              tail wraps and rows of live reads are overwritten.             reserved at allocation.
R2   serious  ID 2 returns two 1-beat reads at consecutive edges. The first  Lengths of every outstanding read in flops (16 IDs x 8 rows x  bench ``directed`` (same-ID bursts of
              length leaves the table macro a cycle after the second beat    4 bits), the last-beat decision and head advance at edge 1.    length 1 and 2 back to back); model
              needs the next row, so the second beat is checked as the first                                                                ``gate_pipeline``
              burst's second beat.
R3   serious  BVALID in the cycle of the AW handshake or of the last W       Order state captured before the edge's own updates, and (after bench ``faults_b``, ``faults_r``; model
              handshake, or RVALID in the cycle of the AR handshake, passes  the second review) at the first edge the valid is high.        ``axi_messages``
              because the tables already include that handshake.
R4   serious  The B of a write to line 40 is dropped. Its hazard entry never A time-out per ID and direction on the oldest request,         bench ``timeout``
              retires, and the next candidate on line 40 stalls its stream   counting only ready-high cycles. On expiry it logs once,
              for good. A time-out that counts every cycle fires falsely     retires the ID's requests, marks its write lines unknown and
              under the ready throttle.                                      removes the ID.
R5   serious  A B after beat 2 of a 16-beat write released the entry, so a   A write retires at the latest of its AW, last W and B          bench ``faults_b`` (early B, SLVERR
              read of the line passed while beats 3 to 16 still landed. An   handshakes. Non-OKAY read beats are not compared. A non-OKAY B write then reads, DECERR read burst)
              SLVERR write left the golden memory ahead of the subordinate.  marks its lines unknown, and reads of them count as unchecked.
R6   serious  At 100 cycles of subordinate latency, 11 entries per direction Separate read and write candidate streams, a read held only    bench ``workload`` (FIGURE lines) and
              are in flight and a stalled write holds every read behind it.  behind a waiting write to its lines, caps on requests in       ``latency``; ``model/throughput.py``
              The rate falls to about 0.6 beats a cycle.                     flight, and a stated workload whose rate is derived in the
                                                                             plan.
R7   minor    A 16-beat, 16-byte WRAP read at 0x1F0 covers lines 4 to 7, but The range of a WRAP burst is its whole container.              ``model/test_atg_ref.py``; bench
              a range taken from the start address gives 7 to 11, so a write                                                                ``directed`` (``wrap_held_write``: a
              to 0x100 passes while the read is in flight.                                                                                  write to 0x100 waits for the WRAP read
                                                                                                                                            in flight while later writes pass it)
R8   minor    A ring write of AxPROT while an AW waits in its port register  The configuration is copied into aclk at the start of a run,   bench ``directed`` (configuration
              changes the payload before the handshake (P4, P5).             the attributes travel with each request, the window is 16 KB   written while running, port stability
                                                                             aligned.                                                       assertions)
R9   minor    An R mismatch and a B error at one edge compete for the        A four-entry error queue with R errors first, and a count of   bench ``faults_b`` (both at one edge),
              single-port log, and one is lost while its counter counts it.  errors not logged.                                             ``log_full`` (NOT_LOGGED)
R10  minor    ``aresetn`` asserts while a log readout's acknowledge is on    Crossing holding registers have no reset, and the ring answers bench ``aresetn``; ``tests/ring``
              its way to rclk, and the holding register is cleared as rclk   reads itself while the engine is in reset.
              loads it.
R11  minor    Flops grow from 0.29 to 0.36 um2 after the floorplan, so a     Utilization is measured on the floorplan database that carries ``scripts/check_floorplan.py`` in CI
              core sized at 48% before the swap sits at 51% after it.        the scan flops and taps.
R12  minor    The 42 um log between the band and the tables leaves 33 um,    The log at the east end of the golden band, and the bank       placement records T1 to T3 in runs/;
              and the lower middle would carry the link, 512 bank read bits  select done along the band so that only 128 bits travel up.    routed with no overflow and no
              and the write bus over M5 to M7 only.                                                                                         violation in runs T8 and T9
R13  minor    34-bit line compares at 24 entries take about 1,130 ps against 8-bit window-relative line numbers.                            placed timing of the gate's paths in the
              1,111 ps.                                                                                                                     trial netlist's run record
==== ======== ============================================================== ============================================================== ========================================

Second review
-------------

==== ======== ============================================================== ============================================================== ========================================
id   severity failing case                                                   fix                                                            covered by
==== ======== ============================================================== ============================================================== ========================================
S1   serious  With ``bready`` held low by the throttle, the mesh raises      Legality is judged at the first edge at which the valid is     bench ``faults_b`` and ``faults_r``
              BVALID in cycle 10, the last W beat is accepted in cycle 12    high, and the verdict is held until the handshake.             (responses raised early while ready is
              and the B is accepted in cycle 14. Judged at the handshake,                                                                   low); model ``axi_messages``
              both counts show earlier handshakes and the early B passes.
S2   serious  A subordinate may hold AWREADY until it sees WVALID. If W      W data comes from a queue filled at allocation and never waits bench ``random`` (AWREADY waits for
              waits for the row written at the AW handshake, the port hangs. for AWREADY. A write retires only after its AW, last W and B.  WVALID); model ``axi_messages``
S3   serious  Reads issue every cycle but retire once per ten beats, fill    A per-direction cap on requests in flight, set by the run, and bench ``workload``;
              all sixteen entries and live about 160 cycles. A write head    sized by the cycle model.                                      ``model/throughput.py``
              then meets 0.27 overlapping reads and waits about 20 cycles,
              so writes reach about 0.5 beats a cycle.
S4   serious  Eight copies on one ring with no node number: either the first A hop count in each request frame. A node takes a request at   bench ``directed`` (hop 1 forwarded, hop
              node answers everything or nodes behind it are unreachable.    hop zero and otherwise forwards it with the count less one.    0 answered); ``tests/ring`` (two nodes
                                                                                                                                            in series)
S5   minor    ``aresetn`` low for four aclk cycles between two rclk edges is The in-reset flag stays set until the ring side has returned   bench ``aresetn`` (short pulse);
              never seen by the ring half of the crossings, and a RUN level  its handshakes to idle and acknowledged, and the engine needs  ``tests/ring``
              still high starts a run after the reset.                       RUN seen low, then high, after that.
S6   minor    A write of ID 5 times out while the mesh still holds it. In    After a time-out no run starts until ``aresetn``, and the      bench ``timeout`` (refused start until
              the next run its late B is taken as the B of a new ID-5 write, integration notes require the mesh port to be reset with       aresetn)
              which then retires early and lets a read overtake it.          ``aresetn`` and released only when it holds none of this
                                                                             port's transactions.
==== ======== ============================================================== ============================================================== ========================================


Release 1.1 review
------------------

The plan for the release 1.1 ECO (doc/plan.rst, Release 1.1 ECO) had six findings of its own. The runs that cover them are T13, the ECO's own sign-off with ``--record``, and T14, the clean release run.

==== ======== ============================================================== ============================================================== ========================================
id   severity failing case                                                   fix                                                            covered by
==== ======== ============================================================== ============================================================== ========================================
E1   serious  An AND2 put between the port buffer and the pin becomes the    Each gate goes ahead of the existing port buffer, which still  the eco1 sign-off's ``electrical``
              pin's driver, and the electrical check fails its port buffer   drives the pin. The port register's other loads keep the       check; the driver of every payload pin
              item on all 273 switching payload outputs.                     ungated value.                                                 in ``eco1_payload_drivers.txt`` (T13)
E2   serious  Spare scan flops count as new clock tree sinks in [frozen],    No spare cells in eco1. Spares would be a change of their own. [frozen] ``clock_tree`` and the scan
              fail the check that every register is on a chain, and serve                                                                   shift check on the eco1 layout (T13,
              no function.                                                                                                                  T14)
E3   serious  Release 1.0 signed off at +6.4 ps setup and +5.6 ps hold.      Repair over the whole design by sizing in place and adding     eco1 sign-off slack in both modes at
              Rerouting about 280 port nets and three trees moves            buffers, with the 1.0 ECO's margins (10 ps setup, 5 ps hold),  every corner; [frozen] ``placement``
              neighbouring wires, and a path a few picoseconds negative      no 1.0 cell moved and no clock tree cell touched.              and ``clock_tree`` (T13, T14)
              cannot be repaired if only new cells may change.
E4   minor    ``record`` needs rows under the configuration's own name, and  A run of its own with ``--record`` writes eco1's rows, which   the release 1.1 run record (T14)
              a release run cannot write them (``--release --record`` is     are committed before the release run.
              refused).
E5   minor    The budget quoted 427 to 516 ps from two ports of run T9,      The budget starts from T11's +289.3 ps and follows the path    AXI output port slack before and after
              while the worst AXI output was +289.3 ps in T11, and the new   from the valid register through its tree, and counts 273       in the ECO's run record (T13)
              path starts at the valid register and runs through a tree of   gates.
              up to 145 loads. AxLEN[7:4] are constant, so 281 gates were 8
              too many.
E6   minor    The mutants check draws its own mutants, so a mutant that      A [[fault]] entry whose patch leaves ``m_axi_awaddr[7]``       the eco1 sign-off's ``faults`` check
              drops the gate of one bit cannot be required of it.            ungated must make the bench fail.                              (T13, T14)
==== ======== ============================================================== ============================================================== ========================================

Release 2.0 review
------------------

The plan for the compact derivative (doc/plan.rst, Release 2.0: compact derivative) had four serious findings and a few minor points. The runs that cover them are the compact runs C1 to C3 (runs/c1_c3_compact.rst), the release run T17 (runs/t17_release20.rst) and the compact floorplan check in CI.

==== ======== ============================================================== ============================================================== ========================================
id   severity failing case                                                   fix                                                            covered by
==== ======== ============================================================== ============================================================== ========================================
D1   serious  A core sized for 65% would be 198.4 um wide. The band at 6 um  The outline is set by release 1.0's macro row (band, south pin ``make compact-floorplan-ci`` in CI
              channels (182.6 um) and the log (16.72 um) then leave -0.96 um gap, log), and the derivative gets its own floorplan values    (macro row, south pin gap, pins, spare
              where 6 um are needed, the floorplan script splits the band    with release 1.0's as defaults.                                grid, link fence); the row measured on
              into two rows 73.2 um tall, and the upper row overlaps the                                                                    C1's floorplan database
              write table.
D2   serious  "65%" hid 61 to 64% standard-cell density in the free rows at  The outline of D1, at 58.7% starting utilization, and a        free-row density and placed slack of C1
              global placement and 69 to 72% after repair (40% and 45% in    placement density of its own, set from the free-row density    to C3 (53.8% at floorplan, 61.4% after
              release 1.0), against +6.4 ps of setup margin at SS, and the   measured on the first compact floorplan. The outline was       repair), and the locked outline goal
              reused placement density of 0.55 lay below it.                 written into the settings after the first placed runs were     (``die_area_um2``) in the compact sign-
                                                                             judged on their slack.                                         off
D3   serious  Release 1.0 and eco1 take 106 to 122 minutes on twelve         ``make signoff-compact`` builds and signs off the derivative   C3 (the ``--record`` sign-off on its
              threads. With the derivative the release run takes about 3.5   alone, and its record rows come from ``signoff run --record``  build) and CI's time on the landing; the
              hours, a record run through the same target would rebuild all  on a finished compact build. ``make signoff`` runs the         release run T17 (all three passed)
              three, a derivative failure would show only after 1.0 and      derivative first, then 1.0 and eco1. CI checks only the
              eco1, and a second synthesis and placement would double CI.    compact floorplan on the 1.0 netlist it already builds.
D4   serious  The derivative's outline read as a relaxed specification       Release 1.1 stays the block signed off at the specification's  the README (Release 2.0) and the header
              target: its first locked limits replaced the 48% outline goal  48%, and the derivative is offered beside it with its outline  of the compact limits
              under a header that still said "from the specification".       stated as its own target.
==== ======== ============================================================== ============================================================== ========================================

Minor points. The bench's cases are in the lock with the bench, so the compact floorplan check's bad cases live in ``tests/compact_floorplan/``. The south edge carries 53 pins (ring 34, ``rclk``, ``rresetn``, scan 17), not 51, and the plan now says so. The drop estimate uses 2 mW per macro and a rail current per unit area about 1.5 times release 1.0's, about 1.7%. The link pin span above the log is 56.0 um in the compact floorplan.

Release 2.1 review
------------------

A functional reading of the released RTL against the interface document found three defects, F1 to F3, in releases 1.0, 1.1 and 2.0 alike (doc/plan.rst, Release 2.1: metal-only ECO). A second reading of the eco2 plan against the specification, the sign-off manual, the RTL and the release 2.0 records found five serious faults in the first drafts, G1 to G5, all taken into the plan. The cases are in the eco2 bench (doc/verification.rst, Release 2.1), and ``make eco2-bench-old`` runs them on release 2.0's RTL, where each defect must fail and G1's and G5's cases must pass. Run E1 (runs/e1_eco2.rst) is the ECO's layout and sign-off.

==== ======== ============================================================== ============================================================== ========================================
id   severity failing case                                                   fix                                                            covered by
==== ======== ============================================================== ============================================================== ========================================
F1   serious  A stalled R or B whose ID changes is judged with the first     The snapshot and the held ID are taken again at an edge where  cases id_change_r, id_change_r_early,
              ID's snapshot: a false R_EARLY or B_EARLY, or a missed one.    a stalled response's ID changes, in both checkers. Another     id_change_b, id_change_b_early (stalled
                                                                             field's change keeps the first verdict.                        run); fault first_id_snapshot
F2   serious  The ready outputs (``m_axi_rready``, ``m_axi_bready``) are     Both ready terms are ANDed with ``busy``, taken from the idle  every run with THROTTLE 0 (each ready
              high in the first cycle of every run after the first, because  decode's buffer tree, so no load goes on ``start`` or          rises once a run), directed_wrap twice
              ``throttling_q`` outlives the run.                             ``state_q``.                                                   without a reset; fault ready_after_start
F3   serious  A write time-out in the preload pass that discards a preload   The run ends by itself when LOCKED is set, the preload is not  case preload_hang (preload run); fault
              candidate leaves the run in PRELOAD until RUN is written 0.    allocated and the write head is not a preload request.         preload_hang
G1   serious  Taking a new snapshot on any change of a stalled response      The snapshot is taken again only when the ID changes.          cases early_change_r and early_change_b
              loses a real R_EARLY or B_EARLY when its data or BRESP                                                                        on release 2.0's and 2.1's RTL
              changes.
G2   serious  Incremental routing on the database moves neighbouring nets    A scratch session from the DEF holds every other net as        E1: [frozen] ``layers``, ``base_layers``
              and clock trunks, and the flow's DRT-1231 retry removes wires  special wiring and routes only the changed nets on M2 to M4;   and ``clock_tree``; the route check's
              of untouched nets.                                             their wiring is spliced into the DEF. DRT-1231 fails.          byte comparison of every other net
G3   serious  Nets behind ``state_q`` have no setup margin for a new load,   Taps read at SS before a spare was chosen, F2 from the idle    E1: tapped nets' slack before and after,
              and the flow's ECO report once read +10.2 ps where sign-off    tree, F3 from registers outside ``state_q``'s cone; timing     and the sign-off's timing
              read -43.3 ps.                                                 judged on the sign-off's extraction.
G4   serious  The model and bench could not make an ID change while stalled, New fault kinds for a changed RID and BID in the interface     ``make eco2-bench-old``, the three
              and F2 needed a view inside the block.                         document, model and generator; F2 checked at the ports.        [[fault]] entries
G5   serious  Ending every run at a preload time-out stops runs that release The run ends only when a preload write was discarded.          case preload_timeout on release 2.0's
              2.0 completes (ID_POOL 0x00FF, TIMEOUT 0x100, late B of                                                                       and 2.1's RTL
              preload write 5).
==== ======== ============================================================== ============================================================== ========================================
