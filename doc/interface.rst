Hummock-ATG interface
=====================

Hummock-ATG is an AXI4 manager that issues seeded random traffic and checks every response as it arrives. This document gives what can be seen at its ports and through its registers, with the numbers that a testbench needs to predict it. Property numbers (P1 and so on) are those of Table 2 in "EXPECT: On the Security Implications of Violations in AXI Implementations", Section 4.2.

Ports
-----

All AXI ports, ``aresetn`` and the mesh link are timed on ``aclk``. The ring ports and ``rresetn`` are timed on ``rclk``. The two clocks are asynchronous.

=================== ===== ===== =========================================================
port                dir   bits  use
=================== ===== ===== =========================================================
``aclk``            in    1     AXI, engine and link clock, 1.111 ns
``aresetn``         in    1     engine reset, active low, synchronous to ``aclk``
``m_axi_aw*``       out   70    write address: ``awid[3:0]``, ``awaddr[39:0]``, ``awlen[7:0]``,
                                ``awsize[2:0]``, ``awburst[1:0]``, ``awcache[3:0]``,
                                ``awprot[2:0]``, ``awqos[3:0]``, ``awvalid``
``m_axi_awready``   in    1
``m_axi_w*``        out   146   ``wdata[127:0]``, ``wstrb[15:0]``, ``wlast``, ``wvalid``
``m_axi_wready``    in    1
``m_axi_b*``        in    7     ``bid[3:0]``, ``bresp[1:0]``, ``bvalid``
``m_axi_bready``    out   1
``m_axi_ar*``       out   70    read address, fields as for AW
``m_axi_arready``   in    1
``m_axi_r*``        in    136   ``rid[3:0]``, ``rdata[127:0]``, ``rresp[1:0]``, ``rlast``, ``rvalid``
``m_axi_rready``    out   1
``link_in``         in    288   mesh link from the west neighbour
``link_out``        out   288   mesh link to the east neighbour
``rclk``            in    1     register ring clock, 10 ns
``rresetn``         in    1     ring reset, active low, synchronous to ``rclk``
``ring_in_data``    in    16    ring words from the previous node
``ring_in_frame``   in    1     marks the first word of a frame
``ring_out_data``   out   16    ring words to the next node
``ring_out_frame``  out   1
``scan_en``         in    1     shift enable, 0 in functional operation
``scan_in``         in    8     chain inputs
``scan_out``        out   8     chain outputs
=================== ===== ===== =========================================================

AxLOCK, AxREGION and the user signals are not present, so the subordinate must take their AXI4 defaults.

From release 1.1 the payload outputs of AR, AW and W are 0 in every cycle in which the channel's valid output is 0, including the cycles in which ``aresetn`` is low. While valid is 1 they carry the transfer on offer and do not change until its handshake. This follows properties P15 (address, protection and write data nulled during reset) and P16 (data cleared when valid is deasserted) of "EXPECT: On the Security Implications of Violations in AXI Implementations", Section 4.2, Table 2.

======= ======================================================================= ====
channel payload outputs                                                         bits
======= ======================================================================= ====
AR      ``arid``, ``araddr``, ``arlen[3:0]``, ``arsize``, ``arburst``,          64
        ``arcache``, ``arprot``, ``arqos``
AW      ``awid``, ``awaddr``, ``awlen[3:0]``, ``awsize``, ``awburst``,          64
        ``awcache``, ``awprot``, ``awqos``
W       ``wdata``, ``wstrb``, ``wlast``                                         145
======= ======================================================================= ====

``m_axi_arlen[7:4]`` and ``m_axi_awlen[7:4]`` are 0 in every cycle. The valid and ready signals, B, R, the mesh link and the ring are the same as in release 1.0. Release 1.0 does not clear the payload. It drives these outputs from port registers without reset and takes AxCACHE, AxPROT and AxQOS from the run's configuration, so while valid is 0 they show the last transfer or the run's attributes.

Resets
------

Both resets are synchronous. Each is registered once at its pin and then distributed. The handshake outputs of a domain (``m_axi_awvalid``, ``m_axi_wvalid``, ``m_axi_arvalid``, ``m_axi_rready``, ``m_axi_bready`` on ``aclk``, and ``ring_out_frame`` on ``rclk``) are cleared at the first edge that samples the reset low and stay low until the edge after the pin is sampled high again. No port accepts a transfer while the logic behind it is in reset.

``aresetn`` alone
    The engine, the hazard gate, the outstanding tables, the checker state, the counters and the log pointer are cleared. Outstanding transactions are abandoned. The ring keeps working and its registers keep their values. ``STATUS.IN_RESET`` reads 1 from the reset until the ring side has acknowledged it (see below). After a reset, ``IN_RESET`` reads 1 for at least three ``rclk`` cycles. Fetches made during that time complete with the value 0. After the reset the engine is idle, and it starts only on a fresh start command (``CONTROL.RUN`` seen low, then high, after ``IN_RESET`` has cleared). A ``LOCKED`` engine is unlocked only by ``aresetn``.

``rresetn`` alone
    The ring registers return to their reset values, so ``CONTROL.RUN`` falls. The engine then stops issuing at a request boundary and drains. Counters and the log are kept. ``ring_out_frame`` is 0, ``ring_out_data`` is 0, and ring input is ignored while the node is in reset.

The engine reset is seen by the ring side through a four-phase handshake, so that a pulse of ``aresetn`` shorter than an ``rclk`` period is never missed. ``aresetn`` sets an "in reset" flag in the ``aclk`` domain. The flag stays set after ``aresetn`` is released until the ring side has returned its crossing handshakes to idle and returned an acknowledge. While the flag is set, or its acknowledge has not yet fallen, the engine ignores ring requests.

First cycle after a reset
    After ``aresetn`` is sampled high, ``m_axi_rready`` and ``m_axi_bready`` stay low until a run starts, so an R or B transfer offered in the first cycle is not accepted. After ``rresetn`` is sampled high at an edge, the ring node takes input from the next edge on. A frame whose header is present at the first edge after release is ignored, and one whose header arrives at the second edge is taken.

Mesh link
---------

``link_out[i]`` equals ``link_in[i]`` one ``aclk`` cycle earlier, for every bit i. The 288 link registers have no reset and no enable, so ``link_out`` is unknown until the first ``aclk`` edge. Bit i of ``link_in`` and bit i of ``link_out`` are at the same height on the west and east edges, so that two copies abut by translation and ``link_out`` arrives in the neighbour's bit order.

Register ring
-------------

The ring runs on ``rclk``. Each cycle carries one 16-bit word and a frame bit. A frame is two words: a header word with ``ring_in_frame`` at 1, and a data word that follows it directly with the frame bit at 0. Words outside a frame are passed on unchanged. Frames may follow each other with no gap.

Each node delays every word by exactly two ``rclk`` cycles, from ``ring_in`` to ``ring_out``.

Header word
    ======= ============ =====================================================================
    bits    field        meaning
    ======= ============ =====================================================================
    15      ``RESPONSE`` 0 in a request, 1 in a response
    14      ``WRITE``    1 for a register write, 0 for a read
    13:10   ``HOP``      nodes still to pass before the target
    9:8     ``STATUS``   in a response: 0 done, 1 address not readable or not writable, 2 busy
    7:0     ``ADDRESS``  register address
    ======= ============ =====================================================================

A node forwards a response frame unchanged. It forwards a request frame whose ``HOP`` is not zero with ``HOP`` reduced by one. It takes a request frame whose ``HOP`` is zero and sends a response in its place, in the same two slots: the header with ``RESPONSE`` at 1 and ``STATUS`` set, and the data word holding the register's value for a read or the data word of the request, unchanged, for a write. Nodes on the die are therefore addressed by their position after the ring controller, the first node being hop 0. In a request, ``STATUS`` must be 0.

Reads of an unknown address return 0 with ``STATUS`` 1. Writes to an unknown or read-only address change nothing and return ``STATUS`` 1. A write to ``FETCH_ADDR`` while a fetch is in progress is not taken and returns ``STATUS`` 2.

Registers
~~~~~~~~~

Every register is 16 bits. The configuration registers (0x10 to 0x1D) are read by the engine only at the start of a run, so writing them during a run has no effect on that run.

======= ================= ==== ========= ======================================================
address name              type reset     fields
======= ================= ==== ========= ======================================================
0x00    ``ID``            RO   0x4854    fixed block identifier
0x01    ``CONTROL``       RW   0x0000    [0] ``RUN``
0x02    ``STATUS``        RO   see below [0] ``BUSY``, [1] ``ISSUING``, [2] ``PRELOAD_DONE``,
                                         [3] ``IN_RESET``, [4] ``LOCKED``, [5] ``FETCH_DONE``,
                                         [6] ``ERROR``, [7] ``ENDED``
0x03    ``FETCH_ADDR``    RW   0x0000    writing starts a fetch of one 32-bit engine word
0x04    ``FETCH_DATA_LO`` RO   0x0000    bits 15:0 of the fetched word
0x05    ``FETCH_DATA_HI`` RO   0x0000    bits 31:16 of the fetched word
0x10    ``SEED_LO``       RW   0x0001    seed bits 15:0
0x11    ``SEED_HI``       RW   0x0000    seed bits 31:16
0x12    ``BURST_MIX``     RW   0x0011    [3:0] INCR weight, [7:4] WRAP weight, [11:8] FIXED weight
0x13    ``LEN_RANGE``     RW   0x0F00    [3:0] shortest length less one, [11:8] longest length less one
0x14    ``SIZE_MIX``      RW   0x0000    [3:0] narrow weight, [7:4] unaligned weight, [8] strobe holes
0x15    ``ID_POOL``       RW   0x00FF    bit i set: ID i may be used
0x16    ``WINDOW_LO``     RW   0x0000    window base address bits 29:14
0x17    ``WINDOW_HI``     RW   0x0000    [9:0] window base address bits 39:30
0x18    ``AXI_ATTR``      RW   0x0000    [3:0] AxCACHE, [6:4] AxPROT, [11:8] AxQOS
0x19    ``THROTTLE``      RW   0x0000    [7:0] ``rready`` low weight, [15:8] ``bready`` low weight
0x1A    ``TIMEOUT``       RW   0x1000    ready-high cycles before a time-out, 0 disables it
0x1B    ``CAPS``          RW   0x080A    [4:0] read requests in flight, [12:8] write requests in flight
0x1C    ``READ_COUNT``    RW   0x0000    random reads in a run, 0 for no limit
0x1D    ``WRITE_COUNT``   RW   0x0000    random writes in a run, 0 for no limit
======= ================= ==== ========= ======================================================

Unused bits read as 0 and are ignored when written.

``STATUS`` bits
    ``BUSY`` is 1 from the start of a run until the engine has drained after it. ``ISSUING`` is 1 while the gate may allocate new requests. ``PRELOAD_DONE`` is 1 once every preload write of the current run has retired. ``IN_RESET`` is the engine's reset flag described under Resets. ``LOCKED`` is 1 after a time-out, until ``aresetn``. ``FETCH_DONE`` falls when ``FETCH_ADDR`` is written and rises when ``FETCH_DATA_LO`` and ``FETCH_DATA_HI`` hold the fetched word. ``FETCH_DONE`` is 0 after ``rresetn`` until the first fetch completes. ``ERROR`` is 1 when the current or last run has counted any error. ``ENDED`` is 1 when the last run stopped by itself. The bits other than ``FETCH_DONE`` come from the ``aclk`` domain through synchronizers, each on its own, and lag the engine by up to three ``rclk`` cycles.

Starting and stopping a run
    Writing ``RUN`` from 0 to 1 copies registers 0x10 to 0x1D into a holding register and requests a run. The engine starts when it sees the request while it is idle, not in reset, not ``LOCKED``, and has seen ``RUN`` at 0 since its last reset or the start of its last run. Writing ``RUN`` to 0 stops the run: the gate allocates nothing more, every allocated request is issued and completed, and the engine becomes idle (``BUSY`` falls). A run also stops by itself, with ``ENDED`` set, once the preload pass has been allocated, when each direction has either issued its nonzero count or has a cap of 0, and at any point of the run when no ID is left in the pool. ``RUN`` must then be written 0 and 1 again to start another run.

Fetching engine words
    Counters and the error log live in the ``aclk`` domain and are read one 32-bit word at a time. Write the word's address to ``FETCH_ADDR``, wait for ``FETCH_DONE``, then read ``FETCH_DATA_LO`` and ``FETCH_DATA_HI``. A fetch normally completes within eight ``rclk`` cycles. While the engine is in reset, a fetch completes with the value 0.

    =============== ===================================================================
    fetch address   word
    =============== ===================================================================
    0x0000-0x01FF   log entry n, half h, at address 2n+h (h = 0 for bits 31:0)
    0x0200-0x021F   counter k at address 0x200+k
    0x0300          engine state: [1:0] state (0 idle, 1 preload, 2 running, 3 draining),
                    [31:16] IDs removed by time-out
    other           0
    =============== ===================================================================

    Log entries at or past ``LOG_COUNT`` read as 0. The log's memory is read for a fetch only in a cycle in which the checker does not write it, so a fetch waits while errors are being logged.

Counters
~~~~~~~~

Each counter is 32 bits, wraps, and is cleared by ``aresetn`` and at the start of each run.

===== ================== ==============================================================
k     name               counts
===== ================== ==============================================================
0     ``CYCLES``         ``aclk`` edges after the run's first AW handshake, up to and including
                         the edge at which ``BUSY`` falls
1     ``AR_COUNT``       AR handshakes
2     ``AW_COUNT``       AW handshakes
3     ``R_BEATS``        R handshakes
4     ``W_BEATS``        W handshakes
5     ``B_COUNT``        B handshakes
6     ``R_CHECKED``      R beats compared with the golden memory
7     ``R_UNCHECKED``    R beats with RRESP OKAY not compared because their line is unknown
8     ``ERRORS``         errors of every class
9     ``NOT_LOGGED``     errors lost to a full log or queue (not the repeats of
                         ``R_UNEXPECTED`` and ``B_UNEXPECTED``)
10    ``R_ERRORS``       errors of R classes (1 to 6, 11)
11    ``B_ERRORS``       errors of B classes (7 to 10, 12)
12    ``LOG_COUNT``      entries written to the log, at most 256
16+c  class c count      errors of class c, for c = 1 to 12
===== ================== ==============================================================

Other k read 0.

Traffic
-------

A run has two parts. The preload pass writes the whole 16 KB window with 64 INCR bursts of 16 full-width beats, at window offsets 0, 256, 512 and so on, with full strobes. Then both streams issue random requests until the run stops. Reads are allocated only after the last preload write has been allocated. AxCACHE, AxPROT and AxQOS of every request, preload writes included, are those of ``AXI_ATTR``.

Addresses
    A request's address is the window base (``WINDOW_HI``, ``WINDOW_LO``, bits 39:14) plus a 14-bit offset. The window is therefore 16 KB and aligned to 16 KB, and lines are the 256 64-byte lines of the window, numbered by offset bits 13:6.

Random numbers
    Every random choice comes from 32-bit xorshift generators with shifts 13, 17 and 5, in that order (``x ^= x << 13``, ``x ^= x >> 17``, ``x ^= x << 5``). Each generator starts from the seed XOR a constant, and a start value of 0 is replaced by 1. A generator's first output is one step after its start value.

    ========= ============== ===================================================
    stream    constant       use
    ========= ============== ===================================================
    write     0x9E3779B9     random write requests
    read      0x7F4A7C15     random read requests
    throttle  0x2545F491     ``rready`` and ``bready`` throttles
    ========= ============== ===================================================

Random requests
    Each random request of a stream takes the next two outputs of that stream's generator, ``a`` and then ``b``. The fields are:

    ======================== ================================================================
    field                    rule
    ======================== ================================================================
    burst                    ``T`` = sum of the three weights. With ``T`` = 0 the burst is INCR.
                             Otherwise ``p = (b[7:0] * T) >> 8``, and the burst is INCR for
                             ``p`` below the INCR weight, WRAP for ``p`` below the INCR and WRAP
                             weights together, and FIXED otherwise
    length                   ``lo`` and ``hi`` from ``LEN_RANGE`` plus one, ``hi`` raised to
                             ``lo`` if it is below. Length = ``lo + ((a[7:4] * (hi - lo + 1)) >> 4)``
    size                     4 (16 bytes) unless ``b[11:8]`` is below the narrow weight, in
                             which case it is ``b[13:12]`` (1, 2, 4 or 8 bytes)
    offset                   ``a[31:18]``, rounded down to the size unless ``b[19:16]`` is below
                             the unaligned weight
    ID                       the first ID at or above ``a[3:0]``, counting cyclically, whose
                             pool bit is set and which has not timed out in this run
    ======================== ================================================================

    The request is then made legal in this order. A WRAP burst has its length rounded down to 2, 4, 8 or 16 (a length of 1 becomes 2) and its offset rounded down to the size. An INCR burst is shortened so that it ends before the next 4 KB boundary: its length becomes at most ``(4096 - (offset mod 4096, rounded down to the size)) / 2^size``. A FIXED burst is not changed. AxLEN is the length less one.

Preload requests
    Preload write k (k = 0 to 63) has offset ``256k``, INCR, length 16, size 4, and the first ID at or above ``k mod 16`` in the pool. It does not use the write generator.

Write data and strobes
    Each write gets a 16-bit sequence number when it is generated, counting from 0 at the run's first preload write and raised by one for every write, preload or random, so the number does not depend on the order of allocation. Word j (j = 0 to 3, bits ``32j+31:32j``) of beat n of a write with sequence number s, whose beat address has offset ``A``, is derived from the 32-bit key ``k = {s[15:0], A[13:4], n[3:0], j[1:0]}`` in four steps. Here ``rotl(v, r)`` rotates v left by r bits within 32 bits, and ``xorshift`` is one step of the generator given under Random numbers.

    #. ``x0 = seed ^ rotl(k, 8j)``
    #. ``x1 = xorshift(x0)``
    #. ``m = x1 ^ (rotl(x1, 8) & rotl(x1, 19))``
    #. word = ``xorshift(m)``

    The rotation feeds different key bits to each word of a beat, and the AND removes the linear relations that a plain xorshift of the key would leave between the words. No bit lane of a beat is then a fixed function of another, and a swap of two lanes on the data path changes about half of the beats, which the checker reports as ``R_DATA`` errors. For example, beat 2 of the write with s = 64 at ``A`` = 0x1230, under seed 0x00000001, is built as follows.

    === ============ ============ ============ ============ ============
    j   k            x0           x1           m            word
    === ============ ============ ============ ============ ============
    0   0x004048C8   0x004048C9   0x2274E0C5   0x2654E1E7   0xF763C6B3
    1   0x004048C9   0x4048C901   0x74707315   0x64537215   0x482B34BD
    2   0x004048CA   0x48CA0041   0x1086A020   0x1086A030   0x54988C70
    3   0x004048CB   0xCB004049   0xA229386D   0xA301396D   0x01B7B41B
    === ============ ============ ============ ============ ============

    WDATA of that beat is therefore 0x01B7B41B_54988C70_482B34BD_F763C6B3. The strobes are the beat's active byte lanes, by the AXI rules for its size and address. With ``SIZE_MIX[8]`` set, a random write also drops lane i when bits 7 and 6 of data byte i are both 1. Preload writes have every strobe set.

Order on the port
    Each stream shows the gate two candidates, its head and the one after it. The head is allocated when it may go. When the head is held, the second candidate is allocated if it may go and, for a write, does not overlap the held head. The candidate after it then moves up to second place and the head keeps its place, so a request can be overtaken by later requests of its own stream, those of its own ID included, but a write is never overtaken by a write that overlaps it. One address is allocated per cycle at most, and when both streams have a candidate that may go in the same cycle, they alternate. AW requests and W bursts are issued in the order of allocation, and W beats never wait for AWREADY, so a W burst can complete before its AW handshake. A candidate whose ID has been removed by a time-out is discarded when it reaches the gate and is not counted. A nonzero ``READ_COUNT`` or ``WRITE_COUNT`` admits exactly the first that many random requests of the stream that are not discarded. When one request of a count is left, only the older of two random candidates can take it.

Ready throttles
    While ``BUSY``, the throttle generator advances every cycle, and ``m_axi_rready`` is low in a cycle when bits 7:0 of its output are below ``THROTTLE[7:0]``, and ``m_axi_bready`` when bits 15:8 are below ``THROTTLE[15:8]``. With ``THROTTLE`` at 0 both are high in every cycle of a run from its third cycle on. Both are low in the first two cycles of a run, while the throttle generator is loaded, and whenever the engine is not ``BUSY``. In cycle k + 2 of a run the readies follow output k of the throttle generator.

Where requests meet
-------------------

Overlapping requests
    Two requests overlap when their line ranges overlap. The range of an INCR burst runs from its start line to the line of its last byte, that of a FIXED burst is one line, and that of a WRAP burst is its whole container (from the start offset rounded down to the burst's byte count, for that byte count). A write is not allocated while it overlaps any read or write in flight. A read is not allocated while it overlaps a write in flight or either of the write stream's two waiting candidates. A write candidate that the write count or a write cap of 0 no longer admits holds no read. A request that is held delays only its own stream, and later candidates of that stream can pass it as described under Order on the port. For example, a 16-beat WRAP read of 16-byte beats at offset 0x1F0 covers lines 4 to 7, so a write to offset 0x100 is held until that read retires.

In flight
    A read is in flight from its allocation until the golden memory has been read for its last beat. A write is in flight from its allocation until all of its AW handshake, its last W handshake and its B handshake have happened. Each ID has at most eight requests in flight in each direction, and the gate holds at most ``HAZARD_ENTRIES`` requests per direction. ``CAPS`` lowers that for random requests, so a write cap of 0 still lets the preload pass run. A random request is held while its direction has ``CAPS`` requests in flight, preload writes included. A candidate that would pass any of these limits is held. The gate also holds a read while the AR queue is full, and a write while the AW queue or the W queue is full. Each of these queues has four places ahead of its port register, and a W burst keeps its place until its last beat moves on to the W beat stage. The gate takes a queue as full when three places are taken, not counting the request that it allocated in the cycle before, so a queue fills all four places only when its stream is allocated in consecutive cycles. Up to five allocated reads can therefore wait for the AR handshake, and up to five writes for the AW handshake. With WREADY low, up to four writes wait for their W data when their bursts have three or more beats, and up to two more with shorter bursts, whose last beats wait in the beat stage and the W port register.

Same ID
    Requests of one ID and direction are answered in issue order. R beats of different IDs may interleave freely. A B for an ID answers that ID's oldest outstanding write.

Response too early
    The checker judges each R and B by the state at the first edge at which its valid is sampled high, before that edge's own updates. An R beat is legal only if the read that it belongs to had its AR handshake at an earlier edge (P1, P11). The read that a beat belongs to is its ID's oldest read whose beats were not all accepted at earlier edges, so a beat that directly follows the last beat of the previous burst of its ID is judged against the next read. A B is legal only if its write had both its AW handshake and its last W handshake at earlier edges (P2, P13, P20). A response whose valid is first high in the same cycle as that handshake, or before it while ready is low, is an error. An early R beat is still checked as a beat of that read, and an early B still counts as that write's response.

Error responses
    An R beat with RRESP other than OKAY is logged and counted, and is not compared. A B with BRESP other than OKAY is logged, and every line of its write becomes unknown. Reads of an unknown line are counted in ``R_UNCHECKED`` and not compared until the next run's preload.

Time-out
    For each ID and direction the engine counts the cycles in which the oldest outstanding request has had its address handshake (and, for a write, its last W handshake) and its last beat or its B has not arrived, and the matching ready is high. The count restarts at every beat or response of that ID. When it reaches ``TIMEOUT`` the engine logs one time-out entry, retires every request of that ID in that direction, marks the lines of those writes unknown, removes the ID from the pool for the rest of the run and sets ``LOCKED``. With the ready high, a count whose request had its last handshake, or whose ID had its last beat or response, at edge h reaches ``TIMEOUT`` at edge h + ``TIMEOUT`` + 1. If its entry would be flagged at edge f (h + ``TIMEOUT`` + 3 when no other count waits), a beat or response of the ID taken by edge f - 3 restarts the count and no time-out is flagged, and one taken at edge f - 2 or f - 1 still belongs to its request. Requests of that ID that the gate allocated before the time-out are still issued, and their W data is still sent. Every candidate of that ID that the gate has not allocated is discarded, also one that was already waiting at the gate. In flight gives how many such requests the queues can hold. A late response for that ID is logged once as unexpected and counted each time.

Errors in the same cycle
    The log takes one entry per cycle, and up to four more wait in a queue. When an R error and a B error arise at the same edge, the R error is queued first, and time-out entries come after both. An error that finds the queue full, or arrives after 256 entries have been logged in the run, is counted in ``NOT_LOGGED`` and in its class, and not logged.

Ring access during an engine reset
    Ring reads and writes of ring registers work as usual. ``STATUS.IN_RESET`` is 1, fetches complete with 0, and a ``RUN`` written to 1 during the reset does not start a run.

Response checks
---------------

Error classes
~~~~~~~~~~~~~

===== ================ ======================================================================
class name             error
===== ================ ======================================================================
1     ``R_DATA``       an active byte lane of an R beat differs from the golden memory
2     ``R_RESP``       RRESP is not OKAY
3     ``R_EARLY``      RVALID was first high before or in the cycle of its AR handshake
4     ``R_UNEXPECTED`` an R beat for an ID with no outstanding read, which is then discarded
5     ``R_LAST``       RLAST is set on a beat that is not the burst's last, or clear on the last
6     ``R_STABLE``     RVALID fell before its handshake, or RID, RDATA, RRESP or RLAST changed
                       while RVALID was high and RREADY low (P3, P8, P9)
7     ``B_RESP``       BRESP is not OKAY
8     ``B_EARLY``      BVALID was first high before or in the cycle of its AW handshake or its
                       last W handshake
9     ``B_UNEXPECTED`` a B for an ID with no outstanding write, which is then discarded
10    ``B_STABLE``     BVALID fell before its handshake, or BID or BRESP changed while stalled
11    ``R_TIMEOUT``    a read of the ID timed out
12    ``B_TIMEOUT``    a write of the ID timed out
===== ================ ======================================================================

Burst boundaries on R follow the burst lengths held by the engine, not RLAST. A beat can raise several classes (for example ``R_EARLY`` and ``R_DATA``), and each is logged and counted. A beat with ``R_UNEXPECTED`` and a B with ``B_UNEXPECTED`` raise no other class, except ``R_STABLE`` or ``B_STABLE`` for a change sampled at their handshake edge. Only the first ``R_UNEXPECTED`` and ``B_UNEXPECTED`` of each ID in a run is logged, and every one is counted. ``R_STABLE`` and ``B_STABLE`` are raised once for each stalled transfer.

Log entries
~~~~~~~~~~~

The log holds the first 256 errors of a run in a 256 x 64 memory, entry 0 first.

======= =============================================================================
bits    field
======= =============================================================================
63:60   class
59:56   ID (of the beat, response or time-out)
55:54   RRESP or BRESP received (0 for a time-out)
53:50   beat number within its burst, for classes 1 to 6 (0 otherwise)
49:42   line of the beat (classes 1 to 6) or, for classes 7 to 12, first line of the request's
        line range (for WRAP, of its container), 0 where the response matched no request
41:36   0
35:32   lowest byte lane that differs (class 1), 0 otherwise
31:0    stamp: the ``CYCLES`` value at the edge at which the error was flagged
======= =============================================================================

An R beat's errors are flagged exactly five edges after its handshake (``R_STABLE`` five edges after the edge that sampled the violation), so a read mismatch is flagged two cycles inside the specification's limit of seven. B errors are flagged exactly two edges after the B handshake or the sampled violation.

The engine takes one time-out per edge, reads before writes and lower IDs first, and a count that has to wait stays at ``TIMEOUT`` until its turn. A time-out is flagged two edges after its count reaches ``TIMEOUT`` when no other count is waiting. When k counts reach ``TIMEOUT`` at the same edge, they are flagged two to k + 1 edges after it. A waiting count still restarts at a beat or response of its ID, and no time-out is then flagged for it.

When several classes of one beat are flagged at one edge, they are queued in class order, lowest first.

Scan
----

In shift mode ``scan_en`` is 1 and both clocks are driven by the tester at 10 ns. There are eight chains from ``scan_in[k]`` to ``scan_out[k]``. Chains 0 to 6 hold the ``aclk`` registers and chain 7 the ``rclk`` registers. Each scan flop drives its inverted state to the next, so a chain inverts once per register. The chain order and lengths are written by the flow into the build folder. In functional operation ``scan_en`` must be 0, and ``scan_out`` then carries no meaning.
