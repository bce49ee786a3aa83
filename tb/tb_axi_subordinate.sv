`timescale 1ns/1ps

// AXI4 subordinate memory of the testbench, with throttles and fault injection

module tb_axi_subordinate
  import hummock_atg_tb_pkg::*;
(
  input  logic         aclk,
  input  logic         aresetn,

  input  logic [3:0]   awid,
  input  logic [39:0]  awaddr,
  input  logic [7:0]   awlen,
  input  logic [2:0]   awsize,
  input  logic [1:0]   awburst,
  input  logic         awvalid,
  output logic         awready,

  input  logic [127:0] wdata,
  input  logic [15:0]  wstrb,
  input  logic         wlast,
  input  logic         wvalid,
  output logic         wready,

  output logic [3:0]   bid,
  output logic [1:0]   bresp,
  output logic         bvalid,
  input  logic         bready,

  input  logic [3:0]   arid,
  input  logic [39:0]  araddr,
  input  logic [7:0]   arlen,
  input  logic [2:0]   arsize,
  input  logic [1:0]   arburst,
  input  logic         arvalid,
  output logic         arready,

  output logic [3:0]   rid,
  output logic [127:0] rdata,
  output logic [1:0]   rresp,
  output logic         rlast,
  output logic         rvalid,
  input  logic         rready
);

  localparam int SLOTS = 1024;

  logic [127:0] memory [0:1023];

  // reads by run index
  logic [3:0]  read_id [0:SLOTS-1];
  logic [39:0] read_address [0:SLOTS-1];
  logic [7:0]  read_len [0:SLOTS-1];
  logic [2:0]  read_size [0:SLOTS-1];
  logic [1:0]  read_burst [0:SLOTS-1];
  int          read_ready_edge [0:SLOTS-1];
  int          read_next_beat [0:SLOTS-1];
  int          read_generation [0:SLOTS-1];
  int          read_queue [16][$];

  // writes by run index
  logic [3:0]   write_id [0:SLOTS-1];
  logic [39:0]  write_address [0:SLOTS-1];
  logic [7:0]   write_len [0:SLOTS-1];
  logic [2:0]   write_size [0:SLOTS-1];
  logic [1:0]   write_burst [0:SLOTS-1];
  bit           write_aw_done [0:SLOTS-1];
  bit           write_w_done [0:SLOTS-1];
  bit           write_b_done [0:SLOTS-1];
  bit           write_applied [0:SLOTS-1];
  int           write_ready_edge [0:SLOTS-1];
  int           write_beats [0:SLOTS-1];
  int           write_generation [0:SLOTS-1];
  logic [127:0] write_data [0:SLOTS-1][0:15];
  logic [15:0]  write_strobe [0:SLOTS-1][0:15];
  int           write_queue [16][$];

  int edge_count;
  int ar_index;
  int aw_index;
  int w_burst_index;
  logic [31:0] random_state;

  // samples of the last edge
  bit ar_handshake;
  bit aw_handshake;
  bit w_handshake;
  bit r_handshake;
  bit b_handshake;
  bit r_stalled;
  bit b_stalled;
  logic [3:0] sample_arid;
  logic [39:0] sample_araddr;
  logic [7:0] sample_arlen;
  logic [2:0] sample_arsize;
  logic [1:0] sample_arburst;
  logic [3:0] sample_awid;
  logic [39:0] sample_awaddr;
  logic [7:0] sample_awlen;
  logic [2:0] sample_awsize;
  logic [1:0] sample_awburst;
  logic [127:0] sample_wdata;
  logic [15:0] sample_wstrb;
  logic sample_wlast;
  bit reset_seen;

  // R and B channel state
  bit r_busy;
  int r_read;
  int r_beat;
  bit r_unexpected;
  bit r_changed;
  logic [63:0] r_unstable_fault;
  int r_locked_read;
  int unexpected_queue [$];
  int unexpected_due [$];
  bit b_busy;
  int b_write;
  bit b_unexpected;
  logic [63:0] b_unexpected_queue [$];
  bit b_changed;
  logic [63:0] b_unstable_fault;
  int paired_r_edge;
  int pending_early_read;
  int unstable_wait;
  int pair_wait;
  int offer_cycles;
  int late_aw_until;

  // IDs whose responses stop at a dropped request
  bit read_held [16];
  bit write_held [16];

  function automatic bit chance(int weight);
    random_state = xorshift(random_state);
    return int'(random_state[7:0]) < weight;
  endfunction

  task automatic clear_run_state();
    ar_index = 0;
    aw_index = 0;
    w_burst_index = 0;
    for (int i = 0; i < 16; i++) begin
      read_queue[i].delete();
      write_queue[i].delete();
      read_held[i] = 0;
      write_held[i] = 0;
    end
    late_aw_until = -1;
    for (int i = 0; i < SLOTS; i++) begin
      write_aw_done[i] = 0;
      write_w_done[i] = 0;
      write_b_done[i] = 0;
      write_applied[i] = 0;
      write_beats[i] = 0;
      write_generation[i] = -1;
      read_next_beat[i] = 0;
      read_generation[i] = -1;
    end
    unexpected_queue.delete();
    unexpected_due.delete();
    b_unexpected_queue.delete();
    r_busy = 0;
    b_busy = 0;
    r_locked_read = -1;
    paired_r_edge = -1;
    pair_wait = 0;
    pending_early_read = -1;
  endtask

  initial begin
    for (int i = 0; i < 1024; i++)
      memory[i] = '0;
    random_state = 32'h1357_9BDF;
    edge_count = 0;
    reset_seen = 1;
    clear_run_state();
    awready = 0;
    wready = 0;
    arready = 0;
    bvalid = 0;
    bid = 0;
    bresp = 0;
    rvalid = 0;
    rid = 0;
    rdata = 0;
    rresp = 0;
    rlast = 0;
  end

  // the testbench top calls this between runs, with the port quiet
  task automatic new_run();
    clear_run_state();
    random_state = 32'h1357_9BDF;
  endtask

  // sample the handshakes of each edge
  always @(posedge aclk) begin
    edge_count++;
    ar_handshake = arvalid && arready;
    aw_handshake = awvalid && awready;
    w_handshake = wvalid && wready;
    r_handshake = rvalid && rready;
    b_handshake = bvalid && bready;
    r_stalled = rvalid && !rready;
    b_stalled = bvalid && !bready;
    sample_arid = arid;
    sample_araddr = araddr;
    sample_arlen = arlen;
    sample_arsize = arsize;
    sample_arburst = arburst;
    sample_awid = awid;
    sample_awaddr = awaddr;
    sample_awlen = awlen;
    sample_awsize = awsize;
    sample_awburst = awburst;
    sample_wdata = wdata;
    sample_wstrb = wstrb;
    sample_wlast = wlast;
    if (!aresetn)
      reset_seen = 1;
  end

  // a write lands once its address and all of its beats are known
  task automatic apply_write(int slot);
    logic [39:0] address;
    logic [15:0] lanes;
    int row;
    if (write_applied[slot] || !write_aw_done[slot] || !write_w_done[slot])
      return;
    if (write_beats[slot] != int'(write_len[slot]) + 1)
      fail($sformatf("write %0d has %0d W beats against AWLEN %0d", slot, write_beats[slot], write_len[slot]));
    for (int n = 0; n < write_beats[slot] && n < 16; n++) begin
      address = beat_address(write_address[slot], write_len[slot], write_size[slot], write_burst[slot], n);
      lanes = active_lanes(address, write_size[slot]);
      if ((write_strobe[slot][n] & ~lanes) != 0)
        fail($sformatf("write %0d beat %0d strobes %h outside active lanes %h", slot, n,
                       write_strobe[slot][n], lanes));
      row = int'(address[13:4]);
      for (int lane = 0; lane < 16; lane++)
        if (write_strobe[slot][n][lane])
          memory[row][lane*8 +: 8] = write_data[slot][n][lane*8 +: 8];
    end
    write_applied[slot] = 1;
  endtask

  // a slot is reused once its write has seen AW, last W and B
  task automatic retire_write(int slot);
    if (write_aw_done[slot] && write_w_done[slot] && write_b_done[slot]) begin
      write_aw_done[slot] = 0;
      write_w_done[slot] = 0;
      write_b_done[slot] = 0;
      write_applied[slot] = 0;
      write_beats[slot] = 0;
      write_generation[slot] = -1;
    end
  endtask

  task automatic process_handshakes();
    int slot;
    int latest;
    logic [63:0] entry;

    // AW
    if (aw_handshake) begin
      slot = aw_index % SLOTS;
      write_id[slot] = sample_awid;
      write_address[slot] = sample_awaddr;
      write_len[slot] = sample_awlen;
      write_size[slot] = sample_awsize;
      write_burst[slot] = sample_awburst;
      write_aw_done[slot] = 1;
      write_generation[slot] = write_of_issue[aw_index];
      if (!write_b_done[slot])
        write_queue[sample_awid].push_back(aw_index);
      latest = edge_count;
      if (write_w_done[slot] && write_ready_edge[slot] > latest)
        latest = write_ready_edge[slot];
      write_ready_edge[slot] = latest;
      apply_write(slot);
      retire_write(slot);
      aw_index++;
    end

    // W
    if (w_handshake) begin
      slot = w_burst_index % SLOTS;
      if (write_beats[slot] == 0 && wburst_of_issue[w_burst_index] >= 0)
        write_generation[slot] = wburst_of_issue[w_burst_index];
      if (write_beats[slot] < 16) begin
        write_data[slot][write_beats[slot]] = sample_wdata;
        write_strobe[slot][write_beats[slot]] = sample_wstrb;
      end
      write_beats[slot]++;
      if (sample_wlast) begin
        write_w_done[slot] = 1;
        if (!write_aw_done[slot] || write_ready_edge[slot] < edge_count)
          write_ready_edge[slot] = edge_count;
        apply_write(slot);
        retire_write(slot);
        w_burst_index++;
      end
    end

    // AR
    if (ar_handshake) begin
      slot = ar_index % SLOTS;
      read_id[slot] = sample_arid;
      read_address[slot] = sample_araddr;
      read_len[slot] = sample_arlen;
      read_size[slot] = sample_arsize;
      read_burst[slot] = sample_arburst;
      read_ready_edge[slot] = edge_count;
      read_generation[slot] = read_of_issue[ar_index];
      if (pending_early_read != ar_index)
        read_next_beat[slot] = 0;
      if (fault_present(FAULT_DROP_R, read_generation[slot], 0, entry)) begin
        mark_injected(entry);
        if (sub_hold_dropped)
          read_held[sample_arid] = 1;
      end else if (!read_held[sample_arid])
        read_queue[sample_arid].push_back(ar_index);
      pending_early_read = -1;
      ar_index++;
    end

    // R
    if (r_handshake && r_busy) begin
      r_busy = 0;
      if (!r_unexpected) begin
        slot = r_read % SLOTS;
        if (r_beat == int'(read_len[slot])) begin
          void'(read_queue[read_id[slot]].pop_front());
          r_locked_read = -1;
          if (fault_present(FAULT_R_UNEXPECTED, read_generation[slot], 0, entry)) begin
            unexpected_queue.push_back(int'(entry[3:0]));
            unexpected_due.push_back(edge_count + 1 + sub_unexpected_gap);
            mark_injected(entry);
          end
        end
        if (fault_present(FAULT_R_DATA, read_generation[slot], r_beat, entry)
            || fault_present(FAULT_R_RESP, read_generation[slot], r_beat, entry))
          paired_r_edge = edge_count;
      end
    end

    // B
    if (b_handshake && b_busy && b_unexpected)
      b_busy = 0;
    else if (b_handshake && b_busy) begin
      b_busy = 0;
      slot = b_write % SLOTS;
      write_b_done[slot] = 1;
      if (!write_aw_done[slot] && sub_late_aw > 0)
        late_aw_until = edge_count + sub_late_aw;
      if (write_queue[write_id[slot]].size() > 0 && write_queue[write_id[slot]][0] == b_write)
        void'(write_queue[write_id[slot]].pop_front());
      if (fault_present(FAULT_B_UNEXPECTED, write_generation[slot], 0, entry))
        b_unexpected_queue.push_back(entry);
      retire_write(slot);
    end
  endtask

  // next R beat, if any
  task automatic choose_r_beat();
    int candidates [$];
    int choice;
    int pick;
    int slot;
    int next_edge;
    logic [39:0] address;
    logic [63:0] entry;
    next_edge = edge_count + 1;

    // unexpected beats go first, and R stays quiet while one waits out its gap
    if (unexpected_queue.size() > 0) begin
      if (next_edge < unexpected_due[0])
        return;
      void'(unexpected_due.pop_front());
      r_busy = 1;
      r_unexpected = 1;
      r_changed = 0;
      r_unstable_fault = 0;
      rid = 4'(unexpected_queue.pop_front());
      rdata = {4{32'hDEAD_BEEF}};
      rresp = 2'd0;
      rlast = 1;
      return;
    end

    if (sub_r_gap != 0 && chance(sub_r_gap))
      return;

    if (!sub_interleave && r_locked_read >= 0) begin
      candidates.push_back(r_locked_read);
    end else begin
      for (int id = 0; id < 16; id++)
        if (read_queue[id].size() > 0) begin
          slot = read_queue[id][0] % SLOTS;
          if (read_next_beat[slot] > 0 || next_edge >= read_ready_edge[slot] + sub_latency)
            candidates.push_back(read_queue[id][0]);
        end
    end
    if (candidates.size() == 0)
      return;

    if (sub_reorder) begin
      random_state = xorshift(random_state);
      choice = candidates.size();
      choice = int'(random_state[15:0]) % choice;
      pick = candidates[choice];
    end else begin
      pick = candidates[0];
      foreach (candidates[i])
        if (candidates[i] < pick)
          pick = candidates[i];
    end

    slot = pick % SLOTS;

    // a stability fault needs a beat that RREADY will stall
    if (fault_present(FAULT_R_UNSTABLE, read_generation[slot], read_next_beat[slot], entry) && rready) begin
      unstable_wait++;
      if (unstable_wait < 400)
        return;
      fail($sformatf("R_UNSTABLE fault on read %0d found no stalled cycle", pick));
    end
    unstable_wait = 0;

    r_busy = 1;
    r_unexpected = 0;
    r_changed = 0;
    r_read = pick;
    r_beat = read_next_beat[slot];
    r_locked_read = (r_beat == int'(read_len[slot])) ? -1 : pick;
    read_next_beat[slot]++;
    present_r_beat(read_id[slot], read_address[slot], read_len[slot], read_size[slot], read_burst[slot]);
  endtask

  // payload of beat r_beat of read r_read, faults applied
  task automatic present_r_beat(logic [3:0] id, logic [39:0] address, logic [7:0] len, logic [2:0] size,
                                logic [1:0] burst);
    logic [39:0] beat_addr;
    logic [63:0] entry;
    logic swapped_bit;
    int generation;
    generation = read_generation[r_read % SLOTS];
    beat_addr = beat_address(address, len, size, burst, r_beat);
    rid = id;
    rdata = memory[int'(beat_addr[13:4])];
    rresp = 2'd0;
    rlast = (r_beat == int'(len));
    if (fault_present(FAULT_R_DATA, generation, r_beat, entry)) begin
      rdata[int'(entry[27:24])*8 +: 8] = rdata[int'(entry[27:24])*8 +: 8] ^ entry[7:0];
      mark_injected(entry);
    end
    if (fault_present(FAULT_R_LANE_SWAP, generation, r_beat, entry)) begin
      swapped_bit = rdata[int'(entry[6:0])];
      rdata[int'(entry[6:0])] = rdata[int'(entry[14:8])];
      rdata[int'(entry[14:8])] = swapped_bit;
      mark_injected(entry);
    end
    if (fault_present(FAULT_R_RESP, generation, r_beat, entry)) begin
      rresp = entry[1:0];
      mark_injected(entry);
    end
    if (fault_present(FAULT_R_LAST_MISSING, generation, 0, entry) && r_beat == int'(len)) begin
      rlast = 0;
      mark_injected(entry);
    end
    if (fault_present(FAULT_R_LAST_EARLY, generation, r_beat, entry)) begin
      rlast = 1;
      mark_injected(entry);
    end
    if (!fault_present(FAULT_R_UNSTABLE, generation, r_beat, r_unstable_fault))
      r_unstable_fault = 0;
  endtask

  // next B, if any
  task automatic choose_b();
    int candidates [$];
    int choice;
    int pick;
    int slot;
    int next_edge;
    int head;
    logic [63:0] entry;
    next_edge = edge_count + 1;

    // extra Bs go first, in the cycle after the B they follow
    if (b_unexpected_queue.size() > 0) begin
      entry = b_unexpected_queue.pop_front();
      b_busy = 1;
      b_unexpected = 1;
      b_changed = 0;
      b_unstable_fault = 0;
      bid = entry[3:0];
      bresp = 2'd0;
      mark_injected(entry);
      return;
    end

    if (sub_b_gap != 0 && chance(sub_b_gap))
      return;
    for (int id = 0; id < 16; id++)
      if (write_queue[id].size() > 0 && !write_held[id]) begin
        head = write_queue[id][0];
        slot = head % SLOTS;
        if (!write_aw_done[slot] || !write_w_done[slot] || write_b_done[slot]
            || next_edge < write_ready_edge[slot] + sub_b_latency)
          continue;
        if (fault_present(FAULT_DROP_B, write_generation[slot], 0, entry) && sub_hold_dropped) begin
          mark_injected(entry);
          write_held[id] = 1;
          continue;
        end
        if (fault_present(FAULT_DROP_B, write_generation[slot], 0, entry)) begin
          mark_injected(entry);
          write_b_done[slot] = 1;
          void'(write_queue[id].pop_front());
          retire_write(slot);
          continue;
        end

        // A random write's B error waits for the third edge after an R error beat, so that
        // both are flagged at one edge. The wait is bounded to stay clear of the time-out.
        if (sub_pair_b_with_r && write_generation[slot] >= 64 && pair_wait < 1500
            && fault_present(FAULT_B_RESP, write_generation[slot], 0, entry)
            && (paired_r_edge < 0 || next_edge != paired_r_edge + 3)) begin
          pair_wait++;
          continue;
        end

        // a stability fault needs a B that BREADY will stall
        if (fault_present(FAULT_B_UNSTABLE, write_generation[slot], 0, entry) && bready)
          continue;
        candidates.push_back(head);
      end
    if (candidates.size() == 0)
      return;
    if (sub_reorder) begin
      random_state = xorshift(random_state);
      choice = candidates.size();
      choice = int'(random_state[15:0]) % choice;
      pick = candidates[choice];
    end else begin
      pick = candidates[0];
      foreach (candidates[i])
        if (candidates[i] < pick)
          pick = candidates[i];
    end
    present_b(pick, write_id[pick % SLOTS]);
  endtask

  task automatic present_b(int write, logic [3:0] id);
    logic [63:0] entry;
    b_busy = 1;
    b_unexpected = 0;
    b_write = write;
    b_changed = 0;
    bid = id;
    bresp = 2'd0;
    if (fault_present(FAULT_B_RESP, write_generation[write % SLOTS], 0, entry)) begin
      bresp = entry[1:0];
      mark_injected(entry);
    end
    if (!fault_present(FAULT_B_UNSTABLE, write_generation[write % SLOTS], 0, b_unstable_fault))
      b_unstable_fault = 0;
  endtask

  // ID of write k before its AW handshake, from the case file
  function automatic int write_id_of(int write);
    if (write_aw_done[write % SLOTS])
      return int'(write_id[write % SLOTS]);
    if (write_generation[write % SLOTS] >= 0)
      return int'(case_writes[write_generation[write % SLOTS]][95:92]);
    return -1;
  endfunction

  // an early response is raised under a low ready (1), a high ready (2) or either (0)
  function automatic bit early_ready_allows(logic ready);
    return sub_early_ready == 0 || (sub_early_ready == 1 && !ready) || (sub_early_ready == 2 && ready);
  endfunction

  function automatic bit older_b_pending(int id, int write);
    foreach (write_queue[id][i])
      if (write_queue[id][i] < write)
        return 1;
    return 0;
  endfunction

  // outputs for the next edge, driven half a cycle ahead
  always @(negedge aclk) begin
    logic [63:0] entry;
    int slot;
    int next_edge;
    int id;
    bit stall_window;
    bit early_b;
    int generation;

    if (!aresetn || reset_seen) begin
      awready = 0;
      wready = 0;
      arready = 0;
      bvalid = 0;
      rvalid = 0;
      rlast = 0;
      clear_run_state();
      offer_cycles = 0;
      // an R and a B offered in the first cycles after the reset, then withdrawn
      if (aresetn) begin
        reset_seen = 0;
        if (sub_offer_after_reset) begin
          offer_cycles = 2;
          rvalid = 1;
          rid = 0;
          rlast = 1;
          rresp = 0;
          bvalid = 1;
          bid = 0;
          bresp = 0;
        end
      end
    end else if (offer_cycles > 0) begin
      offer_cycles--;
      rvalid = offer_cycles != 0;
      bvalid = offer_cycles != 0;
    end else begin
      process_handshakes();
      next_edge = edge_count + 1;
      stall_window = sub_stall_period > 0 && (next_edge % sub_stall_period) < sub_stall_length;

      // stalled payload changes for the stability faults
      if (r_busy && r_stalled && r_unstable_fault != 0 && !r_changed) begin
        rdata[int'(r_unstable_fault[27:24])*8 +: 8] = rdata[int'(r_unstable_fault[27:24])*8 +: 8]
                                                     ^ (r_unstable_fault[7:0] == 0 ? 8'h01 : r_unstable_fault[7:0]);
        r_changed = 1;
        mark_injected(r_unstable_fault);
      end
      if (b_busy && b_stalled && b_unstable_fault != 0 && !b_changed) begin
        bresp = bresp ^ (b_unstable_fault[1:0] == 0 ? 2'b10 : b_unstable_fault[1:0]);
        b_changed = 1;
        mark_injected(b_unstable_fault);
      end

      // AR, with a first beat in the same cycle for R_EARLY
      generation = match_request(DIRECTION_READ, arid, araddr, arlen, arsize, arburst);
      if (arvalid && fault_present(FAULT_R_EARLY, generation, 0, entry)) begin
        arready = 0;
        if (!r_busy && read_queue[arid].size() == 0 && early_ready_allows(rready)
            && unexpected_queue.size() == 0) begin
          arready = 1;
          mark_injected(entry);
          pending_early_read = ar_index;
          slot = ar_index % SLOTS;
          read_next_beat[slot] = 1;
          r_busy = 1;
          r_unexpected = 0;
          r_changed = 0;
          r_read = ar_index;
          r_beat = 0;
          r_locked_read = (arlen == 0) ? -1 : ar_index;
          read_len[slot] = arlen;
          read_id[slot] = arid;
          read_generation[slot] = generation;
          present_r_beat(arid, araddr, arlen, arsize, arburst);
        end
      end else
        arready = !stall_window && !chance(sub_arready_low);

      if (!r_busy)
        choose_r_beat();

      // W, with a B in the cycle of the last beat for B_EARLY
      early_b = 0;
      slot = w_burst_index % SLOTS;
      generation = -1;
      if (wvalid && wlast) begin
        generation = write_beats[slot] > 0 ? wburst_of_issue[w_burst_index] : match_wburst({wlast, wstrb, wdata});
        if (write_beats[slot] == 0)
          write_generation[slot] = generation;
      end
      if (wvalid && wlast && fault_present(FAULT_B_EARLY, generation, 0, entry)) begin
        id = write_id_of(w_burst_index);
        wready = 0;
        if (id < 0)
          fail($sformatf("B_EARLY fault on write %0d: its ID is not known before its AW", w_burst_index));
        else if (!b_busy && !older_b_pending(id, w_burst_index) && early_ready_allows(bready)
                 && b_unexpected_queue.size() == 0) begin
          wready = 1;
          early_b = 1;
          mark_injected(entry);
          present_b(w_burst_index, 4'(id));
          if (!write_aw_done[w_burst_index % SLOTS])
            write_id[w_burst_index % SLOTS] = 4'(id);
        end
      end else
        wready = !chance(sub_wready_low);

      // AW, optionally waiting for its first W beat or for an early B
      awready = !stall_window && !chance(sub_awready_low);
      if (sub_awready_waits_for_wvalid && write_beats[aw_index % SLOTS] == 0
          && !(wvalid && w_burst_index == aw_index))
        awready = 0;
      if (sub_early_b_before_aw && awvalid
          && fault_present(FAULT_B_EARLY, match_request(DIRECTION_WRITE, awid, awaddr, awlen, awsize, awburst), 0, entry)
          && !write_b_done[aw_index % SLOTS])
        awready = 0;
      if (next_edge <= late_aw_until)
        awready = 0;

      if (!b_busy && !early_b)
        choose_b();

      rvalid = r_busy;
      bvalid = b_busy;
    end
  end

endmodule
