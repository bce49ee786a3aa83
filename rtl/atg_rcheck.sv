// Read checker. Every R beat runs through a fixed pipeline counted in edges from
// its handshake: at edge 1 the beat is given to its ID's oldest read and the
// burst is closed from the lengths held in flops, at edge 2 the table row is
// registered, the beat offset and lanes follow from it and at edge 3 the golden
// memory is read and the read
// retires on its last beat, and at edge 5 the lane compare and every other class
// of the beat are flagged. Legality is judged from the AR count that the ID had
// at the first edge the beat's RVALID was sampled high.

module atg_rcheck
  import atg_pkg::*;
(
  input  logic clk,
  input  logic reset_n,
  input  logic scan_en,

  input  logic start,
  input  logic busy,

  input  logic [3:0] m_axi_rid,
  input  logic [127:0] m_axi_rdata,
  input  logic [1:0] m_axi_rresp,
  input  logic m_axi_rlast,
  input  logic m_axi_rvalid,
  input  logic rready,

  input  logic ar_event,
  input  logic [3:0] ar_event_id,

  input  logic alloc_valid,
  input  logic alloc_write,
  input  logic [3:0] alloc_id,

  input  logic [15:0][5:0] read_tail,
  input  logic [15:0][7:0][3:0] read_lengths,
  output logic read_table_enable,
  output logic [6:0] read_table_address,
  input  logic [63:0] read_table_data,

  input  logic [255:0] unknown_lines,
  output logic golden_read_enable,
  output logic [13:4] golden_read_offset,
  input  logic [127:0] golden_read_data,

  output logic read_retire,
  output logic [3:0] read_retire_id,
  output logic [2:0] read_retire_slot,

  input  logic timeout_valid,
  input  logic timeout_write,
  input  logic [3:0] timeout_id,
  output logic [15:0] read_waiting,
  output logic [15:0][2:0] read_oldest_slot,

  output logic beat_event,
  output logic [3:0] beat_event_id,

  // flagged at edge 5, bit 0 is class 1
  output logic [5:0] classes_q,
  output logic unexpected_logged_q,
  output logic [3:0] id_q,
  output logic [1:0] resp_q,
  output logic [3:0] beat_q,
  output logic [7:0] line_q,
  output logic [3:0] lane_q,
  output logic checked_q,
  output logic unchecked_q,

  output logic idle
);

  // per-ID order state
  logic [15:0][5:0] ar_count_q;
  logic [15:0][5:0] head_q;
  logic [15:0][3:0] beat_count_q;
  logic [15:0] unexpected_seen_q;

  always_ff @(posedge clk) begin
    if (!reset_n || start)
      ar_count_q <= '0;
    else if (ar_event)
      ar_count_q[ar_event_id] <= ar_count_q[ar_event_id] + 6'd1;
  end

  for (genvar id = 0; id < 16; id++) begin : g_wait
    assign read_waiting[id] = read_tail[id] != head_q[id] && is_after(ar_count_q[id], head_q[id]);
    assign read_oldest_slot[id] = head_q[id][2:0];
  end

  // edge 0, port registers
  logic in_valid_q;
  logic in_handshake_q;
  logic in_first_q;
  logic [3:0] in_id_q;
  logic [127:0] in_data_q;
  logic [1:0] in_resp_q;
  logic in_last_q;
  logic violation_q;
  logic reported_q;
  logic stalled;
  logic changed;
  logic data_clk;

  assign stalled = in_valid_q && !in_handshake_q && busy;
  assign changed = !m_axi_rvalid || m_axi_rid != in_id_q || m_axi_rdata != in_data_q ||
                   m_axi_rresp != in_resp_q || m_axi_rlast != in_last_q;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      in_valid_q <= 1'b0;
      in_handshake_q <= 1'b0;
      in_first_q <= 1'b0;
      violation_q <= 1'b0;
      reported_q <= 1'b0;
    end else begin
      in_valid_q <= m_axi_rvalid;
      in_handshake_q <= m_axi_rvalid && rready;
      in_first_q <= m_axi_rvalid && !stalled;
      violation_q <= stalled && changed && !reported_q;
      if (!stalled)
        reported_q <= 1'b0;
      else if (changed)
        reported_q <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    in_id_q <= m_axi_rid;
    in_resp_q <= m_axi_rresp;
    in_last_q <= m_axi_rlast;
  end

  atg_clock_gate u_data_gate (
    .clk(clk),
    .enable(m_axi_rvalid),
    .test_enable(scan_en),
    .gated_clk(data_clk)
  );

  always_ff @(posedge data_clk) begin
    in_data_q <= m_axi_rdata;
  end

  assign beat_event = in_handshake_q && busy;
  assign beat_event_id = in_id_q;

  // first-valid snapshot, held while the beat is stalled
  logic [5:0] snapshot;
  logic [5:0] held_snapshot_q;
  logic [3:0] held_id_q;

  assign snapshot = in_first_q ? ar_count_q[in_id_q] : held_snapshot_q;

  always_ff @(posedge clk) begin
    if (in_valid_q) begin
      held_snapshot_q <= snapshot;
      if (in_first_q)
        held_id_q <= in_id_q;
    end
  end

  // stage 0, beat given to its read
  logic beat;
  logic stable;
  logic probe;
  logic [3:0] id;
  logic [5:0] index;
  logic outstanding;
  logic [3:0] beat_number;
  logic closes;

  assign beat = in_handshake_q && busy;
  assign stable = violation_q;
  assign probe = violation_q && !beat;
  assign id = probe ? held_id_q : in_id_q;
  assign index = head_q[id];
  assign outstanding = read_tail[id] != index;
  assign beat_number = beat_count_q[id];
  assign closes = beat_number == read_lengths[id][index[2:0]];

  assign read_table_enable = (beat || probe) && outstanding;
  assign read_table_address = {id, index[2:0]};

  always_ff @(posedge clk) begin
    if (!reset_n || start) begin
      head_q <= '0;
      beat_count_q <= '0;
      unexpected_seen_q <= '0;
    end else begin
      if (beat && outstanding) begin
        beat_count_q[id] <= closes ? 4'd0 : beat_number + 4'd1;
        if (closes)
          head_q[id] <= index + 6'd1;
      end
      if (beat && !outstanding)
        unexpected_seen_q[id] <= 1'b1;
      // A read of the timed-out ID granted at the firing edge is not in read_tail
      // yet, but the gate has dropped it as well. We count it here, or the late
      // beats of the timed-out read would be checked against it.
      if (timeout_valid && !timeout_write) begin
        head_q[timeout_id] <= read_tail[timeout_id] +
                              6'(alloc_valid && !alloc_write && alloc_id == timeout_id);
        beat_count_q[timeout_id] <= 4'd0;
      end
    end
  end

  // edge 1
  logic s1_valid_q;
  logic s1_probe_q;
  logic s1_stable_q;
  logic s1_unexpected_q;
  logic s1_log_unexpected_q;
  logic s1_early_q;
  logic s1_closes_q;
  logic [3:0] s1_id_q;
  logic [2:0] s1_slot_q;
  logic [3:0] s1_beat_q;
  logic [1:0] s1_resp_q;
  logic s1_last_q;
  logic [127:0] s1_data_q;
  logic s1_clk;

  always_ff @(posedge clk) begin
    if (!reset_n || start) begin
      s1_valid_q <= 1'b0;
      s1_probe_q <= 1'b0;
      s1_stable_q <= 1'b0;
    end else begin
      s1_valid_q <= beat;
      s1_probe_q <= probe;
      s1_stable_q <= stable;
    end
  end

  always_ff @(posedge clk) begin
    if (beat || probe) begin
      s1_unexpected_q <= !outstanding;
      s1_log_unexpected_q <= !unexpected_seen_q[id];
      s1_early_q <= !is_after(snapshot, index);
      s1_closes_q <= closes;
      s1_id_q <= id;
      s1_slot_q <= index[2:0];
      s1_beat_q <= beat_number;
      s1_resp_q <= in_resp_q;
      s1_last_q <= in_last_q;
    end
  end

  atg_clock_gate u_s1_gate (
    .clk(clk),
    .enable(beat),
    .test_enable(scan_en),
    .gated_clk(s1_clk)
  );

  always_ff @(posedge s1_clk) begin
    s1_data_q <= in_data_q;
  end

  // stage 1, the row leaves the table macro late in the cycle, so only the
  // base, step and wrap mask of the beat are formed here and the add is left
  // to stage 2
  logic [13:0] row_offset;
  logic [2:0] row_size;
  logic [3:0] row_length_less_one;
  logic [1:0] row_burst;
  logic row_moves;
  logic [13:0] row_size_mask;
  logic [13:0] row_container_mask;

  assign row_offset = read_table_data[13:0];
  assign row_size = read_table_data[16:14];
  assign row_length_less_one = read_table_data[20:17];
  assign row_burst = read_table_data[22:21];
  assign row_moves = row_burst != BURST_FIXED && s1_beat_q != 4'd0;
  assign row_size_mask = (14'd1 << row_size) - 14'd1;
  assign row_container_mask = ((14'(row_length_less_one) + 14'd1) << row_size) - 14'd1;

  // edge 2
  logic s2_valid_q;
  logic s2_probe_q;
  logic s2_stable_q;
  logic s2_unexpected_q;
  logic s2_log_unexpected_q;
  logic s2_early_q;
  logic s2_closes_q;
  logic s2_last_error_q;
  logic [3:0] s2_id_q;
  logic [2:0] s2_slot_q;
  logic [3:0] s2_beat_q;
  logic [1:0] s2_resp_q;
  logic [13:0] s2_base_q;
  logic [7:0] s2_step_q;
  logic [13:0] s2_wrap_mask_q;
  logic [2:0] s2_size_q;
  logic [127:0] s2_data_q;
  logic s2_clk;

  always_ff @(posedge clk) begin
    if (!reset_n || start) begin
      s2_valid_q <= 1'b0;
      s2_probe_q <= 1'b0;
      s2_stable_q <= 1'b0;
    end else begin
      s2_valid_q <= s1_valid_q;
      s2_probe_q <= s1_probe_q;
      s2_stable_q <= s1_stable_q;
    end
  end

  always_ff @(posedge clk) begin
    if (s1_valid_q || s1_probe_q) begin
      s2_unexpected_q <= s1_unexpected_q;
      s2_log_unexpected_q <= s1_log_unexpected_q;
      s2_early_q <= s1_early_q && !s1_unexpected_q;
      s2_closes_q <= s1_closes_q && !s1_unexpected_q;
      s2_last_error_q <= !s1_unexpected_q && (s1_last_q != s1_closes_q);
      s2_id_q <= s1_id_q;
      s2_slot_q <= s1_slot_q;
      s2_beat_q <= s1_unexpected_q ? 4'd0 : s1_beat_q;
      s2_resp_q <= s1_resp_q;
      s2_size_q <= row_size;
      if (s1_unexpected_q) begin
        s2_base_q <= 14'd0;
        s2_step_q <= 8'd0;
        s2_wrap_mask_q <= '1;
      end else begin
        s2_base_q <= (row_moves && row_burst == BURST_INCR) ? (row_offset & ~row_size_mask) : row_offset;
        s2_step_q <= row_moves ? 8'(12'(s1_beat_q) << row_size) : 8'd0;
        s2_wrap_mask_q <= (row_moves && row_burst == BURST_WRAP) ? row_container_mask : '1;
      end
    end
  end

  atg_clock_gate u_s2_gate (
    .clk(clk),
    .enable(s1_valid_q),
    .test_enable(scan_en),
    .gated_clk(s2_clk)
  );

  always_ff @(posedge s2_clk) begin
    s2_data_q <= s1_data_q;
  end

  // stage 2, beat offset, golden read and retirement
  logic [13:0] s2_offset;
  logic [15:0] s2_lanes;
  logic s2_resp_error;
  logic s2_compare;

  // A WRAP beat keeps the bits above its container, every other beat takes
  // the whole sum
  assign s2_offset = (s2_base_q & ~s2_wrap_mask_q) | ((s2_base_q + 14'(s2_step_q)) & s2_wrap_mask_q);
  assign s2_lanes = active_lanes(s2_offset[3:0], s2_size_q);
  assign s2_resp_error = s2_resp_q != 2'b00;
  assign s2_compare = s2_valid_q && !s2_unexpected_q && !s2_resp_error;

  // Every beat that can be compared reads the golden memory. The unknown-line
  // lookup waits for stage 3, off the macro's address path, and a beat on an
  // unknown line is then dropped from the compare.
  assign golden_read_enable = s2_compare;
  assign golden_read_offset = s2_offset[13:4];

  assign read_retire = s2_valid_q && s2_closes_q;
  assign read_retire_id = s2_id_q;
  assign read_retire_slot = s2_slot_q;

  // edge 3
  logic s3_valid_q;
  logic s3_probe_q;
  logic s3_checkable_q;
  logic s3_unknown;
  logic s3_compare;
  logic s3_unchecked;
  logic [4:0] s3_classes_q;
  logic s3_log_unexpected_q;
  logic [3:0] s3_id_q;
  logic [1:0] s3_resp_q;
  logic [3:0] s3_beat_q;
  logic [7:0] s3_line_q;
  logic [15:0] s3_lanes_q;
  logic [127:0] s3_data_q;
  logic s3_clk;

  always_ff @(posedge clk) begin
    if (!reset_n || start) begin
      s3_valid_q <= 1'b0;
      s3_probe_q <= 1'b0;
    end else begin
      s3_valid_q <= s2_valid_q;
      s3_probe_q <= s2_probe_q;
    end
  end

  // classes other than data, bit 0 is class 2
  always_ff @(posedge clk) begin
    if (s2_valid_q || s2_probe_q) begin
      s3_checkable_q <= s2_compare;
      s3_classes_q[0] <= s2_valid_q && !s2_unexpected_q && s2_resp_error;
      s3_classes_q[1] <= s2_valid_q && s2_early_q;
      s3_classes_q[2] <= s2_valid_q && s2_unexpected_q;
      s3_classes_q[3] <= s2_valid_q && s2_last_error_q;
      s3_classes_q[4] <= s2_stable_q;
      s3_log_unexpected_q <= s2_log_unexpected_q;
      s3_id_q <= s2_id_q;
      s3_resp_q <= s2_probe_q ? 2'b00 : s2_resp_q;
      s3_beat_q <= s2_beat_q;
      s3_line_q <= s2_offset[13:6];
      s3_lanes_q <= s2_lanes;
    end
  end

  atg_clock_gate u_s3_gate (
    .clk(clk),
    .enable(s2_compare),
    .test_enable(scan_en),
    .gated_clk(s3_clk)
  );

  always_ff @(posedge s3_clk) begin
    s3_data_q <= s2_data_q;
  end

  // stage 3, unknown lines
  assign s3_unknown = unknown_lines[s3_line_q];
  assign s3_compare = s3_checkable_q && !s3_unknown;
  assign s3_unchecked = s3_checkable_q && s3_unknown;

  // edge 4, expected data
  logic s4_valid_q;
  logic s4_probe_q;
  logic s4_compare_q;
  logic s4_unchecked_q;
  logic [4:0] s4_classes_q;
  logic s4_log_unexpected_q;
  logic [3:0] s4_id_q;
  logic [1:0] s4_resp_q;
  logic [3:0] s4_beat_q;
  logic [7:0] s4_line_q;
  logic [15:0] s4_lanes_q;
  logic [127:0] s4_data_q;
  logic [127:0] s4_expected_q;
  logic s4_clk;

  always_ff @(posedge clk) begin
    if (!reset_n || start) begin
      s4_valid_q <= 1'b0;
      s4_probe_q <= 1'b0;
    end else begin
      s4_valid_q <= s3_valid_q;
      s4_probe_q <= s3_probe_q;
    end
  end

  always_ff @(posedge clk) begin
    if (s3_valid_q || s3_probe_q) begin
      s4_compare_q <= s3_compare;
      s4_unchecked_q <= s3_unchecked;
      s4_classes_q <= s3_classes_q;
      s4_log_unexpected_q <= s3_log_unexpected_q;
      s4_id_q <= s3_id_q;
      s4_resp_q <= s3_resp_q;
      s4_beat_q <= s3_beat_q;
      s4_line_q <= s3_line_q;
      s4_lanes_q <= s3_lanes_q;
    end
  end

  atg_clock_gate u_s4_gate (
    .clk(clk),
    .enable(s3_valid_q && s3_checkable_q),
    .test_enable(scan_en),
    .gated_clk(s4_clk)
  );

  always_ff @(posedge s4_clk) begin
    s4_data_q <= s3_data_q;
    s4_expected_q <= golden_read_data;
  end

  // stage 4, lane compare
  logic [15:0] differs;
  logic [3:0] lowest_lane;

  always_comb begin
    for (int lane = 0; lane < 16; lane++)
      differs[lane] = s4_lanes_q[lane] && (s4_data_q[8*lane+:8] != s4_expected_q[8*lane+:8]);

    lowest_lane = 4'd0;
    for (int lane = 15; lane >= 0; lane--)
      if (differs[lane])
        lowest_lane = 4'(lane);
  end

  // edge 5, flagged
  logic s5_valid_q;

  always_ff @(posedge clk) begin
    if (!reset_n || start) begin
      s5_valid_q <= 1'b0;
      classes_q <= '0;
      checked_q <= 1'b0;
      unchecked_q <= 1'b0;
    end else begin
      s5_valid_q <= s4_valid_q || s4_probe_q;
      classes_q <= {s4_classes_q & {5{s4_valid_q || s4_probe_q}},
                    s4_valid_q && s4_compare_q && differs != 16'd0};
      checked_q <= s4_valid_q && s4_compare_q;
      unchecked_q <= s4_valid_q && s4_unchecked_q;
    end
  end

  always_ff @(posedge clk) begin
    if (s4_valid_q || s4_probe_q) begin
      unexpected_logged_q <= s4_log_unexpected_q;
      id_q <= s4_id_q;
      resp_q <= s4_resp_q;
      beat_q <= s4_beat_q;
      line_q <= s4_line_q;
      lane_q <= lowest_lane;
    end
  end

  // A beat taken at the edge that would end the drain counts too, since the
  // port register only holds it after that edge.
  assign idle = !(m_axi_rvalid && rready || in_handshake_q ||
                  s1_valid_q || s1_probe_q || s2_valid_q || s2_probe_q || s3_valid_q || s3_probe_q ||
                  s4_valid_q || s4_probe_q || s5_valid_q);

endmodule
