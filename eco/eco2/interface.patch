diff -ruN a/doc/interface.rst b/doc/interface.rst
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -135,7 +135,7 @@
     ``BUSY`` is 1 from the start of a run until the engine has drained after it. ``ISSUING`` is 1 while the gate may allocate new requests. ``PRELOAD_DONE`` is 1 once every preload write of the current run has retired. ``IN_RESET`` is the engine's reset flag described under Resets. ``LOCKED`` is 1 after a time-out, until ``aresetn``. ``FETCH_DONE`` falls when ``FETCH_ADDR`` is written and rises when ``FETCH_DATA_LO`` and ``FETCH_DATA_HI`` hold the fetched word. ``FETCH_DONE`` is 0 after ``rresetn`` until the first fetch completes. ``ERROR`` is 1 when the current or last run has counted any error. ``ENDED`` is 1 when the last run stopped by itself. The bits other than ``FETCH_DONE`` come from the ``aclk`` domain through synchronizers, each on its own, and lag the engine by up to three ``rclk`` cycles.
 
 Starting and stopping a run
-    Writing ``RUN`` from 0 to 1 copies registers 0x10 to 0x1D into a holding register and requests a run. The engine starts when it sees the request while it is idle, not in reset, not ``LOCKED``, and has seen ``RUN`` at 0 since its last reset or the start of its last run. Writing ``RUN`` to 0 stops the run: the gate allocates nothing more, every allocated request is issued and completed, and the engine becomes idle (``BUSY`` falls). A run also stops by itself, with ``ENDED`` set, once the preload pass has been allocated, when each direction has either issued its nonzero count or has a cap of 0, and at any point of the run when no ID is left in the pool. ``RUN`` must then be written 0 and 1 again to start another run.
+    Writing ``RUN`` from 0 to 1 copies registers 0x10 to 0x1D into a holding register and requests a run. The engine starts when it sees the request while it is idle, not in reset, not ``LOCKED``, and has seen ``RUN`` at 0 since its last reset or the start of its last run. Writing ``RUN`` to 0 stops the run: the gate allocates nothing more, every allocated request is issued and completed, and the engine becomes idle (``BUSY`` falls). A run also stops by itself, with ``ENDED`` set, once the preload pass has been allocated, when each direction has either issued its nonzero count or has a cap of 0, and at any point of the run when no ID is left in the pool or a time-out has discarded a preload write (see Time-out). ``RUN`` must then be written 0 and 1 again to start another run.
 
 Fetching engine words
     Counters and the error log live in the ``aclk`` domain and are read one 32-bit word at a time. Write the word's address to ``FETCH_ADDR``, wait for ``FETCH_DONE``, then read ``FETCH_DATA_LO`` and ``FETCH_DATA_HI``. A fetch normally completes within eight ``rclk`` cycles. While the engine is in reset, a fetch completes with the value 0.
@@ -249,7 +249,7 @@
     Each stream shows the gate two candidates, its head and the one after it. The head is allocated when it may go. When the head is held, the second candidate is allocated if it may go and, for a write, does not overlap the held head. The candidate after it then moves up to second place and the head keeps its place, so a request can be overtaken by later requests of its own stream, those of its own ID included, but a write is never overtaken by a write that overlaps it. One address is allocated per cycle at most, and when both streams have a candidate that may go in the same cycle, they alternate. AW requests and W bursts are issued in the order of allocation, and W beats never wait for AWREADY, so a W burst can complete before its AW handshake. A candidate whose ID has been removed by a time-out is discarded when it reaches the gate and is not counted. A nonzero ``READ_COUNT`` or ``WRITE_COUNT`` admits exactly the first that many random requests of the stream that are not discarded. When one request of a count is left, only the older of two random candidates can take it.
 
 Ready throttles
-    While ``BUSY``, the throttle generator advances every cycle, and ``m_axi_rready`` is low in a cycle when bits 7:0 of its output are below ``THROTTLE[7:0]``, and ``m_axi_bready`` when bits 15:8 are below ``THROTTLE[15:8]``. With ``THROTTLE`` at 0 both are high in every cycle of a run from its third cycle on. Both are low in the first two cycles of a run, while the throttle generator is loaded, and whenever the engine is not ``BUSY``. In cycle k + 2 of a run the readies follow output k of the throttle generator.
+    While ``BUSY``, the throttle generator advances every cycle, and ``m_axi_rready`` is low in a cycle when bits 7:0 of its output are below ``THROTTLE[7:0]``, and ``m_axi_bready`` when bits 15:8 are below ``THROTTLE[15:8]``. With ``THROTTLE`` at 0 both are high in every cycle of a run from its third cycle on. Both are low in the first two cycles of a run, while the throttle generator is loaded, and whenever the engine is not ``BUSY``. In cycle k + 2 of a run the readies follow output k of the throttle generator. This holds for every run, also for one started right after another with no ``aresetn`` between them, so with ``THROTTLE`` at 0 each ready rises exactly once in a run.
 
 Where requests meet
 -------------------
@@ -266,12 +266,18 @@
 Response too early
     The checker judges each R and B by the state at the first edge at which its valid is sampled high, before that edge's own updates. An R beat is legal only if the read that it belongs to had its AR handshake at an earlier edge (P1, P11). The read that a beat belongs to is its ID's oldest read whose beats were not all accepted at earlier edges, so a beat that directly follows the last beat of the previous burst of its ID is judged against the next read. A B is legal only if its write had both its AW handshake and its last W handshake at earlier edges (P2, P13, P20). A response whose valid is first high in the same cycle as that handshake, or before it while ready is low, is an error. An early R beat is still checked as a beat of that read, and an early B still counts as that write's response.
 
+    A response whose ID changes while it is stalled is judged again, with the state at the first edge that samples the new ID, as if its valid had risen there. A change of any other field keeps the judgement of the first edge, so an early response stays early when its data or response code changes while it waits. For example, an AR of ID 2 is accepted at edge 100, RVALID rises with RID 7 under a low RREADY at edge 200, RID changes to 2 at edge 201, and the beat is taken at edge 202. The beat is judged at edge 201 as a beat of ID 2. It is not early, and only the change is an error (``R_STABLE``). Had the AR of ID 2 been accepted at edge 201, the beat would be early. The same holds for a B whose BID changes.
+
 Error responses
     An R beat with RRESP other than OKAY is logged and counted, and is not compared. A B with BRESP other than OKAY is logged, and every line of its write becomes unknown. Reads of an unknown line are counted in ``R_UNCHECKED`` and not compared until the next run's preload.
 
 Time-out
     For each ID and direction the engine counts the cycles in which the oldest outstanding request has had its address handshake (and, for a write, its last W handshake) and its last beat or its B has not arrived, and the matching ready is high. The count restarts at every beat or response of that ID. When it reaches ``TIMEOUT`` the engine logs one time-out entry, retires every request of that ID in that direction, marks the lines of those writes unknown, removes the ID from the pool for the rest of the run and sets ``LOCKED``. With the ready high, a count whose request had its last handshake, or whose ID had its last beat or response, at edge h reaches ``TIMEOUT`` at edge h + ``TIMEOUT`` + 1. If its entry would be flagged at edge f (h + ``TIMEOUT`` + 3 when no other count waits), a beat or response of the ID taken by edge f - 3 restarts the count and no time-out is flagged, and one taken at edge f - 2 or f - 1 still belongs to its request. Requests of that ID that the gate allocated before the time-out are still issued, and their W data is still sent. Every candidate of that ID that the gate has not allocated is discarded, also one that was already waiting at the gate. In flight gives how many such requests the queues can hold. A late response for that ID is logged once as unexpected and counted each time.
 
+    A time-out in the preload pass removes the ID in the same way. A preload write of that ID that was generated before the time-out is then discarded at the gate, and because the preload pass counts only allocated writes, it can no longer complete. The run therefore ends by itself, with ``ENDED`` and ``LOCKED`` set and ``PRELOAD_DONE`` clear, once the write stream has passed its last preload write. No read is issued in such a run, so no read meets a line that a discarded write left unwritten. Random writes that the gate allocated before the run stopped are issued and completed. For example, with the reset configuration and ``READ_COUNT`` and ``WRITE_COUNT`` at 16, a subordinate that never answers preload write 0 (ID 0) nor any later write of ID 0 lets ID 0 fill its eight places with writes 0 and 8 to 14. Writes 15 and 16 (ID 0 too) wait at the gate until the time-out discards them, the later preload writes that would have used ID 0 take ID 1, and the run ends without a read.
+
+    A preload time-out that discards nothing leaves the run to complete as usual. The lines of the timed-out writes are unknown, and the random requests use the IDs left in the pool. This is the case, for example, with ``ID_POOL`` 0x00FF and ``TIMEOUT`` 0x100 when preload write 5 gets no B and times out while both write candidates are ID 0 writes. The later preload writes that would have used ID 5 (writes 21, 37 and 53) are then generated with ID 6.
+
 Errors in the same cycle
     The log takes one entry per cycle, and up to four more wait in a queue. When an R error and a B error arise at the same edge, the R error is queued first, and time-out entries come after both. An error that finds the queue full, or arrives after 256 entries have been logged in the run, is counted in ``NOT_LOGGED`` and in its class, and not logged.
 
@@ -328,6 +334,8 @@
 
 The engine takes one time-out per edge, reads before writes and lower IDs first, and a count that has to wait stays at ``TIMEOUT`` until its turn. A time-out is flagged two edges after its count reaches ``TIMEOUT`` when no other count is waiting. When k counts reach ``TIMEOUT`` at the same edge, they are flagged two to k + 1 edges after it. A waiting count still restarts at a beat or response of its ID, and no time-out is then flagged for it.
 
+A stability violation sampled at the handshake edge itself is flagged with the transfer's other classes and carries the fields of the transfer as taken. One sampled while the transfer is still stalled is flagged on its own, and its ``R_STABLE`` or ``B_STABLE`` entry describes the transfer as it stood before the change. It carries the ID that the transfer showed, RRESP or BRESP 0, and the beat number and line that a beat or B of that ID would take, or beat and line 0 when that ID has nothing outstanding. In the example under Response too early, the entry carries ID 7, and line 0 if ID 7 has no read outstanding.
+
 When several classes of one beat are flagged at one edge, they are queued in class order, lowest first.
 
 Scan
diff -ruN a/tests/cases/formats.rst b/tests/cases/formats.rst
--- a/tests/cases/formats.rst
+++ b/tests/cases/formats.rst
@@ -62,8 +62,19 @@
                                bits 3:0 and BRESP OKAY
     14    ``R_LANE_SWAP``      swaps the RDATA bits numbered by argument bits 6:0 and 14:8 on
                                that beat
+    15    ``R_ID_CHANGE``      raises that beat with RID = argument bits 3:0 and changes RID to
+                               the read's own ID at the next edge
+    16    ``B_ID_CHANGE``      raises that write's B with BID = argument bits 3:0 and changes
+                               BID to the write's own ID at the next edge
+    17    ``AW_HOLD``          holds AWREADY low while that write's AW is offered, until the
+                               case's ``DROP_B`` write has had ``TIMEOUT`` + 16 cycles of BREADY
+                               high since its AW and last W handshakes
     ===== ==================== =================================================================
 
+    With argument bit 16 set, ``R_UNSTABLE`` and ``B_UNSTABLE`` make their change at an edge at which the transfer is still stalled. ``R_ID_CHANGE`` and ``B_ID_CHANGE`` always do. The subordinate raises such a transfer at an edge where the ready is low at that edge and the next, which it tells from the readies seen so far and the throttle generator, makes the change at the next edge, and lets the ready take the transfer later. An ID change waits until every request of the first ID in the case has been answered. Combined with ``R_EARLY`` on the same read, ``R_ID_CHANGE`` raises the first beat one edge before the AR handshake, which then comes at the edge of the change. Combined with ``B_EARLY``, ``B_ID_CHANGE`` raises the B one edge before the last W handshake in the same way.
+
+    The reference model takes the first six reads, and the writes up to ten past the one that ``AW_HOLD`` holds, as generated before the time-out. It refuses a case in which any of them has the dropped write's ID, and it generates every later request without that ID.
+
 ``expect_log.hex``
     The log entries that the run must leave, 16 digits each, with the stamp (bits 31:0) at 0. The first line is a mode word: 0 when the entries must appear in this order, 1 when their order is free and they are compared as a set.
 
