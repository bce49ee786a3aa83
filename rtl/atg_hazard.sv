// Hazard gate. Each cycle it compares the two candidates of each stream with the
// entries in flight and allocates at most one request: a write must miss every
// read and write entry, a read every write entry and both write candidates, and
// a second candidate goes only when the first is held (a second write must also
// miss the first). Allocation fills the entry, raises the ID's in-flight count
// and reserves the ID's next table slot in the same cycle.

module atg_hazard
  import atg_pkg::*;
#(
  parameter int HAZARD_ENTRIES = 12
) (
  input  logic clk,
  input  logic reset_n,
  input  logic scan_en,

  input  logic start,
  input  logic issuing,
  input  logic [15:0] pool,
  input  logic [4:0] read_cap,
  input  logic [4:0] write_cap,
  input  logic [15:0] read_count,
  input  logic [15:0] write_count,

  // stream candidates, slot 0 is the older
  input  logic [1:0] write_valid,
  input  request_t [1:0] write_request,
  input  logic [1:0][3:0] write_id,
  output logic [1:0] write_take,
  input  logic [1:0] read_valid,
  input  request_t [1:0] read_request,
  input  logic [1:0][3:0] read_id,
  output logic [1:0] read_take,

  // room behind the gate
  input  logic ar_space,
  input  logic aw_space,
  input  logic w_space,

  // allocation, one edge after the decision
  output logic alloc_valid_q,
  output logic alloc_write_q,
  output request_t alloc_request_q,
  output logic [3:0] alloc_id_q,
  output logic [2:0] alloc_slot_q,

  // retirement
  input  logic read_retire,
  input  logic [3:0] read_retire_id,
  input  logic [2:0] read_retire_slot,
  input  logic write_retire,
  input  logic [3:0] write_retire_id,
  input  logic [2:0] write_retire_slot,

  // time-out
  input  logic timeout_valid,
  input  logic timeout_write,
  input  logic [3:0] timeout_id,
  input  logic [2:0] timeout_slot,
  output logic [7:0] timeout_line,
  output logic unknown_valid_q,
  output logic [7:0] unknown_first_q,
  output logic [7:0] unknown_last_q,

  output logic preload_allocated_q,
  output logic read_exhausted_q,
  output logic write_exhausted_q,
  output logic empty,
  output logic preload_in_flight
);

  localparam int ENTRIES = HAZARD_ENTRIES;
  localparam int INDEX_BITS = $clog2(ENTRIES);
  localparam int COUNT_BITS = $clog2(ENTRIES + 1);

  // entries
  logic [ENTRIES-1:0] read_valid_q;
  logic [ENTRIES-1:0][3:0] read_entry_id_q;
  logic [ENTRIES-1:0][2:0] read_entry_slot_q;
  logic [ENTRIES-1:0][7:0] read_first_q;
  logic [ENTRIES-1:0][7:0] read_last_q;

  logic [ENTRIES-1:0] write_valid_q;
  logic [ENTRIES-1:0] write_doomed_q;
  logic [ENTRIES-1:0][3:0] write_entry_id_q;
  logic [ENTRIES-1:0][2:0] write_entry_slot_q;
  logic [ENTRIES-1:0][7:0] write_first_q;
  logic [ENTRIES-1:0][7:0] write_last_q;
  logic [ENTRIES-1:0] write_preload_q;

  logic read_one_left_q;
  logic write_one_left_q;

  logic [15:0][3:0] read_in_flight_q;
  logic [15:0][3:0] write_in_flight_q;
  logic [15:0][2:0] read_tail_q;
  logic [15:0][2:0] write_tail_q;
  logic last_write_q;

  // occupancy and limits
  logic [COUNT_BITS-1:0] read_total;
  logic [COUNT_BITS-1:0] write_total;
  logic [COUNT_BITS-1:0] read_limit;
  logic [COUNT_BITS-1:0] write_limit;
  logic [COUNT_BITS-1:0] preload_limit;

  always_comb begin
    read_total = '0;
    write_total = '0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      read_total = read_total + COUNT_BITS'(read_valid_q[entry]);
      write_total = write_total + COUNT_BITS'(write_valid_q[entry]);
    end
  end

  assign read_limit = (32'(read_cap) > ENTRIES) ? COUNT_BITS'(ENTRIES) : COUNT_BITS'(read_cap);
  assign write_limit = (32'(write_cap) > ENTRIES) ? COUNT_BITS'(ENTRIES) : COUNT_BITS'(write_cap);
  assign preload_limit = COUNT_BITS'(ENTRIES);

  // overlap compares
  logic [1:0][ENTRIES-1:0] write_hits_read;
  logic [1:0][ENTRIES-1:0] write_hits_write;
  logic [1:0][ENTRIES-1:0] read_hits_write;
  logic [1:0][1:0] read_hits_candidate;
  logic second_write_hits_first;

  always_comb begin
    for (int slot = 0; slot < 2; slot++) begin
      for (int entry = 0; entry < ENTRIES; entry++) begin
        write_hits_read[slot][entry] = read_valid_q[entry] &&
                                       write_request[slot].first_line <= read_last_q[entry] &&
                                       read_first_q[entry] <= write_request[slot].last_line;
        write_hits_write[slot][entry] = write_valid_q[entry] &&
                                        write_request[slot].first_line <= write_last_q[entry] &&
                                        write_first_q[entry] <= write_request[slot].last_line;
        read_hits_write[slot][entry] = write_valid_q[entry] &&
                                       read_request[slot].first_line <= write_last_q[entry] &&
                                       write_first_q[entry] <= read_request[slot].last_line;
      end
      for (int other = 0; other < 2; other++)
        read_hits_candidate[slot][other] = read_request[slot].first_line <= write_request[other].last_line &&
                                           write_request[other].first_line <= read_request[slot].last_line;
    end
  end

  assign second_write_hits_first = write_request[1].first_line <= write_request[0].last_line &&
                                   write_request[0].first_line <= write_request[1].last_line;

  // decision
  logic [1:0] write_allowed;
  logic [1:0] write_ok;
  logic [1:0] read_ok;
  logic [1:0] read_allowed;
  logic write_discard;
  logic read_discard;
  logic write_second;
  logic read_second;
  logic grant_write;
  logic grant_read;

  // With one random request left in a count, only the older candidate may take
  // it, so that a run issues exactly the first READ_COUNT and WRITE_COUNT
  // requests of its streams.
  assign read_allowed[0] = issuing && preload_allocated_q && !read_exhausted_q;
  assign read_allowed[1] = read_allowed[0] && !read_one_left_q;

  always_comb begin
    for (int slot = 0; slot < 2; slot++) begin
      write_allowed[slot] = issuing && write_valid[slot] &&
                            (write_request[slot].preload ||
                             (!write_exhausted_q && write_cap != 5'd0 &&
                              (slot == 0 || write_request[0].preload || !write_one_left_q)));
      write_ok[slot] = write_allowed[slot] && pool[write_id[slot]] && write_in_flight_q[write_id[slot]] != 4'd8 &&
                       write_total < (write_request[slot].preload ? preload_limit : write_limit) &&
                       aw_space && w_space && write_hits_read[slot] == '0 && write_hits_write[slot] == '0;
    end

    for (int slot = 0; slot < 2; slot++)
      read_ok[slot] = read_allowed[slot] && read_valid[slot] && pool[read_id[slot]] &&
                      read_in_flight_q[read_id[slot]] != 4'd8 && read_total < read_limit && ar_space &&
                      read_hits_write[slot] == '0 &&
                      !(write_allowed[0] && read_hits_candidate[slot][0]) &&
                      !(write_allowed[1] && read_hits_candidate[slot][1]);
  end

  // An older candidate whose ID has timed out is dropped, and the stream
  // allocates nothing in that cycle.
  assign write_discard = issuing && write_valid[0] && !pool[write_id[0]];
  assign read_discard = issuing && read_valid[0] && !pool[read_id[0]];

  logic write_can;
  logic read_can;

  assign write_can = !write_discard && (write_ok[0] || (write_ok[1] && !second_write_hits_first));
  assign read_can = !read_discard && (read_ok[0] || read_ok[1]);
  assign write_second = !write_ok[0];
  assign read_second = !read_ok[0];

  assign grant_write = write_can && !(read_can && last_write_q);
  assign grant_read = read_can && !grant_write;

  assign write_take = {grant_write && write_second, (grant_write && !write_second) || write_discard};
  assign read_take = {grant_read && read_second, (grant_read && !read_second) || read_discard};

  request_t write_chosen;
  request_t read_chosen;
  logic [3:0] write_chosen_id;
  logic [3:0] read_chosen_id;

  assign write_chosen = write_request[write_second];
  assign read_chosen = read_request[read_second];
  assign write_chosen_id = write_id[write_second];
  assign read_chosen_id = read_id[read_second];

  // free entries
  logic [INDEX_BITS-1:0] read_free;
  logic [INDEX_BITS-1:0] write_free;

  always_comb begin
    read_free = '0;
    write_free = '0;
    for (int entry = ENTRIES - 1; entry >= 0; entry--) begin
      if (!read_valid_q[entry])
        read_free = INDEX_BITS'(entry);
      if (!write_valid_q[entry])
        write_free = INDEX_BITS'(entry);
    end
  end

  // Retirement matches. A write time-out marks the ID's write entries, which then
  // leave one a cycle so that the lines of each can be made unknown.
  logic [ENTRIES-1:0] read_hit;
  logic [ENTRIES-1:0] read_kill;
  logic [ENTRIES-1:0] write_hit;
  logic [ENTRIES-1:0] write_doom;
  logic [ENTRIES-1:0] write_walk;
  logic walk_valid;
  logic [INDEX_BITS-1:0] walk_entry;

  always_comb begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      read_hit[entry] = read_retire && read_valid_q[entry] &&
                        read_entry_id_q[entry] == read_retire_id && read_entry_slot_q[entry] == read_retire_slot;
      read_kill[entry] = timeout_valid && !timeout_write && read_valid_q[entry] &&
                         read_entry_id_q[entry] == timeout_id;
      write_hit[entry] = write_retire && write_valid_q[entry] && !write_doomed_q[entry] &&
                         write_entry_id_q[entry] == write_retire_id &&
                         write_entry_slot_q[entry] == write_retire_slot;
      write_doom[entry] = timeout_valid && timeout_write && write_valid_q[entry] && !write_hit[entry] &&
                          write_entry_id_q[entry] == timeout_id;
    end

    walk_valid = write_doomed_q != '0;
    walk_entry = '0;
    for (int entry = ENTRIES - 1; entry >= 0; entry--)
      if (write_doomed_q[entry])
        walk_entry = INDEX_BITS'(entry);
    write_walk = walk_valid ? (ENTRIES'(1) << walk_entry) : '0;
  end

  // entry control
  always_ff @(posedge clk) begin
    if (!reset_n || start) begin
      read_valid_q <= '0;
      write_valid_q <= '0;
      write_doomed_q <= '0;
    end else begin
      for (int entry = 0; entry < ENTRIES; entry++) begin
        if (grant_read && read_free == INDEX_BITS'(entry))
          read_valid_q[entry] <= 1'b1;
        else if (read_hit[entry] || read_kill[entry])
          read_valid_q[entry] <= 1'b0;

        if (grant_write && write_free == INDEX_BITS'(entry))
          write_valid_q[entry] <= 1'b1;
        else if (write_hit[entry] || write_walk[entry])
          write_valid_q[entry] <= 1'b0;

        if (write_doom[entry])
          write_doomed_q[entry] <= 1'b1;
        else if (write_walk[entry])
          write_doomed_q[entry] <= 1'b0;
      end
    end
  end

  // entry payloads
  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_entry
    logic read_load;
    logic write_load;
    logic read_clk;
    logic write_clk;

    assign read_load = grant_read && read_free == INDEX_BITS'(entry);
    assign write_load = grant_write && write_free == INDEX_BITS'(entry);

    atg_clock_gate u_read_gate (
      .clk(clk),
      .enable(read_load),
      .test_enable(scan_en),
      .gated_clk(read_clk)
    );

    atg_clock_gate u_write_gate (
      .clk(clk),
      .enable(write_load),
      .test_enable(scan_en),
      .gated_clk(write_clk)
    );

    always_ff @(posedge read_clk) begin
      read_entry_id_q[entry] <= read_chosen_id;
      read_entry_slot_q[entry] <= read_tail_q[read_chosen_id];
      read_first_q[entry] <= read_chosen.first_line;
      read_last_q[entry] <= read_chosen.last_line;
    end

    always_ff @(posedge write_clk) begin
      write_entry_id_q[entry] <= write_chosen_id;
      write_entry_slot_q[entry] <= write_tail_q[write_chosen_id];
      write_first_q[entry] <= write_chosen.first_line;
      write_last_q[entry] <= write_chosen.last_line;
      write_preload_q[entry] <= write_chosen.preload;
    end
  end

  // per-ID counts and tails
  always_ff @(posedge clk) begin
    if (!reset_n || start) begin
      read_in_flight_q <= '0;
      write_in_flight_q <= '0;
      read_tail_q <= '0;
      write_tail_q <= '0;
    end else begin
      for (int id = 0; id < 16; id++) begin
        logic read_up;
        logic read_down;
        logic write_up;
        logic [3:0] write_down;
        read_up = grant_read && read_chosen_id == 4'(id);
        read_down = read_hit != '0 && read_retire_id == 4'(id);
        write_up = grant_write && write_chosen_id == 4'(id);
        write_down = 4'(write_hit != '0 && write_retire_id == 4'(id)) +
                     4'(walk_valid && write_entry_id_q[walk_entry] == 4'(id));

        if (timeout_valid && !timeout_write && timeout_id == 4'(id))
          read_in_flight_q[id] <= 4'd0;
        else
          read_in_flight_q[id] <= read_in_flight_q[id] + 4'(read_up) - 4'(read_down);
        write_in_flight_q[id] <= write_in_flight_q[id] + 4'(write_up) - write_down;

        if (read_up)
          read_tail_q[id] <= read_tail_q[id] + 3'd1;
        if (write_up)
          write_tail_q[id] <= write_tail_q[id] + 3'd1;
      end
    end
  end

  // allocation output
  logic alloc_clk;

  always_ff @(posedge clk) begin
    if (!reset_n || start) begin
      alloc_valid_q <= 1'b0;
      last_write_q <= 1'b0;
    end else begin
      alloc_valid_q <= grant_write || grant_read;
      if (grant_write || grant_read)
        last_write_q <= grant_write;
    end
  end

  atg_clock_gate u_alloc_gate (
    .clk(clk),
    .enable(grant_write || grant_read),
    .test_enable(scan_en),
    .gated_clk(alloc_clk)
  );

  always_ff @(posedge alloc_clk) begin
    alloc_write_q <= grant_write;
    alloc_request_q <= grant_write ? write_chosen : read_chosen;
    alloc_id_q <= grant_write ? write_chosen_id : read_chosen_id;
    alloc_slot_q <= grant_write ? write_tail_q[write_chosen_id] : read_tail_q[read_chosen_id];
  end

  // random request counts
  logic [15:0] reads_done_q;
  logic [15:0] writes_done_q;
  logic [6:0] preloads_done_q;
  logic random_write;
  logic preload_write;

  assign random_write = grant_write && !write_chosen.preload;
  assign preload_write = grant_write && write_chosen.preload;

  always_ff @(posedge clk) begin
    if (!reset_n || start) begin
      reads_done_q <= 16'd0;
      writes_done_q <= 16'd0;
      read_exhausted_q <= 1'b0;
      write_exhausted_q <= 1'b0;
      read_one_left_q <= 1'b0;
      write_one_left_q <= 1'b0;
      preload_allocated_q <= 1'b0;
      preloads_done_q <= 7'd0;
    end else begin
      preloads_done_q <= preloads_done_q + 7'(preload_write);
      reads_done_q <= reads_done_q + 16'(grant_read);
      writes_done_q <= writes_done_q + 16'(random_write);
      read_exhausted_q <= read_count != 16'd0 &&
                          (grant_read ? reads_done_q + 16'd1 == read_count : reads_done_q == read_count);
      write_exhausted_q <= write_count != 16'd0 &&
                           (random_write ? writes_done_q + 16'd1 == write_count : writes_done_q == write_count);
      read_one_left_q <= read_count != 16'd0 &&
                         (grant_read ? reads_done_q + 16'd2 == read_count :
                                       reads_done_q + 16'd1 == read_count);
      write_one_left_q <= write_count != 16'd0 &&
                          (random_write ? writes_done_q + 16'd2 == write_count :
                                          writes_done_q + 16'd1 == write_count);
      if (preload_write && preloads_done_q == 7'(PRELOAD_BURSTS - 1))
        preload_allocated_q <= 1'b1;
    end
  end

  // time-out lookups
  always_comb begin
    timeout_line = 8'd0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      if (timeout_write && write_valid_q[entry] && write_entry_id_q[entry] == timeout_id &&
          write_entry_slot_q[entry] == timeout_slot)
        timeout_line = write_first_q[entry];
      if (!timeout_write && read_valid_q[entry] && read_entry_id_q[entry] == timeout_id &&
          read_entry_slot_q[entry] == timeout_slot)
        timeout_line = read_first_q[entry];
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n || start)
      unknown_valid_q <= 1'b0;
    else
      unknown_valid_q <= walk_valid;
  end

  always_ff @(posedge clk) begin
    if (walk_valid) begin
      unknown_first_q <= write_first_q[walk_entry];
      unknown_last_q <= write_last_q[walk_entry];
    end
  end

  assign empty = read_valid_q == '0 && write_valid_q == '0;
  assign preload_in_flight = (write_valid_q & write_preload_q) != '0;

endmodule
