diff -ruN a/tb/hummock_atg_tb_pkg.sv b/tb/hummock_atg_tb_pkg.sv
--- a/tb/hummock_atg_tb_pkg.sv
+++ b/tb/hummock_atg_tb_pkg.sv
@@ -85,6 +85,12 @@
   localparam int FAULT_R_UNEXPECTED = 12;
   localparam int FAULT_B_UNEXPECTED = 13;
   localparam int FAULT_R_LANE_SWAP = 14;
+  localparam int FAULT_R_ID_CHANGE = 15;
+  localparam int FAULT_B_ID_CHANGE = 16;
+  localparam int FAULT_AW_HOLD = 17;
+
+  // argument bit of R_UNSTABLE and B_UNSTABLE: change at a stalled edge, take the transfer later
+  localparam int CHANGE_WHILE_STALLED = 16;
 
   localparam logic [1:0] BURST_FIXED = 2'd0;
   localparam logic [1:0] BURST_INCR = 2'd1;
@@ -216,7 +222,7 @@
   // per-beat kinds keep their beat number; the others are keyed at beat 0
   function automatic bit fault_per_beat(int kind);
     return kind == FAULT_R_DATA || kind == FAULT_R_RESP || kind == FAULT_R_LAST_EARLY
-           || kind == FAULT_R_UNSTABLE || kind == FAULT_R_LANE_SWAP;
+           || kind == FAULT_R_UNSTABLE || kind == FAULT_R_LANE_SWAP || kind == FAULT_R_ID_CHANGE;
   endfunction
 
   function automatic void index_faults();
@@ -227,7 +233,7 @@
     for (int i = 0; i < fault_count; i++) begin
       entry = case_faults[i];
       kind = int'(entry[63:56]);
-      if (kind < 1 || kind > FAULT_R_LANE_SWAP)
+      if (kind < 1 || kind > FAULT_AW_HOLD)
         fail($sformatf("faults.hex line %0d has unknown kind %0d", i, kind));
       fault_table[entry_key(entry)] = entry;
     end
diff -ruN a/tb/tb_axi_subordinate.sv b/tb/tb_axi_subordinate.sv
--- a/tb/tb_axi_subordinate.sv
+++ b/tb/tb_axi_subordinate.sv
@@ -131,6 +131,37 @@
   bit read_held [16];
   bit write_held [16];
 
+  // responses answered per ID, against the case file's requests of that ID
+  int reads_answered [16];
+  int writes_answered [16];
+
+  // a response raised with another ID, which changes to its own at the next edge
+  bit r_id_pending;
+  bit r_early_pending;
+  logic [3:0] r_own_id;
+  logic [63:0] r_id_fault;
+  bit b_id_pending;
+  bit b_early_pending;
+  logic [3:0] b_own_id;
+  logic [63:0] b_id_fault;
+  int stall_wait;
+
+  // a held AW waits for the dropped write's time-out
+  int bready_high_count;
+  int drop_ready_count;
+
+  // Both readies follow the throttle generator while the engine is busy. We find the
+  // generator's place from the readies seen in the run, so that a response can be
+  // raised where the ready is low at two edges in a row.
+  localparam int RUN_EDGES = 1 << 17;
+  localparam int ALIGN_EDGES = 64;
+  logic [15:0] throttle_output [0:RUN_EDGES-1];
+  bit rready_seen [0:RUN_EDGES-1];
+  bit bready_seen [0:RUN_EDGES-1];
+  int run_edges;
+  int throttle_shift;
+  int align_tried;
+
   function automatic bit chance(int weight);
     random_state = xorshift(random_state);
     return int'(random_state[7:0]) < weight;
@@ -147,6 +178,16 @@
       write_held[i] = 0;
     end
     late_aw_until = -1;
+    for (int i = 0; i < 16; i++) begin
+      reads_answered[i] = 0;
+      writes_answered[i] = 0;
+    end
+    r_id_pending = 0;
+    r_early_pending = 0;
+    b_id_pending = 0;
+    b_early_pending = 0;
+    stall_wait = 0;
+    drop_ready_count = -1;
     for (int i = 0; i < SLOTS; i++) begin
       write_aw_done[i] = 0;
       write_w_done[i] = 0;
@@ -174,6 +215,9 @@
     random_state = 32'h1357_9BDF;
     edge_count = 0;
     reset_seen = 1;
+    run_edges = 0;
+    throttle_shift = -1;
+    bready_high_count = 0;
     clear_run_state();
     awready = 0;
     wready = 0;
@@ -190,10 +234,90 @@
 
   // the testbench top calls this between runs, with the port quiet
   task automatic new_run();
+    logic [31:0] state;
     clear_run_state();
     random_state = 32'h1357_9BDF;
+    run_edges = 0;
+    throttle_shift = -1;
+    align_tried = 0;
+    state = {run_register[REG_SEED_HI], run_register[REG_SEED_LO]} ^ 32'h2545_F491;
+    if (state == 0)
+      state = 1;
+    for (int k = 0; k < RUN_EDGES; k++) begin
+      state = xorshift(state);
+      throttle_output[k] = state[15:0];
+    end
   endtask
 
+  // ready low at a run edge, by the throttle generator
+  function automatic bit throttle_low(bit write, int run_edge);
+    logic [15:0] value;
+    int index;
+    index = run_edge - throttle_shift;
+    if (index < 0 || index >= RUN_EDGES)
+      return 0;
+    value = throttle_output[index];
+    return write ? value[15:8] < run_register[REG_THROTTLE][15:8] : value[7:0] < run_register[REG_THROTTLE][7:0];
+  endfunction
+
+  function automatic bit throttle_matches(int first, int last);
+    for (int edge_index = first; edge_index < last; edge_index++)
+      if (rready_seen[edge_index] == throttle_low(0, edge_index) || bready_seen[edge_index] == throttle_low(1, edge_index))
+        return 0;
+    return 1;
+  endfunction
+
+  // the generator's place, found again when it no longer matches
+  function automatic bit throttle_found();
+    if (run_edges >= RUN_EDGES)
+      return 0;
+    if (throttle_shift >= 0 && throttle_matches(run_edges - 1, run_edges))
+      return 1;
+    throttle_shift = -1;
+    if (run_edges < ALIGN_EDGES || run_edges - align_tried < 16)
+      return 0;
+    align_tried = run_edges;
+    for (int shift = 0; shift <= run_edges - ALIGN_EDGES; shift++) begin
+      throttle_shift = shift;
+      if (throttle_matches(run_edges - ALIGN_EDGES, run_edges))
+        return 1;
+    end
+    throttle_shift = -1;
+    return 0;
+  endfunction
+
+  // The ready is low at the next edge, as its value now shows, and low at the one after.
+  // run_edges counts the edges seen, so the next edge has that index.
+  function automatic bit two_stalled_edges(bit write);
+    if (write ? bready : rready)
+      return 0;
+    if (!throttle_found())
+      return 0;
+    return throttle_low(write, run_edges + 1);
+  endfunction
+
+  // every request of that ID in the case file has had its response
+  function automatic bit id_answered(bit write, logic [3:0] id);
+    int listed;
+    listed = 0;
+    for (int i = 0; i < (write ? write_count : read_count); i++)
+      if ((write ? case_writes[i][95:92] : case_reads[i][95:92]) == id)
+        listed++;
+    return (write ? writes_answered[id] : reads_answered[id]) >= listed;
+  endfunction
+
+  // Faults that change a transfer at the second of two stalled edges. A changed ID must
+  // also find the first ID with nothing outstanding.
+  function automatic bit may_change_stalled(bit write, int generation, int beat);
+    logic [63:0] entry;
+    if (fault_present(write ? FAULT_B_ID_CHANGE : FAULT_R_ID_CHANGE, generation, beat, entry))
+      return two_stalled_edges(write) && id_answered(write, entry[3:0]);
+    if (fault_present(write ? FAULT_B_UNSTABLE : FAULT_R_UNSTABLE, generation, beat, entry)
+        && entry[CHANGE_WHILE_STALLED])
+      return two_stalled_edges(write);
+    return 1;
+  endfunction
+
   // sample the handshakes of each edge
   always @(posedge aclk) begin
     edge_count++;
@@ -219,6 +343,13 @@
     sample_wlast = wlast;
     if (!aresetn)
       reset_seen = 1;
+    if (run_edges < RUN_EDGES) begin
+      rready_seen[run_edges] = rready;
+      bready_seen[run_edges] = bready;
+    end
+    run_edges++;
+    if (bready)
+      bready_high_count++;
   end
 
   // a write lands once its address and all of its beats are known
@@ -256,6 +387,14 @@
     end
   endtask
 
+  // the time-out of a dropped write counts BREADY-high cycles from its AW and last W
+  task automatic note_drop_ready(int slot);
+    logic [63:0] entry;
+    if (write_aw_done[slot] && write_w_done[slot] && drop_ready_count < 0
+        && fault_present(FAULT_DROP_B, write_generation[slot], 0, entry))
+      drop_ready_count = bready_high_count;
+  endtask
+
   task automatic process_handshakes();
     int slot;
     int latest;
@@ -277,6 +416,7 @@
       if (write_w_done[slot] && write_ready_edge[slot] > latest)
         latest = write_ready_edge[slot];
       write_ready_edge[slot] = latest;
+      note_drop_ready(slot);
       apply_write(slot);
       retire_write(slot);
       aw_index++;
@@ -296,6 +436,7 @@
         write_w_done[slot] = 1;
         if (!write_aw_done[slot] || write_ready_edge[slot] < edge_count)
           write_ready_edge[slot] = edge_count;
+        note_drop_ready(slot);
         apply_write(slot);
         retire_write(slot);
         w_burst_index++;
@@ -331,6 +472,7 @@
         slot = r_read % SLOTS;
         if (r_beat == int'(read_len[slot])) begin
           void'(read_queue[read_id[slot]].pop_front());
+          reads_answered[read_id[slot]]++;
           r_locked_read = -1;
           if (fault_present(FAULT_R_UNEXPECTED, read_generation[slot], 0, entry)) begin
             unexpected_queue.push_back(int'(entry[3:0]));
@@ -351,6 +493,7 @@
       b_busy = 0;
       slot = b_write % SLOTS;
       write_b_done[slot] = 1;
+      writes_answered[write_id[slot]]++;
       if (!write_aw_done[slot] && sub_late_aw > 0)
         late_aw_until = edge_count + sub_late_aw;
       if (write_queue[write_id[slot]].size() > 0 && write_queue[write_id[slot]][0] == b_write)
@@ -418,6 +561,14 @@
 
     slot = pick % SLOTS;
 
+    if (!may_change_stalled(0, read_generation[slot], read_next_beat[slot])) begin
+      stall_wait++;
+      if (stall_wait < 4000)
+        return;
+      fail($sformatf("read %0d beat %0d found no two stalled edges in a row", pick, read_next_beat[slot]));
+    end
+    stall_wait = 0;
+
     // a stability fault needs a beat that RREADY will stall
     if (fault_present(FAULT_R_UNSTABLE, read_generation[slot], read_next_beat[slot], entry) && rready) begin
       unstable_wait++;
@@ -474,6 +625,11 @@
     end
     if (!fault_present(FAULT_R_UNSTABLE, generation, r_beat, r_unstable_fault))
       r_unstable_fault = 0;
+    if (fault_present(FAULT_R_ID_CHANGE, generation, r_beat, r_id_fault)) begin
+      r_own_id = rid;
+      rid = r_id_fault[3:0];
+      r_id_pending = 1;
+    end
   endtask
 
   // next B, if any
@@ -534,6 +690,8 @@
         // a stability fault needs a B that BREADY will stall
         if (fault_present(FAULT_B_UNSTABLE, write_generation[slot], 0, entry) && bready)
           continue;
+        if (!may_change_stalled(1, write_generation[slot], 0))
+          continue;
         candidates.push_back(head);
       end
     if (candidates.size() == 0)
@@ -566,6 +724,11 @@
     end
     if (!fault_present(FAULT_B_UNSTABLE, write_generation[write % SLOTS], 0, b_unstable_fault))
       b_unstable_fault = 0;
+    if (fault_present(FAULT_B_ID_CHANGE, write_generation[write % SLOTS], 0, b_id_fault)) begin
+      b_own_id = id;
+      bid = b_id_fault[3:0];
+      b_id_pending = 1;
+    end
   endtask
 
   // ID of write k before its AW handshake, from the case file
@@ -592,6 +755,7 @@
   // outputs for the next edge, driven half a cycle ahead
   always @(negedge aclk) begin
     logic [63:0] entry;
+    logic [63:0] change_entry;
     int slot;
     int next_edge;
     int id;
@@ -632,6 +796,24 @@
       stall_window = sub_stall_period > 0 && (next_edge % sub_stall_period) < sub_stall_length;
 
       // stalled payload changes for the stability faults
+      if (r_busy && r_id_pending) begin
+        if (!r_stalled || rready)
+          fail($sformatf("beat raised with RID %0d was not stalled at two edges in a row", rid));
+        rid = r_own_id;
+        r_id_pending = 0;
+        mark_injected(r_id_fault);
+      end
+      if (b_busy && b_id_pending) begin
+        if (!b_stalled || bready)
+          fail($sformatf("B raised with BID %0d was not stalled at two edges in a row", bid));
+        bid = b_own_id;
+        b_id_pending = 0;
+        mark_injected(b_id_fault);
+      end
+      if (r_busy && r_stalled && r_unstable_fault[CHANGE_WHILE_STALLED] && !r_changed && rready)
+        fail("beat to be changed at a stalled edge meets a high RREADY");
+      if (b_busy && b_stalled && b_unstable_fault[CHANGE_WHILE_STALLED] && !b_changed && bready)
+        fail("B to be changed at a stalled edge meets a high BREADY");
       if (r_busy && r_stalled && r_unstable_fault != 0 && !r_changed) begin
         rdata[int'(r_unstable_fault[27:24])*8 +: 8] = rdata[int'(r_unstable_fault[27:24])*8 +: 8]
                                                      ^ (r_unstable_fault[7:0] == 0 ? 8'h01 : r_unstable_fault[7:0]);
@@ -644,13 +826,18 @@
         mark_injected(b_unstable_fault);
       end
 
-      // AR, with a first beat in the same cycle for R_EARLY
+      // AR, with a first beat in the same cycle for R_EARLY. A beat raised with another
+      // RID comes a cycle ahead, and the AR handshake comes with the change to its own.
       generation = match_request(DIRECTION_READ, arid, araddr, arlen, arsize, arburst);
-      if (arvalid && fault_present(FAULT_R_EARLY, generation, 0, entry)) begin
+      if (arvalid && r_early_pending) begin
+        arready = 1;
+        r_early_pending = 0;
+      end else if (arvalid && fault_present(FAULT_R_EARLY, generation, 0, entry)) begin
         arready = 0;
         if (!r_busy && read_queue[arid].size() == 0 && early_ready_allows(rready)
-            && unexpected_queue.size() == 0) begin
-          arready = 1;
+            && unexpected_queue.size() == 0 && may_change_stalled(0, generation, 0)) begin
+          arready = !fault_present(FAULT_R_ID_CHANGE, generation, 0, change_entry);
+          r_early_pending = !arready;
           mark_injected(entry);
           pending_early_read = ar_index;
           slot = ar_index % SLOTS;
@@ -681,14 +868,21 @@
         if (write_beats[slot] == 0)
           write_generation[slot] = generation;
       end
-      if (wvalid && wlast && fault_present(FAULT_B_EARLY, generation, 0, entry)) begin
+      // A B raised with another BID comes a cycle ahead, and the last W handshake comes
+      // with the change to its own.
+      if (wvalid && wlast && b_early_pending) begin
+        wready = 1;
+        early_b = 1;
+        b_early_pending = 0;
+      end else if (wvalid && wlast && fault_present(FAULT_B_EARLY, generation, 0, entry)) begin
         id = write_id_of(w_burst_index);
         wready = 0;
         if (id < 0)
           fail($sformatf("B_EARLY fault on write %0d: its ID is not known before its AW", w_burst_index));
         else if (!b_busy && !older_b_pending(id, w_burst_index) && early_ready_allows(bready)
-                 && b_unexpected_queue.size() == 0) begin
-          wready = 1;
+                 && b_unexpected_queue.size() == 0 && may_change_stalled(1, generation, 0)) begin
+          wready = !fault_present(FAULT_B_ID_CHANGE, generation, 0, change_entry);
+          b_early_pending = !wready;
           early_b = 1;
           mark_injected(entry);
           present_b(w_burst_index, 4'(id));
@@ -709,6 +903,12 @@
         awready = 0;
       if (next_edge <= late_aw_until)
         awready = 0;
+      if (awvalid && fault_present(FAULT_AW_HOLD, match_request(DIRECTION_WRITE, awid, awaddr, awlen, awsize, awburst),
+                                   0, entry)
+          && !(drop_ready_count >= 0 && bready_high_count - drop_ready_count >= int'(run_register[REG_TIMEOUT]) + 16)) begin
+        awready = 0;
+        mark_injected(entry);
+      end
 
       if (!b_busy && !early_b)
         choose_b();
diff -ruN a/tb/tb_port_monitor.sv b/tb/tb_port_monitor.sv
--- a/tb/tb_port_monitor.sv
+++ b/tb/tb_port_monitor.sv
@@ -158,12 +158,20 @@
   string idle_payload_valid [3] = '{"arvalid", "awvalid", "wvalid"};
   string idle_payload_situation [3] = '{"in reset", "in the first cycle after reset", "outside reset"};
 
+  // rises of the two ready outputs since the run started
+  int rready_rises;
+  int bready_rises;
+  bit prev_rready;
+  bit prev_bready;
+
   bit trace = 0;
 
   initial
     trace = $test$plusargs("trace");
 
   task automatic new_run();
+    rready_rises = 0;
+    bready_rises = 0;
     ar_count = 0;
     aw_count = 0;
     r_beats = 0;
@@ -711,6 +719,12 @@
       end
     end
 
+    if (rready && !prev_rready)
+      rready_rises++;
+    if (bready && !prev_bready)
+      bready_rises++;
+    prev_rready = rready;
+    prev_bready = bready;
     prev_arvalid = arvalid;
     prev_arready = arready;
     prev_awvalid = awvalid;
diff -ruN a/tb/hummock_atg_tb.sv b/tb/hummock_atg_tb.sv
--- a/tb/hummock_atg_tb.sv
+++ b/tb/hummock_atg_tb.sv
@@ -237,6 +237,25 @@
   //--------------------------------------------------------------------------
   // case files
 
+  // Cases are read from tests/cases/ under the folder that holds tb/, so a patched copy
+  // of the sources reads its own cases. +cases=FOLDER/ reads them from elsewhere.
+  string case_root;
+
+  function automatic string source_root(string file);
+    int slashes = 0;
+    for (int i = file.len() - 1; i >= 0; i--)
+      if (file[i] == "/") begin
+        slashes++;
+        if (slashes == 2)
+          return file.substr(0, i);
+      end
+    return "";
+  endfunction
+
+  initial
+    if (!$value$plusargs("cases=%s", case_root))
+      case_root = {source_root(`__FILE__), "tests/cases/"};
+
   function automatic int count_items(string file, int found, bit terminated);
     if (!terminated)
       fail($sformatf("%s is missing or has no end line", file));
@@ -246,7 +265,7 @@
   task automatic do_load_case(string name);
     string folder;
     int n;
-    folder = {"tests/cases/", name, "/"};
+    folder = {case_root, name, "/"};
 
     for (int i = 0; i < 256; i++)
       case_config[i] = 0;
@@ -347,9 +366,23 @@
     if (!status_value[STATUS_BUSY]) begin
       expect_engine_idle = 1;
       expect_true(!status_value[STATUS_ISSUING], $sformatf("STATUS %h, ISSUING set with BUSY clear", status_value));
+      check_ready_rises();
     end
   endtask
 
+  // With a throttle weight of 0 a ready is low in the first two cycles of a run and then
+  // high until the run has drained, so it rises exactly once.
+  function automatic void check_ready_rises();
+    if (run_register[REG_THROTTLE][7:0] == 0)
+      expect_true(u_monitor.rready_rises == 1,
+                  $sformatf("m_axi_rready rose %0d times in a run with THROTTLE %h, once expected",
+                            u_monitor.rready_rises, run_register[REG_THROTTLE]));
+    if (run_register[REG_THROTTLE][15:8] == 0)
+      expect_true(u_monitor.bready_rises == 1,
+                  $sformatf("m_axi_bready rose %0d times in a run with THROTTLE %h, once expected",
+                            u_monitor.bready_rises, run_register[REG_THROTTLE]));
+  endfunction
+
   task automatic do_stop_run(int limit_rclk);
     u_ring.write(REG_CONTROL, 16'h0000);
     do_wait_run_end(limit_rclk);
@@ -1572,6 +1605,108 @@
     rclk_cycles(20);
   endtask
 
+  // one line per case of the stalled and preload runs, for the bench targets to find
+  task automatic report_case(string name, int failures_before);
+    if (failures == failures_before)
+      $display("[%0t] case %s passed", $time, name);
+    else
+      $display("[%0t] case %s failed %0d checks", $time, name, failures - failures_before);
+  endtask
+
+  task automatic check_classes(string name);
+    int classes [4] = '{CLASS_R_EARLY, CLASS_R_STABLE, CLASS_B_EARLY, CLASS_B_STABLE};
+    string names [4] = '{"R_EARLY", "R_STABLE", "B_EARLY", "B_STABLE"};
+    logic [31:0] expected;
+    foreach (classes[i]) begin
+      expected = case_expect_counters[COUNTER_CLASS_BASE + classes[i]][31:0];
+      expect_true(counters[COUNTER_CLASS_BASE + classes[i]] == expected,
+                  $sformatf("%s: %s counted %0d, the case expects %0d", name, names[i],
+                            counters[COUNTER_CLASS_BASE + classes[i]], expected));
+    end
+  endtask
+
+  // Responses whose ID or payload changes while stalled. The subordinate raises each one
+  // at an edge where the throttled ready is low at that edge and the next, makes the
+  // change at the next, and the ready takes it later.
+  task automatic test_stalled();
+    string names [6] = '{"id_change_r", "id_change_r_early", "early_change_r", "id_change_b", "id_change_b_early",
+                         "early_change_b"};
+    int failed_before;
+    foreach (names[i]) begin
+      default_subordinate();
+      sub_early_ready = 1;
+      failed_before = failures;
+      run_case(names[i], 1, 3000);
+      check_classes(names[i]);
+      report_case(names[i], failed_before);
+    end
+  endtask
+
+  // time-outs in the preload pass, after two runs without a reset between them
+  task automatic test_preload();
+    int failed_before;
+    logic [31:0] word;
+    logic [3:0] id;
+
+    default_subordinate();
+    for (int play = 1; play <= 2; play++) begin
+      failed_before = failures;
+      run_case("directed_wrap", 0, 3000);
+      report_case($sformatf("directed_wrap run %0d", play), failed_before);
+    end
+
+    // Preload write 0 gets no B, nor does any later write of ID 0. Its time-out discards
+    // the preload writes of ID 0 waiting at the gate, and the run must end by itself.
+    engine_reset(4);
+    wait_status(STATUS_IN_RESET, 0, 200, "IN_RESET did not clear");
+    default_subordinate();
+    sub_hold_dropped = 1;
+    load_case("preload_hang");
+    id = case_writes[case_faults[0][55:40]][95:92];
+    held_write_ids[id] = 1'b1;
+    vanishing_ids[id] = 1'b1;
+    failed_before = failures;
+    start_case_run();
+    wait_status(STATUS_BUSY, 0, 1500, "preload_hang: the run did not end by itself after a preload write was discarded");
+    read_status();
+    if (status_value[STATUS_BUSY])
+      stop_run(3000);
+    else
+      wait_run_end(100);
+    read_status();
+    expect_true(status_value[STATUS_ENDED] && !status_value[STATUS_PRELOAD_DONE] && status_value[STATUS_LOCKED],
+                $sformatf("preload_hang: STATUS %h, ENDED and LOCKED expected without PRELOAD_DONE", status_value));
+    expect_true(u_monitor.ar_count == 0, $sformatf("preload_hang: %0d reads issued after a preload write was discarded",
+                                                   u_monitor.ar_count));
+    check_run(1);
+    u_ring.fetch(FETCH_ENGINE_STATE, word);
+    expect_true(word[31:16] == 16'd1 << id, $sformatf("preload_hang: IDs removed by time-out %h", word[31:16]));
+    $display("[%0t] preload_hang: %0d writes issued, %0d B responses", $time, u_monitor.aw_count, u_monitor.b_count);
+    report_case("preload_hang", failed_before);
+
+    // A preload write times out while the AW of a later one is held, and nothing is
+    // discarded. The run completes on the other seven IDs.
+    engine_reset(4);
+    wait_status(STATUS_IN_RESET, 0, 200, "IN_RESET did not clear");
+    default_subordinate();
+    load_case("preload_timeout");
+    for (int i = 0; i < fault_count; i++)
+      if (case_faults[i][63:56] == FAULT_DROP_B)
+        id = case_writes[case_faults[i][55:40]][95:92];
+    held_write_ids[id] = 1'b1;
+    failed_before = failures;
+    start_case_run();
+    wait_run_end(3000);
+    check_bounded_counts();
+    check_run(1);
+    read_status();
+    expect_true(status_value[STATUS_LOCKED], "preload_timeout: LOCKED not set after the time-out");
+    u_ring.fetch(FETCH_ENGINE_STATE, word);
+    expect_true(word[31:16] == 16'd1 << id, $sformatf("preload_timeout: IDs removed by time-out %h", word[31:16]));
+    $display("[%0t] preload_timeout: %0d R beats unchecked", $time, counters[COUNTER_R_UNCHECKED]);
+    report_case("preload_timeout", failed_before);
+  endtask
+
   // rate against subordinate latency
   task automatic test_latency();
     int latencies [6] = '{40, 48, 56, 64, 96, 128};
@@ -1639,6 +1774,8 @@
       "rresetn": test_rresetn();
       "directed": test_directed();
       "latency": test_latency();
+      "stalled": test_stalled();
+      "preload": test_preload();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
 
