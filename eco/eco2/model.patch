diff -ruN a/model/atg_ref.py b/model/atg_ref.py
--- a/model/atg_ref.py
+++ b/model/atg_ref.py
@@ -306,8 +306,8 @@
     return burst, length, size, offset
 
 
-def random_request(config, write, index, a, b):
-    ident = choose_id(bits(a, 3, 0), config.pool)
+def random_request(config, write, index, a, b, removed=frozenset()):
+    ident = choose_id(bits(a, 3, 0), config.pool, removed)
     if ident is None:
         return None
     burst, length, size, offset = random_fields(config, a, b)
@@ -317,11 +317,11 @@
                    holes=write and config.strobe_holes, base=config.window_base)
 
 
-def preload_requests(config):
+def preload_requests(config, removal=None):
     cache, prot, qos = config.attributes
     requests = []
     for k in range(PRELOAD_WRITES):
-        ident = choose_id(k % 16, config.pool)
+        ident = choose_id(k % 16, config.pool, removed_at(removal, True, k))
         if ident is None:
             break
         requests.append(Request(write=True, index=k, ident=ident, offset=256 * k,
@@ -331,7 +331,21 @@
     return requests
 
 
-def read_stream(config):
+@dataclass(frozen=True)
+class Removal:
+    """IDs that a time-out removes, with the first read and write generated after it."""
+    ids: frozenset
+    first_read: int
+    first_write: int
+
+
+def removed_at(removal, write, index):
+    if removal is None:
+        return frozenset()
+    return removal.ids if index >= (removal.first_write if write else removal.first_read) else frozenset()
+
+
+def read_stream(config, removal=None):
     """Reads in generation order. Endless when READ_COUNT is 0 and the read cap is not."""
     if config.read_cap == 0:
         return
@@ -340,16 +354,16 @@
     while config.read_count == 0 or index < config.read_count:
         a = generator.next()
         b = generator.next()
-        request = random_request(config, False, index, a, b)
+        request = random_request(config, False, index, a, b, removed_at(removal, False, index))
         if request is None:
             return
         yield request
         index += 1
 
 
-def write_stream(config):
+def write_stream(config, removal=None):
     """Writes in generation order, the preload pass first. A write cap of 0 leaves only the preload."""
-    preload = preload_requests(config)
+    preload = preload_requests(config, removal)
     yield from preload
     if config.write_cap == 0:
         return
@@ -359,7 +373,7 @@
         a = generator.next()
         b = generator.next()
         index = len(preload) + count
-        request = random_request(config, True, index, a, b)
+        request = random_request(config, True, index, a, b, removed_at(removal, True, index))
         if request is None:
             return
         request.sequence = index & 0xFFFF
@@ -431,11 +445,22 @@
 
 R_DATA, R_RESP, B_RESP, DROP_B, DROP_R, B_EARLY, R_EARLY = 1, 2, 3, 4, 5, 6, 7
 R_LAST_MISSING, R_LAST_EARLY, R_UNSTABLE, B_UNSTABLE, R_UNEXPECTED = 8, 9, 10, 11, 12
-B_UNEXPECTED, R_LANE_SWAP = 13, 14
+B_UNEXPECTED, R_LANE_SWAP, R_ID_CHANGE, B_ID_CHANGE, AW_HOLD = 13, 14, 15, 16, 17
 
 READ_FAULTS = {R_DATA, R_RESP, DROP_R, R_EARLY, R_LAST_MISSING, R_LAST_EARLY, R_UNSTABLE,
-               R_UNEXPECTED, R_LANE_SWAP}
-WRITE_FAULTS = {B_RESP, DROP_B, B_EARLY, B_UNSTABLE, B_UNEXPECTED}
+               R_UNEXPECTED, R_LANE_SWAP, R_ID_CHANGE}
+WRITE_FAULTS = {B_RESP, DROP_B, B_EARLY, B_UNSTABLE, B_UNEXPECTED, B_ID_CHANGE, AW_HOLD}
+
+# Argument bit of R_UNSTABLE and B_UNSTABLE. The change then comes at an edge at which the
+# transfer is still stalled, and the transfer is taken later, so R_STABLE or B_STABLE is
+# flagged on its own with response 0.
+CHANGE_WHILE_STALLED = 1 << 16
+
+# An AW held in the preload pass stalls the write stream until a dropped write has timed
+# out. Up to this many writes past the held one, and the first reads, can have been
+# generated before the time-out and still carry the removed ID.
+WRITES_AHEAD = 10
+READS_AHEAD = 6
 
 CLASS_NAMES = {
     1: "R_DATA", 2: "R_RESP", 3: "R_EARLY", 4: "R_UNEXPECTED", 5: "R_LAST", 6: "R_STABLE",
@@ -537,6 +562,18 @@
                    for read in reads if read.ident == ident for write in reach)
 
 
+def timeout_removal(config, faults):
+    """IDs that time out behind a held preload AW, and the first requests generated without
+    them. None when the case holds no AW."""
+    hold = next((f for f in faults if f.kind == AW_HOLD), None)
+    if hold is None:
+        return None
+    preload = preload_requests(config)
+    ids = frozenset(preload[f.index].ident for f in faults
+                    if f.kind == DROP_B and f.index < min(hold.index, len(preload)))
+    return Removal(ids, READS_AHEAD, hold.index + WRITES_AHEAD + 1)
+
+
 def check_faults(config, reads, writes, faults):
     """Refuse faults that are malformed or whose result the model cannot fix."""
     read_ids = {r.ident for r in reads}
@@ -570,6 +607,41 @@
         if fault.kind == R_LAST_EARLY and fault.beat == request.length - 1:
             raise ValueError("R_LAST_EARLY on the last beat")
 
+        # The first ID of a changed response is looked up at the stalled edge, so that ID
+        # must have nothing outstanding then. It has no request in the run, or for an early
+        # response all its requests come before the changed one and are answered first.
+        if fault.kind in (R_ID_CHANGE, B_ID_CHANGE):
+            first = fault.argument & 0xF
+            write = fault.kind == B_ID_CHANGE
+            if first == request.ident:
+                raise ValueError("an ID change to the same ID")
+            if bits(config["THROTTLE"], 15, 8) == 0 if write else bits(config["THROTTLE"], 7, 0) == 0:
+                raise TimingDependent("the ready is never low, so the response is never stalled")
+            unstable = B_UNSTABLE if write else R_UNSTABLE
+            if any(f.kind == unstable and (f.index, f.beat) == (fault.index, fault.beat) for f in faults):
+                raise ValueError("request %d beat %d has two changes while stalled" % key[1:])
+            early = any(f.kind == (B_EARLY if write else R_EARLY) and f.index == fault.index for f in faults)
+            if early and fault.beat != 0:
+                raise ValueError("an early ID change must be on the first beat")
+            users = [r for r in own if r.ident == first]
+            if users and not early:
+                raise TimingDependent("ID %d has requests in the run" % first)
+            if any(r.index > fault.index for r in users):
+                raise TimingDependent("ID %d has requests after the changed response" % first)
+            if not write and users and not read_order_fixed(reads, writes, first):
+                raise TimingDependent("a read of ID %d may be passed and issued after the changed one"
+                                      % first)
+            if write and any(not w.preload for w in users):
+                raise TimingDependent("a random write of ID %d may be passed and issued late" % first)
+
+        if fault.kind == AW_HOLD:
+            if not request.preload:
+                raise ValueError("AW_HOLD on a random write")
+            if not any(f.kind == DROP_B and f.index < fault.index for f in faults):
+                raise ValueError("AW_HOLD with no earlier dropped write to wait for")
+            if sum(f.kind == AW_HOLD for f in faults) > 1:
+                raise ValueError("more than one AW_HOLD")
+
         # the swap's effect rests on the data, known only where the preload wrote last
         if fault.kind == R_LANE_SWAP:
             first, second = swapped_bits(fault)
@@ -602,8 +674,11 @@
 
         # a timed-out ID leaves the pool at a time the model does not know
         if fault.kind in (DROP_R, DROP_B):
-            if request.preload:
+            held_aw = any(f.kind == AW_HOLD and f.index > fault.index for f in faults)
+            if request.preload and not held_aw:
                 raise TimingDependent("time-out during the preload pass")
+            if request.preload and config["TIMEOUT"] == 0:
+                raise ValueError("a held AW waits for a time-out, and TIMEOUT is 0")
             if any(r.ident == request.ident for r in own[fault.index + 1:]):
                 raise TimingDependent("ID %d is used again after the time-out" % request.ident)
             # it may overtake an earlier request of its ID, which then gets its beats or B
@@ -657,20 +732,29 @@
 
         counts["B_COUNT"] += 1
         flagged = []
+        stalled = []
         resp = 0
-        if find(B_EARLY, write.index):
-            flagged.append(LogEntry(8, write.ident, 0, 0, write.first_line, 0))
         fault = find(B_RESP, write.index)
         if fault:
             resp = fault.argument & 3
         fault = find(B_UNSTABLE, write.index)
         if fault:
             resp ^= fault.argument & 3
-            flagged.append(LogEntry(10, write.ident, resp, 0, write.first_line, 0))
+            if fault.argument & CHANGE_WHILE_STALLED:
+                stalled.append(LogEntry(10, write.ident, 0, 0, write.first_line, 0))
+            else:
+                flagged.append(LogEntry(10, write.ident, resp, 0, write.first_line, 0))
+
+        # the first BID has no write outstanding, so its B_STABLE carries line 0
+        fault = find(B_ID_CHANGE, write.index)
+        if fault:
+            stalled.append(LogEntry(10, fault.argument & 0xF, 0, 0, 0, 0))
+        if find(B_EARLY, write.index):
+            flagged.append(LogEntry(8, write.ident, resp, 0, write.first_line, 0))
         if resp:
             flagged.append(LogEntry(7, write.ident, resp, 0, write.first_line, 0))
             unknown.update(range(write.first_line, write.last_line + 1))
-        errors.extend(sorted(flagged, key=lambda entry: entry.cls))
+        errors.extend(stalled + sorted(flagged, key=lambda entry: entry.cls))
 
         # the extra B matches no request, so it carries line 0 and raises nothing else
         fault = find(B_UNEXPECTED, write.index)
@@ -705,8 +789,15 @@
                 flagged.append(LogEntry(5, read.ident, resp, beat, line, 0))
             if find(R_LAST_EARLY, read.index, beat):
                 flagged.append(LogEntry(5, read.ident, resp, beat, line, 0))
-            if find(R_UNSTABLE, read.index, beat):
+            stalled = []
+            fault = find(R_UNSTABLE, read.index, beat)
+            if fault and fault.argument & CHANGE_WHILE_STALLED:
+                stalled.append(LogEntry(6, read.ident, 0, beat, line, 0))
+            elif fault:
                 flagged.append(LogEntry(6, read.ident, resp, beat, line, 0))
+            fault = find(R_ID_CHANGE, read.index, beat)
+            if fault:
+                stalled.append(LogEntry(6, fault.argument & 0xF, 0, 0, 0, 0))
 
             # the subordinate's changed lanes stay changed up to the handshake
             corrupt = set()
@@ -727,7 +818,7 @@
                 counts["R_CHECKED"] += 1
                 if corrupt:
                     flagged.append(LogEntry(1, read.ident, 0, beat, line, min(corrupt)))
-            errors.extend(sorted(flagged, key=lambda entry: entry.cls))
+            errors.extend(stalled + sorted(flagged, key=lambda entry: entry.cls))
 
         fault = find(R_UNEXPECTED, read.index)
         if fault:
@@ -788,7 +879,8 @@
             raise ValueError("request %d is not in the run" % fault.index)
         request = own[fault.index]
         if request.preload:
-            raise TimingDependent("time-out during the preload pass")
+            check_preload_discard(config, writes, faults)
+            continue
         # an earlier random request of the ID could be passed by this one and be held with it
         if any(r.ident == request.ident and not r.preload for r in own[:fault.index]):
             raise TimingDependent("request %d is not the first random one of ID %d"
@@ -803,6 +895,26 @@
         raise TimingDependent("IDs %s are dropped in both directions" % sorted(read_ids & write_ids))
 
 
+def preload_discard(writes, faults):
+    return any(f.kind == DROP_B and writes[f.index].preload for f in faults)
+
+
+def check_preload_discard(config, writes, faults):
+    """A held preload write whose ID has at least eight more preload writes behind it. The
+    held write and the next seven fill the ID's eight places, the eighth waits at the gate
+    until the time-out discards it, and the preload pass never completes. The run then ends
+    by itself with no read issued."""
+    if len(faults) != 1 or faults[0].kind != DROP_B:
+        raise ValueError("a held preload write must be the case's only fault")
+    if config["TIMEOUT"] == 0:
+        raise ValueError("a held preload write needs a time-out, and TIMEOUT is 0")
+    dropped = writes[faults[0].index]
+    behind = [w for w in writes[dropped.index + 1:] if w.preload and w.ident == dropped.ident]
+    if len(behind) < PER_ID_LIMIT:
+        raise TimingDependent("ID %d has %d preload writes behind write %d, so nothing need be discarded"
+                              % (dropped.ident, len(behind), dropped.index))
+
+
 def predict_held(config, reads, writes, faults):
     """Log entries and error counters of a run whose dropped requests hold their ID.
 
@@ -810,6 +922,8 @@
     then the oldest outstanding request of its ID. The handshake and beat counters
     depend on how many requests of the ID reached the port, so their masks are 0. When
     every pool ID is dropped, the run ends with an empty pool and not by its counts.
+    A held preload write whose time-out discards a preload write ends the run in the
+    preload pass, so no read is issued and the read counters are known to be 0.
     """
     check_held_faults(config, reads, writes, faults)
     entries = []
@@ -833,4 +947,7 @@
     counters[counter_index("LOG_COUNT")] = (len(entries), MASK32)
     for c, n in class_counts.items():
         counters[16 + c] = (n, MASK32)
+    if preload_discard(writes, faults):
+        for name in ("AR_COUNT", "R_BEATS", "R_CHECKED", "R_UNCHECKED"):
+            counters[counter_index(name)] = (0, MASK32)
     return Prediction(entries=entries, ordered=len(entries) <= 1, counters=counters)
diff -ruN a/model/gen_cases.py b/model/gen_cases.py
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -27,8 +27,9 @@
     return {"SEED_LO": seed & 0xFFFF, "SEED_HI": seed >> 16}
 
 
-def streams(config):
-    return list(ref.read_stream(config)), list(ref.write_stream(config))
+def streams(config, faults=()):
+    removal = ref.timeout_removal(config, faults)
+    return list(ref.read_stream(config, removal)), list(ref.write_stream(config, removal))
 
 
 def quiet(requests, index, gap):
@@ -355,6 +356,127 @@
     raise RuntimeError("no seed spaces two writes of one ID four to six writes apart")
 
 
+# Stalled responses that change. Both readies are throttled, so that the testbench can
+# raise a response at an edge where the ready is low at that edge and the next.
+
+def stalled_config(seed, **fields):
+    values = dict(BURST_MIX=0x0011, LEN_RANGE=0x0F00, ID_POOL=0x0F0F, THROTTLE=0x4040,
+                  READ_COUNT=16, WRITE_COUNT=8)
+    values.update(fields)
+    return case_config(**seed_fields(seed), **values)
+
+
+def accepted(config, faults, requests):
+    reads, writes = requests
+    try:
+        ref.check_faults(config, reads, writes, faults)
+    except ref.TimingDependent:
+        return False
+    return True
+
+
+def id_change_r():
+    """A stalled beat shows RID 12, which is outside the pool, and then its own ID at the
+    next stalled edge. The read's AR is long done, so only R_STABLE is logged, for ID 12."""
+    config = stalled_config(0x510E527F)
+    reads, _ = streams(config)
+    read = next(r for r in reads[4:] if r.length >= 2)
+    return config, [ref.Fault(ref.R_ID_CHANGE, read.index, 1, 0, 0xC)]
+
+
+def id_change_r_early():
+    """The first beat of a read is raised with the ID of an earlier read while RREADY is low,
+    and shows its own ID from the edge of its AR handshake on. The beat is early, and the
+    earlier ID, which has no read left, has had more ARs than the read's own ID."""
+    for seed in range(0x510E527F, 0x510E527F + 256):
+        config = stalled_config(seed)
+        reads, writes = streams(config)
+        for read in reads[3:]:
+            if not first_of_id(reads, read.index):
+                continue
+            for cover in reads[:read.index - 1]:
+                faults = [ref.Fault(ref.R_EARLY, read.index),
+                          ref.Fault(ref.R_ID_CHANGE, read.index, 0, 0, cover.ident)]
+                if accepted(config, faults, (reads, writes)):
+                    return config, faults
+    raise RuntimeError("no read has an earlier ID that is done before it")
+
+
+def early_change_r():
+    """An early first beat whose RDATA changes at the next stalled edge. R_EARLY must stay,
+    because it is judged at the edge at which RVALID was first high."""
+    config = stalled_config(0x510E527F)
+    reads, _ = streams(config)
+    read = next(r for r in reads[3:] if first_of_id(reads, r.index))
+    return config, [ref.Fault(ref.R_EARLY, read.index),
+                    ref.Fault(ref.R_UNSTABLE, read.index, 0, 9, 0x81 | ref.CHANGE_WHILE_STALLED)]
+
+
+def id_change_b():
+    """A stalled B shows BID 12, which is outside the pool, and then its own ID at the next
+    stalled edge. Its write is long done, so only B_STABLE is logged, for ID 12."""
+    config = stalled_config(0x9B05688C)
+    _, writes = streams(config)
+    write = next(w for w in writes[ref.PRELOAD_WRITES:] if quiet(writes, w.index, 8))
+    return config, [ref.Fault(ref.B_ID_CHANGE, write.index, 0, 0, 0xC)]
+
+
+def id_change_b_early():
+    """A B is raised with BID 0 one edge before its write's last W handshake while BREADY is
+    low, and shows its own ID from that handshake on. ID 0 has only its 20 preload writes,
+    all answered by then, and the write's own ID had 4 before it."""
+    for seed in range(0x9B05688C, 0x9B05688C + 256):
+        config = stalled_config(seed)
+        reads, writes = streams(config)
+        random_writes = writes[ref.PRELOAD_WRITES:]
+        if any(w.ident == 0 for w in random_writes):
+            continue
+        for write in random_writes[4:]:
+            if not first_of_id(random_writes, write.index - ref.PRELOAD_WRITES) or not quiet(writes, write.index, 8):
+                continue
+            faults = [ref.Fault(ref.B_EARLY, write.index), ref.Fault(ref.B_ID_CHANGE, write.index, 0, 0, 0)]
+            if accepted(config, faults, (reads, writes)):
+                return config, faults
+    raise RuntimeError("no seed leaves ID 0 to the preload")
+
+
+def early_change_b():
+    """An early B whose BRESP changes to SLVERR at the next stalled edge. B_EARLY must stay.
+    The write's lines become unknown, so it is one that no read meets."""
+    config = stalled_config(0x9B05688C)
+    reads, writes = streams(config)
+    write = next(w for w in writes[ref.PRELOAD_WRITES:]
+                 if quiet(writes, w.index, 8) and not overlaps_reads(w, reads))
+    return config, [ref.Fault(ref.B_EARLY, write.index),
+                    ref.Fault(ref.B_UNSTABLE, write.index, 0, 0, 2 | ref.CHANGE_WHILE_STALLED)]
+
+
+# Time-outs in the preload pass
+
+def preload_hang():
+    """Reset configuration. Preload write 0 (ID 0) never gets its B, and the subordinate holds
+    every later B of ID 0. ID 0 fills its rows, and its time-out discards the ID 0 writes
+    waiting at the gate, so the preload pass cannot complete. The run must end by itself
+    without a read."""
+    return ref.Config(READ_COUNT=16, WRITE_COUNT=16), [ref.Fault(ref.DROP_B, 0)]
+
+
+def preload_timeout():
+    """Preload write 5 never gets its B, and the AW of preload write 9 is held until write 5
+    has timed out, so the write candidates are ID 0 writes then and none is discarded. The
+    preload pass completes with write 5's lines unknown, and the random requests use the
+    seven IDs left. Some reads meet those lines and are counted as unchecked."""
+    faults = [ref.Fault(ref.DROP_B, 5), ref.Fault(ref.AW_HOLD, 9)]
+    for seed in range(0x6A09E667, 0x6A09E667 + 256):
+        config = case_config(**seed_fields(seed), BURST_MIX=0x0011, LEN_RANGE=0x0F00, ID_POOL=0x00FF,
+                            TIMEOUT=0x0100, READ_COUNT=24, WRITE_COUNT=8)
+        reads, writes = streams(config, faults)
+        if (accepted(config, faults, (reads, writes))
+                and sum(ref.requests_overlap(read, writes[5]) for read in reads) >= 2):
+            return config, faults
+    raise RuntimeError("no seed keeps ID 5 out of the first reads and reads its lines")
+
+
 def held_streams(config):
     """Requests past the counts as well, since those of a timed-out ID are discarded."""
     open_config = ref.Config(**{name: config[name] for name in ref.REGISTER_NAMES})
@@ -460,9 +582,18 @@
     "wrap_held_write": wrap_held_write,
     "timeout_edge": timeout_edge,
     "timeout_edge_w": timeout_edge_w,
+    "id_change_r": id_change_r,
+    "id_change_r_early": id_change_r_early,
+    "early_change_r": early_change_r,
+    "id_change_b": id_change_b,
+    "id_change_b_early": id_change_b_early,
+    "early_change_b": early_change_b,
+    "preload_hang": preload_hang,
+    "preload_timeout": preload_timeout,
 }
 
-HELD_CASES = {"timeout_held", "timeout_all_r", "timeout_all_w", "timeout_edge", "timeout_edge_w"}
+HELD_CASES = {"timeout_held", "timeout_all_r", "timeout_all_w", "timeout_edge", "timeout_edge_w",
+              "preload_hang"}
 
 
 # files
@@ -479,7 +610,7 @@
         reads, writes = held_streams(config)
         prediction = ref.predict_held(config, reads, writes, faults)
     else:
-        reads, writes = streams(config)
+        reads, writes = streams(config, faults)
         prediction = ref.predict(config, reads, writes, faults)
     os.makedirs(folder, exist_ok=True)
 
diff -ruN a/model/test_atg_ref.py b/model/test_atg_ref.py
--- a/model/test_atg_ref.py
+++ b/model/test_atg_ref.py
@@ -394,6 +394,118 @@
                     [ref.Fault(ref.R_UNSTABLE, 0, 0, 0, 1)])
 
 
+# responses changed while stalled
+
+def test_changed_rid_logs_stable_for_the_first_id():
+    # RID 12 has no read, so R_STABLE is the only entry and carries beat 0 and line 0
+    fault = ref.Fault(ref.R_ID_CHANGE, 0, 1, 0, 0xC)
+    prediction = ref.predict(ref.Config(**BOUNDED), [one_read()], [one_write()], [fault])
+    assert [e.encode() for e in prediction.entries] == [0x6C00000000000000]
+    assert counter(prediction, "R_STABLE") == 1 and counter(prediction, "R_EARLY") == 0
+
+
+def test_changed_rid_keeps_an_early_beat_early():
+    reads = [one_read(index=0, ident=5, offset=0x1000), one_read(index=1)]
+    faults = [ref.Fault(ref.R_EARLY, 1), ref.Fault(ref.R_ID_CHANGE, 1, 0, 0, 5)]
+    prediction = ref.predict(ref.Config(**BOUNDED), reads, [one_write()], faults)
+    assert [e.encode() for e in prediction.entries] == [0x6500000000000000, 0x3300200000000000]
+    assert not prediction.ordered
+
+
+def test_data_changed_at_a_stalled_edge_logs_stable_with_okay():
+    fault = ref.Fault(ref.R_UNSTABLE, 0, 1, 9, 0x81 | ref.CHANGE_WHILE_STALLED)
+    prediction = ref.predict(ref.Config(**BOUNDED), [one_read()], [one_write()], [fault])
+    assert [e.encode() for e in prediction.entries] == [0x6304200000000000, 0x1304200900000000]
+
+
+def test_changed_bid_logs_stable_for_the_first_id():
+    fault = ref.Fault(ref.B_ID_CHANGE, 0, 0, 0, 0xC)
+    prediction = ref.predict(ref.Config(**BOUNDED), [one_read()], [one_write()], [fault])
+    assert [e.encode() for e in prediction.entries] == [0xAC00000000000000]
+    assert counter(prediction, "B_EARLY") == 0
+
+
+def test_changed_bid_keeps_an_early_b_early():
+    writes = [one_write(index=0, ident=10, offset=0x2040, preload=True), one_write(index=1)]
+    faults = [ref.Fault(ref.B_EARLY, 1), ref.Fault(ref.B_ID_CHANGE, 1, 0, 0, 10)]
+    prediction = ref.predict(ref.Config(**BOUNDED), [one_read()], writes, faults)
+    assert [e.encode() for e in prediction.entries] == [0xAA00000000000000, 0x8600480000000000]
+
+
+def test_early_b_with_changed_bresp_keeps_b_early():
+    # B_STABLE flagged on its own with OKAY, then B_RESP and B_EARLY with the SLVERR taken
+    faults = [ref.Fault(ref.B_EARLY, 0), ref.Fault(ref.B_UNSTABLE, 0, 0, 0, 2 | ref.CHANGE_WHILE_STALLED)]
+    prediction = ref.predict(ref.Config(**BOUNDED), [one_read(offset=0x1000)], [one_write()], faults)
+    assert [e.encode() for e in prediction.entries] == [0xA600480000000000, 0x7680480000000000,
+                                                       0x8680480000000000]
+
+
+@pytest.mark.parametrize("reads, faults, error", [
+    # the first ID has a read of its own, so its state at the stalled edge is not known
+    ([one_read(index=0, ident=5, offset=0x1000), one_read(index=1)],
+     [ref.Fault(ref.R_ID_CHANGE, 1, 0, 0, 5)], ref.TimingDependent),
+    # an early change must be on the first beat
+    ([one_read(index=0, ident=5, offset=0x1000), one_read(index=1)],
+     [ref.Fault(ref.R_EARLY, 1), ref.Fault(ref.R_ID_CHANGE, 1, 1, 0, 5)], ValueError),
+    # the first ID reads again after the changed beat
+    ([one_read(index=0, ident=5, offset=0x1000), one_read(index=1), one_read(index=2, ident=5, offset=0x2000)],
+     [ref.Fault(ref.R_EARLY, 1), ref.Fault(ref.R_ID_CHANGE, 1, 0, 0, 5)], ref.TimingDependent),
+    ([one_read()], [ref.Fault(ref.R_ID_CHANGE, 0, 0, 0, 3)], ValueError),
+    ([one_read()], [ref.Fault(ref.R_ID_CHANGE, 0, 1, 0, 0xC), ref.Fault(ref.R_UNSTABLE, 0, 1, 9, 0x81)], ValueError),
+])
+def test_refuses_id_changes(reads, faults, error):
+    with pytest.raises(error):
+        ref.predict(ref.Config(**BOUNDED), reads, [one_write()], faults)
+
+
+def test_refuses_id_change_without_throttle():
+    config = ref.Config(READ_COUNT=1, WRITE_COUNT=1, THROTTLE=0x0040)
+    with pytest.raises(ref.TimingDependent):
+        ref.predict(config, [one_read()], [one_write()], [ref.Fault(ref.B_ID_CHANGE, 0, 0, 0, 0xC)])
+
+
+# time-outs in the preload pass
+
+def test_held_aw_removes_the_id_from_later_requests():
+    config = ref.Config(ID_POOL=0x00FF, TIMEOUT=0x0100, READ_COUNT=24, WRITE_COUNT=8)
+    faults = [ref.Fault(ref.DROP_B, 5), ref.Fault(ref.AW_HOLD, 9)]
+    removal = ref.timeout_removal(config, faults)
+    assert removal == ref.Removal(frozenset({5}), ref.READS_AHEAD, 9 + ref.WRITES_AHEAD + 1)
+    writes = list(ref.write_stream(config, removal))
+    # preload write 21 takes the next ID of the pool
+    assert [w.ident for w in writes[19:23]] == [3, 4, 6, 6]
+    assert not any(w.ident == 5 for w in writes[ref.PRELOAD_WRITES:])
+
+
+def test_preload_time_out_behind_a_held_aw():
+    config = ref.Config(ID_POOL=0x00FF, TIMEOUT=0x0100, READ_COUNT=4, WRITE_COUNT=4)
+    faults = [ref.Fault(ref.DROP_B, 5), ref.Fault(ref.AW_HOLD, 9)]
+    removal = ref.timeout_removal(config, faults)
+    reads = [one_read(index=0, ident=1, offset=0x500), one_read(index=1, ident=2, offset=0x1000)]
+    writes = list(ref.write_stream(config, removal))[:ref.PRELOAD_WRITES]
+    prediction = ref.predict(config, reads, writes, faults)
+    assert [e.encode() for e in prediction.entries] == [0xC500500000000000]
+    assert counter(prediction, "R_UNCHECKED") == 4 and counter(prediction, "B_COUNT") == 63
+
+    # without the held AW the time-out could meet any preload candidate
+    with pytest.raises(ref.TimingDependent):
+        ref.predict(config, reads, writes, faults[:1])
+
+
+def test_held_preload_write_ends_the_run_without_reads():
+    config = ref.Config(READ_COUNT=16, WRITE_COUNT=16)
+    writes = ref.take(ref.write_stream(config), 80)
+    prediction = ref.predict_held(config, [], writes, [ref.Fault(ref.DROP_B, 0)])
+    assert prediction.entries == [ref.LogEntry(12, 0, 0, 0, 0, 0)]
+    assert prediction.counters[ref.counter_index("AR_COUNT")] == (0, ref.MASK32)
+    assert prediction.counters[ref.counter_index("R_BEATS")] == (0, ref.MASK32)
+    assert prediction.counters[ref.counter_index("AW_COUNT")][1] == 0
+
+    # ID 1 has only four preload writes, so its time-out need not discard one
+    with pytest.raises(ref.TimingDependent):
+        ref.predict_held(config, [], writes, [ref.Fault(ref.DROP_B, 1)])
+
+
 # time-outs that hold their ID
 
 HELD = dict(ID_POOL=0x0421, READ_COUNT=4, WRITE_COUNT=4)
diff -ruN a/model/cases.mk b/model/cases.mk
--- a/model/cases.mk
+++ b/model/cases.mk
@@ -3,7 +3,9 @@
 PYTHON ?= python3
 CASE_NAMES := workload random faults_r last_beat last_unexpected faults_b timeout log_full reset directed_one_id directed_wrap \
               late_aw unknown_all alternate timeout_held \
-              timeout_all_r timeout_all_w wrap_held_write timeout_edge timeout_edge_w
+              timeout_all_r timeout_all_w wrap_held_write timeout_edge timeout_edge_w \
+              id_change_r id_change_r_early early_change_r id_change_b id_change_b_early early_change_b \
+              preload_hang preload_timeout
 
 cases:
 	$(PYTHON) model/gen_cases.py --out tests/cases $(CASE_NAMES)
