// AR and AW skid buffers and port registers

module atg_issue
  import atg_pkg::*;
#(
  parameter int DEPTH = 4
) (
  input  logic clk,
  input  logic reset_n,
  input  logic pin_reset_n,
  input  logic scan_en,

  input  logic alloc_valid,
  input  logic alloc_write,
  input  request_t alloc_request,
  input  logic [3:0] alloc_id,

  input  logic [25:0] window_base,
  input  logic [3:0] cache,
  input  logic [2:0] prot,
  input  logic [3:0] qos,

  output logic ar_space,
  output logic aw_space,

  output logic [3:0] m_axi_arid,
  output logic [39:0] m_axi_araddr,
  output logic [7:0] m_axi_arlen,
  output logic [2:0] m_axi_arsize,
  output logic [1:0] m_axi_arburst,
  output logic [3:0] m_axi_arcache,
  output logic [2:0] m_axi_arprot,
  output logic [3:0] m_axi_arqos,
  output logic m_axi_arvalid,
  input  logic m_axi_arready,

  output logic [3:0] m_axi_awid,
  output logic [39:0] m_axi_awaddr,
  output logic [7:0] m_axi_awlen,
  output logic [2:0] m_axi_awsize,
  output logic [1:0] m_axi_awburst,
  output logic [3:0] m_axi_awcache,
  output logic [2:0] m_axi_awprot,
  output logic [3:0] m_axi_awqos,
  output logic m_axi_awvalid,
  input  logic m_axi_awready,

  output logic ar_event_q,
  output logic [3:0] ar_event_id_q,
  output logic aw_event_q,
  output logic [3:0] aw_event_id_q,
  output logic idle
);

  localparam int POINTER_BITS = $clog2(DEPTH);

  typedef struct packed {
    logic [3:0] id;
    logic [13:0] offset;
    logic [3:0] length_less_one;
    logic [2:0] size;
    logic [1:0] burst;
  } address_t;

  address_t pushed;

  assign pushed = '{id: alloc_id, offset: alloc_request.offset, length_less_one: alloc_request.length_less_one,
                    size: alloc_request.size, burst: alloc_request.burst};

  logic [1:0] push;
  logic [1:0] ready;
  logic [1:0] space;
  logic [1:0] port_valid;
  address_t [1:0] port;
  logic [1:0] handshake;
  logic [1:0] empty;

  assign push = {alloc_valid && alloc_write, alloc_valid && !alloc_write};
  assign ready = {m_axi_awready, m_axi_arready};

  // channel 0 is AR, channel 1 is AW
  for (genvar channel = 0; channel < 2; channel++) begin : g_channel
    address_t [DEPTH-1:0] buffer_q;
    logic [POINTER_BITS-1:0] write_pointer_q;
    logic [POINTER_BITS-1:0] read_pointer_q;
    logic [POINTER_BITS:0] count_q;
    logic valid_q;
    address_t port_q;
    logic advance;
    logic pop;

    assign advance = !valid_q || ready[channel];
    assign pop = advance && count_q != '0;

    for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
      logic entry_clk;

      atg_clock_gate u_entry_gate (
        .clk(clk),
        .enable(push[channel] && write_pointer_q == POINTER_BITS'(entry)),
        .test_enable(scan_en),
        .gated_clk(entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        buffer_q[entry] <= pushed;
      end
    end

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        write_pointer_q <= '0;
        read_pointer_q <= '0;
        count_q <= '0;
      end else begin
        if (push[channel])
          write_pointer_q <= write_pointer_q + 1'b1;
        if (pop)
          read_pointer_q <= read_pointer_q + 1'b1;
        count_q <= count_q + (POINTER_BITS + 1)'(push[channel]) - (POINTER_BITS + 1)'(pop);
      end
    end

    // port register
    logic port_clk;

    always_ff @(posedge clk) begin
      if (!reset_n || !pin_reset_n)
        valid_q <= 1'b0;
      else if (advance)
        valid_q <= count_q != '0;
    end

    atg_clock_gate u_port_gate (
      .clk(clk),
      .enable(pop),
      .test_enable(scan_en),
      .gated_clk(port_clk)
    );

    always_ff @(posedge port_clk) begin
      port_q <= buffer_q[read_pointer_q];
    end

    // Room is registered so that the gate's one-cycle decision does not wait
    // for this edge's push. It assumes the gate allocates in every cycle,
    // so one entry of the buffer is never used.
    logic space_q;

    always_ff @(posedge clk) begin
      if (!reset_n)
        space_q <= 1'b1;
      else
        space_q <= 32'(count_q) + 32'(push[channel]) - 32'(pop) + 1 < DEPTH;
    end

    assign space[channel] = space_q;
    assign port_valid[channel] = valid_q;
    assign port[channel] = port_q;
    assign handshake[channel] = valid_q && ready[channel];
    assign empty[channel] = !valid_q && count_q == '0;
  end

  assign ar_space = space[0];
  assign aw_space = space[1];

  // address fields and run attributes
  assign m_axi_arid = port[0].id;
  assign m_axi_araddr = {window_base, port[0].offset};
  assign m_axi_arlen = 8'(port[0].length_less_one);
  assign m_axi_arsize = port[0].size;
  assign m_axi_arburst = port[0].burst;
  assign m_axi_arcache = cache;
  assign m_axi_arprot = prot;
  assign m_axi_arqos = qos;
  assign m_axi_arvalid = port_valid[0];

  assign m_axi_awid = port[1].id;
  assign m_axi_awaddr = {window_base, port[1].offset};
  assign m_axi_awlen = 8'(port[1].length_less_one);
  assign m_axi_awsize = port[1].size;
  assign m_axi_awburst = port[1].burst;
  assign m_axi_awcache = cache;
  assign m_axi_awprot = prot;
  assign m_axi_awqos = qos;
  assign m_axi_awvalid = port_valid[1];

  // handshakes, registered for the checkers and counters
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      ar_event_q <= 1'b0;
      aw_event_q <= 1'b0;
    end else begin
      ar_event_q <= handshake[0];
      aw_event_q <= handshake[1];
    end
  end

  always_ff @(posedge clk) begin
    ar_event_id_q <= port[0].id;
    aw_event_id_q <= port[1].id;
  end

  assign idle = empty == 2'b11;

endmodule
