// Stimulus generator. Each stream (0 writes, 1 reads) runs its own xorshift
// generator through three registered stages (raw outputs, drawn fields, legal
// burst) into two candidate slots that carry the line range and the ID. The gate
// may take either slot, and the slots close up and refill from the legal stage,
// so a stream offers a new candidate every cycle. The write stream sends the 64
// preload bursts through its legal stage first and numbers every write there.

module atg_stim
  import atg_pkg::*;
(
  input  logic clk,
  input  logic reset_n,
  input  logic scan_en,

  input  logic clear,
  input  logic seed_load,
  input  run_config_t config_q,
  input  logic [15:0] pool,

  // slot 0 is the older candidate
  output logic [1:0] write_valid,
  output request_t [1:0] write_request,
  output logic [1:0][3:0] write_id,
  input  logic [1:0] write_take,

  output logic [1:0] read_valid,
  output request_t [1:0] read_request,
  output logic [1:0][3:0] read_id,
  input  logic [1:0] read_take
);

  // mix settings, fixed for the run
  logic [5:0] weight_total;
  logic [5:0] incr_wrap_weight;
  logic [4:0] shortest;
  logic [4:0] longest_raw;
  logic [4:0] longest;
  logic [4:0] length_span;

  assign weight_total = 6'(config_q.incr_weight) + 6'(config_q.wrap_weight) + 6'(config_q.fixed_weight);
  assign incr_wrap_weight = 6'(config_q.incr_weight) + 6'(config_q.wrap_weight);
  assign shortest = 5'(config_q.shortest_less_one) + 5'd1;
  assign longest_raw = 5'(config_q.longest_less_one) + 5'd1;
  assign longest = (longest_raw < shortest) ? shortest : longest_raw;
  assign length_span = longest - shortest + 5'd1;

  // preload sequence
  logic [15:0] sequence_q;
  logic [6:0] preload_count_q;
  logic preload_pending;
  request_t preload_request;

  assign preload_pending = !preload_count_q[6];

  always_comb begin
    preload_request = '0;
    preload_request.sequence_number = sequence_q;
    preload_request.id_start = preload_count_q[3:0];
    preload_request.offset = {preload_count_q[5:0], 8'd0};
    preload_request.size = 3'd4;
    preload_request.length_less_one = 4'd15;
    preload_request.burst = BURST_INCR;
    preload_request.preload = 1'b1;
  end

  logic [1:0][1:0] slot_valid;
  request_t [1:0][1:0] slot_request;
  logic [1:0][1:0][3:0] slot_id;
  logic [1:0][1:0] take;
  logic preload_move;

  assign take = {read_take, write_take};

  for (genvar stream = 0; stream < 2; stream++) begin : g_stream
    localparam logic [31:0] CONSTANT = (stream == 0) ? WRITE_STREAM_CONSTANT : READ_STREAM_CONSTANT;
    localparam logic WITH_PRELOAD = (stream == 0);

    logic [31:0] state_q;
    logic running_q;
    logic [31:0] output_a;
    logic [31:0] output_b;

    logic raw_valid_q;
    logic [31:0] raw_a_q;
    logic [31:0] raw_b_q;

    logic drawn_valid_q;
    logic [1:0] drawn_burst_q;
    logic [4:0] drawn_length_q;
    logic [2:0] drawn_size_q;
    logic [13:0] drawn_offset_q;
    logic [3:0] drawn_id_q;

    logic legal_valid_q;
    request_t legal_q;

    logic [1:0] slot_valid_q;
    request_t [1:0] slot_q;
    logic [1:0][3:0] slot_id_q;

    logic room;
    logic legal_move;
    logic legal_load;
    logic use_preload;
    logic drawn_move;
    logic drawn_load;
    logic raw_move;
    logic raw_load;

    // stage moves
    assign legal_move = legal_valid_q && room;
    assign legal_load = !legal_valid_q || legal_move;
    assign use_preload = WITH_PRELOAD && preload_pending;
    assign drawn_move = drawn_valid_q && legal_load && !use_preload;
    assign drawn_load = !drawn_valid_q || drawn_move;
    assign raw_move = raw_valid_q && drawn_load;
    assign raw_load = !raw_valid_q || raw_move;

    // generator
    assign output_a = xorshift_step(state_q);
    assign output_b = xorshift_step(output_a);

    always_ff @(posedge clk) begin
      if (!reset_n || clear) begin
        running_q <= 1'b0;
        state_q <= 32'd1;
      end else if (seed_load) begin
        running_q <= 1'b1;
        state_q <= stream_start(config_q.seed, CONSTANT);
      end else if (running_q && raw_load) begin
        state_q <= output_b;
      end
    end

    // stage 1, two raw outputs
    always_ff @(posedge clk) begin
      if (!reset_n || clear)
        raw_valid_q <= 1'b0;
      else if (raw_load)
        raw_valid_q <= running_q && !seed_load;
    end

    logic raw_clk;

    atg_clock_gate u_raw_gate (
      .clk(clk),
      .enable(raw_load),
      .test_enable(scan_en),
      .gated_clk(raw_clk)
    );

    always_ff @(posedge raw_clk) begin
      raw_a_q <= output_a;
      raw_b_q <= output_b;
    end

    // stage 2, drawn fields
    logic [13:0] burst_product;
    logic [5:0] burst_pick;
    logic [1:0] burst;
    logic [8:0] length_product;
    logic [4:0] length;
    logic [2:0] size;
    logic [13:0] offset;

    assign burst_product = 14'(raw_b_q[7:0]) * 14'(weight_total);
    assign burst_pick = burst_product[13:8];
    assign length_product = 9'(raw_a_q[7:4]) * 9'(length_span);
    assign length = shortest + 5'(length_product[8:4]);
    assign size = (raw_b_q[11:8] < config_q.narrow_weight) ? {1'b0, raw_b_q[13:12]} : 3'd4;

    always_comb begin
      if (weight_total == 6'd0 || burst_pick < 6'(config_q.incr_weight))
        burst = BURST_INCR;
      else if (burst_pick < incr_wrap_weight)
        burst = BURST_WRAP;
      else
        burst = BURST_FIXED;

      if (raw_b_q[19:16] < config_q.unaligned_weight)
        offset = raw_a_q[31:18];
      else
        offset = raw_a_q[31:18] & ~((14'd1 << size) - 14'd1);
    end

    always_ff @(posedge clk) begin
      if (!reset_n || clear)
        drawn_valid_q <= 1'b0;
      else if (drawn_load)
        drawn_valid_q <= raw_valid_q;
    end

    logic drawn_clk;

    atg_clock_gate u_drawn_gate (
      .clk(clk),
      .enable(drawn_load),
      .test_enable(scan_en),
      .gated_clk(drawn_clk)
    );

    always_ff @(posedge drawn_clk) begin
      drawn_burst_q <= burst;
      drawn_length_q <= length;
      drawn_size_q <= size;
      drawn_offset_q <= offset;
      drawn_id_q <= raw_a_q[3:0];
    end

    // stage 3, legal burst
    logic [13:0] aligned_offset;
    logic [12:0] page_room;
    logic [4:0] wrap_length;
    logic [4:0] legal_length;
    request_t legal;

    assign aligned_offset = drawn_offset_q & ~((14'd1 << drawn_size_q) - 14'd1);
    assign page_room = (13'd4096 - 13'(aligned_offset[11:0])) >> drawn_size_q;

    always_comb begin
      if (drawn_length_q[4])
        wrap_length = 5'd16;
      else if (drawn_length_q[3])
        wrap_length = 5'd8;
      else if (drawn_length_q[2])
        wrap_length = 5'd4;
      else
        wrap_length = 5'd2;

      case (drawn_burst_q)
        BURST_WRAP: legal_length = wrap_length;
        BURST_INCR: legal_length = (13'(drawn_length_q) > page_room) ? page_room[4:0] : drawn_length_q;
        default: legal_length = drawn_length_q;
      endcase

      legal = '0;
      legal.sequence_number = sequence_q;
      legal.id_start = drawn_id_q;
      legal.offset = (drawn_burst_q == BURST_WRAP) ? aligned_offset : drawn_offset_q;
      legal.size = drawn_size_q;
      legal.length_less_one = 4'(legal_length - 5'd1);
      legal.burst = drawn_burst_q;
    end

    always_ff @(posedge clk) begin
      if (!reset_n || clear)
        legal_valid_q <= 1'b0;
      else if (legal_load)
        legal_valid_q <= (use_preload && running_q) || drawn_valid_q;
    end

    logic legal_clk;

    atg_clock_gate u_legal_gate (
      .clk(clk),
      .enable(legal_load),
      .test_enable(scan_en),
      .gated_clk(legal_clk)
    );

    always_ff @(posedge legal_clk) begin
      legal_q <= use_preload ? preload_request : legal;
    end

    if (WITH_PRELOAD) begin : g_preload_move
      assign preload_move = use_preload && legal_load && running_q;
    end

    // candidate slots with line range and ID
    logic [14:0] size_mask;
    logic [14:0] transfer_bytes;
    logic [14:0] legal_aligned;
    logic [14:0] wrap_base;
    logic [14:0] incr_end;
    logic [14:0] wrap_end;
    request_t incoming;
    logic [3:0] incoming_id;
    logic [1:0] keep;
    logic [1:0] slot_load;

    assign size_mask = (15'd1 << legal_q.size) - 15'd1;
    assign transfer_bytes = (15'(legal_q.length_less_one) + 15'd1) << legal_q.size;
    assign legal_aligned = 15'(legal_q.offset) & ~size_mask;
    assign wrap_base = 15'(legal_q.offset) & ~(transfer_bytes - 15'd1);
    assign incr_end = legal_aligned + transfer_bytes - 15'd1;
    assign wrap_end = wrap_base + transfer_bytes - 15'd1;
    assign incoming_id = first_in_pool(legal_q.id_start, pool);

    always_comb begin
      incoming = legal_q;
      case (legal_q.burst)
        BURST_WRAP: begin
          incoming.first_line = wrap_base[13:6];
          incoming.last_line = wrap_end[13:6];
        end
        BURST_INCR: begin
          incoming.first_line = legal_q.offset[13:6];
          incoming.last_line = incr_end[13:6];
        end
        default: begin
          incoming.first_line = legal_q.offset[13:6];
          incoming.last_line = legal_q.offset[13:6];
        end
      endcase
    end

    // slots close up behind a taken candidate
    assign keep = slot_valid_q & ~take[stream];
    assign room = keep != 2'b11;
    assign slot_load[0] = !keep[0];
    assign slot_load[1] = !keep[0] || !keep[1];

    always_ff @(posedge clk) begin
      if (!reset_n || clear) begin
        slot_valid_q <= 2'b00;
      end else begin
        slot_valid_q[0] <= keep[0] || keep[1] || legal_valid_q;
        slot_valid_q[1] <= (keep[0] && keep[1]) || ((keep[0] || keep[1]) && legal_valid_q);
      end
    end

    logic [1:0] slot_clk;

    for (genvar slot = 0; slot < 2; slot++) begin : g_slot
      atg_clock_gate u_slot_gate (
        .clk(clk),
        .enable(slot_load[slot]),
        .test_enable(scan_en),
        .gated_clk(slot_clk[slot])
      );
    end

    always_ff @(posedge slot_clk[0]) begin
      slot_q[0] <= keep[1] ? slot_q[1] : incoming;
      slot_id_q[0] <= keep[1] ? slot_id_q[1] : incoming_id;
    end

    always_ff @(posedge slot_clk[1]) begin
      slot_q[1] <= incoming;
      slot_id_q[1] <= incoming_id;
    end

    assign slot_valid[stream] = slot_valid_q;
    assign slot_request[stream] = slot_q;
    assign slot_id[stream] = slot_id_q;
  end

  always_ff @(posedge clk) begin
    if (!reset_n || clear)
      preload_count_q <= 7'd0;
    else if (preload_move)
      preload_count_q <= preload_count_q + 7'd1;
  end

  // write numbers in generation order
  always_ff @(posedge clk) begin
    if (!reset_n || clear)
      sequence_q <= 16'd0;
    else if (g_stream[0].legal_load && (preload_move || g_stream[0].drawn_valid_q))
      sequence_q <= sequence_q + 16'd1;
  end

  assign write_valid = slot_valid[0];
  assign write_request = slot_request[0];
  assign write_id = slot_id[0];
  assign read_valid = slot_valid[1];
  assign read_request = slot_request[1];
  assign read_id = slot_id[1];

endmodule
