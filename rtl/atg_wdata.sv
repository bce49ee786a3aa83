// Write data. The gate queues every write at allocation, and bursts leave in
// that order one beat a cycle without waiting for AWREADY. A beat stage works
// out the beat offset first, the port register then takes the data words and
// strobes derived from it. Each W handshake is copied to a register that writes
// the golden memory at the next edge.

module atg_wdata
  import atg_pkg::*;
#(
  parameter int DEPTH = 4
) (
  input  logic clk,
  input  logic reset_n,
  input  logic pin_reset_n,
  input  logic scan_en,

  input  logic [31:0] seed,
  input  logic strobe_holes,

  input  logic alloc_valid,
  input  logic alloc_write,
  input  request_t alloc_request,
  input  logic [3:0] alloc_id,
  output logic w_space,

  output logic [127:0] m_axi_wdata,
  output logic [15:0] m_axi_wstrb,
  output logic m_axi_wlast,
  output logic m_axi_wvalid,
  input  logic m_axi_wready,

  output logic beat_event_q,
  output logic last_event_q,
  output logic [3:0] last_event_id_q,

  output logic golden_write_q,
  output logic [13:4] golden_offset_q,
  output logic [127:0] golden_data_q,
  output logic [15:0] golden_strobe_q,

  output logic idle
);

  localparam int POINTER_BITS = $clog2(DEPTH);

  typedef struct packed {
    logic [15:0] sequence_number;
    logic [3:0] id;
    logic [13:0] offset;
    logic [2:0] size;
    logic [3:0] length_less_one;
    logic [1:0] burst;
    logic holes;
  } burst_t;

  logic push;

  assign push = alloc_valid && alloc_write;

  // W queue
  burst_t [DEPTH-1:0] queue_q;
  logic [POINTER_BITS-1:0] write_pointer_q;
  logic [POINTER_BITS-1:0] read_pointer_q;
  logic [POINTER_BITS:0] count_q;
  burst_t pushed;
  burst_t head;
  logic pop;

  assign pushed = '{sequence_number: alloc_request.sequence_number, id: alloc_id, offset: alloc_request.offset,
                    size: alloc_request.size, length_less_one: alloc_request.length_less_one,
                    burst: alloc_request.burst, holes: strobe_holes && !alloc_request.preload};

  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic entry_clk;

    atg_clock_gate u_entry_gate (
      .clk(clk),
      .enable(push && write_pointer_q == POINTER_BITS'(entry)),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      queue_q[entry] <= pushed;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_pointer_q <= '0;
      read_pointer_q <= '0;
      count_q <= '0;
    end else begin
      if (push)
        write_pointer_q <= write_pointer_q + 1'b1;
      if (pop)
        read_pointer_q <= read_pointer_q + 1'b1;
      count_q <= count_q + (POINTER_BITS + 1)'(push) - (POINTER_BITS + 1)'(pop);
    end
  end

  assign head = queue_q[read_pointer_q];
  // registered room, as for the address skid buffers
  logic w_space_q;

  always_ff @(posedge clk) begin
    if (!reset_n)
      w_space_q <= 1'b1;
    else
      w_space_q <= 32'(count_q) + 32'(push) - 32'(pop) + 1 < DEPTH;
  end

  assign w_space = w_space_q;

  // beat stage
  logic [3:0] beat_q;
  logic beat_valid_q;
  logic [13:0] beat_offset_q;
  logic [3:0] beat_number_q;
  logic [15:0] beat_sequence_q;
  logic [2:0] beat_size_q;
  logic beat_last_q;
  logic beat_holes_q;
  logic [3:0] beat_id_q;
  logic port_advance;
  logic beat_load;
  logic head_last;

  assign port_advance = !m_axi_wvalid || m_axi_wready;
  assign beat_load = !beat_valid_q || port_advance;
  assign head_last = beat_q == head.length_less_one;
  assign pop = beat_load && count_q != '0 && head_last;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      beat_q <= 4'd0;
      beat_valid_q <= 1'b0;
    end else if (beat_load) begin
      beat_valid_q <= count_q != '0;
      if (count_q != '0)
        beat_q <= head_last ? 4'd0 : beat_q + 4'd1;
    end
  end

  logic beat_clk;

  atg_clock_gate u_beat_gate (
    .clk(clk),
    .enable(beat_load && count_q != '0),
    .test_enable(scan_en),
    .gated_clk(beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    beat_offset_q <= beat_offset(head.offset, head.size, head.length_less_one, head.burst, beat_q);
    beat_number_q <= beat_q;
    beat_sequence_q <= head.sequence_number;
    beat_size_q <= head.size;
    beat_last_q <= head_last;
    beat_holes_q <= head.holes;
    beat_id_q <= head.id;
  end

  // data and strobes
  logic [127:0] data;
  logic [15:0] strobe;

  always_comb begin
    for (int word = 0; word < 4; word++)
      data[32*word+:32] = write_word(seed, {beat_sequence_q, beat_offset_q[13:4], beat_number_q, 2'(word)}, word);

    strobe = active_lanes(beat_offset_q[3:0], beat_size_q);
    if (beat_holes_q)
      for (int lane = 0; lane < 16; lane++)
        if (data[8*lane+7] && data[8*lane+6])
          strobe[lane] = 1'b0;
  end

  // port register
  logic valid_q;
  logic last_q;
  logic [127:0] data_q;
  logic [15:0] strobe_q;
  logic [13:4] offset_q;
  logic [3:0] id_q;
  logic port_clk;
  logic handshake;

  always_ff @(posedge clk) begin
    if (!reset_n || !pin_reset_n)
      valid_q <= 1'b0;
    else if (port_advance)
      valid_q <= beat_valid_q;
  end

  atg_clock_gate u_port_gate (
    .clk(clk),
    .enable(port_advance && beat_valid_q),
    .test_enable(scan_en),
    .gated_clk(port_clk)
  );

  always_ff @(posedge port_clk) begin
    data_q <= data;
    strobe_q <= strobe;
    last_q <= beat_last_q;
    offset_q <= beat_offset_q[13:4];
    id_q <= beat_id_q;
  end

  assign m_axi_wdata = data_q;
  assign m_axi_wstrb = strobe_q;
  assign m_axi_wlast = last_q;
  assign m_axi_wvalid = valid_q;
  assign handshake = valid_q && m_axi_wready;

  // handshake copies
  logic golden_clk;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      golden_write_q <= 1'b0;
      beat_event_q <= 1'b0;
      last_event_q <= 1'b0;
    end else begin
      golden_write_q <= handshake;
      beat_event_q <= handshake;
      last_event_q <= handshake && last_q;
    end
  end

  atg_clock_gate u_golden_gate (
    .clk(clk),
    .enable(handshake),
    .test_enable(scan_en),
    .gated_clk(golden_clk)
  );

  always_ff @(posedge golden_clk) begin
    golden_offset_q <= offset_q;
    golden_data_q <= data_q;
    golden_strobe_q <= strobe_q;
    last_event_id_q <= id_q;
  end

  assign idle = count_q == '0 && !beat_valid_q && !valid_q && !golden_write_q;

endmodule
