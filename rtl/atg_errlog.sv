// Error log, counters, unknown lines and response time-outs. The errors flagged
// at one edge are put in class order behind the four-entry queue, and the front
// of that list is written to the log macro in the same cycle, so an error that
// meets an empty queue is logged one edge after it was flagged. A fetch reads
// the log macro only in a cycle with no log write.

module atg_errlog
  import atg_pkg::*;
(
  input  logic clk,
  input  logic reset_n,
  input  logic scan_en,

  input  logic start,
  input  logic busy,
  input  logic [1:0] engine_state,

  // handshakes and check results
  input  logic ar_event,
  input  logic aw_event,
  input  logic w_beat_event,
  input  logic r_beat_event,
  input  logic [3:0] r_beat_id,
  input  logic b_event,
  input  logic [3:0] b_event_id,
  input  logic r_checked,
  input  logic r_unchecked,

  // R errors, bit 0 is class 1
  input  logic [5:0] r_classes,
  input  logic r_unexpected_logged,
  input  logic [3:0] r_id,
  input  logic [1:0] r_resp,
  input  logic [3:0] r_beat,
  input  logic [7:0] r_line,
  input  logic [3:0] r_lane,

  // B errors, bit 0 is class 7
  input  logic [3:0] b_classes,
  input  logic b_unexpected_logged,
  input  logic [3:0] b_id,
  input  logic [1:0] b_resp,
  input  logic [7:0] b_line,

  // unknown lines
  input  logic b_unknown_valid,
  input  logic [7:0] b_unknown_first,
  input  logic [7:0] b_unknown_last,
  input  logic gate_unknown_valid,
  input  logic [7:0] gate_unknown_first,
  input  logic [7:0] gate_unknown_last,
  output logic [255:0] unknown_lines,

  // time-outs
  input  logic [15:0] timeout_cycles,
  input  logic rready,
  input  logic bready,
  input  logic [15:0] read_waiting,
  input  logic [15:0] write_waiting,
  input  logic [15:0][2:0] read_oldest_slot,
  input  logic [15:0][2:0] write_oldest_slot,
  output logic timeout_valid_q,
  output logic timeout_write_q,
  output logic [3:0] timeout_id_q,
  output logic [2:0] timeout_slot_q,
  input  logic [7:0] timeout_line,
  output logic [15:0] removed_q,

  // fetch
  input  logic fetch_request,
  input  logic [15:0] fetch_address,
  output logic fetch_done_q,
  output logic [31:0] fetch_data_q,

  output logic error_q,
  output logic idle
);

  // cycle count starts at the first AW handshake
  logic started_q;

  always_ff @(posedge clk) begin
    if (!reset_n || start)
      started_q <= 1'b0;
    else if (aw_event && busy)
      started_q <= 1'b1;
  end

  // time-out counters
  logic [1:0][15:0][15:0] wait_count_q;
  logic [1:0][15:0] timed_out_q;
  logic [1:0][15:0] waiting;
  logic [1:0][15:0] answered;
  logic [1:0] ready;
  logic [1:0][15:0] expired;

  assign waiting = {write_waiting, read_waiting};
  assign ready = {bready, rready};
  assign answered[0] = r_beat_event ? (16'd1 << r_beat_id) : 16'd0;
  assign answered[1] = b_event ? (16'd1 << b_event_id) : 16'd0;

  // The nonzero test is on the counter, which is reset, and not on the limit,
  // which is unknown until the first run copies the configuration.
  for (genvar direction = 0; direction < 2; direction++) begin : g_direction
    for (genvar id = 0; id < 16; id++) begin : g_id
      assign expired[direction][id] = (wait_count_q[direction][id] != 16'd0) && !timed_out_q[direction][id] &&
                                      (wait_count_q[direction][id] == timeout_cycles);

      always_ff @(posedge clk) begin
        if (!reset_n || start || !waiting[direction][id] || answered[direction][id] ||
            timed_out_q[direction][id])
          wait_count_q[direction][id] <= 16'd0;
        else if (ready[direction] && !expired[direction][id])
          wait_count_q[direction][id] <= wait_count_q[direction][id] + 16'd1;
      end
    end
  end

  // one time-out a cycle, reads first
  logic fire;
  logic fire_write;
  logic [3:0] fire_id;

  always_comb begin
    fire = 1'b0;
    fire_write = 1'b0;
    fire_id = 4'd0;
    for (int id = 15; id >= 0; id--)
      if (expired[1][id]) begin
        fire = 1'b1;
        fire_write = 1'b1;
        fire_id = 4'(id);
      end
    for (int id = 15; id >= 0; id--)
      if (expired[0][id]) begin
        fire = 1'b1;
        fire_write = 1'b0;
        fire_id = 4'(id);
      end
  end

  always_ff @(posedge clk) begin
    if (!reset_n || start) begin
      timed_out_q <= '0;
      timeout_valid_q <= 1'b0;
    end else begin
      timeout_valid_q <= fire;
      if (fire)
        timed_out_q[fire_write][fire_id] <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (fire) begin
      timeout_write_q <= fire_write;
      timeout_id_q <= fire_id;
      timeout_slot_q <= fire_write ? write_oldest_slot[fire_id] : read_oldest_slot[fire_id];
    end
  end

  assign removed_q = timed_out_q[0] | timed_out_q[1];

  // time-out record, one edge after the gate has looked up its first line
  logic timeout_flag_q;
  logic timeout_flag_write_q;
  logic [3:0] timeout_flag_id_q;
  logic [7:0] timeout_flag_line_q;

  always_ff @(posedge clk) begin
    if (!reset_n || start)
      timeout_flag_q <= 1'b0;
    else
      timeout_flag_q <= timeout_valid_q;
  end

  always_ff @(posedge clk) begin
    if (timeout_valid_q) begin
      timeout_flag_write_q <= timeout_write_q;
      timeout_flag_id_q <= timeout_id_q;
      timeout_flag_line_q <= timeout_line;
    end
  end

  // cycle counter, needed for the stamps
  logic [31:0] cycles_q;

  // errors of this edge in class order, index 0 is class 1
  logic [11:0] flagged;
  logic [11:0] to_log;
  logic [11:0][63:0] incoming;

  assign flagged = {timeout_flag_q && timeout_flag_write_q, timeout_flag_q && !timeout_flag_write_q,
                    b_classes, r_classes};
  assign to_log = flagged & ~{3'b000, !b_unexpected_logged, 4'b0000, !r_unexpected_logged, 3'b000};

  always_comb begin
    for (int index = 0; index < 12; index++) begin
      incoming[index] = '0;
      incoming[index][63:60] = 4'(index + 1);
      incoming[index][31:0] = cycles_q;
      if (index < 6) begin
        incoming[index][59:56] = r_id;
        incoming[index][55:54] = r_resp;
        incoming[index][53:50] = r_beat;
        incoming[index][49:42] = r_line;
        if (index == 0)
          incoming[index][35:32] = r_lane;
      end else if (index < 10) begin
        incoming[index][59:56] = b_id;
        incoming[index][55:54] = b_resp;
        incoming[index][49:42] = b_line;
      end else begin
        incoming[index][59:56] = timeout_flag_id_q;
        incoming[index][49:42] = timeout_flag_line_q;
      end
    end
  end

  // queue in front of the log
  logic [3:0][63:0] queue_q;
  logic [2:0] queue_count_q;
  logic [11:0][3:0] rank;
  logic [3:0] incoming_count;
  logic [4:0] total;
  logic [63:0] front;
  logic front_valid;
  logic [3:0][63:0] queue_next;
  logic [2:0] queue_count_next;
  logic [3:0] dropped;

  always_comb begin
    incoming_count = 4'd0;
    for (int index = 0; index < 12; index++) begin
      rank[index] = incoming_count;
      incoming_count = incoming_count + 4'(to_log[index]);
    end
  end

  assign total = 5'(queue_count_q) + 5'(incoming_count);
  assign front_valid = (total != 5'd0);
  assign queue_count_next = (total > 5'd5) ? 3'd4 : (front_valid ? 3'(total - 5'd1) : 3'd0);
  assign dropped = (total > 5'd5) ? 4'(total - 5'd5) : 4'd0;

  always_comb begin
    front = queue_q[0];
    if (queue_count_q == 3'd0)
      for (int index = 11; index >= 0; index--)
        if (to_log[index] && rank[index] == 4'd0)
          front = incoming[index];

    for (int slot = 0; slot < 4; slot++) begin
      queue_next[slot] = '0;
      if (slot < 3 && 3'(slot + 1) < queue_count_q)
        queue_next[slot] = queue_q[(slot + 1) % 4];
      for (int index = 0; index < 12; index++)
        if (to_log[index] && 5'(queue_count_q) + 5'(rank[index]) == 5'(slot + 1))
          queue_next[slot] = incoming[index];
    end
  end

  logic queue_clk;

  atg_clock_gate u_queue_gate (
    .clk(clk),
    .enable(front_valid),
    .test_enable(scan_en),
    .gated_clk(queue_clk)
  );

  always_ff @(posedge queue_clk) begin
    queue_q <= queue_next;
  end

  always_ff @(posedge clk) begin
    if (!reset_n || start)
      queue_count_q <= 3'd0;
    else
      queue_count_q <= queue_count_next;
  end

  // log macro
  logic [8:0] log_count_q;
  logic log_full;
  logic log_write;
  logic fetch_read;
  logic [7:0] fetch_entry;
  logic [63:0] log_read_data;

  assign log_full = log_count_q[8];
  assign log_write = front_valid && !log_full;

  always_ff @(posedge clk) begin
    if (!reset_n || start)
      log_count_q <= 9'd0;
    else if (log_write)
      log_count_q <= log_count_q + 9'd1;
  end

  atg_ram256x64 u_log_ram (
    .clk(clk),
    .enable(log_write || fetch_read),
    .write_enable(log_write),
    .address(log_write ? log_count_q[7:0] : fetch_entry),
    .write_data(front),
    .read_data(log_read_data)
  );

  // counter increments
  logic [31:0][3:0] increment;
  logic [3:0] flagged_count;
  logic [3:0] read_errors;
  logic [3:0] write_errors;

  always_comb begin
    flagged_count = 4'd0;
    read_errors = 4'd0;
    write_errors = 4'd0;
    for (int index = 0; index < 12; index++) begin
      flagged_count = flagged_count + 4'(flagged[index]);
      if (index < 6 || index == 10)
        read_errors = read_errors + 4'(flagged[index]);
      else
        write_errors = write_errors + 4'(flagged[index]);
    end

    increment = '0;
    increment[COUNTER_CYCLES] = 4'(busy && (started_q || aw_event));
    increment[COUNTER_AR] = 4'(ar_event);
    increment[COUNTER_AW] = 4'(aw_event);
    increment[COUNTER_R_BEATS] = 4'(r_beat_event);
    increment[COUNTER_W_BEATS] = 4'(w_beat_event);
    increment[COUNTER_B] = 4'(b_event);
    increment[COUNTER_R_CHECKED] = 4'(r_checked);
    increment[COUNTER_R_UNCHECKED] = 4'(r_unchecked);
    increment[COUNTER_ERRORS] = flagged_count;
    increment[COUNTER_NOT_LOGGED] = dropped + 4'(front_valid && log_full);
    increment[COUNTER_R_ERRORS] = read_errors;
    increment[COUNTER_B_ERRORS] = write_errors;
    for (int index = 0; index < 12; index++)
      increment[COUNTER_CLASS_BASE + 1 + index] = 4'(flagged[index]);
  end

  // counters
  logic [31:0][31:0] counter;

  for (genvar index = 0; index < 32; index++) begin : g_counter
    if (index == COUNTER_LOG_COUNT) begin : g_log_count
      assign counter[index] = 32'(log_count_q);
    end else if (index <= COUNTER_B_ERRORS || (index > COUNTER_CLASS_BASE && index <= COUNTER_CLASS_BASE + 12))
    begin : g_count
      logic [31:0] count_q;

      always_ff @(posedge clk) begin
        if (!reset_n || start)
          count_q <= 32'd0;
        else
          count_q <= count_q + 32'(increment[index]);
      end

      assign counter[index] = count_q;
    end else begin : g_unused
      assign counter[index] = 32'd0;
    end
  end

  assign cycles_q = counter[COUNTER_CYCLES];

  always_ff @(posedge clk) begin
    if (!reset_n || start)
      error_q <= 1'b0;
    else if (flagged_count != 4'd0)
      error_q <= 1'b1;
  end

  // unknown lines
  logic [255:0] unknown_q;

  always_ff @(posedge clk) begin
    if (!reset_n || start)
      unknown_q <= '0;
    else
      for (int line = 0; line < 256; line++)
        if ((b_unknown_valid && 8'(line) >= b_unknown_first && 8'(line) <= b_unknown_last) ||
            (gate_unknown_valid && 8'(line) >= gate_unknown_first && 8'(line) <= gate_unknown_last))
          unknown_q[line] <= 1'b1;
  end

  assign unknown_lines = unknown_q;

  // fetch decode
  logic fetch_pending_q;
  logic [15:0] fetch_address_q;
  logic fetch_reading_q;
  logic fetch_log;
  logic fetch_log_live;
  logic fetch_finish;
  logic [31:0] fetch_value;

  assign fetch_log = (fetch_address_q[15:9] == 7'd0);
  assign fetch_entry = fetch_address_q[8:1];
  assign fetch_log_live = fetch_log && (9'(fetch_entry) < log_count_q);
  assign fetch_read = fetch_pending_q && fetch_log_live && !log_write;
  assign fetch_finish = fetch_pending_q && (!fetch_log_live || !log_write);

  always_comb begin
    fetch_value = 32'd0;
    if (fetch_address_q[15:5] == 11'h010)
      fetch_value = counter[fetch_address_q[4:0]];
    else if (fetch_address_q == 16'h0300)
      fetch_value = {removed_q, 14'd0, engine_state};
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      fetch_pending_q <= 1'b0;
      fetch_reading_q <= 1'b0;
      fetch_done_q <= 1'b0;
    end else begin
      fetch_done_q <= fetch_reading_q || (fetch_finish && !fetch_read);
      fetch_reading_q <= fetch_read;
      if (fetch_request)
        fetch_pending_q <= 1'b1;
      else if (fetch_finish)
        fetch_pending_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (fetch_request)
      fetch_address_q <= fetch_address;
  end

  always_ff @(posedge clk) begin
    if (fetch_reading_q)
      fetch_data_q <= fetch_address_q[0] ? log_read_data[63:32] : log_read_data[31:0];
    else if (fetch_finish && !fetch_read)
      fetch_data_q <= fetch_value;
  end

  assign idle = (queue_count_q == 3'd0) && (flagged == 12'd0) && !timeout_valid_q;

endmodule
