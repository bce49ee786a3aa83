`timescale 1ns/1ps

// Checks on the AXI manager port of the design

module tb_port_monitor
  import hummock_atg_tb_pkg::*;
(
  input logic         aclk,
  input logic         aresetn,

  input logic [3:0]   awid,
  input logic [39:0]  awaddr,
  input logic [7:0]   awlen,
  input logic [2:0]   awsize,
  input logic [1:0]   awburst,
  input logic [3:0]   awcache,
  input logic [2:0]   awprot,
  input logic [3:0]   awqos,
  input logic         awvalid,
  input logic         awready,

  input logic [127:0] wdata,
  input logic [15:0]  wstrb,
  input logic         wlast,
  input logic         wvalid,
  input logic         wready,

  input logic [3:0]   bid,
  input logic [1:0]   bresp,
  input logic         bvalid,
  input logic         bready,

  input logic [3:0]   arid,
  input logic [39:0]  araddr,
  input logic [7:0]   arlen,
  input logic [2:0]   arsize,
  input logic [1:0]   arburst,
  input logic [3:0]   arcache,
  input logic [2:0]   arprot,
  input logic [3:0]   arqos,
  input logic         arvalid,
  input logic         arready,

  input logic [3:0]   rid,
  input logic [127:0] rdata,
  input logic [1:0]   rresp,
  input logic         rlast,
  input logic         rvalid,
  input logic         rready
);

  localparam int SLOTS = 1024;
  localparam int RECORDS = 65536;

  int edge_count = 0;
  bit reset_low_1 = 1;
  bit reset_low_2 = 1;
  bit reset_done = 0;

  // handshakes since the run started
  int ar_count;
  int aw_count;
  int r_beats;
  int w_beats;
  int b_count;
  int w_burst_index;
  int w_burst_beat;
  int first_aw_edge;
  int first_ar_edge;
  int last_handshake_edge;

  // throughput window
  int window_start_edge = -1;
  int window_end_edge = -1;
  int window_r_beats;
  int window_w_beats;

  // previous edge, for the stability checks
  bit prev_arvalid;
  bit prev_arready;
  bit prev_awvalid;
  bit prev_awready;
  bit prev_wvalid;
  bit prev_wready;
  logic [67:0] prev_ar_payload;
  logic [67:0] prev_aw_payload;
  logic [144:0] prev_w_payload;

  // requests by run index
  int read_first [0:SLOTS-1];
  int read_last [0:SLOTS-1];
  logic [39:0] read_address [0:SLOTS-1];
  logic [7:0] read_len [0:SLOTS-1];
  logic [2:0] read_size [0:SLOTS-1];
  logic [1:0] read_burst [0:SLOTS-1];
  int read_beats_done [0:SLOTS-1];
  int read_complete_edge [0:SLOTS-1];
  int read_issue_cycle [0:SLOTS-1];
  logic [3:0] read_issue_id [0:SLOTS-1];
  int read_queue [16][$];

  int write_first [0:SLOTS-1];
  int write_last [0:SLOTS-1];
  int write_id [0:SLOTS-1];
  bit write_known [0:SLOTS-1];
  bit write_live [0:SLOTS-1];
  bit write_aw_done [0:SLOTS-1];
  bit write_w_done [0:SLOTS-1];
  bit write_b_done [0:SLOTS-1];
  int write_len [0:SLOTS-1];
  int write_burst_beats [0:SLOTS-1];
  int write_issue_cycle [0:SLOTS-1];
  logic [3:0] write_issue_id [0:SLOTS-1];
  int write_queue [16][$];

  int live_reads [$];
  int live_writes [$];

  // R and B handshakes, for the stamp checks
  int r_record_count;
  int r_record_cycle [0:RECORDS-1];
  logic [3:0] r_record_id [0:RECORDS-1];
  logic [3:0] r_record_beat [0:RECORDS-1];
  logic [7:0] r_record_line [0:RECORDS-1];
  int b_record_count;
  int b_record_cycle [0:RECORDS-1];
  logic [3:0] b_record_id [0:RECORDS-1];
  logic [7:0] b_record_line [0:RECORDS-1];

  // what the traffic of a run contained
  int seen_fixed;
  int seen_wrap;
  int seen_narrow;
  int seen_unaligned;
  int seen_holes;
  int seen_interleave;
  int last_r_id;
  bit last_r_open;

  // directed case markers
  int same_id_back_to_back;
  int last_r_close_edge;
  int last_r_close_id;
  int wrap_read_index;
  int wrap_write_index;
  int wrap_write_visible_edge;

  // address handshakes in the middle of a run, and how often the channel changed
  int alternation_handshakes;
  int alternation_switches;
  bit last_address_write;

  bit trace = 0;

  initial
    trace = $test$plusargs("trace");

  task automatic new_run();
    ar_count = 0;
    aw_count = 0;
    r_beats = 0;
    w_beats = 0;
    b_count = 0;
    w_burst_index = 0;
    w_burst_beat = 0;
    first_aw_edge = -1;
    first_ar_edge = -1;
    last_handshake_edge = -1;
    window_start_edge = -1;
    window_end_edge = -1;
    window_r_beats = 0;
    window_w_beats = 0;
    r_record_count = 0;
    b_record_count = 0;
    same_id_back_to_back = 0;
    seen_fixed = 0;
    seen_wrap = 0;
    seen_narrow = 0;
    seen_unaligned = 0;
    seen_holes = 0;
    seen_interleave = 0;
    last_r_id = -1;
    last_r_open = 0;
    last_r_close_edge = -10;
    last_r_close_id = -1;
    wrap_read_index = -1;
    wrap_write_index = -1;
    wrap_write_visible_edge = -1;
    alternation_handshakes = 0;
    alternation_switches = 0;
    last_address_write = 0;
    for (int i = 0; i < 16; i++) begin
      read_queue[i].delete();
      write_queue[i].delete();
    end
    live_reads.delete();
    live_writes.delete();
    for (int i = 0; i < SLOTS; i++) begin
      write_known[i] = 0;
      write_live[i] = 0;
      write_aw_done[i] = 0;
      write_w_done[i] = 0;
      write_b_done[i] = 0;
      write_burst_beats[i] = 0;
      read_complete_edge[i] = -1;
    end
  endtask

  initial
    new_run();

  function automatic int run_cycle();
    return first_aw_edge < 0 ? -1 : edge_count - first_aw_edge;
  endfunction

  // a write enters the live set once its lines are known
  task automatic make_write_known(int index, int id, int first, int last, int len);
    int slot;
    slot = index % SLOTS;
    if (write_known[slot])
      return;
    write_known[slot] = 1;
    write_first[slot] = first;
    write_last[slot] = last;
    write_id[slot] = id;
    write_len[slot] = len;

    // requests of an ID that the case times out never complete on the port
    if (held_write_ids[id]) begin
      insert_in_id_order(id, index);
      return;
    end

    if (check_hazards) begin
      foreach (live_reads[i])
        if (ranges_overlap(first, last, read_first[live_reads[i] % SLOTS], read_last[live_reads[i] % SLOTS]))
          fail($sformatf("write %0d (lines %0d to %0d) issued while read %0d (lines %0d to %0d) is in flight",
                         index, first, last, live_reads[i], read_first[live_reads[i] % SLOTS],
                         read_last[live_reads[i] % SLOTS]));
      foreach (live_writes[i])
        if (ranges_overlap(first, last, write_first[live_writes[i] % SLOTS], write_last[live_writes[i] % SLOTS]))
          fail($sformatf("write %0d (lines %0d to %0d) issued while write %0d (lines %0d to %0d) is in flight",
                         index, first, last, live_writes[i], write_first[live_writes[i] % SLOTS],
                         write_last[live_writes[i] % SLOTS]));
    end
    live_writes.push_back(index);
    write_live[slot] = 1;

    insert_in_id_order(id, index);

    if (index >= 64 && wrap_write_index < 0 && ranges_overlap(first, last, 4, 7)) begin
      wrap_write_index = index;
      wrap_write_visible_edge = edge_count;
    end
  endtask

  // writes of one ID are answered in order
  task automatic insert_in_id_order(int id, int index);
    int position;
    position = write_queue[id].size();
    while (position > 0 && write_queue[id][position-1] > index)
      position--;
    write_queue[id].insert(position, index);
  endtask

  task automatic retire_write(int index);
    int slot;
    slot = index % SLOTS;
    if (!(write_aw_done[slot] && write_w_done[slot] && write_b_done[slot]) || !write_live[slot])
      return;
    write_live[slot] = 0;
    foreach (live_writes[i])
      if (live_writes[i] == index) begin
        live_writes.delete(i);
        break;
      end
  endtask

  task automatic new_read_visible(int index);
    int first;
    int last;
    int slot;
    slot = index % SLOTS;
    line_range(araddr, arlen, arsize, arburst, first, last);
    read_first[slot] = first;
    read_last[slot] = last;
    read_beats_done[slot] = 0;
    read_complete_edge[slot] = -1;
    if (held_read_ids[arid])
      return;
    if (check_hazards)
      foreach (live_writes[i])
        if (ranges_overlap(first, last, write_first[live_writes[i] % SLOTS], write_last[live_writes[i] % SLOTS]))
          fail($sformatf("read %0d (lines %0d to %0d) issued while write %0d (lines %0d to %0d) is in flight",
                         index, first, last, live_writes[i], write_first[live_writes[i] % SLOTS],
                         write_last[live_writes[i] % SLOTS]));
    live_reads.push_back(index);
    if (arburst == BURST_WRAP && arlen == 15 && arsize == 4 && araddr[13:0] == 14'h01F0)
      wrap_read_index = index;
  endtask

  task automatic count_request(logic [39:0] address, logic [2:0] size, logic [1:0] burst);
    if (burst == BURST_FIXED)
      seen_fixed++;
    if (burst == BURST_WRAP)
      seen_wrap++;
    if (size < 4)
      seen_narrow++;
    if ((address & ((40'd1 << size) - 1)) != 0)
      seen_unaligned++;
  endtask

  // a zero between two ones in the strobes
  function automatic bit strobe_hole(logic [15:0] strobes);
    int first;
    int last;
    first = -1;
    last = -1;
    for (int i = 0; i < 16; i++)
      if (strobes[i]) begin
        if (first < 0)
          first = i;
        last = i;
      end
    for (int i = 0; i < 16; i++)
      if (i > first && i < last && !strobes[i])
        return 1;
    return 0;
  endfunction

  // AXI rules and the run configuration for one address
  task automatic check_request(string channel, int index, logic [39:0] address, logic [7:0] len,
                               logic [2:0] size, logic [1:0] burst, logic [3:0] cache, logic [2:0] prot,
                               logic [3:0] qos);
    logic [15:0] attributes;
    logic [39:0] last_byte;
    attributes = run_register[REG_AXI_ATTR];
    if (address[39:14] != window_base()[39:14])
      fail($sformatf("%s %0d address %h outside the window at %h", channel, index, address, window_base()));
    if (size > 4 || burst == 2'd3 || len > 15)
      fail($sformatf("%s %0d has size %0d, burst %0d, len %0d", channel, index, size, burst, len));
    if (burst == BURST_WRAP && (!(len == 1 || len == 3 || len == 7 || len == 15)
                                || (address & ((40'd1 << size) - 1)) != 0))
      fail($sformatf("%s %0d is an illegal WRAP: address %h, len %0d, size %0d", channel, index, address, len, size));
    if (burst == BURST_INCR) begin
      last_byte = (address & ~((40'd1 << size) - 1)) + (40'(len) + 1) * (40'd1 << size) - 1;
      if (last_byte[39:12] != address[39:12])
        fail($sformatf("%s %0d at %h, len %0d, size %0d crosses 4 KB", channel, index, address, len, size));
    end
    if (cache != attributes[3:0] || prot != attributes[6:4] || qos != attributes[11:8])
      fail($sformatf("%s %0d attributes cache %h prot %h qos %h against AXI_ATTR %h", channel, index,
                     cache, prot, qos, attributes));
  endtask

  task automatic count_address(bit write);
    if (alternation_handshakes > 0 && write != last_address_write)
      alternation_switches++;
    alternation_handshakes++;
    last_address_write = write;
  endtask

  // an issued address against the case file, in either of the two open places
  function automatic int place_request(string channel, int direction, int issue, logic [3:0] id,
                                       logic [39:0] address, logic [7:0] len, logic [2:0] size, logic [1:0] burst,
                                       logic [3:0] cache, logic [2:0] prot, logic [3:0] qos);
    logic [95:0] seen;
    logic [95:0] expected;
    int index;
    int first;
    int last;
    int limit;
    limit = direction == DIRECTION_READ ? read_count : write_count;
    if (first_open[direction] >= limit) begin
      fail($sformatf("%s %0d (ID %0d, address %h, len %0d) issued after every request of the case file", channel,
                     issue, id, address, len));
      return -1;
    end
    index = match_request(direction, id, address, len, size, burst);
    if (index < 0) begin
      fail($sformatf("%s %0d (ID %0d, address %h, len %0d, size %0d, burst %0d) is neither of the two oldest open requests %0d and %0d of the case file",
                     channel, issue, id, address, len, size, burst, open_request(direction, 0),
                     open_request(direction, 1)));
      return -1;
    end
    take_request(direction, index);
    line_range(address, len, size, burst, first, last);
    seen = {id, address, len, 1'b0, size, 2'b0, burst, cache, 1'b0, prot, qos, 8'(first), 8'(last), 8'd0};
    expected = direction == DIRECTION_READ ? case_reads[index] : case_writes[index];
    if (seen[35:24] != expected[35:24])
      fail($sformatf("%s %0d (request %0d) has cache, prot, qos %h, the case file has %h", channel, issue, index,
                     seen[35:24], expected[35:24]));
    else if (seen[23:0] != expected[23:0])
      fail($sformatf("%s %0d (request %0d) covers lines %h, the case file has %h (testbench and model disagree)",
                     channel, issue, index, seen[23:0], expected[23:0]));
    else
      checks_passed++;
    return index;
  endfunction

  always @(posedge aclk) begin
    int slot;
    int id;
    int line;
    logic [39:0] address;
    bit control_unknown;

    edge_count++;

    // handshake outputs are low in reset and until the edge after the release; the first
    // edge sees flops that no reset has reached yet, so it is not judged
    if (edge_count > 1 && (reset_low_1 || reset_low_2)) begin
      if (awvalid || wvalid || arvalid || rready || bready)
        fail($sformatf("handshake output high in reset: awvalid %b wvalid %b arvalid %b rready %b bready %b",
                       awvalid, wvalid, arvalid, rready, bready));
    end else if (reset_done) begin
      // Only a four-state simulator can see X here, Verilator's values are two-state.
      control_unknown = $isunknown({awvalid, wvalid, arvalid, rready, bready, wlast});
      if (control_unknown)
        fail("AXI control output unknown after reset");
    end

    // no traffic and no readiness while the engine is idle
    if (expect_engine_idle && !reset_low_1 && (awvalid || wvalid || arvalid || rready || bready))
      fail($sformatf("engine idle but awvalid %b wvalid %b arvalid %b rready %b bready %b",
                     awvalid, wvalid, arvalid, rready, bready));

    // valid held and payload stable while stalled (P3, P4, P5, P8)
    if (!reset_low_1) begin
      if (prev_arvalid && !prev_arready
          && (!arvalid || {arid, araddr, arlen, arsize, arburst, arcache, arprot, arqos} != prev_ar_payload))
        fail($sformatf("AR %0d changed while stalled: valid %b payload %h was %h", ar_count, arvalid,
                       {arid, araddr, arlen, arsize, arburst, arcache, arprot, arqos}, prev_ar_payload));
      if (prev_awvalid && !prev_awready
          && (!awvalid || {awid, awaddr, awlen, awsize, awburst, awcache, awprot, awqos} != prev_aw_payload))
        fail($sformatf("AW %0d changed while stalled: valid %b payload %h was %h", aw_count, awvalid,
                       {awid, awaddr, awlen, awsize, awburst, awcache, awprot, awqos}, prev_aw_payload));
      if (prev_wvalid && !prev_wready && (!wvalid || {wlast, wstrb, wdata} != prev_w_payload))
        fail($sformatf("W beat %0d changed while stalled: valid %b", w_beats, wvalid));
    end

    if (!aresetn) begin
      // outstanding transactions are abandoned
      reset_done = 1;
      for (int i = 0; i < 16; i++) begin
        read_queue[i].delete();
        write_queue[i].delete();
      end
      live_reads.delete();
      live_writes.delete();
    end else begin

      // new requests become visible
      if (arvalid && !(prev_arvalid && !prev_arready))
        new_read_visible(ar_count);
      if (awvalid && !(prev_awvalid && !prev_awready)) begin
        int first;
        int last;
        line_range(awaddr, awlen, awsize, awburst, first, last);
        make_write_known(aw_count, int'(awid), first, last, int'(awlen));
      end
      if (wvalid && w_burst_beat == 0 && !write_known[w_burst_index % SLOTS]) begin
        int generation;
        generation = match_wburst({wlast, wstrb, wdata});
        if (generation >= 0)
          make_write_known(w_burst_index, int'(case_writes[generation][95:92]),
                           int'(case_writes[generation][23:16]), int'(case_writes[generation][15:8]),
                           int'(case_writes[generation][51:44]));
      end

      // eight requests clear of the preload and of either count's end
      if (ar_count > 8 && aw_count > 64 + 8 && ar_count < int'(run_register[REG_READ_COUNT]) - 8
          && aw_count < 64 + int'(run_register[REG_WRITE_COUNT]) - 8) begin
        if (arvalid && arready)
          count_address(0);
        if (awvalid && awready)
          count_address(1);
      end

      // AR handshake
      if (arvalid && arready) begin
        slot = ar_count % SLOTS;
        read_address[slot] = araddr;
        read_len[slot] = arlen;
        read_issue_cycle[slot] = run_cycle();
        read_issue_id[slot] = arid;
        read_size[slot] = arsize;
        read_burst[slot] = arburst;
        read_queue[arid].push_back(ar_count);
        check_request("AR", ar_count, araddr, arlen, arsize, arburst, arcache, arprot, arqos);
        count_request(araddr, arsize, arburst);
        read_of_issue[ar_count] = place_request("AR", DIRECTION_READ, ar_count, arid, araddr, arlen, arsize,
                                                arburst, arcache, arprot, arqos);
        if (trace)
          $display("[%0t] AR %0d is request %0d: ID %0d address %h len %0d size %0d burst %0d", $time, ar_count,
                   read_of_issue[ar_count], arid, araddr, arlen, arsize, arburst);
        if (first_ar_edge < 0)
          first_ar_edge = edge_count;
        ar_count++;
        last_handshake_edge = edge_count;
      end

      // AW handshake
      if (awvalid && awready) begin
        slot = aw_count % SLOTS;
        check_request("AW", aw_count, awaddr, awlen, awsize, awburst, awcache, awprot, awqos);
        count_request(awaddr, awsize, awburst);
        write_of_issue[aw_count] = place_request("AW", DIRECTION_WRITE, aw_count, awid, awaddr, awlen, awsize,
                                                 awburst, awcache, awprot, awqos);
        if (wburst_of_issue[aw_count] >= 0 && write_of_issue[aw_count] >= 0
            && wburst_of_issue[aw_count] != write_of_issue[aw_count])
          fail($sformatf("AW %0d is request %0d but its W burst is request %0d", aw_count, write_of_issue[aw_count],
                         wburst_of_issue[aw_count]));
        if (write_w_done[slot] && write_burst_beats[slot] != int'(awlen) + 1)
          fail($sformatf("W burst %0d had %0d beats before its AW with len %0d", aw_count,
                         write_burst_beats[slot], awlen));
        write_aw_done[slot] = 1;
        write_len[slot] = int'(awlen);
        write_issue_cycle[slot] = run_cycle();
        write_issue_id[slot] = awid;

        // a W burst seen first took the case file's ID, which a time-out may have replaced
        if (write_known[slot] && write_id[slot] != int'(awid)) begin
          foreach (write_queue[write_id[slot]][i])
            if (write_queue[write_id[slot]][i] == aw_count) begin
              write_queue[write_id[slot]].delete(i);
              insert_in_id_order(int'(awid), aw_count);
              break;
            end
          write_id[slot] = int'(awid);
        end
        if (trace)
          $display("[%0t] AW %0d is request %0d: ID %0d address %h len %0d size %0d burst %0d", $time, aw_count,
                   write_of_issue[aw_count], awid, awaddr, awlen, awsize, awburst);
        if (first_aw_edge < 0)
          first_aw_edge = edge_count;
        retire_write(aw_count);
        aw_count++;
        last_handshake_edge = edge_count;
      end

      // W handshake
      if (wvalid && wready) begin
        slot = w_burst_index % SLOTS;
        if (w_burst_beat == 0 && first_open[DIRECTION_WBURST] < write_count) begin
          wburst_of_issue[w_burst_index] = match_wburst({wlast, wstrb, wdata});
          take_request(DIRECTION_WBURST, wburst_of_issue[w_burst_index]);
          if (wburst_of_issue[w_burst_index] < 0)
            fail($sformatf("W burst %0d starts with last %b strobes %h data %h, the first beat of neither open write %0d nor %0d",
                           w_burst_index, wlast, wstrb, wdata, open_request(DIRECTION_WBURST, 0),
                           open_request(DIRECTION_WBURST, 1)));
          if (write_of_issue[w_burst_index] >= 0 && wburst_of_issue[w_burst_index] >= 0
              && wburst_of_issue[w_burst_index] != write_of_issue[w_burst_index])
            fail($sformatf("W burst %0d is request %0d but its AW is request %0d", w_burst_index,
                           wburst_of_issue[w_burst_index], write_of_issue[w_burst_index]));
        end else if (w_burst_beat == 0)
          fail($sformatf("W burst %0d (last %b strobes %h) issued after every write of the case file", w_burst_index,
                         wlast, wstrb));
        if (wburst_of_issue[w_burst_index] >= 0) begin
          int generation;
          int line;
          generation = wburst_of_issue[w_burst_index];
          line = wbeat_start[generation] + w_burst_beat;
          if (line >= wbeat_start[generation + 1] || {wlast, wstrb, wdata} != case_wbeats[line][144:0])
            fail($sformatf("W beat %0d of request %0d is last %b strobes %h data %h, the case file has %h",
                           w_burst_beat, generation, wlast, wstrb, wdata, case_wbeats[line][144:0]));
          else
            checks_passed++;
        end
        if ((write_aw_done[slot] || write_known[slot]) && wlast != (w_burst_beat == write_len[slot]))
          fail($sformatf("WLAST %b on beat %0d of write %0d with len %0d", wlast, w_burst_beat, w_burst_index,
                         write_len[slot]));
        if (strobe_hole(wstrb))
          seen_holes++;
        w_beats++;
        if (window_start_edge >= 0 && edge_count > window_start_edge && edge_count <= window_end_edge)
          window_w_beats++;
        w_burst_beat++;
        if (wlast) begin
          write_burst_beats[slot] = w_burst_beat;
          write_w_done[slot] = 1;
          retire_write(w_burst_index);
          if (trace)
            $display("[%0t] W burst %0d (request %0d) done", $time, w_burst_index, wburst_of_issue[w_burst_index]);
          w_burst_index++;
          w_burst_beat = 0;
        end
        last_handshake_edge = edge_count;
      end

      // R handshake, placed in the read that the design will charge it to. Beats of an
      // ID whose reads the case times out come late and belong to no read.
      if (rvalid && rready) begin
        id = int'(rid);
        line = 0;
        if (read_queue[id].size() > 0 && !held_read_ids[id]) begin
          slot = read_queue[id][0] % SLOTS;
          address = beat_address(read_address[slot], read_len[slot], read_size[slot], read_burst[slot],
                                 read_beats_done[slot]);
          line = int'(address[13:6]);
          if (r_record_count < RECORDS) begin
            r_record_cycle[r_record_count] = run_cycle();
            r_record_id[r_record_count] = rid;
            r_record_beat[r_record_count] = 4'(read_beats_done[slot]);
            r_record_line[r_record_count] = 8'(line);
            r_record_count++;
          end
          if (read_beats_done[slot] == 0 && last_r_close_id == id && last_r_close_edge == edge_count - 1)
            same_id_back_to_back++;
          read_beats_done[slot]++;
          if (read_beats_done[slot] == int'(read_len[slot]) + 1) begin
            int index;
            index = read_queue[id].pop_front();
            read_complete_edge[slot] = edge_count;
            last_r_close_edge = edge_count;
            last_r_close_id = id;
            foreach (live_reads[i])
              if (live_reads[i] == index) begin
                live_reads.delete(i);
                break;
              end
          end
        end else if (r_record_count < RECORDS) begin
          r_record_cycle[r_record_count] = run_cycle();
          r_record_id[r_record_count] = rid;
          r_record_beat[r_record_count] = 0;
          r_record_line[r_record_count] = 0;
          r_record_count++;
        end
        if (trace)
          $display("[%0t] R ID %0d resp %0d last %b line %0d cycle %0d", $time, rid, rresp, rlast, line, run_cycle());
        if (last_r_open && id != last_r_id)
          seen_interleave++;
        last_r_id = id;
        last_r_open = !rlast;
        r_beats++;
        if (window_start_edge >= 0 && edge_count > window_start_edge && edge_count <= window_end_edge)
          window_r_beats++;
        last_handshake_edge = edge_count;
      end

      // B handshake, charged to the oldest write of its ID. When a case times out an ID's
      // writes, the dropped one is its first random write, so the B of a later one comes
      // late and belongs to no write.
      if (bvalid && bready) begin
        id = int'(bid);
        line = 0;
        if (write_queue[id].size() > 0 && !(held_write_ids[id] && write_queue[id][0] >= 64)) begin
          int index;
          index = write_queue[id].pop_front();
          slot = index % SLOTS;
          line = write_first[slot];
          write_b_done[slot] = 1;
          retire_write(index);
        end
        if (b_record_count < RECORDS) begin
          b_record_cycle[b_record_count] = run_cycle();
          b_record_id[b_record_count] = bid;
          b_record_line[b_record_count] = 8'(line);
          b_record_count++;
        end
        if (trace)
          $display("[%0t] B ID %0d resp %0d line %0d cycle %0d", $time, bid, bresp, line, run_cycle());
        b_count++;
        last_handshake_edge = edge_count;
      end
    end

    prev_arvalid = arvalid;
    prev_arready = arready;
    prev_awvalid = awvalid;
    prev_awready = awready;
    prev_wvalid = wvalid;
    prev_wready = wready;
    prev_ar_payload = {arid, araddr, arlen, arsize, arburst, arcache, arprot, arqos};
    prev_aw_payload = {awid, awaddr, awlen, awsize, awburst, awcache, awprot, awqos};
    prev_w_payload = {wlast, wstrb, wdata};
    reset_low_2 = reset_low_1;
    reset_low_1 = !aresetn;
  end

endmodule
