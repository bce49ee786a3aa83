`timescale 1ns/1ps

// Four-state reset and short-run check of the outputs

module xprop_tb;

  // clocks
  logic aclk = 1'b0;
  logic rclk = 1'b0;

  always begin
    #0.555 aclk = 1'b1;
    #0.556 aclk = 1'b0;
  end

  always #5.0 rclk = ~rclk;

  // device
  logic aresetn;
  logic rresetn;

  logic [3:0] m_axi_awid;
  logic [39:0] m_axi_awaddr;
  logic [7:0] m_axi_awlen;
  logic [2:0] m_axi_awsize;
  logic [1:0] m_axi_awburst;
  logic [3:0] m_axi_awcache;
  logic [2:0] m_axi_awprot;
  logic [3:0] m_axi_awqos;
  logic m_axi_awvalid;
  logic m_axi_awready;
  logic [127:0] m_axi_wdata;
  logic [15:0] m_axi_wstrb;
  logic m_axi_wlast;
  logic m_axi_wvalid;
  logic m_axi_wready;
  logic [3:0] m_axi_bid;
  logic [1:0] m_axi_bresp;
  logic m_axi_bvalid;
  logic m_axi_bready;
  logic [3:0] m_axi_arid;
  logic [39:0] m_axi_araddr;
  logic [7:0] m_axi_arlen;
  logic [2:0] m_axi_arsize;
  logic [1:0] m_axi_arburst;
  logic [3:0] m_axi_arcache;
  logic [2:0] m_axi_arprot;
  logic [3:0] m_axi_arqos;
  logic m_axi_arvalid;
  logic m_axi_arready;
  logic [3:0] m_axi_rid;
  logic [127:0] m_axi_rdata;
  logic [1:0] m_axi_rresp;
  logic m_axi_rlast;
  logic m_axi_rvalid;
  logic m_axi_rready;
  logic [287:0] link_out;
  logic [15:0] ring_in_data;
  logic ring_in_frame;
  logic [15:0] ring_out_data;
  logic ring_out_frame;
  logic [7:0] scan_out;

  hummock_atg dut (
    .aclk(aclk),
    .aresetn(aresetn),
    .m_axi_awid(m_axi_awid),
    .m_axi_awaddr(m_axi_awaddr),
    .m_axi_awlen(m_axi_awlen),
    .m_axi_awsize(m_axi_awsize),
    .m_axi_awburst(m_axi_awburst),
    .m_axi_awcache(m_axi_awcache),
    .m_axi_awprot(m_axi_awprot),
    .m_axi_awqos(m_axi_awqos),
    .m_axi_awvalid(m_axi_awvalid),
    .m_axi_awready(m_axi_awready),
    .m_axi_wdata(m_axi_wdata),
    .m_axi_wstrb(m_axi_wstrb),
    .m_axi_wlast(m_axi_wlast),
    .m_axi_wvalid(m_axi_wvalid),
    .m_axi_wready(m_axi_wready),
    .m_axi_bid(m_axi_bid),
    .m_axi_bresp(m_axi_bresp),
    .m_axi_bvalid(m_axi_bvalid),
    .m_axi_bready(m_axi_bready),
    .m_axi_arid(m_axi_arid),
    .m_axi_araddr(m_axi_araddr),
    .m_axi_arlen(m_axi_arlen),
    .m_axi_arsize(m_axi_arsize),
    .m_axi_arburst(m_axi_arburst),
    .m_axi_arcache(m_axi_arcache),
    .m_axi_arprot(m_axi_arprot),
    .m_axi_arqos(m_axi_arqos),
    .m_axi_arvalid(m_axi_arvalid),
    .m_axi_arready(m_axi_arready),
    .m_axi_rid(m_axi_rid),
    .m_axi_rdata(m_axi_rdata),
    .m_axi_rresp(m_axi_rresp),
    .m_axi_rlast(m_axi_rlast),
    .m_axi_rvalid(m_axi_rvalid),
    .m_axi_rready(m_axi_rready),
    .link_in(288'd0),
    .link_out(link_out),
    .rclk(rclk),
    .rresetn(rresetn),
    .ring_in_data(ring_in_data),
    .ring_in_frame(ring_in_frame),
    .ring_out_data(ring_out_data),
    .ring_out_frame(ring_out_frame),
    .scan_en(1'b0),
    .scan_in(8'd0),
    .scan_out(scan_out)
  );

  // results
  int passed = 0;
  int failed = 0;

  task automatic report(string name, bit ok, string detail = "");
    if (ok) begin
      passed++;
      $display("PASS %s", name);
    end else begin
      failed++;
      $display("FAIL %s %s", name, detail);
    end
  endtask

  // unknown checks, counted per signal and phase
  localparam int SIGNALS = 10;
  string signal_names [SIGNALS] = '{
    "m_axi_awvalid", "m_axi_wvalid", "m_axi_arvalid", "m_axi_rready", "m_axi_bready",
    "ring_out_frame", "ring_out_data", "m_axi_aw payload", "m_axi_w payload", "m_axi_ar payload"
  };

  // 0 before release, 1 idle after reset, 2 run and drain
  int phase = 0;
  int unknown_count [1:2][SIGNALS];
  realtime first_unknown [1:2][SIGNALS];

  initial
    for (int p = 1; p <= 2; p++)
      for (int s = 0; s < SIGNALS; s++)
        unknown_count[p][s] = 0;

  // Icarus 13 gives a wrong $isunknown on wide concatenations, so a reduction XOR is used.
  function automatic bit unknown(logic [287:0] value);
    return ^value === 1'bx;
  endfunction

  task automatic note_unknown(int signal, bit seen);
    if (phase > 0 && seen) begin
      if (unknown_count[phase][signal] == 0)
        first_unknown[phase][signal] = $realtime;
      unknown_count[phase][signal]++;
    end
  endtask

  // Outputs settle between edges, so they are sampled on the falling edge.
  always @(negedge aclk) begin
    note_unknown(0, unknown(m_axi_awvalid));
    note_unknown(1, unknown(m_axi_wvalid));
    note_unknown(2, unknown(m_axi_arvalid));
    note_unknown(3, unknown(m_axi_rready));
    note_unknown(4, unknown(m_axi_bready));
    note_unknown(7, m_axi_awvalid === 1'b1 && unknown({m_axi_awid, m_axi_awaddr, m_axi_awlen, m_axi_awsize,
                                                          m_axi_awburst, m_axi_awcache, m_axi_awprot, m_axi_awqos}));
    note_unknown(8, m_axi_wvalid === 1'b1 && unknown({m_axi_wdata, m_axi_wstrb, m_axi_wlast}));
    note_unknown(9, m_axi_arvalid === 1'b1 && unknown({m_axi_arid, m_axi_araddr, m_axi_arlen, m_axi_arsize,
                                                          m_axi_arburst, m_axi_arcache, m_axi_arprot, m_axi_arqos}));
  end

  // The data word of a frame has the frame bit low, so it is checked on the word after a header too.
  logic ring_header_seen = 1'b0;

  always @(negedge rclk) begin
    note_unknown(5, unknown(ring_out_frame));
    note_unknown(6, (ring_out_frame !== 1'b0 || ring_header_seen) && unknown(ring_out_data));
    ring_header_seen = ring_out_frame === 1'b1;
  end

  task automatic report_unknowns(int p, string phase_name);
    for (int s = 0; s < SIGNALS; s++)
      report($sformatf("%s known %s", signal_names[s], phase_name), unknown_count[p][s] == 0,
             $sformatf("unknown in %0d samples, first at %0.3f ns", unknown_count[p][s], first_unknown[p][s]));
  endtask

  // subordinate: in-order responses, zero read data
  int aw_count = 0;
  int w_last_count = 0;
  int w_beats = 0;
  int b_count = 0;
  int ar_count = 0;
  int r_beats = 0;
  logic [3:0] write_ids [$];
  logic [11:0] read_bursts [$];
  int beat_in_burst = 0;

  // Ready is held low until the run, so that a valid register without reset cannot be cleared by a handshake.
  assign m_axi_awready = phase == 2;
  assign m_axi_wready = phase == 2;
  assign m_axi_arready = phase == 2;

  initial begin
    m_axi_bvalid = 1'b0;
    m_axi_bid = '0;
    m_axi_bresp = '0;
    m_axi_rvalid = 1'b0;
    m_axi_rid = '0;
    m_axi_rdata = '0;
    m_axi_rresp = '0;
    m_axi_rlast = 1'b0;
  end

  always @(posedge aclk) begin
    if (aresetn === 1'b1) begin
      if (m_axi_awvalid === 1'b1 && m_axi_awready) begin
        write_ids.push_back(m_axi_awid);
        aw_count++;
      end
      if (m_axi_wvalid === 1'b1 && m_axi_wready) begin
        w_beats++;
        if (m_axi_wlast === 1'b1)
          w_last_count++;
      end
      if (m_axi_arvalid === 1'b1 && m_axi_arready) begin
        read_bursts.push_back({m_axi_arid, m_axi_arlen});
        ar_count++;
      end
      if (m_axi_bvalid && m_axi_bready === 1'b1) begin
        void'(write_ids.pop_front());
        b_count++;
      end
      if (m_axi_rvalid && m_axi_rready === 1'b1) begin
        r_beats++;
        if (m_axi_rlast) begin
          void'(read_bursts.pop_front());
          beat_in_burst = 0;
        end else
          beat_in_burst++;
      end
    end
  end

  // A B goes out only after both its AW and its last W were taken at an earlier edge.
  logic [11:0] read_head;

  always @(negedge aclk) begin
    m_axi_bvalid = write_ids.size() > 0 && b_count < w_last_count;
    m_axi_bid = write_ids.size() > 0 ? write_ids[0] : 4'd0;
    read_head = read_bursts.size() > 0 ? read_bursts[0] : 12'd0;
    m_axi_rvalid = read_bursts.size() > 0;
    m_axi_rid = read_head[11:8];
    m_axi_rlast = read_bursts.size() > 0 && beat_in_burst == read_head[7:0];
  end

  // ring master
  logic [15:0] response_header;
  logic [15:0] response_data;
  bit response_seen = 0;
  bit response_header_next = 0;

  always @(posedge rclk) begin
    if (response_header_next)
      response_data = ring_out_data;
    if (response_header_next)
      response_seen = 1;
    response_header_next = 0;
    if (ring_out_frame === 1'b1 && ring_out_data[15] === 1'b1) begin
      response_header = ring_out_data;
      response_header_next = 1;
    end
  end

  task automatic ring_access(input bit write, input logic [7:0] address, input logic [15:0] value,
                             output logic [15:0] header, output logic [15:0] data, output bit ok);
    @(negedge rclk);
    response_seen = 0;
    ring_in_frame = 1'b1;
    ring_in_data = {1'b0, write, 4'd0, 2'd0, address};
    @(negedge rclk);
    ring_in_frame = 1'b0;
    ring_in_data = value;
    @(negedge rclk);
    ring_in_data = '0;
    ok = 0;
    for (int wait_cycles = 0; wait_cycles < 8 && !ok; wait_cycles++) begin
      @(negedge rclk);
      ok = response_seen;
    end
    header = response_header;
    data = response_data;
  endtask

  // sequence
  localparam logic [7:0] REG_CONTROL = 8'h01;
  localparam logic [7:0] REG_STATUS = 8'h02;
  localparam int RESET_RCLK_CYCLES = 4;
  localparam int IDLE_RCLK_CYCLES = 24;
  localparam int RUN_RCLK_CYCLES = 400;
  localparam int DRAIN_RCLK_CYCLES = 200;

  logic [15:0] header;
  logic [15:0] data;
  bit ok;

  initial begin
    aresetn = 1'b0;
    rresetn = 1'b0;
    ring_in_frame = 1'b0;
    ring_in_data = '0;

    // reset
    repeat (RESET_RCLK_CYCLES) @(negedge rclk);
    report("handshake outputs low in reset",
           {m_axi_awvalid, m_axi_wvalid, m_axi_arvalid, m_axi_rready, m_axi_bready, ring_out_frame} === 6'b0,
           $sformatf("awvalid wvalid arvalid rready bready ring_out_frame = %b",
                     {m_axi_awvalid, m_axi_wvalid, m_axi_arvalid, m_axi_rready, m_axi_bready, ring_out_frame}));
    @(negedge aclk);
    aresetn = 1'b1;
    @(negedge rclk);
    rresetn = 1'b1;
    phase = 1;

    // idle
    repeat (IDLE_RCLK_CYCLES) @(negedge rclk);
    ring_access(0, REG_STATUS, 16'd0, header, data, ok);
    report("STATUS read after reset", ok && header[9:8] === 2'd0 && !unknown(data) && data[3] === 1'b0 &&
           data[0] === 1'b0, $sformatf("response %0d, header %h, data %h", ok, header, data));
    report_unknowns(1, "after reset");

    // run
    phase = 2;
    ring_access(1, REG_CONTROL, 16'h0001, header, data, ok);
    report("RUN write answered", ok && header[9:8] === 2'd0, $sformatf("response %0d, header %h", ok, header));
    repeat (RUN_RCLK_CYCLES) @(negedge rclk);
    ring_access(0, REG_STATUS, 16'd0, header, data, ok);
    report("STATUS.BUSY during run", ok && data[0] === 1'b1, $sformatf("response %0d, data %h", ok, data));
    report("traffic on all five channels", aw_count > 0 && w_beats > 0 && b_count > 0 && ar_count > 0 && r_beats > 0,
           $sformatf("AW %0d, W %0d, B %0d, AR %0d, R %0d", aw_count, w_beats, b_count, ar_count, r_beats));

    // drain
    ring_access(1, REG_CONTROL, 16'h0000, header, data, ok);
    repeat (DRAIN_RCLK_CYCLES) @(negedge rclk);
    ring_access(0, REG_STATUS, 16'd0, header, data, ok);
    report("STATUS.BUSY low after RUN cleared", ok && data[0] === 1'b0, $sformatf("response %0d, data %h", ok, data));
    report_unknowns(2, "in run and drain");

    $display("AW %0d, W %0d, B %0d, AR %0d, R %0d", aw_count, w_beats, b_count, ar_count, r_beats);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #20us;
    $display("FAIL watchdog at %0t", $realtime);
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
