// Write response checker. Each ID counts its AW handshakes, its last W
// handshakes and its B responses, and a write retires once all three have
// passed it. A B is given at edge 1 to its ID's oldest write without a response
// and judged against the counts the ID had when BVALID was first sampled high.
// Errors are flagged at edge 2, with the write's lines read from the table.

module atg_bcheck
  import atg_pkg::*;
(
  input  logic clk,
  input  logic reset_n,

  input  logic start,
  input  logic busy,

  input  logic [3:0] m_axi_bid,
  input  logic [1:0] m_axi_bresp,
  input  logic m_axi_bvalid,
  input  logic bready,

  input  logic aw_event,
  input  logic [3:0] aw_event_id,
  input  logic last_event,
  input  logic [3:0] last_event_id,

  input  logic alloc_valid,
  input  logic alloc_write,
  input  logic [3:0] alloc_id,

  input  logic [15:0][5:0] write_tail,
  output logic write_table_enable,
  output logic [6:0] write_table_address,
  input  logic [63:0] write_table_data,

  output logic write_retire_q,
  output logic [3:0] write_retire_id_q,
  output logic [2:0] write_retire_slot_q,

  input  logic timeout_valid,
  input  logic timeout_write,
  input  logic [3:0] timeout_id,
  output logic [15:0] write_waiting,
  output logic [15:0][2:0] write_oldest_slot,

  output logic response_event,
  output logic [3:0] response_event_id,

  // flagged at edge 2, bit 0 is class 7
  output logic [3:0] classes_q,
  output logic unexpected_logged_q,
  output logic [3:0] id_q,
  output logic [1:0] resp_q,
  output logic [7:0] line_q,
  output logic unknown_valid_q,
  output logic [7:0] unknown_first_q,
  output logic [7:0] unknown_last_q,

  output logic idle
);

  // per-ID order state
  logic [15:0][5:0] aw_count_q;
  logic [15:0][5:0] last_count_q;
  logic [15:0][5:0] answered_q;
  logic [15:0][5:0] retired_q;
  logic [15:0] unexpected_seen_q;

  always_ff @(posedge clk) begin
    if (!reset_n || start) begin
      aw_count_q <= '0;
      last_count_q <= '0;
    end else begin
      if (aw_event)
        aw_count_q[aw_event_id] <= aw_count_q[aw_event_id] + 6'd1;
      if (last_event)
        last_count_q[last_event_id] <= last_count_q[last_event_id] + 6'd1;
    end
  end

  for (genvar id = 0; id < 16; id++) begin : g_wait
    assign write_waiting[id] = write_tail[id] != answered_q[id] &&
                               is_after(aw_count_q[id], answered_q[id]) &&
                               is_after(last_count_q[id], answered_q[id]);
    assign write_oldest_slot[id] = answered_q[id][2:0];
  end

  // edge 0, port registers
  logic in_valid_q;
  logic in_handshake_q;
  logic in_first_q;
  logic [3:0] in_id_q;
  logic [1:0] in_resp_q;
  logic violation_q;
  logic reported_q;
  logic stalled;
  logic changed;

  assign stalled = in_valid_q && !in_handshake_q && busy;
  assign changed = !m_axi_bvalid || m_axi_bid != in_id_q || m_axi_bresp != in_resp_q;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      in_valid_q <= 1'b0;
      in_handshake_q <= 1'b0;
      in_first_q <= 1'b0;
      violation_q <= 1'b0;
      reported_q <= 1'b0;
    end else begin
      in_valid_q <= m_axi_bvalid;
      in_handshake_q <= m_axi_bvalid && bready;
      in_first_q <= m_axi_bvalid && !stalled;
      violation_q <= stalled && changed && !reported_q;
      if (!stalled)
        reported_q <= 1'b0;
      else if (changed)
        reported_q <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    in_id_q <= m_axi_bid;
    in_resp_q <= m_axi_bresp;
  end

  assign response_event = in_handshake_q && busy;
  assign response_event_id = in_id_q;

  // first-valid snapshot
  logic [5:0] aw_snapshot;
  logic [5:0] last_snapshot;
  logic [5:0] held_aw_q;
  logic [5:0] held_last_q;
  logic [3:0] held_id_q;

  assign aw_snapshot = in_first_q ? aw_count_q[in_id_q] : held_aw_q;
  assign last_snapshot = in_first_q ? last_count_q[in_id_q] : held_last_q;

  always_ff @(posedge clk) begin
    if (in_valid_q) begin
      held_aw_q <= aw_snapshot;
      held_last_q <= last_snapshot;
      if (in_first_q)
        held_id_q <= in_id_q;
    end
  end

  // stage 0, response given to its write
  logic response;
  logic stable;
  logic probe;
  logic [3:0] id;
  logic [5:0] index;
  logic outstanding;

  assign response = in_handshake_q && busy;
  assign stable = violation_q;
  assign probe = violation_q && !response;
  assign id = probe ? held_id_q : in_id_q;
  assign index = answered_q[id];
  assign outstanding = write_tail[id] != index;

  assign write_table_enable = (response || probe) && outstanding;
  assign write_table_address = {id, index[2:0]};

  // A write of the timed-out ID granted at the firing edge is not in write_tail
  // yet, but the gate has dropped it as well. We count it here, or a late B
  // would be taken as its response.
  logic [5:0] timeout_end;

  assign timeout_end = write_tail[timeout_id] + 6'(alloc_valid && alloc_write && alloc_id == timeout_id);

  // retirement, one write a cycle
  logic [15:0] complete;
  logic retire;
  logic [3:0] retire_id;

  always_comb begin
    for (int candidate = 0; candidate < 16; candidate++)
      complete[candidate] = is_after(aw_count_q[candidate], retired_q[candidate]) &&
                            is_after(last_count_q[candidate], retired_q[candidate]) &&
                            is_after(answered_q[candidate], retired_q[candidate]);
    retire = complete != 16'd0;
    retire_id = 4'd0;
    for (int candidate = 15; candidate >= 0; candidate--)
      if (complete[candidate])
        retire_id = 4'(candidate);
  end

  always_ff @(posedge clk) begin
    if (!reset_n || start) begin
      answered_q <= '0;
      retired_q <= '0;
      unexpected_seen_q <= '0;
      write_retire_q <= 1'b0;
    end else begin
      write_retire_q <= retire;
      if (retire)
        retired_q[retire_id] <= retired_q[retire_id] + 6'd1;
      if (response && outstanding)
        answered_q[id] <= index + 6'd1;
      if (response && !outstanding)
        unexpected_seen_q[id] <= 1'b1;
      if (timeout_valid && timeout_write) begin
        answered_q[timeout_id] <= timeout_end;
        retired_q[timeout_id] <= timeout_end;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (retire) begin
      write_retire_id_q <= retire_id;
      write_retire_slot_q <= retired_q[retire_id][2:0];
    end
  end

  // edge 1
  logic s1_valid_q;
  logic s1_probe_q;
  logic s1_stable_q;
  logic s1_unexpected_q;
  logic s1_log_unexpected_q;
  logic s1_early_q;
  logic [3:0] s1_id_q;
  logic [1:0] s1_resp_q;

  always_ff @(posedge clk) begin
    if (!reset_n || start) begin
      s1_valid_q <= 1'b0;
      s1_probe_q <= 1'b0;
      s1_stable_q <= 1'b0;
    end else begin
      s1_valid_q <= response;
      s1_probe_q <= probe;
      s1_stable_q <= stable;
    end
  end

  always_ff @(posedge clk) begin
    if (response || probe) begin
      s1_unexpected_q <= !outstanding;
      s1_log_unexpected_q <= !unexpected_seen_q[id];
      s1_early_q <= !is_after(aw_snapshot, index) || !is_after(last_snapshot, index);
      s1_id_q <= id;
      s1_resp_q <= in_resp_q;
    end
  end

  // edge 2, flagged
  logic resp_error;
  logic [7:0] row_first;
  logic [7:0] row_last;

  assign resp_error = s1_resp_q != 2'b00;
  assign row_first = write_table_data[7:0];
  assign row_last = write_table_data[15:8];

  always_ff @(posedge clk) begin
    if (!reset_n || start) begin
      classes_q <= '0;
      unknown_valid_q <= 1'b0;
    end else begin
      classes_q[0] <= s1_valid_q && !s1_unexpected_q && resp_error;
      classes_q[1] <= s1_valid_q && !s1_unexpected_q && s1_early_q;
      classes_q[2] <= s1_valid_q && s1_unexpected_q;
      classes_q[3] <= s1_stable_q;
      unknown_valid_q <= s1_valid_q && !s1_unexpected_q && resp_error;
    end
  end

  always_ff @(posedge clk) begin
    if (s1_valid_q || s1_probe_q) begin
      unexpected_logged_q <= s1_log_unexpected_q;
      id_q <= s1_id_q;
      resp_q <= s1_probe_q ? 2'b00 : s1_resp_q;
      line_q <= s1_unexpected_q ? 8'd0 : row_first;
      unknown_first_q <= row_first;
      unknown_last_q <= row_last;
    end
  end

  // A response taken at the edge that would end the drain counts too
  assign idle = !(m_axi_bvalid && bready || in_handshake_q ||
                  s1_valid_q || s1_probe_q || classes_q != 4'd0 || unknown_valid_q || write_retire_q);

endmodule
