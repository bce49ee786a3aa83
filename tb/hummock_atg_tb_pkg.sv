`timescale 1ns/1ps

// Testbench state common to all modules: case data, run settings and AXI address functions

package hummock_atg_tb_pkg;

  // ring registers
  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [7:0] REG_CONTROL = 8'h01;
  localparam logic [7:0] REG_STATUS = 8'h02;
  localparam logic [7:0] REG_FETCH_ADDR = 8'h03;
  localparam logic [7:0] REG_FETCH_DATA_LO = 8'h04;
  localparam logic [7:0] REG_FETCH_DATA_HI = 8'h05;
  localparam logic [7:0] REG_SEED_LO = 8'h10;
  localparam logic [7:0] REG_SEED_HI = 8'h11;
  localparam logic [7:0] REG_BURST_MIX = 8'h12;
  localparam logic [7:0] REG_LEN_RANGE = 8'h13;
  localparam logic [7:0] REG_SIZE_MIX = 8'h14;
  localparam logic [7:0] REG_ID_POOL = 8'h15;
  localparam logic [7:0] REG_WINDOW_LO = 8'h16;
  localparam logic [7:0] REG_WINDOW_HI = 8'h17;
  localparam logic [7:0] REG_AXI_ATTR = 8'h18;
  localparam logic [7:0] REG_THROTTLE = 8'h19;
  localparam logic [7:0] REG_TIMEOUT = 8'h1A;
  localparam logic [7:0] REG_CAPS = 8'h1B;
  localparam logic [7:0] REG_READ_COUNT = 8'h1C;
  localparam logic [7:0] REG_WRITE_COUNT = 8'h1D;

  localparam logic [15:0] ID_VALUE = 16'h4854;

  // STATUS bits
  localparam int STATUS_BUSY = 0;
  localparam int STATUS_ISSUING = 1;
  localparam int STATUS_PRELOAD_DONE = 2;
  localparam int STATUS_IN_RESET = 3;
  localparam int STATUS_LOCKED = 4;
  localparam int STATUS_FETCH_DONE = 5;
  localparam int STATUS_ERROR = 6;
  localparam int STATUS_ENDED = 7;

  // fetch addresses and counters
  localparam int FETCH_COUNTER_BASE = 'h200;
  localparam int FETCH_ENGINE_STATE = 'h300;
  localparam int COUNTER_CYCLES = 0;
  localparam int COUNTER_AR = 1;
  localparam int COUNTER_AW = 2;
  localparam int COUNTER_R_BEATS = 3;
  localparam int COUNTER_W_BEATS = 4;
  localparam int COUNTER_B = 5;
  localparam int COUNTER_R_CHECKED = 6;
  localparam int COUNTER_R_UNCHECKED = 7;
  localparam int COUNTER_ERRORS = 8;
  localparam int COUNTER_NOT_LOGGED = 9;
  localparam int COUNTER_R_ERRORS = 10;
  localparam int COUNTER_B_ERRORS = 11;
  localparam int COUNTER_LOG_COUNT = 12;
  localparam int COUNTER_CLASS_BASE = 16;

  // error classes
  localparam int CLASS_R_DATA = 1;
  localparam int CLASS_R_RESP = 2;
  localparam int CLASS_R_EARLY = 3;
  localparam int CLASS_R_UNEXPECTED = 4;
  localparam int CLASS_R_LAST = 5;
  localparam int CLASS_R_STABLE = 6;
  localparam int CLASS_B_RESP = 7;
  localparam int CLASS_B_EARLY = 8;
  localparam int CLASS_B_UNEXPECTED = 9;
  localparam int CLASS_B_STABLE = 10;
  localparam int CLASS_R_TIMEOUT = 11;
  localparam int CLASS_B_TIMEOUT = 12;

  // fault kinds of the case files
  localparam int FAULT_R_DATA = 1;
  localparam int FAULT_R_RESP = 2;
  localparam int FAULT_B_RESP = 3;
  localparam int FAULT_DROP_B = 4;
  localparam int FAULT_DROP_R = 5;
  localparam int FAULT_B_EARLY = 6;
  localparam int FAULT_R_EARLY = 7;
  localparam int FAULT_R_LAST_MISSING = 8;
  localparam int FAULT_R_LAST_EARLY = 9;
  localparam int FAULT_R_UNSTABLE = 10;
  localparam int FAULT_B_UNSTABLE = 11;
  localparam int FAULT_R_UNEXPECTED = 12;
  localparam int FAULT_B_UNEXPECTED = 13;
  localparam int FAULT_R_LANE_SWAP = 14;

  localparam logic [1:0] BURST_FIXED = 2'd0;
  localparam logic [1:0] BURST_INCR = 2'd1;
  localparam logic [1:0] BURST_WRAP = 2'd2;

  // case files
  localparam int MAX_REQUESTS = 4096;
  localparam int MAX_BEATS = 65536;
  localparam int MAX_FAULTS = 2048;
  localparam int MAX_EXPECT = 1024;

  logic [23:0] case_config [0:255];
  logic [95:0] case_reads [0:MAX_REQUESTS-1];
  logic [95:0] case_writes [0:MAX_REQUESTS-1];
  logic [147:0] case_wbeats [0:MAX_BEATS-1];
  logic [63:0] case_faults [0:MAX_FAULTS-1];
  logic [63:0] case_expect_log [0:MAX_EXPECT-1];
  logic [63:0] case_expect_counters [0:63];

  int config_count;
  int read_count;
  int write_count;
  int wbeat_count;
  int fault_count;
  int expect_log_count;
  int expect_log_mode;
  bit have_faults;
  bit have_expect;

  // issue order against the generation order of the case files
  localparam int DIRECTION_READ = 0;
  localparam int DIRECTION_WRITE = 1;
  localparam int DIRECTION_WBURST = 2;
  bit taken [0:2][0:MAX_REQUESTS-1];
  int first_open [0:2];
  int read_of_issue [0:MAX_REQUESTS-1];
  int write_of_issue [0:MAX_REQUESTS-1];
  int wburst_of_issue [0:MAX_REQUESTS-1];
  int wbeat_start [0:MAX_REQUESTS];

  // faults by {kind, request index, beat}, and those injected in this run
  logic [63:0] fault_table [int];
  bit fault_used [int];

  // run configuration as the bench wrote it before RUN
  logic [15:0] run_register [0:31];

  // subordinate settings
  int sub_latency = 32;
  int sub_b_latency = 32;
  bit sub_interleave = 1;
  bit sub_reorder = 1;
  int sub_arready_low = 0;
  int sub_awready_low = 0;
  int sub_wready_low = 0;
  int sub_r_gap = 0;
  int sub_b_gap = 0;
  bit sub_awready_waits_for_wvalid = 0;
  int sub_stall_period = 0;
  int sub_stall_length = 0;
  bit sub_early_b_before_aw = 0;
  int sub_early_ready = 0;
  bit sub_pair_b_with_r = 0;
  bit sub_offer_after_reset = 0;
  bit sub_hold_dropped = 0;
  int sub_late_aw = 0;
  int sub_unexpected_gap = 0;

  // checker switches
  bit check_hazards = 1;
  logic [15:0] vanishing_ids = '0;
  logic [15:0] held_read_ids = '0;
  logic [15:0] held_write_ids = '0;
  bit expect_engine_idle = 1;

  // check bookkeeping
  int failures = 0;
  int checks_passed = 0;

  function automatic void fail(string message);
    failures++;
    if (failures <= 60)
      $display("[%0t] CHECK FAILED: %s", $time, message);
    else if (failures == 61)
      $display("[%0t] further check failures not printed", $time);
  endfunction

  function automatic void expect_true(bit condition, string message);
    if (condition)
      checks_passed++;
    else
      fail(message);
  endfunction

  // xorshift32 with shifts 13, 17, 5
  function automatic logic [31:0] xorshift(logic [31:0] x);
    logic [31:0] y;
    y = x ^ (x << 13);
    y = y ^ (y >> 17);
    y = y ^ (y << 5);
    return y;
  endfunction

  function automatic int fault_key(int kind, int index, int beat);
    return (kind << 24) | ((index & 'hFFFF) << 8) | (beat & 'hFF);
  endfunction

  function automatic bit fault_present(int kind, int index, int beat, output logic [63:0] entry);
    int key;
    key = fault_key(kind, index, beat);
    if (fault_table.exists(key)) begin
      entry = fault_table[key];
      return 1;
    end
    entry = '0;
    return 0;
  endfunction

  function automatic int entry_key(logic [63:0] entry);
    int kind;
    kind = int'(entry[63:56]);
    return fault_key(kind, int'(entry[55:40]), fault_per_beat(kind) ? int'(entry[39:32]) : 0);
  endfunction

  function automatic void mark_injected(logic [63:0] entry);
    fault_used[entry_key(entry)] = 1;
  endfunction

  // per-beat kinds keep their beat number; the others are keyed at beat 0
  function automatic bit fault_per_beat(int kind);
    return kind == FAULT_R_DATA || kind == FAULT_R_RESP || kind == FAULT_R_LAST_EARLY
           || kind == FAULT_R_UNSTABLE || kind == FAULT_R_LANE_SWAP;
  endfunction

  function automatic void index_faults();
    logic [63:0] entry;
    int kind;
    fault_table.delete();
    fault_used.delete();
    for (int i = 0; i < fault_count; i++) begin
      entry = case_faults[i];
      kind = int'(entry[63:56]);
      if (kind < 1 || kind > FAULT_R_LANE_SWAP)
        fail($sformatf("faults.hex line %0d has unknown kind %0d", i, kind));
      fault_table[entry_key(entry)] = entry;
    end
  endfunction

  function automatic void clear_issue_order();
    for (int d = 0; d < 3; d++) begin
      first_open[d] = 0;
      for (int i = 0; i < MAX_REQUESTS; i++)
        taken[d][i] = 0;
    end
    for (int i = 0; i < MAX_REQUESTS; i++) begin
      read_of_issue[i] = -1;
      write_of_issue[i] = -1;
      wburst_of_issue[i] = -1;
    end
  endfunction

  // the oldest (rank 0) or second oldest (rank 1) request not yet issued
  function automatic int open_request(int direction, int rank);
    int limit;
    int seen;
    limit = direction == DIRECTION_READ ? read_count : write_count;
    seen = 0;
    for (int n = first_open[direction]; n < limit; n++)
      if (!taken[direction][n]) begin
        if (seen == rank)
          return n;
        seen++;
      end
    return -1;
  endfunction

  function automatic logic [3:0] request_id(int direction, int index);
    return direction == DIRECTION_READ ? case_reads[index][95:92] : case_writes[index][95:92];
  endfunction

  // The gate discards a candidate whose ID has timed out, so a request of a vanishing ID
  // may be skipped. It does not count as one of the two open places.
  function automatic void open_places(int direction, ref int places [$]);
    int limit;
    int counted;
    limit = direction == DIRECTION_READ ? read_count : write_count;
    counted = 0;
    places.delete();
    for (int n = first_open[direction]; n < limit && counted < 2; n++)
      if (!taken[direction][n]) begin
        places.push_back(n);
        if (!vanishing_ids[request_id(direction, n)])
          counted++;
      end
  endfunction

  function automatic void take_request(int direction, int index);
    if (index < 0)
      return;
    taken[direction][index] = 1;
    while (first_open[direction] < MAX_REQUESTS && taken[direction][first_open[direction]])
      first_open[direction]++;
  endfunction

  // an issued address may be either of the two oldest open requests
  function automatic int match_request(int direction, logic [3:0] id, logic [39:0] address, logic [7:0] len,
                                       logic [2:0] size, logic [1:0] burst);
    int places [$];
    logic [95:0] entry;
    open_places(direction, places);
    foreach (places[i]) begin
      entry = direction == DIRECTION_READ ? case_reads[places[i]] : case_writes[places[i]];
      if (entry[91:36] == {address, len, 1'b0, size, 2'b0, burst} && id_may_be(entry[95:92], id))
        return places[i];
    end
    return -1;
  endfunction

  // A request generated after its ID has timed out takes the next pool ID that has not,
  // so a vanishing ID of the case file may show as any pool ID after it up to the first
  // that stays.
  function automatic bit id_may_be(logic [3:0] listed, logic [3:0] issued);
    logic [15:0] pool;
    logic [3:0] next;
    if (issued == listed)
      return 1;
    if (!vanishing_ids[listed])
      return 0;
    pool = run_register[REG_ID_POOL];
    for (int step = 1; step < 16; step++) begin
      next = listed + 4'(step);
      if (!pool[next])
        continue;
      if (next == issued)
        return 1;
      if (!vanishing_ids[next])
        return 0;
    end
    return 0;
  endfunction

  // a W burst is known by its first beat
  function automatic int match_wburst(logic [144:0] beat);
    int places [$];
    open_places(DIRECTION_WBURST, places);
    foreach (places[i])
      if (case_wbeats[wbeat_start[places[i]]][144:0] == beat)
        return places[i];
    return -1;
  endfunction

  // window base from the run registers
  function automatic logic [39:0] window_base();
    return {run_register[REG_WINDOW_HI][9:0], run_register[REG_WINDOW_LO], 14'd0};
  endfunction

  // beat address of an AXI burst
  function automatic logic [39:0] beat_address(logic [39:0] address, logic [7:0] len, logic [2:0] size,
                                               logic [1:0] burst, int beat);
    logic [39:0] bytes;
    logic [39:0] aligned;
    logic [39:0] container;
    logic [39:0] base;
    bytes = 40'd1 << size;
    aligned = address & ~(bytes - 1);
    if (burst == BURST_FIXED || beat == 0)
      return address;
    if (burst == BURST_WRAP) begin
      container = bytes * (40'(len) + 1);
      base = address & ~(container - 1);
      return base + ((address - base + bytes * 40'(beat)) % container);
    end
    return aligned + bytes * 40'(beat);
  endfunction

  // byte lanes that a beat carries on the 16-byte bus
  function automatic logic [15:0] active_lanes(logic [39:0] beat_addr, logic [2:0] size);
    int bytes;
    int low;
    int high;
    logic [15:0] lanes;
    bytes = 1 << size;
    low = int'(beat_addr[3:0]);
    high = int'(beat_addr[3:0] & ~4'(bytes - 1)) + bytes - 1;
    lanes = '0;
    for (int i = 0; i < 16; i++)
      if (i >= low && i <= high)
        lanes[i] = 1'b1;
    return lanes;
  endfunction

  // first and last 64-byte line of a request, WRAP covering its container
  function automatic void line_range(logic [39:0] address, logic [7:0] len, logic [2:0] size,
                                     logic [1:0] burst, output int first, output int last);
    logic [39:0] bytes;
    logic [39:0] container;
    logic [39:0] base;
    logic [39:0] end_address;
    bytes = 40'd1 << size;
    if (burst == BURST_FIXED) begin
      first = int'(address[13:6]);
      last = first;
    end else if (burst == BURST_WRAP) begin
      container = bytes * (40'(len) + 1);
      base = address & ~(container - 1);
      end_address = base + container - 1;
      first = int'(base[13:6]);
      last = int'(end_address[13:6]);
    end else begin
      end_address = (address & ~(bytes - 1)) + bytes * (40'(len) + 1) - 1;
      first = int'(address[13:6]);
      last = int'(end_address[13:6]);
    end
  endfunction

  function automatic bit ranges_overlap(int first_a, int last_a, int first_b, int last_b);
    return first_a <= last_b && first_b <= last_a;
  endfunction

endpackage
