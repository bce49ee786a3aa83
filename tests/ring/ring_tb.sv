// Two ring nodes in series, each with an engine stand-in

module ring_tb;

  timeunit 1ps;
  timeprecision 1ps;

  import atg_pkg::*;

  // clocks
  logic rclk = 1'b0;
  logic aclk = 1'b0;

  always #5000 rclk = ~rclk;

  always begin
    #556 aclk = 1'b1;
    #555 aclk = 1'b0;
  end

  // ring and resets
  logic        rresetn = 1'b0;
  logic [1:0]  aclk_reset_n = 2'b00;
  logic [15:0] ring_in_data = '0;
  logic        ring_in_frame = 1'b0;
  logic [15:0] ring0_out_data;
  logic        ring0_out_frame;
  logic [15:0] ring1_out_data;
  logic        ring1_out_frame;

  // node 0
  logic           run_request0, requests_enabled0, fetch_request0, fetch_done0;
  run_config_t    run_config0;
  logic [15:0]    fetch_address0;
  logic [31:0]    fetch_data0;
  engine_status_t engine_status0;

  atg_ring dut0 (
    .rclk             (rclk),
    .rresetn          (rresetn),
    .ring_in_data     (ring_in_data),
    .ring_in_frame    (ring_in_frame),
    .ring_out_data    (ring0_out_data),
    .ring_out_frame   (ring0_out_frame),
    .aclk             (aclk),
    .aclk_reset_n     (aclk_reset_n[0]),
    .run_request      (run_request0),
    .requests_enabled (requests_enabled0),
    .run_config       (run_config0),
    .fetch_request    (fetch_request0),
    .fetch_address    (fetch_address0),
    .fetch_done       (fetch_done0),
    .fetch_data       (fetch_data0),
    .engine_status    (engine_status0)
  );

  ring_engine_stub #(.NODE(4'd0)) stub0 (
    .aclk             (aclk),
    .aclk_reset_n     (aclk_reset_n[0]),
    .run_request      (run_request0),
    .requests_enabled (requests_enabled0),
    .run_config       (run_config0),
    .fetch_request    (fetch_request0),
    .fetch_address    (fetch_address0),
    .fetch_done       (fetch_done0),
    .fetch_data       (fetch_data0),
    .engine_status    (engine_status0)
  );

  // node 1
  logic           run_request1, requests_enabled1, fetch_request1, fetch_done1;
  run_config_t    run_config1;
  logic [15:0]    fetch_address1;
  logic [31:0]    fetch_data1;
  engine_status_t engine_status1;

  atg_ring dut1 (
    .rclk             (rclk),
    .rresetn          (rresetn),
    .ring_in_data     (ring0_out_data),
    .ring_in_frame    (ring0_out_frame),
    .ring_out_data    (ring1_out_data),
    .ring_out_frame   (ring1_out_frame),
    .aclk             (aclk),
    .aclk_reset_n     (aclk_reset_n[1]),
    .run_request      (run_request1),
    .requests_enabled (requests_enabled1),
    .run_config       (run_config1),
    .fetch_request    (fetch_request1),
    .fetch_address    (fetch_address1),
    .fetch_done       (fetch_done1),
    .fetch_data       (fetch_data1),
    .engine_status    (engine_status1)
  );

  ring_engine_stub #(.NODE(4'd1)) stub1 (
    .aclk             (aclk),
    .aclk_reset_n     (aclk_reset_n[1]),
    .run_request      (run_request1),
    .requests_enabled (requests_enabled1),
    .run_config       (run_config1),
    .fetch_request    (fetch_request1),
    .fetch_address    (fetch_address1),
    .fetch_done       (fetch_done1),
    .fetch_data       (fetch_data1),
    .engine_status    (engine_status1)
  );

  // register map as the interface gives it
  localparam int CONFIG_REGISTERS = 14;

  localparam logic [15:0] CONFIG_MASK [CONFIG_REGISTERS] = '{
    16'hFFFF, 16'hFFFF, 16'h0FFF, 16'h0F0F, 16'h01FF, 16'hFFFF, 16'hFFFF,
    16'h03FF, 16'h0F7F, 16'hFFFF, 16'hFFFF, 16'h1F1F, 16'hFFFF, 16'hFFFF
  };

  localparam logic [15:0] CONFIG_RESET [CONFIG_REGISTERS] = '{
    16'h0001, 16'h0000, 16'h0011, 16'h0F00, 16'h0000, 16'h00FF, 16'h0000,
    16'h0000, 16'h0000, 16'h0000, 16'h1000, 16'h080A, 16'h0000, 16'h0000
  };

  typedef logic [15:0] config_words_t [CONFIG_REGISTERS];

  localparam logic [7:0] UNKNOWN_ADDRESSES [5] = '{8'h06, 8'h0F, 8'h1E, 8'h80, 8'hFF};

  // STATUS value for each engine_status_t bit, busy first
  localparam logic [15:0] STATUS_OF_ENGINE_BIT [6] = '{
    16'h0001, 16'h0002, 16'h0004, 16'h0010, 16'h0040, 16'h0080
  };

  function automatic run_config_t config_from(input config_words_t words);
    run_config_t result;
    result.seed = {words[1], words[0]};
    result.fixed_weight = words[2][11:8];
    result.wrap_weight = words[2][7:4];
    result.incr_weight = words[2][3:0];
    result.longest_less_one = words[3][11:8];
    result.shortest_less_one = words[3][3:0];
    result.strobe_holes = words[4][8];
    result.unaligned_weight = words[4][7:4];
    result.narrow_weight = words[4][3:0];
    result.id_pool = words[5];
    result.window_base = {words[7][9:0], words[6]};
    result.qos = words[8][11:8];
    result.prot = words[8][6:4];
    result.cache = words[8][3:0];
    result.bready_low_weight = words[9][15:8];
    result.rready_low_weight = words[9][7:0];
    result.timeout = words[10];
    result.write_cap = words[11][12:8];
    result.read_cap = words[11][4:0];
    result.read_count = words[12];
    result.write_count = words[13];
    return result;
  endfunction

  // results
  int    passed = 0;
  int    failed = 0;
  int    case_errors = 0;
  int    stub_errors_at_start = 0;
  string case_name = "";

  task automatic begin_case(input string name);
    case_name = name;
    case_errors = 0;
    stub_errors_at_start = stub0.errors + stub1.errors;
  endtask

  task automatic end_case();
    if (stub0.errors + stub1.errors != stub_errors_at_start) begin
      case_errors++;
      $display("  FAIL %s: engine stand-in flagged a protocol error", case_name);
    end
    if (case_errors == 0) begin
      passed++;
      $display("PASS %s", case_name);
    end else begin
      failed++;
      $display("FAIL %s (%0d checks)", case_name, case_errors);
    end
  endtask

  task automatic check(input bit condition, input string what);
    if (!condition) begin
      case_errors++;
      $display("  FAIL %s: %s at %0t", case_name, what, $time);
    end
  endtask

  // ring driver
  // A word driven at negedge i leaves node 0 at negedge i+2 and node 1 at
  // negedge i+4. Both traces hold one entry per input word.
  typedef logic [16:0] word_queue_t [$];

  // With release set, rresetn is raised in the slot of the first word.
  task automatic run_words(input word_queue_t words, output word_queue_t middle,
                           output word_queue_t outer, input bit release_reset = 1'b0);
    int count;
    count = words.size();
    middle = {};
    outer = {};
    for (int i = 0; i < count + 4; i++) begin
      @(negedge rclk);
      if (i >= 2 && i < count + 2)
        middle.push_back({ring0_out_frame, ring0_out_data});
      if (i >= 4)
        outer.push_back({ring1_out_frame, ring1_out_data});
      {ring_in_frame, ring_in_data} = (i < count) ? words[i] : 17'd0;
      if (i == 0 && release_reset)
        rresetn = 1'b1;
    end
  endtask

  function automatic logic [16:0] header_word(input bit response, input bit write,
                                              input int hop, input logic [1:0] status,
                                              input logic [7:0] address);
    return {1'b1, response, write, 4'(hop), status, address};
  endfunction

  task automatic access(input int node, input bit write, input logic [7:0] address,
                        input logic [15:0] data, output logic [1:0] status,
                        output logic [15:0] value);
    word_queue_t middle, outer;
    run_words('{header_word(1'b0, write, node, 2'd0, address), {1'b0, data}}, middle, outer);
    check(outer[0][16] && !outer[1][16], "response frame bits");
    check(outer[0][15:0] == {1'b1, write, 4'd0, outer[0][9:8], address},
          $sformatf("response header %h for node %0d address %h", outer[0][15:0], node, address));
    if (write)
      check(outer[1][15:0] == data, "write response does not echo the data");
    status = outer[0][9:8];
    value = outer[1][15:0];
  endtask

  task automatic read_expect(input int node, input logic [7:0] address,
                             input logic [15:0] expected, input logic [1:0] expected_status);
    logic [1:0]  status;
    logic [15:0] value;
    access(node, 1'b0, address, 16'h0000, status, value);
    check(status == expected_status && value == expected,
          $sformatf("node %0d read %h gave %h status %0d, expected %h status %0d",
                    node, address, value, status, expected, expected_status));
  endtask

  task automatic write_expect(input int node, input logic [7:0] address,
                              input logic [15:0] data, input logic [1:0] expected_status);
    logic [1:0]  status;
    logic [15:0] value;
    access(node, 1'b1, address, data, status, value);
    check(status == expected_status,
          $sformatf("node %0d write %h gave status %0d, expected %0d",
                    node, address, status, expected_status));
  endtask

  task automatic wait_rclk(input int cycles);
    repeat (cycles) @(negedge rclk);
  endtask

  // waits for FETCH_DONE at a node and returns the rclk cycles taken
  task automatic wait_fetch_done(input int node, input int limit, output int cycles);
    cycles = 0;
    while (cycles < limit && !((node == 0) ? dut0.fetch_done_q : dut1.fetch_done_q)) begin
      @(negedge rclk);
      cycles++;
    end
  endtask

  // engine reset watch
  // Counts, for one node, each rise of the reset notice as the ring side sees it
  // and each rise and fall of its acknowledge, and notes when requests_enabled
  // first rises again.
  bit      watch_on = 1'b0;
  int      watch_node = 0;
  int      notice_rises, ack_rises, ack_falls;
  realtime time_last_ack_fall, time_enabled;

  logic watched_notice, watched_ack, watched_enabled;

  assign watched_notice = watch_node == 0 ? dut0.u_cdc.engine_in_reset_seen
                                          : dut1.u_cdc.engine_in_reset_seen;
  assign watched_ack = watch_node == 0 ? dut0.u_cdc.reset_ack_q : dut1.u_cdc.reset_ack_q;
  assign watched_enabled = watch_node == 0 ? requests_enabled0 : requests_enabled1;

  always @(posedge watched_notice) if (watch_on) notice_rises++;

  always @(posedge watched_ack) if (watch_on) ack_rises++;

  always @(negedge watched_ack) if (watch_on) begin
    ack_falls++;
    time_last_ack_fall = $realtime;
  end

  always @(posedge watched_enabled)
    if (watch_on && time_enabled == 0)
      time_enabled = $realtime;

  // called in the aclk cycle that asserts the reset
  task automatic start_watch(input int node);
    watch_node = node;
    notice_rises = 0;
    ack_rises = 0;
    ack_falls = 0;
    time_last_ack_fall = 0;
    time_enabled = 0;
    watch_on = 1'b1;
  endtask

  task automatic check_watch(input int resets);
    watch_on = 1'b0;
    check(notice_rises == resets, $sformatf("ring side saw %0d of %0d resets", notice_rises, resets));
    check(ack_rises == resets && ack_falls == resets,
          $sformatf("%0d acknowledge rises and %0d falls for %0d resets", ack_rises, ack_falls, resets));
    check(time_enabled != 0, "requests_enabled did not return");
    check(time_enabled > time_last_ack_fall, "requests_enabled rose before the acknowledge fell");
  endtask

  // reset, both domains
  task automatic reset_all();
    rresetn = 1'b0;
    aclk_reset_n = 2'b00;
    wait_rclk(4);
    @(negedge aclk);
    aclk_reset_n = 2'b11;
    @(negedge rclk);
    rresetn = 1'b1;
    wait_rclk(12);
  endtask

  // tests
  config_words_t node_words [2];

  initial begin
    logic [1:0]   status;
    logic [15:0]  value;
    word_queue_t  words, middle, outer;
    int           cycles;
    int           starts_before;
    run_config_t  expected;

    reset_all();

    begin_case("reset values");
    for (int node = 0; node < 2; node++) begin
      read_expect(node, REG_ID, BLOCK_ID, 2'd0);
      read_expect(node, REG_CONTROL, 16'h0000, 2'd0);
      read_expect(node, REG_STATUS, 16'h0000, 2'd0);
      read_expect(node, REG_FETCH_ADDR, 16'h0000, 2'd0);
      read_expect(node, REG_FETCH_DATA_LO, 16'h0000, 2'd0);
      read_expect(node, REG_FETCH_DATA_HI, 16'h0000, 2'd0);
      for (int k = 0; k < CONFIG_REGISTERS; k++)
        read_expect(node, REG_SEED_LO + 8'(k), CONFIG_RESET[k], 2'd0);
    end
    end_case();

    begin_case("read and write every configuration register");
    for (int node = 0; node < 2; node++) begin
      for (int k = 0; k < CONFIG_REGISTERS; k++)
        write_expect(node, REG_SEED_LO + 8'(k), 16'hFFFF, 2'd0);
      for (int k = 0; k < CONFIG_REGISTERS; k++)
        read_expect(node, REG_SEED_LO + 8'(k), CONFIG_MASK[k], 2'd0);
      for (int k = 0; k < CONFIG_REGISTERS; k++)
        write_expect(node, REG_SEED_LO + 8'(k), 16'h0000, 2'd0);
      for (int k = 0; k < CONFIG_REGISTERS; k++)
        read_expect(node, REG_SEED_LO + 8'(k), 16'h0000, 2'd0);
    end

    // distinct values per node show that each node keeps its own copy
    for (int node = 0; node < 2; node++)
      for (int k = 0; k < CONFIG_REGISTERS; k++) begin
        node_words[node][k] = (16'h9A3C ^ (16'(k) * 16'h1357) ^ (node == 1 ? 16'h5AA5 : 16'h0000))
                            & CONFIG_MASK[k];
        write_expect(node, REG_SEED_LO + 8'(k), node_words[node][k] | ~CONFIG_MASK[k], 2'd0);
      end
    for (int node = 0; node < 2; node++)
      for (int k = 0; k < CONFIG_REGISTERS; k++)
        read_expect(node, REG_SEED_LO + 8'(k), node_words[node][k], 2'd0);

    write_expect(0, REG_CONTROL, 16'hFFFE, 2'd0);
    read_expect(0, REG_CONTROL, 16'h0000, 2'd0);
    check(!run_request0 && !run_request1, "RUN rose from a write of bit 0 at 0");
    end_case();

    begin_case("unknown and read-only addresses");
    for (int node = 0; node < 2; node++) begin
      foreach (UNKNOWN_ADDRESSES[i]) begin
        read_expect(node, UNKNOWN_ADDRESSES[i], 16'h0000, 2'd1);
        write_expect(node, UNKNOWN_ADDRESSES[i], 16'h1234, 2'd1);
      end
      write_expect(node, REG_ID, 16'h0000, 2'd1);
      write_expect(node, REG_STATUS, 16'hFFFF, 2'd1);
      write_expect(node, REG_FETCH_DATA_LO, 16'hFFFF, 2'd1);
      write_expect(node, REG_FETCH_DATA_HI, 16'hFFFF, 2'd1);
      read_expect(node, REG_ID, BLOCK_ID, 2'd0);
      read_expect(node, REG_STATUS, 16'h0000, 2'd0);
      read_expect(node, REG_FETCH_DATA_LO, 16'h0000, 2'd0);
      read_expect(node, REG_FETCH_DATA_HI, 16'h0000, 2'd0);
    end
    check(stub0.fetches == 0 && stub1.fetches == 0, "a refused write started a fetch");
    end_case();

    begin_case("hop addressing");
    // hop 1: node 0 forwards with hop 0, node 1 answers
    run_words('{header_word(1'b0, 1'b0, 1, 2'd0, REG_ID), 17'h0_0000}, middle, outer);
    check(middle[0] == header_word(1'b0, 1'b0, 0, 2'd0, REG_ID), "node 0 did not pass hop 1 on as hop 0");
    check(middle[1] == 17'h0_0000, "node 0 changed the data word of a forwarded request");
    check(outer[0] == header_word(1'b1, 1'b0, 0, 2'd0, REG_ID) && outer[1] == {1'b0, BLOCK_ID},
          "node 1 did not answer a hop 1 read");

    // hop 2 and hop 9 pass both nodes, each taking one off
    run_words('{header_word(1'b0, 1'b1, 2, 2'd0, REG_SEED_LO), 17'h0_BEEF,
                header_word(1'b0, 1'b0, 9, 2'd0, REG_CONTROL), 17'h0_1234}, middle, outer);
    check(middle[0] == header_word(1'b0, 1'b1, 1, 2'd0, REG_SEED_LO), "hop 2 at node 0");
    check(outer[0] == header_word(1'b0, 1'b1, 0, 2'd0, REG_SEED_LO) && outer[1] == 17'h0_BEEF,
          "hop 2 write did not leave node 1 as a hop 0 request");
    check(outer[2] == header_word(1'b0, 1'b0, 7, 2'd0, REG_CONTROL) && outer[3] == 17'h0_1234,
          "hop 9 read did not leave with hop 7");
    read_expect(0, REG_SEED_LO, node_words[0][0], 2'd0);
    read_expect(1, REG_SEED_LO, node_words[1][0], 2'd0);

    // a hop 0 write reaches node 0 only
    write_expect(0, REG_TIMEOUT, 16'h0042, 2'd0);
    read_expect(0, REG_TIMEOUT, 16'h0042, 2'd0);
    read_expect(1, REG_TIMEOUT, node_words[1][10], 2'd0);
    end_case();

    begin_case("responses and loose words forwarded, frames back to back");
    words = '{
      header_word(1'b1, 1'b0, 0, 2'd0, REG_ID), 17'h0_5555,          // response, hop 0
      header_word(1'b1, 1'b1, 3, 2'd2, REG_CONTROL), 17'h0_AAAA,     // response, hop 3
      17'h0_0001, 17'h0_8C01, 17'h0_FFFF,                            // words outside frames
      header_word(1'b0, 1'b0, 0, 2'd0, REG_ID), 17'h0_0000,          // taken by node 0
      header_word(1'b0, 1'b0, 1, 2'd0, REG_SEED_LO), 17'h0_0000,     // taken by node 1
      header_word(1'b0, 1'b0, 0, 2'd3, REG_ID), 17'h0_0000           // status field ignored
    };
    run_words(words, middle, outer);
    for (int i = 0; i < 7; i++)
      check(outer[i] == words[i], $sformatf("word %0d changed on its way: %h", i, outer[i]));
    for (int i = 0; i < 7; i++)
      check(middle[i] == words[i], $sformatf("word %0d changed at node 0: %h", i, middle[i]));
    check(outer[7] == header_word(1'b1, 1'b0, 0, 2'd0, REG_ID) && outer[8] == {1'b0, BLOCK_ID},
          "back-to-back read at node 0");
    check(outer[9] == header_word(1'b1, 1'b0, 0, 2'd0, REG_SEED_LO)
          && outer[10] == {1'b0, node_words[1][0]}, "back-to-back read at node 1");
    check(outer[11] == header_word(1'b1, 1'b0, 0, 2'd0, REG_ID) && outer[12] == {1'b0, BLOCK_ID},
          "request with a nonzero status field");
    // idle slots stay idle, so nothing arrives early or twice
    run_words('{17'h0_0000, 17'h1_8123, 17'h0_0000, 17'h0_0000}, middle, outer);
    check(outer[0] == 17'h0_0000 && outer[1] == 17'h1_8123 && outer[2] == 17'h0_0000
          && outer[3] == 17'h0_0000, "lone response was not delayed by exactly four cycles");
    end_case();

    begin_case("status bits");
    for (int bit_index = 0; bit_index < 6; bit_index++) begin
      stub1.status_force = engine_status_t'(6'd1 << bit_index);
      wait_rclk(4);
      read_expect(1, REG_STATUS, STATUS_OF_ENGINE_BIT[bit_index], 2'd0);
      read_expect(0, REG_STATUS, 16'h0000, 2'd0);
    end
    stub1.status_force = '0;
    wait_rclk(4);
    read_expect(1, REG_STATUS, 16'h0000, 2'd0);
    end_case();

    begin_case("RUN and configuration capture");
    starts_before = stub1.starts;
    write_expect(1, REG_CONTROL, 16'h0001, 2'd0);
    wait_rclk(3);
    expected = config_from(node_words[1]);
    check(run_request1 && !run_request0, "run_request did not follow RUN at node 1 only");
    check(run_config1 == expected, "run_config does not match the registers at RUN");
    check(stub1.starts == starts_before + 1, "engine did not start");
    read_expect(1, REG_CONTROL, 16'h0001, 2'd0);
    read_expect(1, REG_STATUS, 16'h0001, 2'd0);

    // writes during the run reach the registers but not the run
    write_expect(1, REG_SEED_LO, 16'h7777, 2'd0);
    write_expect(1, REG_CAPS, 16'h0303, 2'd0);
    write_expect(1, REG_CONTROL, 16'h0001, 2'd0);
    wait_rclk(3);
    check(run_config1 == expected, "run_config changed during the run");
    read_expect(1, REG_SEED_LO, 16'h7777, 2'd0);

    write_expect(1, REG_CONTROL, 16'h0000, 2'd0);
    wait_rclk(3);
    check(!run_request1, "run_request did not fall with RUN");
    read_expect(1, REG_STATUS, 16'h0000, 2'd0);
    node_words[1][0] = 16'h7777;
    node_words[1][11] = 16'h0303;
    write_expect(1, REG_CONTROL, 16'h0001, 2'd0);
    wait_rclk(3);
    check(run_config1 == config_from(node_words[1]), "second RUN did not load the new configuration");
    check(stub1.starts == starts_before + 2, "engine did not start a second time");
    write_expect(1, REG_CONTROL, 16'h0000, 2'd0);
    wait_rclk(3);
    end_case();

    begin_case("fetch");
    for (int node = 0; node < 2; node++) begin
      write_expect(node, REG_FETCH_ADDR, 16'h0203 + 16'(node), 2'd0);
      // access() returns two edges after node 0 writes and at the edge node 1 writes
      wait_fetch_done(node, 20, cycles);
      cycles += (node == 0) ? 2 : 0;
      check(cycles <= 8, $sformatf("node %0d fetch took %0d cycles", node, cycles));
      read_expect(node, REG_STATUS, 16'h0020, 2'd0);
      read_expect(node, REG_FETCH_ADDR, 16'h0203 + 16'(node), 2'd0);
      read_expect(node, REG_FETCH_DATA_LO, 16'h0203 + 16'(node), 2'd0);
      read_expect(node, REG_FETCH_DATA_HI, {4'(node), 12'hA5C}, 2'd0);
    end

    // a second write while the first fetch is in flight is refused
    stub0.fetch_delay = 150;
    write_expect(0, REG_FETCH_ADDR, 16'h0100, 2'd0);
    check(!dut0.fetch_done_q, "FETCH_DONE did not fall at the write");
    write_expect(0, REG_FETCH_ADDR, 16'h0111, 2'd2);
    read_expect(0, REG_FETCH_ADDR, 16'h0100, 2'd0);
    wait_fetch_done(0, 60, cycles);
    check(dut0.fetch_done_q, "slow fetch never completed");
    read_expect(0, REG_FETCH_DATA_LO, 16'h0100, 2'd0);
    read_expect(0, REG_FETCH_DATA_HI, 16'h0A5C, 2'd0);
    stub0.fetch_delay = 3;
    wait_rclk(6);
    write_expect(0, REG_FETCH_ADDR, 16'h0300, 2'd0);
    wait_fetch_done(0, 20, cycles);
    read_expect(0, REG_FETCH_DATA_LO, 16'h0300, 2'd0);
    end_case();

    begin_case("fetch during an engine reset");
    // a fetch in flight when the reset comes completes with 0
    stub0.fetch_delay = 400;
    write_expect(0, REG_FETCH_ADDR, 16'h0205, 2'd0);
    wait_rclk(3);
    check(stub0.countdown >= 0, "the engine never saw the fetch");
    @(negedge aclk);
    aclk_reset_n[0] = 1'b0;
    wait_fetch_done(0, 20, cycles);
    check(dut0.fetch_done_q, "fetch in flight did not complete during the reset");
    read_expect(0, REG_FETCH_DATA_LO, 16'h0000, 2'd0);
    read_expect(0, REG_FETCH_DATA_HI, 16'h0000, 2'd0);
    read_expect(0, REG_STATUS, 16'h0028, 2'd0);

    // a fetch started during the reset completes with 0 and reaches no engine
    stub0.fetch_delay = 3;
    write_expect(0, REG_FETCH_ADDR, 16'h0202, 2'd0);
    check(dut0.fetch_done_q, "fetch during reset was not answered at once");
    check(stub0.countdown < 0, "engine in reset saw a fetch");
    read_expect(0, REG_FETCH_DATA_LO, 16'h0000, 2'd0);
    check(!requests_enabled0, "requests_enabled high during the reset");

    @(negedge aclk);
    aclk_reset_n[0] = 1'b1;
    wait_rclk(10);
    check(requests_enabled0, "requests_enabled did not return after the reset");
    read_expect(0, REG_STATUS, 16'h0020, 2'd0);
    write_expect(0, REG_FETCH_ADDR, 16'h0207, 2'd0);
    wait_fetch_done(0, 20, cycles);
    read_expect(0, REG_FETCH_DATA_LO, 16'h0207, 2'd0);
    read_expect(0, REG_FETCH_DATA_HI, 16'h0A5C, 2'd0);
    end_case();

    begin_case("short engine reset with RUN high");
    write_expect(1, REG_CONTROL, 16'h0001, 2'd0);
    wait_rclk(3);
    check(stub1.running_q, "engine did not start before the reset");
    starts_before = stub1.starts;

    // three aclk cycles, well under one rclk period
    @(negedge rclk);
    #1000;
    @(negedge aclk);
    aclk_reset_n[1] = 1'b0;
    start_watch(1);
    repeat (3) @(negedge aclk);
    check(!requests_enabled1, "requests_enabled high during the reset pulse");
    aclk_reset_n[1] = 1'b1;

    wait_rclk(30);
    check_watch(1);
    check(run_request1, "RUN level lost");
    check(stub1.starts == starts_before && !stub1.running_q,
          "a RUN level held through the reset started a run");

    write_expect(1, REG_CONTROL, 16'h0000, 2'd0);
    wait_rclk(3);
    write_expect(1, REG_CONTROL, 16'h0001, 2'd0);
    wait_rclk(3);
    check(stub1.starts == starts_before + 1, "a fresh RUN did not start a run");
    write_expect(1, REG_CONTROL, 16'h0000, 2'd0);
    wait_rclk(3);
    end_case();

    begin_case("back-to-back engine resets");
    // The second pulse lands while the first acknowledge is still on its way
    // back, and must still be seen by the ring side.
    @(negedge aclk);
    aclk_reset_n[0] = 1'b0;
    start_watch(0);
    @(negedge aclk);
    aclk_reset_n[0] = 1'b1;
    wait (dut0.u_cdc.reset_ack_seen);
    repeat (2) @(negedge aclk);
    check(!dut0.u_cdc.engine_in_reset_q && dut0.u_cdc.reset_ack_q,
          "second pulse did not land while the first acknowledge was high");
    aclk_reset_n[0] = 1'b0;
    @(negedge aclk);
    aclk_reset_n[0] = 1'b1;
    wait_rclk(40);
    check_watch(2);
    check(requests_enabled0, "requests_enabled low at the end");
    end_case();

    begin_case("ring reset and the first cycle after it");
    write_expect(0, REG_CONTROL, 16'h0001, 2'd0);
    wait_rclk(3);
    check(run_request0, "RUN did not rise before the ring reset");

    // outputs clear at the first edge that samples the pin low
    @(negedge rclk);
    {ring_in_frame, ring_in_data} = 17'h1_FFFF;
    wait_rclk(3);
    check(ring0_out_frame && ring0_out_data == 16'hFFFF, "setup for the reset check");
    rresetn = 1'b0;
    @(negedge rclk);
    check(!ring0_out_frame && ring0_out_data == 16'h0000, "output not cleared at the first reset edge");
    wait_rclk(3);
    check(!ring0_out_frame && ring0_out_data == 16'h0000 && !ring1_out_frame && ring1_out_data == 16'h0000,
          "outputs not 0 during reset");
    wait_rclk(3);
    check(!run_request0, "ring reset did not lower RUN");

    // a header present at the edge that first samples the pin high is ignored
    run_words('{header_word(1'b0, 1'b0, 0, 2'd0, REG_ID), 17'h0_0777}, middle, outer, 1'b1);
    check(outer[0] == 17'h0_0000 && outer[1] == 17'h0_0777,
          $sformatf("header at the release edge was taken: %h %h", outer[0], outer[1]));

    // one edge later it is taken
    rresetn = 1'b0;
    wait_rclk(3);
    @(negedge rclk);
    rresetn = 1'b1;
    run_words('{header_word(1'b0, 1'b0, 0, 2'd0, REG_ID), 17'h0_0777}, middle, outer);
    check(outer[0] == header_word(1'b1, 1'b0, 0, 2'd0, REG_ID) && outer[1] == {1'b0, BLOCK_ID},
          $sformatf("header one edge after release was not taken: %h %h", outer[0], outer[1]));

    read_expect(0, REG_CONTROL, 16'h0000, 2'd0);
    read_expect(0, REG_SEED_LO, CONFIG_RESET[0], 2'd0);
    read_expect(1, REG_CAPS, CONFIG_RESET[11], 2'd0);
    read_expect(0, REG_FETCH_DATA_LO, 16'h0000, 2'd0);
    end_case();

    begin_case("ring reset during a slow fetch");
    // The engine is still serving the dropped fetch when the next one is
    // written, and its word must not be taken as the answer to the new one.
    stub0.fetch_delay = 300;
    write_expect(0, REG_FETCH_ADDR, 16'h0210, 2'd0);
    wait_rclk(3);
    check(stub0.countdown >= 0, "the engine never saw the first fetch");
    rresetn = 1'b0;
    wait_rclk(2);
    rresetn = 1'b1;
    wait_rclk(2);
    write_expect(0, REG_FETCH_ADDR, 16'h0211, 2'd0);
    wait_fetch_done(0, 80, cycles);
    check(dut0.fetch_done_q, "second fetch never completed");
    read_expect(0, REG_FETCH_DATA_LO, 16'h0211, 2'd0);
    stub0.fetch_delay = 3;
    end_case();

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  // watchdog
  initial begin
    #2ms;
    $display("watchdog expired in %s", case_name);
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
