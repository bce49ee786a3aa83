`timescale 1ns/1ps

// Self-checking top-level testbench of hummock_atg

module hummock_atg_tb;
  import hummock_atg_tb_pkg::*;

  logic aclk = 0;
  logic rclk = 0;
  logic aresetn = 0;
  real period_ns = 1.111;
  string test_name;
  realtime watchdog_ns = 150_000;

  // AXI port
  logic [3:0]   awid;
  logic [39:0]  awaddr;
  logic [7:0]   awlen;
  logic [2:0]   awsize;
  logic [1:0]   awburst;
  logic [3:0]   awcache;
  logic [2:0]   awprot;
  logic [3:0]   awqos;
  logic         awvalid;
  logic         awready;
  logic [127:0] wdata;
  logic [15:0]  wstrb;
  logic         wlast;
  logic         wvalid;
  logic         wready;
  logic [3:0]   bid;
  logic [1:0]   bresp;
  logic         bvalid;
  logic         bready;
  logic [3:0]   arid;
  logic [39:0]  araddr;
  logic [7:0]   arlen;
  logic [2:0]   arsize;
  logic [1:0]   arburst;
  logic [3:0]   arcache;
  logic [2:0]   arprot;
  logic [3:0]   arqos;
  logic         arvalid;
  logic         arready;
  logic [3:0]   rid;
  logic [127:0] rdata;
  logic [1:0]   rresp;
  logic         rlast;
  logic         rvalid;
  logic         rready;

  // link, ring and scan
  logic [287:0] link_in;
  logic [287:0] link_out;
  logic         rresetn;
  logic [15:0]  ring_in_data;
  logic         ring_in_frame;
  logic [15:0]  ring_out_data;
  logic         ring_out_frame;
  logic [7:0]   scan_out;

  hummock_atg dut (
    .aclk            (aclk),
    .aresetn         (aresetn),
    .m_axi_awid      (awid),
    .m_axi_awaddr    (awaddr),
    .m_axi_awlen     (awlen),
    .m_axi_awsize    (awsize),
    .m_axi_awburst   (awburst),
    .m_axi_awcache   (awcache),
    .m_axi_awprot    (awprot),
    .m_axi_awqos     (awqos),
    .m_axi_awvalid   (awvalid),
    .m_axi_awready   (awready),
    .m_axi_wdata     (wdata),
    .m_axi_wstrb     (wstrb),
    .m_axi_wlast     (wlast),
    .m_axi_wvalid    (wvalid),
    .m_axi_wready    (wready),
    .m_axi_bid       (bid),
    .m_axi_bresp     (bresp),
    .m_axi_bvalid    (bvalid),
    .m_axi_bready    (bready),
    .m_axi_arid      (arid),
    .m_axi_araddr    (araddr),
    .m_axi_arlen     (arlen),
    .m_axi_arsize    (arsize),
    .m_axi_arburst   (arburst),
    .m_axi_arcache   (arcache),
    .m_axi_arprot    (arprot),
    .m_axi_arqos     (arqos),
    .m_axi_arvalid   (arvalid),
    .m_axi_arready   (arready),
    .m_axi_rid       (rid),
    .m_axi_rdata     (rdata),
    .m_axi_rresp     (rresp),
    .m_axi_rlast     (rlast),
    .m_axi_rvalid    (rvalid),
    .m_axi_rready    (rready),
    .link_in         (link_in),
    .link_out        (link_out),
    .rclk            (rclk),
    .rresetn         (rresetn),
    .ring_in_data    (ring_in_data),
    .ring_in_frame   (ring_in_frame),
    .ring_out_data   (ring_out_data),
    .ring_out_frame  (ring_out_frame),
    .scan_en         (1'b0),
    .scan_in         (8'd0),
    .scan_out        (scan_out)
  );

  tb_axi_subordinate u_subordinate (
    .aclk, .aresetn,
    .awid, .awaddr, .awlen, .awsize, .awburst, .awvalid, .awready,
    .wdata, .wstrb, .wlast, .wvalid, .wready,
    .bid, .bresp, .bvalid, .bready,
    .arid, .araddr, .arlen, .arsize, .arburst, .arvalid, .arready,
    .rid, .rdata, .rresp, .rlast, .rvalid, .rready
  );

  tb_port_monitor u_monitor (
    .aclk, .aresetn,
    .awid, .awaddr, .awlen, .awsize, .awburst, .awcache, .awprot, .awqos, .awvalid, .awready,
    .wdata, .wstrb, .wlast, .wvalid, .wready,
    .bid, .bresp, .bvalid, .bready,
    .arid, .araddr, .arlen, .arsize, .arburst, .arcache, .arprot, .arqos, .arvalid, .arready,
    .rid, .rdata, .rresp, .rlast, .rvalid, .rready
  );

  tb_ring_controller u_ring (
    .rclk, .rresetn, .ring_in_data, .ring_in_frame, .ring_out_data, .ring_out_frame
  );

  tb_link_checker u_link (
    .aclk, .link_in, .link_out
  );

  // clocks: aclk from +period_ns, rclk at 10 ns with an unrelated phase
  initial begin
    int period_ps;
    realtime high_ns;
    realtime low_ns;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.111;
    period_ps = $rtoi(period_ns * 1000.0 + 0.5);
    high_ns = real'(period_ps / 2) / 1000.0;
    low_ns = real'(period_ps - period_ps / 2) / 1000.0;
    forever begin
      #(low_ns) aclk = 1;
      #(high_ns) aclk = 0;
    end
  end

  initial begin
    #3.217;
    forever begin
      rclk = 1;
      #5.0;
      rclk = 0;
      #5.0;
    end
  end

  // watchdog
  initial begin
    forever begin
      #1000;
      if ($realtime > watchdog_ns) begin
        $display("[%0t] watchdog: test %s ran past %0.0f ns", $time, test_name, watchdog_ns);
        $display("BENCH FAIL");
        $finish;
      end
    end
  end

  // results of the steps below
  logic [31:0] counters [0:31];
  logic [63:0] log_entries [0:255];
  bit          log_stamp_fetched [0:255];
  int          log_count;
  logic [15:0] status_value;

  //--------------------------------------------------------------------------
  // basic steps

  task automatic aclk_cycles(int count);
    repeat (count) @(posedge aclk);
  endtask

  task automatic rclk_cycles(int count);
    repeat (count) @(posedge rclk);
  endtask

  // aresetn changes half a cycle ahead of the edge that samples it
  task automatic engine_reset(int cycles);
    @(negedge aclk);
    aresetn <= 0;
    @(negedge aclk);
    expect_engine_idle = 1;
    repeat (cycles - 1) @(negedge aclk);
    aresetn <= 1;
  endtask

  task automatic ring_reset(int cycles);
    u_ring.reset_cycles = cycles;
    rclk_cycles(cycles + 2);
  endtask

  task automatic reset_run_registers();
    for (int i = 0; i < 32; i++)
      run_register[i] = 0;
    run_register[REG_SEED_LO] = 16'h0001;
    run_register[REG_BURST_MIX] = 16'h0011;
    run_register[REG_LEN_RANGE] = 16'h0F00;
    run_register[REG_ID_POOL] = 16'h00FF;
    run_register[REG_TIMEOUT] = 16'h1000;
    run_register[REG_CAPS] = 16'h080A;
  endtask

  task automatic read_status();
    u_ring.read(REG_STATUS, status_value);
  endtask

  task automatic do_wait_status(int bit_index, bit value, int limit_rclk, string what);
    int start;
    start = u_ring.edge_count;
    read_status();
    while (status_value[bit_index] != value && u_ring.edge_count - start < limit_rclk) begin
      rclk_cycles(4);
      read_status();
    end
    if (status_value[bit_index] != value)
      fail($sformatf("%s: STATUS %h after %0d rclk cycles", what, status_value, limit_rclk));
  endtask

  //--------------------------------------------------------------------------
  // case files

  function automatic int count_items(string file, int found, bit terminated);
    if (!terminated)
      fail($sformatf("%s is missing or has no end line", file));
    return found;
  endfunction

  task automatic do_load_case(string name);
    string folder;
    int n;
    folder = {"tests/cases/", name, "/"};

    for (int i = 0; i < 256; i++)
      case_config[i] = 0;
    $readmemh({folder, "config.hex"}, case_config);
    n = 0;
    while (n < 256 && case_config[n] != '1)
      n++;
    config_count = count_items({folder, "config.hex"}, n, n < 256);

    for (int i = 0; i < MAX_REQUESTS; i++) begin
      case_reads[i] = 0;
      case_writes[i] = 0;
    end
    $readmemh({folder, "reads.hex"}, case_reads);
    $readmemh({folder, "writes.hex"}, case_writes);
    n = 0;
    while (n < MAX_REQUESTS && case_reads[n] != '1)
      n++;
    read_count = count_items({folder, "reads.hex"}, n, n < MAX_REQUESTS);
    n = 0;
    while (n < MAX_REQUESTS && case_writes[n] != '1)
      n++;
    write_count = count_items({folder, "writes.hex"}, n, n < MAX_REQUESTS);

    for (int i = 0; i < MAX_BEATS; i++)
      case_wbeats[i] = 0;
    $readmemh({folder, "wbeats.hex"}, case_wbeats);
    n = 0;
    while (n < MAX_BEATS && case_wbeats[n] != '1)
      n++;
    wbeat_count = count_items({folder, "wbeats.hex"}, n, n < MAX_BEATS);
    wbeat_start[0] = 0;
    for (int i = 0; i < write_count; i++)
      wbeat_start[i+1] = wbeat_start[i] + int'(case_writes[i][51:44]) + 1;
    expect_true(wbeat_start[write_count] == wbeat_count,
                $sformatf("%s: writes.hex needs %0d W beats, wbeats.hex has %0d", name, wbeat_start[write_count],
                          wbeat_count));

    for (int i = 0; i < MAX_FAULTS; i++)
      case_faults[i] = 0;
    $readmemh({folder, "faults.hex"}, case_faults);
    n = 0;
    while (n < MAX_FAULTS && case_faults[n] != '1)
      n++;
    fault_count = count_items({folder, "faults.hex"}, n, n < MAX_FAULTS);
    index_faults();

    for (int i = 0; i < MAX_EXPECT; i++)
      case_expect_log[i] = 0;
    $readmemh({folder, "expect_log.hex"}, case_expect_log);
    n = 1;
    while (n < MAX_EXPECT && case_expect_log[n] != '1)
      n++;
    expect_log_count = count_items({folder, "expect_log.hex"}, n - 1, n < MAX_EXPECT);
    expect_log_mode = int'(case_expect_log[0]);

    for (int i = 0; i < 64; i++)
      case_expect_counters[i] = 0;
    $readmemh({folder, "expect_counters.hex"}, case_expect_counters);
    expect_true(case_expect_counters[32] == '1, {folder, "expect_counters.hex has no end line after 32 counters"});

    $display("[%0t] case %s: %0d config writes, %0d reads, %0d writes, %0d W beats, %0d faults, %0d log entries",
             $time, name, config_count, read_count, write_count, wbeat_count, fault_count, expect_log_count);
  endtask

  function automatic logic [15:0] case_register(logic [7:0] address);
    for (int i = 0; i < config_count; i++)
      if (case_config[i][23:16] == address)
        return case_config[i][15:0];
    return run_register[address[4:0]];
  endfunction

  //--------------------------------------------------------------------------
  // runs

  task automatic do_start_case_run();
    do_wait_status(STATUS_IN_RESET, 0, 400, "engine still in reset before a run");
    u_ring.write(REG_CONTROL, 16'h0000);
    for (int i = 0; i < config_count; i++) begin
      u_ring.write(case_config[i][23:16], case_config[i][15:0]);
      run_register[case_config[i][20:16]] = case_config[i][15:0];
    end

    // the port is quiet here, so both models start their run counts afresh
    clear_issue_order();
    fault_used.delete();
    u_monitor.new_run();
    u_subordinate.new_run();
    expect_engine_idle = 0;
    u_ring.write(REG_CONTROL, 16'h0001);
    do_wait_status(STATUS_BUSY, 1, 200, "run did not start");
    do_wait_status(STATUS_ISSUING, 1, 40, "ISSUING not set after the start");
  endtask

  // ISSUING falls before BUSY, and both come through synchronizers of the same depth
  task automatic do_wait_run_end(int limit_rclk);
    do_wait_status(STATUS_BUSY, 0, limit_rclk, "run did not end");
    if (!status_value[STATUS_BUSY]) begin
      expect_engine_idle = 1;
      expect_true(!status_value[STATUS_ISSUING], $sformatf("STATUS %h, ISSUING set with BUSY clear", status_value));
    end
  endtask

  task automatic do_stop_run(int limit_rclk);
    u_ring.write(REG_CONTROL, 16'h0000);
    do_wait_run_end(limit_rclk);
  endtask

  task automatic do_fetch_counters();
    for (int k = 0; k < 32; k++)
      u_ring.fetch(FETCH_COUNTER_BASE + k, counters[k]);
  endtask

  // the port counts of the monitor against the design's own counters
  task automatic do_check_port_counters();
    expect_true(counters[COUNTER_AR] == u_monitor.ar_count,
                $sformatf("AR_COUNT %0d, port saw %0d", counters[COUNTER_AR], u_monitor.ar_count));
    expect_true(counters[COUNTER_AW] == u_monitor.aw_count,
                $sformatf("AW_COUNT %0d, port saw %0d", counters[COUNTER_AW], u_monitor.aw_count));
    expect_true(counters[COUNTER_R_BEATS] == u_monitor.r_beats,
                $sformatf("R_BEATS %0d, port saw %0d", counters[COUNTER_R_BEATS], u_monitor.r_beats));
    expect_true(counters[COUNTER_W_BEATS] == u_monitor.w_beats,
                $sformatf("W_BEATS %0d, port saw %0d", counters[COUNTER_W_BEATS], u_monitor.w_beats));
    expect_true(counters[COUNTER_B] == u_monitor.b_count,
                $sformatf("B_COUNT %0d, port saw %0d", counters[COUNTER_B], u_monitor.b_count));
    expect_true(counters[COUNTER_CYCLES] >= u_monitor.last_handshake_edge - u_monitor.first_aw_edge,
                $sformatf("CYCLES %0d, but the port saw handshakes %0d edges after the first AW",
                          counters[COUNTER_CYCLES], u_monitor.last_handshake_edge - u_monitor.first_aw_edge));
  endtask

  task automatic do_check_expected_counters();
    logic [31:0] mask;
    logic [31:0] value;
    for (int k = 0; k < 32; k++) begin
      mask = case_expect_counters[k][63:32];
      value = case_expect_counters[k][31:0];
      expect_true((counters[k] & mask) == value,
                  $sformatf("counter %0d is %0d (%h), expected %0d under mask %h", k, counters[k], counters[k],
                            value, mask));
    end
  endtask

  task automatic do_check_no_errors();
    expect_true(counters[COUNTER_ERRORS] == 0,
                $sformatf("ERRORS %0d in a run that expects none", counters[COUNTER_ERRORS]));
    expect_true(counters[COUNTER_LOG_COUNT] == 0,
                $sformatf("LOG_COUNT %0d in a run that expects none", counters[COUNTER_LOG_COUNT]));
    if (counters[COUNTER_LOG_COUNT] != 0) begin
      do_fetch_log(1);
      for (int i = 0; i < log_count && i < 8; i++)
        $display("  log entry %0d: %h", i, log_entries[i]);
    end
  endtask

  // entries of the log: bits 63:32 always, the stamp where asked
  task automatic do_fetch_log(bit with_stamps);
    logic [31:0] word;
    log_count = int'(counters[COUNTER_LOG_COUNT]);
    if (log_count > 256)
      log_count = 256;
    for (int n = 0; n < log_count; n++) begin
      u_ring.fetch(2 * n + 1, word);
      log_entries[n] = {word, 32'd0};
      log_stamp_fetched[n] = 0;
    end
    for (int n = 0; n < log_count; n++)
      if (with_stamps || n < 24 || log_entries[n][63:60] >= 7
          || (n + 1 < log_count && log_entries[n+1][63:60] >= 7)) begin
        u_ring.fetch(2 * n, word);
        log_entries[n][31:0] = word;
        log_stamp_fetched[n] = 1;
      end
    if (u_monitor.trace)
      for (int n = 0; n < log_count; n++)
        $display("  log entry %0d: class %0d ID %0d resp %0d beat %0d line %0d lane %0d stamp %0d", n,
                 log_entries[n][63:60], log_entries[n][59:56], log_entries[n][55:54], log_entries[n][53:50],
                 log_entries[n][49:42], log_entries[n][35:32],
                 log_stamp_fetched[n] ? int'(log_entries[n][31:0]) : -1);
  endtask

  task automatic do_check_expected_log();
    bit used [0:255];
    bit found;
    expect_true(log_count == expect_log_count || (expect_log_count > 256 && log_count == 256),
                $sformatf("log holds %0d entries, the case expects %0d", log_count, expect_log_count));
    if (expect_log_mode == 0) begin
      for (int n = 0; n < log_count && n < expect_log_count; n++)
        if (log_entries[n][63:32] != case_expect_log[n+1][63:32])
          fail($sformatf("log entry %0d is %h, expected %h", n, log_entries[n][63:32], case_expect_log[n+1][63:32]));
        else
          checks_passed++;
    end else begin
      for (int n = 0; n < 256; n++)
        used[n] = 0;
      for (int e = 0; e < expect_log_count; e++) begin
        found = 0;
        for (int n = 0; n < log_count; n++)
          if (!used[n] && log_entries[n][63:32] == case_expect_log[e+1][63:32]) begin
            used[n] = 1;
            found = 1;
            break;
          end
        if (!found)
          fail($sformatf("expected log entry %h is not in the log", case_expect_log[e+1][63:32]));
        else
          checks_passed++;
      end
      for (int n = 0; n < log_count; n++)
        if (!used[n])
          fail($sformatf("log entry %0d (%h) is not expected", n, log_entries[n][63:32]));
    end
  endtask

  // Stamps against the handshakes that the port saw. An entry passes when a handshake of
  // its ID, beat and line lies exactly the flag delay before it. Two unexpected beats of
  // one ID a few cycles apart both match the logged first one, so the nearest earlier
  // handshake alone is not enough.
  task automatic do_check_stamps();
    int cls;
    int id;
    int beat;
    int line;
    int stamp;
    int nearest;
    int delay;
    int r_checked;
    int b_checked;
    r_checked = 0;
    b_checked = 0;
    for (int n = 0; n < log_count; n++) begin
      if (!log_stamp_fetched[n])
        continue;
      cls = int'(log_entries[n][63:60]);
      id = int'(log_entries[n][59:56]);
      beat = int'(log_entries[n][53:50]);
      line = int'(log_entries[n][49:42]);
      stamp = int'(log_entries[n][31:0]);
      nearest = -1;
      if (cls >= CLASS_R_DATA && cls <= CLASS_R_LAST) begin
        for (int i = 0; i < u_monitor.r_record_count; i++)
          if (int'(u_monitor.r_record_id[i]) == id && int'(u_monitor.r_record_beat[i]) == beat
              && int'(u_monitor.r_record_line[i]) == line && u_monitor.r_record_cycle[i] <= stamp
              && (nearest < 0 || stamp - nearest != 5)
              && (stamp - u_monitor.r_record_cycle[i] == 5 || nearest < 0
                  || stamp - u_monitor.r_record_cycle[i] < stamp - nearest))
            nearest = u_monitor.r_record_cycle[i];
        if (nearest < 0)
          fail($sformatf("log entry %0d (%h): no R handshake of ID %0d, beat %0d, line %0d before stamp %0d",
                         n, log_entries[n], id, beat, line, stamp));
        else begin
          delay = stamp - nearest;
          if (delay > 7)
            fail($sformatf("log entry %0d (%h): flagged %0d cycles after its R handshake, past the limit of 7",
                           n, log_entries[n], delay));
          else if (delay != 5)
            fail($sformatf("log entry %0d (%h): flagged %0d cycles after its R handshake, not 5",
                           n, log_entries[n], delay));
          else
            r_checked++;
        end
      end else if (cls == CLASS_B_RESP || cls == CLASS_B_EARLY || cls == CLASS_B_UNEXPECTED) begin
        for (int i = 0; i < u_monitor.b_record_count; i++)
          if (int'(u_monitor.b_record_id[i]) == id && int'(u_monitor.b_record_line[i]) == line
              && u_monitor.b_record_cycle[i] <= stamp
              && (nearest < 0 || stamp - nearest != 2)
              && (stamp - u_monitor.b_record_cycle[i] == 2 || nearest < 0
                  || stamp - u_monitor.b_record_cycle[i] < stamp - nearest))
            nearest = u_monitor.b_record_cycle[i];
        if (nearest < 0)
          fail($sformatf("log entry %0d (%h): no B handshake of ID %0d, line %0d before stamp %0d",
                         n, log_entries[n], id, line, stamp));
        else if (stamp - nearest != 2)
          fail($sformatf("log entry %0d (%h): flagged %0d cycles after its B handshake, not 2",
                         n, log_entries[n], stamp - nearest));
        else
          b_checked++;
      end
    end
    $display("[%0t] stamps checked: %0d R entries at 5 cycles, %0d B entries at 2 cycles", $time, r_checked,
             b_checked);
  endtask

  // an R error and a B error flagged at one edge are logged R first
  function automatic int same_edge_pairs();
    int pairs;
    int first_class;
    int second_class;
    pairs = 0;
    for (int n = 0; n + 1 < log_count; n++) begin
      if (!log_stamp_fetched[n] || !log_stamp_fetched[n+1] || log_entries[n][31:0] != log_entries[n+1][31:0])
        continue;
      first_class = int'(log_entries[n][63:60]);
      second_class = int'(log_entries[n+1][63:60]);
      if (first_class <= CLASS_R_STABLE && second_class >= CLASS_B_RESP && second_class <= CLASS_B_STABLE)
        pairs++;
      if (first_class >= CLASS_B_RESP && first_class <= CLASS_B_STABLE && second_class <= CLASS_R_STABLE)
        fail($sformatf("log entries %0d and %0d share stamp %0d but the B error %h is logged before the R error %h",
                       n, n + 1, log_entries[n][31:0], log_entries[n][63:32], log_entries[n+1][63:32]));
    end
    return pairs;
  endfunction

  // counters, status and log after a run
  task automatic do_check_run(bit expect_errors);
    logic [31:0] word;
    do_fetch_counters();
    do_check_port_counters();
    u_ring.fetch(FETCH_ENGINE_STATE, word);
    expect_true(word[1:0] == 0, $sformatf("engine state %0d after the run", word[1:0]));
    if (counters[COUNTER_LOG_COUNT] < 256) begin
      u_ring.fetch(2 * int'(counters[COUNTER_LOG_COUNT]) + 1, word);
      expect_true(word == 0, $sformatf("log entry %0d, past LOG_COUNT, reads %h", counters[COUNTER_LOG_COUNT], word));
    end
    read_status();
    expect_true(status_value[STATUS_ERROR] == (counters[COUNTER_ERRORS] != 0),
                $sformatf("STATUS.ERROR %b with ERRORS %0d", status_value[STATUS_ERROR], counters[COUNTER_ERRORS]));
    if (expect_errors) begin
      foreach (fault_table[key])
        if (!fault_used.exists(key))
          fail($sformatf("fault %h of the case was never injected", fault_table[key]));
      do_check_expected_counters();
      do_fetch_log(0);
      do_check_expected_log();
      do_check_stamps();
    end else begin
      do_check_no_errors();
      if (read_count > 0 || write_count > 0)
        do_check_expected_counters();
    end
  endtask

  task automatic do_check_bounded_counts();
    read_status();
    expect_true(status_value[STATUS_ENDED] && status_value[STATUS_PRELOAD_DONE],
                $sformatf("STATUS %h after a run that ended by itself, ENDED and PRELOAD_DONE expected", status_value));
    if (run_register[REG_READ_COUNT] != 0)
      expect_true(u_monitor.ar_count == int'(run_register[REG_READ_COUNT]),
                  $sformatf("%0d reads issued, READ_COUNT is %0d", u_monitor.ar_count, run_register[REG_READ_COUNT]));
    if (run_register[REG_WRITE_COUNT] != 0)
      expect_true(u_monitor.aw_count == 64 + int'(run_register[REG_WRITE_COUNT]),
                  $sformatf("%0d writes issued, 64 preload and WRITE_COUNT %0d expected", u_monitor.aw_count,
                            run_register[REG_WRITE_COUNT]));
    if (read_count > 0 && run_register[REG_READ_COUNT] != 0 && read_count < int'(run_register[REG_READ_COUNT]))
      $display("[%0t] note: reads.hex holds %0d of %0d reads", $time, read_count, run_register[REG_READ_COUNT]);
  endtask

  task automatic default_subordinate();
    sub_latency = 32;
    sub_b_latency = 32;
    sub_interleave = 1;
    sub_reorder = 1;
    sub_arready_low = 0;
    sub_awready_low = 0;
    sub_wready_low = 0;
    sub_r_gap = 0;
    sub_b_gap = 0;
    sub_awready_waits_for_wvalid = 0;
    sub_stall_period = 0;
    sub_stall_length = 0;
    sub_early_b_before_aw = 0;
    sub_early_ready = 0;
    sub_pair_b_with_r = 0;
    sub_offer_after_reset = 0;
    sub_hold_dropped = 0;
    sub_late_aw = 0;
    sub_unexpected_gap = 0;
    check_hazards = 1;
    vanishing_ids = '0;
    held_read_ids = '0;
    held_write_ids = '0;
  endtask

  // one case from start to its own end, with the case's expectations
  task automatic do_run_case(string name, bit expect_errors, int limit_rclk);
    do_load_case(name);
    do_start_case_run();
    do_wait_run_end(limit_rclk);
    do_check_bounded_counts();
    do_check_run(expect_errors);
  endtask

  //--------------------------------------------------------------------------
  // Test sequences hand these steps to one server process, so that each step's
  // code is built once and not at every call site.

  localparam int STEP_LOAD = 1;
  localparam int STEP_START = 2;
  localparam int STEP_WAIT_STATUS = 3;
  localparam int STEP_WAIT_END = 4;
  localparam int STEP_STOP = 5;
  localparam int STEP_FETCH_COUNTERS = 6;
  localparam int STEP_CHECK_PORT = 7;
  localparam int STEP_CHECK_EXPECTED_COUNTERS = 8;
  localparam int STEP_CHECK_NO_ERRORS = 9;
  localparam int STEP_FETCH_LOG = 10;
  localparam int STEP_CHECK_LOG = 11;
  localparam int STEP_CHECK_STAMPS = 12;
  localparam int STEP_CHECK_RUN = 13;
  localparam int STEP_BOUNDED = 14;
  localparam int STEP_RUN_CASE = 15;

  int step_kind [$];
  int step_first [$];
  int step_second [$];
  int step_third [$];
  string step_text [$];
  int steps_issued = 0;
  int steps_done = 0;

  task automatic step(int kind, int first, int second, int third, string text);
    int ticket;
    steps_issued++;
    ticket = steps_issued;
    step_kind.push_back(kind);
    step_first.push_back(first);
    step_second.push_back(second);
    step_third.push_back(third);
    step_text.push_back(text);
    while (steps_done < ticket)
      @(posedge aclk);
  endtask

  initial begin
    int kind;
    int first;
    int second;
    int third;
    string text;
    forever begin
      while (step_kind.size() == 0)
        @(posedge aclk);
      kind = step_kind.pop_front();
      first = step_first.pop_front();
      second = step_second.pop_front();
      third = step_third.pop_front();
      text = step_text.pop_front();
      case (kind)
        STEP_LOAD: do_load_case(text);
        STEP_START: do_start_case_run();
        STEP_WAIT_STATUS: do_wait_status(first, second[0], third, text);
        STEP_WAIT_END: do_wait_run_end(first);
        STEP_STOP: do_stop_run(first);
        STEP_FETCH_COUNTERS: do_fetch_counters();
        STEP_CHECK_PORT: do_check_port_counters();
        STEP_CHECK_EXPECTED_COUNTERS: do_check_expected_counters();
        STEP_CHECK_NO_ERRORS: do_check_no_errors();
        STEP_FETCH_LOG: do_fetch_log(first[0]);
        STEP_CHECK_LOG: do_check_expected_log();
        STEP_CHECK_STAMPS: do_check_stamps();
        STEP_CHECK_RUN: do_check_run(first[0]);
        STEP_BOUNDED: do_check_bounded_counts();
        STEP_RUN_CASE: do_run_case(text, first[0], second);
        default: fail($sformatf("unknown step %0d", kind));
      endcase
      steps_done++;
    end
  end

  task automatic wait_status(int bit_index, bit value, int limit_rclk, string what);
    step(STEP_WAIT_STATUS, bit_index, int'(value), limit_rclk, what);
  endtask

  task automatic load_case(string name);
    step(STEP_LOAD, 0, 0, 0, name);
  endtask

  task automatic start_case_run();
    step(STEP_START, 0, 0, 0, "");
  endtask

  task automatic wait_run_end(int limit_rclk);
    step(STEP_WAIT_END, limit_rclk, 0, 0, "");
  endtask

  task automatic stop_run(int limit_rclk);
    step(STEP_STOP, limit_rclk, 0, 0, "");
  endtask

  task automatic fetch_counters();
    step(STEP_FETCH_COUNTERS, 0, 0, 0, "");
  endtask

  task automatic check_port_counters();
    step(STEP_CHECK_PORT, 0, 0, 0, "");
  endtask

  task automatic check_expected_counters();
    step(STEP_CHECK_EXPECTED_COUNTERS, 0, 0, 0, "");
  endtask

  task automatic check_no_errors();
    step(STEP_CHECK_NO_ERRORS, 0, 0, 0, "");
  endtask

  task automatic fetch_log(bit with_stamps);
    step(STEP_FETCH_LOG, int'(with_stamps), 0, 0, "");
  endtask

  task automatic check_expected_log();
    step(STEP_CHECK_LOG, 0, 0, 0, "");
  endtask

  task automatic check_stamps();
    step(STEP_CHECK_STAMPS, 0, 0, 0, "");
  endtask

  task automatic check_run(bit expect_errors);
    step(STEP_CHECK_RUN, int'(expect_errors), 0, 0, "");
  endtask

  task automatic check_bounded_counts();
    step(STEP_BOUNDED, 0, 0, 0, "");
  endtask

  task automatic run_case(string name, bit expect_errors, int limit_rclk);
    step(STEP_RUN_CASE, int'(expect_errors), limit_rclk, 0, name);
  endtask

  //--------------------------------------------------------------------------
  // tests

  // sustained workload, rate measured on the port after the preload
  task automatic measure_rates(int warmup, int window, output real read_rate, output real write_rate);
    while (u_monitor.first_ar_edge < 0) @(posedge aclk);
    u_monitor.window_start_edge = u_monitor.first_ar_edge + warmup;
    u_monitor.window_end_edge = u_monitor.window_start_edge + window;
    while (u_monitor.edge_count <= u_monitor.window_end_edge) @(posedge aclk);
    read_rate = real'(u_monitor.window_r_beats) / real'(window);
    write_rate = real'(u_monitor.window_w_beats) / real'(window);
  endtask

  task automatic test_workload();
    real read_rate;
    real write_rate;
    realtime window_start;
    default_subordinate();
    load_case("workload");
    start_case_run();
    measure_rates(300, 3000, read_rate, write_rate);
    window_start = $realtime - 3000 * period_ns;
    $display("FIGURE read_beats_per_cycle %0.3f", read_rate);
    $display("FIGURE write_beats_per_cycle %0.3f", write_rate);
    $display("FIGURE window_start_ns %0.0f", window_start);
    $display("FIGURE window_end_ns %0.0f", $realtime);
    $display("[%0t] workload window: %0d R beats and %0d W beats in 3000 cycles", $time,
             u_monitor.window_r_beats, u_monitor.window_w_beats);
    wait_run_end(4000);
    check_bounded_counts();
    check_run(0);
  endtask

  // narrow, unaligned, FIXED, strobe holes, throttles on both sides, configuration changed mid-run
  task automatic test_random();
    default_subordinate();
    sub_arready_low = 60;
    sub_awready_low = 60;
    sub_wready_low = 50;
    sub_r_gap = 40;
    sub_b_gap = 40;
    sub_awready_waits_for_wvalid = 1;
    sub_latency = 12;
    sub_b_latency = 6;
    load_case("random");
    start_case_run();

    // none of this may reach the running engine
    while (u_monitor.first_ar_edge < 0) @(posedge aclk);
    u_ring.write(REG_AXI_ATTR, 16'h0F7F);
    u_ring.write(REG_WINDOW_LO, 16'h1234);
    u_ring.write(REG_SEED_LO, 16'hBEEF);
    u_ring.write(REG_BURST_MIX, 16'h0F00);
    u_ring.write(REG_LEN_RANGE, 16'h0000);
    u_ring.write(REG_ID_POOL, 16'h0001);
    u_ring.write(REG_THROTTLE, 16'hFFFF);

    wait_run_end(6000);
    check_bounded_counts();
    check_run(0);
    $display("[%0t] requests: %0d FIXED, %0d WRAP, %0d narrow, %0d unaligned; %0d W beats with strobe holes, %0d R beats interleaved",
             $time, u_monitor.seen_fixed, u_monitor.seen_wrap, u_monitor.seen_narrow, u_monitor.seen_unaligned,
             u_monitor.seen_holes, u_monitor.seen_interleave);
    expect_true(u_monitor.seen_fixed > 0 && u_monitor.seen_wrap > 0 && u_monitor.seen_narrow > 0
                && u_monitor.seen_unaligned > 0 && u_monitor.seen_holes > 0 && u_monitor.seen_interleave > 0,
                "the random run lacked FIXED, WRAP, narrow, unaligned, strobe holes or interleaving");
  endtask

  task automatic test_faults_r();
    bit [8:0] taken;
    default_subordinate();
    check_hazards = 0;
    sub_early_ready = 2;
    run_case("faults_r", 1, 3000);

    // again, the early beat raised while RREADY is low
    $display("[%0t] faults_r again with the early beat raised under a low RREADY", $time);
    sub_early_ready = 1;
    run_case("faults_r", 1, 3000);

    // the last R beat of the run has an error, so its stamp shows CYCLES still counting
    default_subordinate();
    run_case("last_beat", 1, 3000);

    // The extra beat after the last read waits some idle R cycles, so that read has left
    // the gate and only the read checker holds BUSY up. The beat's stamp is five cycles on
    // only if BUSY lasts until it has been flagged. Each gap from 2 to 8 cycles is played,
    // so the handshake meets every edge near the one at which the drain would otherwise
    // end, and a change of the drain's timing cannot slip past all of them.
    for (int gap = 2; gap <= 8; gap++) begin
      $display("[%0t] last_unexpected with %0d idle R cycles before each extra beat", $time, gap);
      sub_unexpected_gap = gap;
      load_case("last_unexpected");
      start_case_run();
      wait_run_end(3000);
      check_bounded_counts();
      taken[gap] = !(u_subordinate.r_busy && u_subordinate.r_unexpected);
      if (!taken[gap]) begin
        $display("[%0t] the last extra beat (ID %0d) came after the drain and was not taken", $time,
                 u_subordinate.rid);
        drop_extra_beat(u_subordinate.rid);
      end
      check_run(1);
    end

    // the sweep must straddle the end of the drain, or it no longer tests that edge
    expect_true(taken[2] && !taken[8], $sformatf("last extra beat taken after gaps 8 to 2: %b", taken[8:2]));
    for (int gap = 3; gap <= 8; gap++)
      expect_true(taken[gap-1] || !taken[gap],
                  $sformatf("last extra beat taken after gaps 8 to 2: %b, a longer gap found BUSY again", taken[8:2]));
  endtask

  // An extra beat offered once the engine has drained meets a low RREADY and is never
  // taken, as the interface allows. Its log entry and counts then leave the case.
  task automatic drop_extra_beat(logic [3:0] id);
    int found;
    int counted [5] = '{COUNTER_R_BEATS, COUNTER_ERRORS, COUNTER_R_ERRORS, COUNTER_LOG_COUNT,
                        COUNTER_CLASS_BASE + CLASS_R_UNEXPECTED};
    found = -1;
    for (int e = 1; e <= expect_log_count; e++)
      if (case_expect_log[e][63:60] == CLASS_R_UNEXPECTED && case_expect_log[e][59:56] == id)
        found = e;
    if (found < 0) begin
      fail($sformatf("no R_UNEXPECTED entry of ID %0d in the case to drop", id));
      return;
    end
    for (int e = found; e <= expect_log_count; e++)
      case_expect_log[e] = case_expect_log[e+1];
    expect_log_count--;
    foreach (counted[i])
      case_expect_counters[counted[i]][31:0] = case_expect_counters[counted[i]][31:0] - 1;
  endtask

  task automatic test_faults_b();
    int pairs;
    default_subordinate();
    sub_early_ready = 2;
    run_case("faults_b", 1, 3000);

    // again, the early B ahead of its AW handshake, and a B error beside an R error
    $display("[%0t] faults_b again: early B ahead of its AW and under a low BREADY, a B error paired with an R error",
             $time);
    sub_early_b_before_aw = 1;
    sub_early_ready = 1;
    sub_pair_b_with_r = 1;
    load_case("faults_b");
    start_case_run();
    wait_run_end(3000);
    check_bounded_counts();
    fetch_counters();
    check_port_counters();
    check_expected_counters();
    fetch_log(1);
    check_expected_log();
    check_stamps();
    pairs = same_edge_pairs();
    expect_true(pairs > 0, "no R error and B error were flagged at the same edge");
    $display("[%0t] %0d R and B errors flagged at one edge", $time, pairs);

    // Every random write gets its B before its AW, and the AW is then held back for 200
    // cycles more. The write stays in flight until its AW, so a read that meets it waits.
    default_subordinate();
    sub_early_b_before_aw = 1;
    sub_late_aw = 200;
    run_case("late_aw", 1, 6000);

    // every preload write answered SLVERR, so no line of the window is compared
    default_subordinate();
    run_case("unknown_all", 1, 12000);
    expect_true(counters[COUNTER_R_CHECKED] == 0 && counters[COUNTER_R_UNCHECKED] == counters[COUNTER_R_BEATS],
                $sformatf("R_CHECKED %0d and R_UNCHECKED %0d of %0d beats with every line unknown",
                          counters[COUNTER_R_CHECKED], counters[COUNTER_R_UNCHECKED], counters[COUNTER_R_BEATS]));
  endtask

  task automatic test_timeout();
    logic [15:0] removed;
    logic [31:0] word;
    default_subordinate();
    check_hazards = 0;
    run_case("timeout", 1, 4000);
    read_status();
    expect_true(status_value[STATUS_LOCKED], "LOCKED not set after a time-out");
    u_ring.fetch(FETCH_ENGINE_STATE, word);
    expect_true(word[1:0] == 0, $sformatf("engine state %0d after the run", word[1:0]));
    removed = 0;
    for (int e = 1; e <= expect_log_count; e++)
      if (case_expect_log[e][63:60] == CLASS_R_TIMEOUT || case_expect_log[e][63:60] == CLASS_B_TIMEOUT)
        removed[case_expect_log[e][59:56]] = 1'b1;
    expect_true(word[31:16] == removed,
                $sformatf("IDs removed by time-out %h, expected %h", word[31:16], removed));

    // a LOCKED engine refuses a start
    u_monitor.new_run();
    u_ring.write(REG_CONTROL, 16'h0000);
    rclk_cycles(8);
    u_ring.write(REG_CONTROL, 16'h0001);
    rclk_cycles(100);
    read_status();
    expect_true(!status_value[STATUS_BUSY], "LOCKED engine started a run");
    expect_true(u_monitor.aw_count == 0 && u_monitor.ar_count == 0, "LOCKED engine issued requests");

    // aresetn unlocks it and clears every counter
    engine_reset(4);
    wait_status(STATUS_IN_RESET, 0, 200, "IN_RESET did not clear");
    read_status();
    expect_true(!status_value[STATUS_LOCKED], "LOCKED still set after aresetn");
    expect_true(!status_value[STATUS_BUSY], "engine started after aresetn without a fresh RUN");
    fetch_counters();
    for (int k = 0; k < 32; k++)
      expect_true(counters[k] == 0, $sformatf("counter %0d is %0d after aresetn", k, counters[k]));
    u_ring.fetch(FETCH_ENGINE_STATE, word);
    expect_true(word == 0, $sformatf("engine state word %h after aresetn", word));
    default_subordinate();
    load_case("timeout");
    fault_count = 0;
    index_faults();
    start_case_run();
    wait_run_end(4000);
    fetch_counters();
    check_port_counters();
    check_no_errors();

    // time-outs with held IDs, several entries of each in flight beside other IDs
    run_held_case("timeout_held", 0);
    run_held_case("timeout_all_r", 1);
    run_held_case("timeout_all_w", 1);

    timeout_edge("timeout_edge", 0, EDGE_LOW, EDGE_HIGH);
    timeout_edge("timeout_edge_w", 1, EDGE_W_LOW, EDGE_W_HIGH);
  endtask

  // The dropped read of timeout_edge holds its ID's time-out count, and the ID's next
  // read waits behind the read cap. With a short TIMEOUT the time-out comes first, and
  // that read is discarded at the gate or generated later under another ID. With a
  // longer one it is allocated, and the time-out retires it, so its beats come back
  // unexpected. Nothing before the time-out depends on TIMEOUT, so the shortest TIMEOUT
  // that lets the read through puts its allocation on the very edge at which the ID
  // times out. A search between EDGE_LOW and EDGE_HIGH finds it, and every run of the
  // search checks its own outcome. EDGE_HIGH keeps the time-out ahead of the read's
  // first beat, which comes 48 cycles after its AR. timeout_edge_w does the same with a
  // dropped B and the write cap, and EDGE_W_HIGH keeps the time-out ahead of the second
  // write's B, which comes 48 cycles after its AW and last W.
  localparam int EDGE_LOW = 245;
  localparam int EDGE_HIGH = 309;
  localparam int EDGE_W_LOW = 207;
  localparam int EDGE_W_HIGH = 271;

  task automatic timeout_edge(string name, bit write, int low, int high);
    int middle;
    bit issued;
    bit low_issued;
    int dropped_cycle;
    int second_cycle;
    int first_dropped_cycle;
    int first_second_cycle;
    string kind;

    kind = write ? "write" : "read";
    run_edge_case(name, write, low, low_issued, first_dropped_cycle, second_cycle);
    expect_true(!low_issued, $sformatf("with TIMEOUT %0d the second %s of the timed-out ID reached the port", low,
                                       kind));
    run_edge_case(name, write, high, issued, dropped_cycle, first_second_cycle);
    expect_true(issued, $sformatf("with TIMEOUT %0d the second %s of the timed-out ID was discarded", high, kind));
    expect_true(dropped_cycle == first_dropped_cycle,
                $sformatf("the dropped %s issued at cycle %0d and %0d, so the runs differ before the time-out",
                          kind, first_dropped_cycle, dropped_cycle));
    if (issued && !low_issued) begin
      while (high - low > 1) begin
        middle = (low + high) / 2;
        run_edge_case(name, write, middle, issued, dropped_cycle, second_cycle);
        expect_true(dropped_cycle == first_dropped_cycle && (!issued || second_cycle == first_second_cycle),
                    $sformatf("TIMEOUT %0d: %ss issued at cycles %0d and %0d, against %0d and %0d before",
                              middle, kind, dropped_cycle, second_cycle, first_dropped_cycle, first_second_cycle));
        if (issued)
          high = middle;
        else
          low = middle;
      end
      $display("[%0t] second %s of the timed-out ID discarded at TIMEOUT %0d, allocated at the time-out edge at %0d",
               $time, kind, low, high);
    end
  endtask

  // one run of an edge case with the given TIMEOUT
  task automatic run_edge_case(string name, bit write, int cycles, output bit issued, output int dropped_cycle,
                               output int second_cycle);
    int direction;
    int limit;
    int dropped;
    int second;
    int issues;
    int request;
    logic [3:0] id;
    logic [31:0] word;
    string kind;

    kind = write ? "write" : "read";
    engine_reset(4);
    wait_status(STATUS_IN_RESET, 0, 200, "IN_RESET did not clear");
    default_subordinate();
    sub_reorder = 0;
    sub_latency = 48;
    sub_b_latency = write ? 48 : 8;
    load_case(name);
    for (int i = 0; i < config_count; i++)
      if (case_config[i][23:16] == REG_TIMEOUT)
        case_config[i][15:0] = 16'(cycles);

    direction = write ? DIRECTION_WRITE : DIRECTION_READ;
    limit = write ? write_count : read_count;
    dropped = int'(case_faults[0][55:40]);
    id = request_id(direction, dropped);
    second = dropped + 1;
    while (second < limit && request_id(direction, second) != id)
      second++;
    if (write)
      held_write_ids[id] = 1'b1;
    else
      held_read_ids[id] = 1'b1;
    vanishing_ids[id] = 1'b1;

    start_case_run();
    wait_run_end(8000);
    check_bounded_counts();

    issued = 0;
    dropped_cycle = -1;
    second_cycle = -1;
    issues = write ? u_monitor.aw_count : u_monitor.ar_count;
    for (int i = 0; i < issues; i++) begin
      request = write ? write_of_issue[i] : read_of_issue[i];
      if (request == dropped)
        dropped_cycle = write ? u_monitor.write_issue_cycle[i] : u_monitor.read_issue_cycle[i];
      if (request == second && (write ? u_monitor.write_issue_id[i] : u_monitor.read_issue_id[i]) == id) begin
        issued = 1;
        second_cycle = write ? u_monitor.write_issue_cycle[i] : u_monitor.read_issue_cycle[i];
      end
    end
    $display("[%0t] TIMEOUT %0d: %s %0d of ID %0d issued at cycle %0d, %s %0d %s", $time, cycles, kind, dropped, id,
             dropped_cycle, kind, second, issued ? $sformatf("issued at cycle %0d", second_cycle) : "discarded");
    if (issued)
      add_late_responses(write, id, write ? 1 : int'(case_reads[second][51:44]) + 1);
    check_run(1);

    read_status();
    expect_true(status_value[STATUS_LOCKED], $sformatf("LOCKED not set after the time-out with TIMEOUT %0d", cycles));
    u_ring.fetch(FETCH_ENGINE_STATE, word);
    expect_true(word[31:16] == 16'd1 << id, $sformatf("IDs removed by time-out %h, expected %h", word[31:16],
                                                      16'd1 << id));
  endtask

  // The time-out retires a request allocated at its edge or before it. Each beat or B of
  // that request is then unexpected, counted each time and logged once with line 0.
  task automatic add_late_responses(bit write, logic [3:0] id, int responses);
    int unexpected;
    int counted [3];
    unexpected = write ? CLASS_B_UNEXPECTED : CLASS_R_UNEXPECTED;
    counted = '{COUNTER_ERRORS, write ? COUNTER_B_ERRORS : COUNTER_R_ERRORS, COUNTER_CLASS_BASE + unexpected};
    expect_log_count++;
    case_expect_log[expect_log_count] = {4'(unexpected), id, 56'd0};
    case_expect_log[expect_log_count + 1] = '1;
    foreach (counted[i])
      case_expect_counters[counted[i]][31:0] = case_expect_counters[counted[i]][31:0] + 32'(responses);
    case_expect_counters[COUNTER_LOG_COUNT][31:0] = case_expect_counters[COUNTER_LOG_COUNT][31:0] + 1;
  endtask

  // The subordinate holds every response of the dropped request's ID and direction, so
  // the ID fills up to eight gate entries before it times out. A case that drops every
  // pool ID ends when the pool is empty.
  task automatic run_held_case(string name, bit pool_empties);
    logic [31:0] word;
    engine_reset(4);
    wait_status(STATUS_IN_RESET, 0, 200, "IN_RESET did not clear");
    default_subordinate();
    sub_hold_dropped = 1;
    load_case(name);
    for (int i = 0; i < fault_count; i++)
      if (case_faults[i][63:56] == FAULT_DROP_R)
        held_read_ids[case_reads[case_faults[i][55:40]][95:92]] = 1'b1;
      else if (case_faults[i][63:56] == FAULT_DROP_B)
        held_write_ids[case_writes[case_faults[i][55:40]][95:92]] = 1'b1;
    vanishing_ids = held_read_ids | held_write_ids;
    start_case_run();
    wait_run_end(8000);
    if (pool_empties) begin
      read_status();
      expect_true(status_value[STATUS_ENDED] && status_value[STATUS_PRELOAD_DONE],
                  $sformatf("STATUS %h after the pool emptied, ENDED and PRELOAD_DONE expected", status_value));
    end else
      check_bounded_counts();
    check_run(1);
    read_status();
    expect_true(status_value[STATUS_LOCKED], $sformatf("LOCKED not set after the time-outs of %s", name));
    u_ring.fetch(FETCH_ENGINE_STATE, word);
    expect_true(word[31:16] == vanishing_ids,
                $sformatf("IDs removed by time-out %h, expected %h", word[31:16], vanishing_ids));
    expect_true(counters[COUNTER_R_CHECKED] + counters[COUNTER_R_UNCHECKED] == counters[COUNTER_R_BEATS],
                $sformatf("R_CHECKED %0d and R_UNCHECKED %0d against %0d R beats", counters[COUNTER_R_CHECKED],
                          counters[COUNTER_R_UNCHECKED], counters[COUNTER_R_BEATS]));
    $display("[%0t] %s: %0d reads and %0d writes issued, %0d R beats unchecked", $time, name, u_monitor.ar_count,
             u_monitor.aw_count, counters[COUNTER_R_UNCHECKED]);
  endtask

  task automatic test_log_full();
    logic [31:0] early_words [0:3];
    logic [31:0] word;
    int logged;
    default_subordinate();
    check_hazards = 0;
    load_case("log_full");
    start_case_run();

    // log readout while errors are being logged
    while (u_monitor.r_beats < 2) @(posedge aclk);
    u_ring.fetch(FETCH_COUNTER_BASE + COUNTER_LOG_COUNT, word);
    logged = int'(word);
    $display("[%0t] %0d entries logged when the mid-run readout started", $time, logged);
    expect_true(logged < 256, $sformatf("LOG_COUNT %0d, the log was full before the mid-run readout", logged));
    for (int n = 0; n < 4; n++)
      u_ring.fetch(2 * n + 1, early_words[n]);

    wait_run_end(6000);
    check_bounded_counts();
    check_run(1);
    for (int n = 0; n < 4; n++)
      expect_true(early_words[n] == log_entries[n][63:32],
                  $sformatf("log entry %0d read %h during the run and %h after it", n, early_words[n],
                            log_entries[n][63:32]));

    // A log readout under way when aresetn asserts gives the whole entry or 0, never a mix. Five
    // rclk cycles in, the word is on its way back to the ring side.
    fork
      u_ring.fetch(2 * 5 + 1, word);
      begin
        rclk_cycles(5);
        engine_reset(4);
      end
    join
    expect_true(word == 0 || word == log_entries[5][63:32],
                $sformatf("log entry 5 fetched across aresetn is %h, the entry is %h", word, log_entries[5][63:32]));
    $display("[%0t] log entry 5 fetched across aresetn: %h", $time, word);
    wait_status(STATUS_IN_RESET, 0, 200, "IN_RESET did not clear");
  endtask

  // aresetn alone: mid-traffic, during a readout, short pulse with RUN high, access right after
  task automatic test_aresetn();
    int aw_at_reset;
    logic [15:0] any_status;
    logic [15:0] every_status;
    logic [31:0] word;
    logic [15:0] value;
    int status;
    default_subordinate();
    load_case("reset");
    start_case_run();
    while (u_monitor.ar_count <= 10) @(posedge aclk);

    // the fetch is under way when aresetn asserts
    fork
      u_ring.fetch(FETCH_COUNTER_BASE + COUNTER_AW, word);
      begin
        rclk_cycles(3);
        aw_at_reset = u_monitor.aw_count;
        engine_reset(30);
      end
    join
    expect_true(word == 0 || (word >= 64 && word <= aw_at_reset),
                $sformatf("AW_COUNT fetched across aresetn is %h, %0d AW handshakes were seen", word, aw_at_reset));
    $display("[%0t] fetch across aresetn returned %0d", $time, word);

    // ring during the engine reset
    sub_offer_after_reset = 1;
    fork
      engine_reset(400);
      begin
        rclk_cycles(6);
        read_status();
        expect_true(status_value[STATUS_IN_RESET], $sformatf("STATUS %h during aresetn", status_value));
        u_ring.read(REG_ID, value);
        expect_true(value == ID_VALUE, $sformatf("ID reads %h during aresetn", value));
        u_ring.write(REG_TIMEOUT, 16'h0F00);
        u_ring.read(REG_TIMEOUT, value);
        expect_true(value == 16'h0F00, $sformatf("TIMEOUT reads %h after a write during aresetn", value));
        u_ring.write(REG_TIMEOUT, case_register(REG_TIMEOUT));
        u_ring.fetch(FETCH_COUNTER_BASE + COUNTER_AR, word);
        expect_true(word == 0, $sformatf("fetch during aresetn returned %h", word));
        u_ring.fetch(1, word);
        expect_true(word == 0, $sformatf("log fetch during aresetn returned %h", word));
      end
    join
    aclk_cycles(6);
    sub_offer_after_reset = 0;
    wait_status(STATUS_IN_RESET, 0, 200, "IN_RESET did not clear");
    expect_engine_idle = 1;
    read_status();
    expect_true(!status_value[STATUS_BUSY], "engine restarted after aresetn with RUN still high");
    u_ring.fetch(FETCH_COUNTER_BASE + COUNTER_AR, word);
    expect_true(word == 0, $sformatf("AR_COUNT %0d after aresetn", word));

    // a fresh RUN starts the same streams again, and a pulse shorter than an rclk period stops them
    start_case_run();
    while (u_monitor.ar_count <= 10)
      @(posedge aclk);
    @(posedge rclk);
    engine_reset(2);
    u_ring.status_burst(12, any_status, every_status);
    expect_true(any_status[STATUS_IN_RESET], $sformatf("short aresetn pulse not seen in STATUS (%h)", any_status));
    wait_status(STATUS_IN_RESET, 0, 200, "IN_RESET did not clear after the short pulse");
    rclk_cycles(40);
    read_status();
    expect_true(!status_value[STATUS_BUSY], "engine still busy after a short aresetn pulse with RUN high");
    u_ring.fetch(FETCH_COUNTER_BASE + COUNTER_AR, word);
    expect_true(word == 0, $sformatf("AR_COUNT %0d after a short aresetn pulse", word));

    // and once more to the end of the case
    start_case_run();
    wait_run_end(6000);
    check_bounded_counts();
    check_run(0);
  endtask

  // rresetn alone: registers reset, engine drains, counters and log kept, frames right after
  task automatic test_rresetn();
    realtime release_ns;
    logic [15:0] value;
    logic [15:0] header;
    logic [15:0] data;
    int issued;
    logic [31:0] logged_before;
    logic [31:0] entry_before;
    logic [31:0] word;
    default_subordinate();
    load_case("faults_b");
    start_case_run();

    // the preload's SLVERR write is logged early, so the reset can come before the reads
    while (u_monitor.b_count < 20) @(posedge aclk);
    u_ring.fetch(FETCH_COUNTER_BASE + COUNTER_LOG_COUNT, logged_before);
    u_ring.fetch(1, entry_before);
    expect_true(logged_before > 0, "no error logged before rresetn, so keeping the log is not shown");

    ring_reset(3);
    issued = u_monitor.ar_count + u_monitor.aw_count;
    wait_run_end(3000);
    $display("[%0t] %0d requests issued at rresetn, %0d when drained", $time, issued,
             u_monitor.ar_count + u_monitor.aw_count);
    read_status();
    expect_true(!status_value[STATUS_ENDED], "ENDED set after a run stopped by rresetn");

    // registers at reset values
    u_ring.read(REG_CONTROL, value);
    expect_true(value == 16'h0000, $sformatf("CONTROL %h after rresetn", value));
    u_ring.read(REG_SEED_LO, value);
    expect_true(value == 16'h0001, $sformatf("SEED_LO %h after rresetn", value));
    u_ring.read(REG_BURST_MIX, value);
    expect_true(value == 16'h0011, $sformatf("BURST_MIX %h after rresetn", value));
    u_ring.read(REG_LEN_RANGE, value);
    expect_true(value == 16'h0F00, $sformatf("LEN_RANGE %h after rresetn", value));
    u_ring.read(REG_ID_POOL, value);
    expect_true(value == 16'h00FF, $sformatf("ID_POOL %h after rresetn", value));
    u_ring.read(REG_THROTTLE, value);
    expect_true(value == 16'h0000, $sformatf("THROTTLE %h after rresetn", value));
    u_ring.read(REG_TIMEOUT, value);
    expect_true(value == 16'h1000, $sformatf("TIMEOUT %h after rresetn", value));
    u_ring.read(REG_CAPS, value);
    expect_true(value == 16'h080A, $sformatf("CAPS %h after rresetn", value));

    reset_run_registers();

    // counters and log kept
    fetch_counters();
    check_port_counters();
    expect_true(counters[COUNTER_LOG_COUNT] >= logged_before,
                $sformatf("LOG_COUNT %0d after rresetn, %0d before", counters[COUNTER_LOG_COUNT], logged_before));
    u_ring.fetch(1, word);
    expect_true(word == entry_before && word != 0,
                $sformatf("log entry 0 reads %h after rresetn, %h before", word, entry_before));

    // frame header at the first edge after release is ignored, at the second it is taken
    u_ring.tx_hold = 4;
    u_ring.reset_cycles = 3;
    u_ring.tx_queue.push_back({1'b1, 1'b0, 1'b0, 4'd0, 2'd0, REG_ID});
    u_ring.tx_queue.push_back({1'b0, 16'h0000});
    u_ring.rx_queue.delete();
    rclk_cycles(12);
    expect_true(u_ring.rx_queue.size() == 0, "frame at the first edge after rresetn was answered");
    u_ring.tx_hold = 5;
    u_ring.reset_cycles = 3;
    u_ring.tx_queue.push_back({1'b1, 1'b0, 1'b0, 4'd0, 2'd0, REG_ID});
    u_ring.tx_queue.push_back({1'b0, 16'h0000});
    u_ring.rx_queue.delete();
    rclk_cycles(12);
    expect_true(u_ring.rx_queue.size() == 1, "frame at the second edge after rresetn was not answered");
    if (u_ring.rx_queue.size() > 0) begin
      {header, data} = u_ring.rx_queue.pop_front();
      expect_true(header == {1'b1, 1'b0, 4'd0, 2'd0, REG_ID} && data == ID_VALUE,
                  $sformatf("frame after rresetn answered %h %h", header, data));
    end

    // rresetn in the middle of an engine reset, first with a STATUS read, then with RUN.
    // aresetn is released at eight points a quarter rclk period apart, so that the
    // case still meets the edge at which the ring's acknowledge is seen to fall if the
    // crossings are retimed.
    for (int point = 0; point < 8; point++) begin
      release_ns = 4.0 + 2.5 * point;
      ring_reset_in_engine_reset(0, release_ns, header, data);
      expect_true(header == {1'b1, 1'b0, 4'd0, 2'd0, REG_STATUS} && data[STATUS_IN_RESET] && !data[STATUS_BUSY],
                  $sformatf("release at %0.1f ns: STATUS in the first frame after rresetn answered %h %h, IN_RESET expected",
                            release_ns, header, data));
      wait_status(STATUS_IN_RESET, 0, 200, "IN_RESET did not clear after rresetn");

      ring_reset_in_engine_reset(1, release_ns, header, data);
      expect_true(header == {1'b1, 1'b1, 4'd0, 2'd0, REG_CONTROL} && data == 16'h0001,
                  $sformatf("release at %0.1f ns: RUN write in the first frame after rresetn answered %h %h",
                            release_ns, header, data));
      wait_status(STATUS_IN_RESET, 0, 200, "IN_RESET did not clear after rresetn");
      rclk_cycles(60);
      read_status();
      expect_true(!status_value[STATUS_BUSY],
                  $sformatf("release at %0.1f ns: RUN written while the engine was still in reset started a run",
                            release_ns));
      u_ring.read(REG_CONTROL, value);
      expect_true(value == 16'h0001, $sformatf("CONTROL %h after the refused start", value));
    end

    // a fresh RUN then starts as usual
    reset_run_registers();
    default_subordinate();
    run_case("directed_wrap", 0, 3000);
  endtask

  // The engine reset is held until the ring has acknowledged it, and rresetn then
  // asserts. aresetn is released release_ns after the ring node's registers took the
  // ring reset. From 4 ns on, the two aclk synchronizer stages have shown the ring's
  // acknowledge falling by then. The engine must stay in reset until the ring, out of
  // its own reset, acknowledges again, so the first frame that the ring takes still
  // finds it in reset.
  task automatic ring_reset_in_engine_reset(bit write_run, realtime release_ns, output logic [15:0] header,
                                            output logic [15:0] data);
    @(negedge aclk);
    aresetn <= 0;
    expect_engine_idle = 1;
    rclk_cycles(12);

    u_ring.rx_queue.delete();
    u_ring.tx_hold = 5;
    u_ring.reset_cycles = 3;

    // one frame, taken at the second edge after the release
    if (write_run) begin
      u_ring.tx_queue.push_back({1'b1, 1'b0, 1'b1, 4'd0, 2'd0, REG_CONTROL});
      u_ring.tx_queue.push_back({1'b0, 16'h0001});
    end else begin
      u_ring.tx_queue.push_back({1'b1, 1'b0, 1'b0, 4'd0, 2'd0, REG_STATUS});
      u_ring.tx_queue.push_back({1'b0, 16'h0000});
    end

    // the first edge samples rresetn low, the second resets the node
    rclk_cycles(2);
    #(release_ns);
    @(negedge aclk);
    aresetn <= 1;

    rclk_cycles(12);
    header = 0;
    data = 0;
    expect_true(u_ring.rx_queue.size() == 1,
                $sformatf("%0d answers to the first frame after rresetn", u_ring.rx_queue.size()));
    if (u_ring.rx_queue.size() > 0)
      {header, data} = u_ring.rx_queue.pop_front();
  endtask

  // directed cases of the review
  task automatic test_directed();
    int held;
    logic [15:0] header;
    logic [31:0] word;
    int status;
    logic [15:0] data;
    bit answered;

    // one ID, long AR and AW stalls
    default_subordinate();
    sub_stall_period = 400;
    sub_stall_length = 300;
    run_case("directed_one_id", 0, 6000);

    // same-ID bursts of one and two beats back to back, configuration written while running
    default_subordinate();
    sub_latency = 4;
    sub_interleave = 0;
    sub_reorder = 0;
    sub_stall_period = 64;
    sub_stall_length = 40;
    load_case("directed_one_id");
    start_case_run();
    while (u_monitor.first_ar_edge < 0) @(posedge aclk);
    u_ring.write(REG_AXI_ATTR, 16'h0555);
    u_ring.write(REG_LEN_RANGE, 16'h0F0F);
    u_ring.write(REG_SEED_HI, 16'h0000);
    wait_run_end(6000);
    check_bounded_counts();
    check_run(0);
    expect_true(u_monitor.same_id_back_to_back > 0, "no same-ID bursts came back to back");
    $display("[%0t] %0d same-ID bursts returned back to back", $time, u_monitor.same_id_back_to_back);

    // WRAP container against a write to its first line
    default_subordinate();
    sub_latency = 64;
    run_case("directed_wrap", 0, 3000);
    expect_true(u_monitor.wrap_read_index >= 0, "the 16-beat WRAP read at 0x1F0 was not issued");
    expect_true(u_monitor.wrap_write_index >= 0, "no random write to lines 4 to 7 was issued");
    $display("[%0t] WRAP read (issue %0d) done at edge %0d, write %0d to its lines first seen at edge %0d", $time,
             u_monitor.wrap_read_index, u_monitor.read_complete_edge[u_monitor.wrap_read_index],
             u_monitor.wrap_write_index, u_monitor.wrap_write_visible_edge);

    // The other way round (R7): the WRAP read is in flight first, and a later write at
    // 0x100 lies in its container, lines 4 to 7, though not in the lines from the read's
    // start on. The write must not be allocated, so neither its AW nor its W data may
    // show, before the read's last beat, and the writes behind it pass it meanwhile. The
    // read's beats come 400 cycles after its AR, so the write meets it in flight.
    default_subordinate();
    sub_latency = 400;
    run_case("wrap_held_write", 0, 6000);
    held = -1;
    for (int i = write_count - 1; i >= 64; i--)
      if (case_writes[i][65:52] == 14'h0100)
        held = i;
    expect_true(held >= 0, "wrap_held_write has no random write at 0x100");
    expect_true(u_monitor.wrap_read_index >= 0, "the 16-beat WRAP read at 0x1F0 was not issued");
    expect_true(u_monitor.wrap_write_index >= 0 && write_of_issue[u_monitor.wrap_write_index] == held,
                $sformatf("the first random write to lines 4 to 7 on the port was issue %0d, not write %0d at 0x100",
                          u_monitor.wrap_write_index, held));
    if (u_monitor.wrap_read_index >= 0 && u_monitor.wrap_write_index >= 0) begin
      $display("[%0t] WRAP read (issue %0d) done at edge %0d, write %0d at 0x100 (issue %0d) first seen at edge %0d",
               $time, u_monitor.wrap_read_index, u_monitor.read_complete_edge[u_monitor.wrap_read_index], held,
               u_monitor.wrap_write_index, u_monitor.wrap_write_visible_edge);
      expect_true(u_monitor.read_complete_edge[u_monitor.wrap_read_index] >= 0
                  && u_monitor.wrap_write_visible_edge > u_monitor.read_complete_edge[u_monitor.wrap_read_index],
                  "the write at 0x100 showed on the port before the WRAP read over lines 4 to 7 had its last beat");
      expect_true(u_monitor.wrap_write_index > held,
                  $sformatf("write %0d at 0x100 was issue %0d, so no later write passed it while it was held", held,
                            u_monitor.wrap_write_index));
    end

    // One-beat requests at short latency stay clear of the caps, so both streams can
    // nearly always go and the gate must alternate. A gate that kept to one stream would
    // change channel only when that stream reached its cap.
    default_subordinate();
    sub_latency = 4;
    sub_b_latency = 4;
    run_case("alternate", 0, 4000);
    $display("[%0t] %0d changes of address channel in %0d handshakes", $time, u_monitor.alternation_switches,
             u_monitor.alternation_handshakes);
    expect_true(u_monitor.alternation_handshakes >= 100
                && 4 * u_monitor.alternation_switches >= 3 * u_monitor.alternation_handshakes,
                $sformatf("AR and AW did not alternate: %0d changes of channel in %0d address handshakes",
                          u_monitor.alternation_switches, u_monitor.alternation_handshakes));

    // ring addressing by hop count
    u_ring.write(REG_CONTROL, 16'h0000);
    u_ring.transfer({1'b0, 1'b0, 4'd1, 2'd0, REG_ID}, 16'h5A5A, header, data, answered);
    expect_true(answered && header == {1'b0, 1'b0, 4'd0, 2'd0, REG_ID} && data == 16'h5A5A,
                $sformatf("HOP 1 read came out as %h %h", header, data));
    u_ring.transfer({1'b0, 1'b1, 4'd2, 2'd0, REG_CONTROL}, 16'h0001, header, data, answered);
    expect_true(answered && header == {1'b0, 1'b1, 4'd1, 2'd0, REG_CONTROL} && data == 16'h0001,
                $sformatf("HOP 2 write came out as %h %h", header, data));
    u_ring.read(REG_CONTROL, data);
    expect_true(data == 16'h0000, "a write addressed to the next node changed CONTROL");
    u_ring.transfer({1'b1, 1'b0, 4'd0, 2'd1, REG_ID}, 16'h1234, header, data, answered);
    expect_true(answered && header == {1'b1, 1'b0, 4'd0, 2'd1, REG_ID} && data == 16'h1234,
                $sformatf("response frame came out as %h %h", header, data));
    u_ring.transfer({1'b0, 1'b0, 4'd0, 2'd0, REG_ID}, 16'h0000, header, data, answered);
    expect_true(answered && header == {1'b1, 1'b0, 4'd0, 2'd0, REG_ID} && data == ID_VALUE,
                $sformatf("HOP 0 read of ID answered %h %h", header, data));
    u_ring.transfer({1'b0, 1'b0, 4'd0, 2'd0, 8'h0F}, 16'h0000, header, data, answered);
    expect_true(answered && header[9:8] == 2'd1 && data == 16'h0000,
                $sformatf("read of unknown register answered %h %h", header, data));
    u_ring.transfer({1'b0, 1'b1, 4'd0, 2'd0, REG_ID}, 16'h0000, header, data, answered);
    expect_true(answered && header[9:8] == 2'd1, $sformatf("write of ID answered %h %h", header, data));
    u_ring.read(REG_ID, data);
    expect_true(data == ID_VALUE, "a write changed ID");

    // unused bits read as 0
    u_ring.write_register(REG_BURST_MIX, 16'hFFFF, status);
    u_ring.read(REG_BURST_MIX, data);
    expect_true(data == 16'h0FFF, $sformatf("BURST_MIX reads %h after writing FFFF", data));
    u_ring.write(REG_BURST_MIX, 16'h0011);
    u_ring.fetch('h0400, word);
    expect_true(word == 0, $sformatf("fetch of an unused address returned %h", word));

    // a second FETCH_ADDR write right behind the first is refused as busy
    u_ring.rx_queue.delete();
    u_ring.tx_queue.push_back({1'b1, 1'b0, 1'b1, 4'd0, 2'd0, REG_FETCH_ADDR});
    u_ring.tx_queue.push_back({1'b0, 16'h0201});
    u_ring.tx_queue.push_back({1'b1, 1'b0, 1'b1, 4'd0, 2'd0, REG_FETCH_ADDR});
    u_ring.tx_queue.push_back({1'b0, 16'h0202});
    rclk_cycles(12);
    expect_true(u_ring.rx_queue.size() == 2, $sformatf("%0d answers to two FETCH_ADDR writes", u_ring.rx_queue.size()));
    if (u_ring.rx_queue.size() == 2) begin
      expect_true(u_ring.rx_queue[0][25:24] == 2'd0, $sformatf("first FETCH_ADDR write answered %h", u_ring.rx_queue[0]));
      expect_true(u_ring.rx_queue[1][25:24] == 2'd2, $sformatf("FETCH_ADDR write during a fetch answered %h",
                                                                u_ring.rx_queue[1]));
    end
    rclk_cycles(20);
  endtask

  // rate against subordinate latency
  task automatic test_latency();
    int latencies [6] = '{40, 48, 56, 64, 96, 128};
    real read_rate;
    real write_rate;
    int below;
    below = -1;
    foreach (latencies[i]) begin
      default_subordinate();
      sub_latency = latencies[i];
      sub_b_latency = latencies[i];
      load_case("workload");
      start_case_run();
      measure_rates(300, 2000, read_rate, write_rate);
      $display("FIGURE read_beats_per_cycle_latency_%0d %0.3f", latencies[i], read_rate);
      $display("FIGURE write_beats_per_cycle_latency_%0d %0.3f", latencies[i], write_rate);
      if (below < 0 && (read_rate < 0.8 || write_rate < 0.8))
        below = latencies[i];
      stop_run(4000);
      read_status();
      expect_true(!status_value[STATUS_ENDED], $sformatf("ENDED set after a stopped run, STATUS %h", status_value));
      fetch_counters();
      check_port_counters();
      check_no_errors();
    end
    $display("FIGURE first_latency_below_target %0d", below);
  endtask

  //--------------------------------------------------------------------------

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    reset_run_registers();
    default_subordinate();

    if (test_name == "workload")
      watchdog_ns = 60_000;
    if (test_name == "faults_r")
      watchdog_ns = 250_000;
    if (test_name == "timeout")
      watchdog_ns = 400_000;

    // both resets together at power-up
    u_ring.reset_cycles = 4;
    aresetn = 0;
    aclk_cycles(50);
    @(negedge aclk);
    aresetn <= 1;
    rclk_cycles(4);
    begin
      logic [15:0] value;
      u_ring.read(REG_ID, value);
      expect_true(value == ID_VALUE, $sformatf("ID register reads %h", value));
    end

    case (test_name)
      "workload": test_workload();
      "random": test_random();
      "faults_r": test_faults_r();
      "faults_b": test_faults_b();
      "timeout": test_timeout();
      "log_full": test_log_full();
      "aresetn": test_aresetn();
      "rresetn": test_rresetn();
      "directed": test_directed();
      "latency": test_latency();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    $display("[%0t] test %s: %0d checks passed, %0d failed; %0d fetches, longest %0d rclk cycles", $time,
             test_name, checks_passed, failures, u_ring.fetch_count, u_ring.max_fetch_cycles);
    if (failures == 0 && checks_passed > 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
