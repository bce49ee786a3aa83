`timescale 1ns/1ps

// Register ring controller and ring monitor of the testbench

module tb_ring_controller
  import hummock_atg_tb_pkg::*;
(
  input  logic        rclk,
  output logic        rresetn,
  output logic [15:0] ring_in_data,
  output logic        ring_in_frame,
  input  logic [15:0] ring_out_data,
  input  logic        ring_out_frame
);

  // words to send, {frame, data}
  logic [16:0] tx_queue [$];
  int tx_hold = 0;
  int reset_cycles = 0;

  // frames seen on ring_out, {header, data}
  logic [31:0] rx_queue [$];

  logic [31:0] random_state = 32'h2468_ACE1;
  int edge_count = 0;
  int max_fetch_cycles = 0;
  int fetch_count = 0;

  // words sampled at each edge, for the two-cycle delay check
  localparam int HISTORY = 4;
  logic [15:0] in_data_history [0:HISTORY-1];
  logic        in_frame_history [0:HISTORY-1];
  bit          in_active_history [0:HISTORY-1];
  bit          in_data_word_history [0:HISTORY-1];
  bit          reset_low_1 = 1;
  bit          reset_low_2 = 1;
  bit          out_data_expected = 0;
  logic [15:0] out_header;

  initial begin
    rresetn = 0;
    ring_in_data = 0;
    ring_in_frame = 0;
    for (int i = 0; i < HISTORY; i++) begin
      in_data_history[i] = 0;
      in_frame_history[i] = 0;
      in_active_history[i] = 0;
      in_data_word_history[i] = 0;
    end
  end

  // drive reset and words half a cycle ahead of the sampling edge
  always @(negedge rclk) begin
    if (reset_cycles > 0) begin
      rresetn = 0;
      reset_cycles--;
    end else
      rresetn = 1;
    if (tx_hold > 0)
      tx_hold--;
    if (tx_hold == 0 && tx_queue.size() > 0)
      {ring_in_frame, ring_in_data} = tx_queue.pop_front();
    else begin
      // idle words carry random data, which every node passes on
      random_state = xorshift(random_state);
      ring_in_frame = 0;
      ring_in_data = random_state[15:0];
    end
  end

  // monitor
  always @(posedge rclk) begin
    int k;
    bit active;
    bit data_word;
    logic [15:0] expected_header;
    edge_count++;

    active = rresetn && !reset_low_1;
    data_word = active && in_frame_history[0] && in_active_history[0] && !ring_in_frame;

    // outputs in reset, from the second edge on
    if (edge_count > 1 && (reset_low_1 || reset_low_2))
      expect_true(!ring_out_frame, "ring_out_frame high while the ring node is in reset");
    if (edge_count > 1 && reset_low_1)
      expect_true(ring_out_data == 0, "ring_out_data not 0 while the ring node is in reset");
    if ($isunknown(ring_out_frame) && !reset_low_1)
      fail("ring_out_frame unknown after reset");

    // word sampled two edges ago, lost if the reset caught it in the node
    k = 1;
    if (reset_low_1) begin
      out_data_expected = 0;
    end else if (out_data_expected) begin
      expect_true(!ring_out_frame, "ring frame bit set on a data word");
      rx_queue.push_back({out_header, ring_out_data});
      out_data_expected = 0;
      if (in_active_history[k] && in_data_word_history[k] && in_frame_history[k+1] == 1
          && (in_data_history[k+1][15] || in_data_history[k+1][13:10] != 0))
        expect_true(ring_out_data == in_data_history[k],
                    $sformatf("forwarded data word %h came out as %h", in_data_history[k], ring_out_data));
    end else if (ring_out_frame) begin
      out_header = ring_out_data;
      out_data_expected = 1;
      if (!in_active_history[k] || !in_frame_history[k])
        fail($sformatf("ring frame %h on ring_out with no frame taken two cycles earlier", ring_out_data));
      else begin
        expected_header = in_data_history[k];
        if (expected_header[15])
          expect_true(ring_out_data == expected_header,
                      $sformatf("response frame %h forwarded as %h", expected_header, ring_out_data));
        else if (expected_header[13:10] != 0) begin
          expected_header[13:10] = expected_header[13:10] - 1;
          expect_true(ring_out_data == expected_header,
                      $sformatf("request frame %h forwarded as %h", in_data_history[k], ring_out_data));
        end else
          expect_true(ring_out_data[15] && ring_out_data[14] == expected_header[14]
                      && ring_out_data[13:10] == 0 && ring_out_data[7:0] == expected_header[7:0],
                      $sformatf("request %h answered with header %h", expected_header, ring_out_data));
      end
    end else if (in_active_history[k] && in_frame_history[k])
      fail($sformatf("ring frame %h taken but nothing came out two cycles later", in_data_history[k]));
    else if (in_active_history[k] && !in_data_word_history[k])
      expect_true(ring_out_data == in_data_history[k],
                  $sformatf("idle ring word %h came out as %h", in_data_history[k], ring_out_data));

    // shift the history
    for (int i = HISTORY - 1; i > 0; i--) begin
      in_data_history[i] = in_data_history[i-1];
      in_frame_history[i] = in_frame_history[i-1];
      in_active_history[i] = in_active_history[i-1];
      in_data_word_history[i] = in_data_word_history[i-1];
    end
    in_data_history[0] = ring_in_data;
    in_frame_history[0] = ring_in_frame;
    in_active_history[0] = active;
    in_data_word_history[0] = data_word;
    reset_low_2 = reset_low_1;
    reset_low_1 = !rresetn;
  end

  // Requests from the test sequence are served by one process, so that the
  // transfer code exists once in the model instead of at every call site.
  localparam int COMMAND_TRANSFER = 0;
  localparam int COMMAND_READ = 1;
  localparam int COMMAND_WRITE = 2;
  localparam int COMMAND_FETCH = 3;
  localparam int COMMAND_STATUS_BURST = 4;

  int command_kind [$];
  logic [15:0] command_header [$];
  logic [15:0] command_data [$];
  int command_ticket [$];
  int tickets_issued = 0;
  int tickets_done = 0;
  logic [31:0] result_word [int];
  logic [15:0] result_header [int];
  int result_status [int];
  bit result_answered [int];

  task automatic transfer_words(input logic [15:0] header, input logic [15:0] data,
                                output logic [15:0] header_out, output logic [15:0] data_out, output bit answered);
    int waited;
    rx_queue.delete();
    tx_queue.push_back({1'b1, header});
    tx_queue.push_back({1'b0, data});
    waited = 0;
    while (rx_queue.size() == 0 && waited < 40) begin
      @(posedge rclk);
      waited++;
    end
    answered = rx_queue.size() > 0;
    header_out = 0;
    data_out = 0;
    if (answered)
      {header_out, data_out} = rx_queue.pop_front();
  endtask

  task automatic serve_register(input bit write, input logic [7:0] address, input logic [15:0] value,
                                output logic [15:0] data_out, output int status);
    logic [15:0] header_out;
    bit answered;
    transfer_words({1'b0, write, 4'd0, 2'd0, address}, value, header_out, data_out, answered);
    status = int'(header_out[9:8]);
    if (!answered) begin
      fail($sformatf("no ring answer to a %s of register %h", write ? "write" : "read", address));
      status = -1;
    end else if (!(header_out[15] && header_out[14] == write && header_out[13:10] == 0 && header_out[7:0] == address))
      fail($sformatf("%s of register %h answered with header %h", write ? "write" : "read", address, header_out));
    else if (write && data_out != value)
      fail($sformatf("write of register %h answered with data %h, not %h", address, data_out, value));
  endtask

  task automatic serve_fetch(input logic [15:0] address, output logic [31:0] word, output int status);
    int polls;
    int start_edge;
    logic [15:0] value;
    logic [15:0] low;
    logic [15:0] high;

    polls = 0;
    do begin
      serve_register(1, REG_FETCH_ADDR, address, value, status);
      polls++;
    end while (status == 2 && polls < 100);
    if (status != 0)
      fail($sformatf("fetch of %h not taken, status %0d", address, status));
    start_edge = edge_count;

    polls = 0;
    do begin
      serve_register(0, REG_STATUS, 16'h0000, value, status);
      polls++;
    end while (!value[STATUS_FETCH_DONE] && polls < 200);
    if (!value[STATUS_FETCH_DONE])
      fail($sformatf("fetch of %h never completed", address));
    if (edge_count - start_edge > max_fetch_cycles)
      max_fetch_cycles = edge_count - start_edge;
    fetch_count++;

    serve_register(0, REG_FETCH_DATA_LO, 16'h0000, low, status);
    serve_register(0, REG_FETCH_DATA_HI, 16'h0000, high, status);
    word = {high, low};
  endtask

  // reads of STATUS back to back; the answer holds the OR and the AND of them
  task automatic serve_status_burst(input int count, output logic [31:0] word);
    logic [15:0] any;
    logic [15:0] every;
    int waited;
    any = 16'h0000;
    every = 16'hFFFF;
    rx_queue.delete();
    for (int i = 0; i < count; i++) begin
      tx_queue.push_back({1'b1, 1'b0, 1'b0, 4'd0, 2'd0, REG_STATUS});
      tx_queue.push_back({1'b0, 16'h0000});
    end
    waited = 0;
    while (rx_queue.size() < count && waited < 2 * count + 40) begin
      @(posedge rclk);
      waited++;
    end
    if (rx_queue.size() < count)
      fail($sformatf("%0d of %0d STATUS reads answered", rx_queue.size(), count));
    while (rx_queue.size() > 0) begin
      logic [31:0] frame;
      frame = rx_queue.pop_front();
      any = any | frame[15:0];
      every = every & frame[15:0];
    end
    word = {every, any};
  endtask

  initial begin
    int kind;
    int ticket;
    logic [15:0] header;
    logic [15:0] data;
    logic [15:0] header_out;
    logic [15:0] data_out;
    logic [31:0] word;
    int status;
    bit answered;
    forever begin
      while (command_kind.size() == 0)
        @(posedge rclk);
      kind = command_kind.pop_front();
      header = command_header.pop_front();
      data = command_data.pop_front();
      ticket = command_ticket.pop_front();
      header_out = 0;
      word = 0;
      status = 0;
      answered = 1;
      case (kind)
        COMMAND_TRANSFER: begin
          transfer_words(header, data, header_out, data_out, answered);
          word = {16'd0, data_out};
        end
        COMMAND_READ, COMMAND_WRITE: begin
          serve_register(kind == COMMAND_WRITE, header[7:0], data, data_out, status);
          word = {16'd0, data_out};
        end
        COMMAND_STATUS_BURST:
          serve_status_burst(data, word);
        default:
          serve_fetch(data, word, status);
      endcase
      result_word[ticket] = word;
      result_header[ticket] = header_out;
      result_status[ticket] = status;
      result_answered[ticket] = answered;
      tickets_done = ticket;
    end
  end

  // requests of the test sequence
  task automatic request(input int kind, input logic [15:0] header, input logic [15:0] data,
                         output logic [31:0] word, output logic [15:0] header_out, output int status,
                         output bit answered);
    int ticket;
    tickets_issued++;
    ticket = tickets_issued;
    command_kind.push_back(kind);
    command_header.push_back(header);
    command_data.push_back(data);
    command_ticket.push_back(ticket);
    while (tickets_done < ticket)
      @(posedge rclk);
    word = result_word[ticket];
    header_out = result_header[ticket];
    status = result_status[ticket];
    answered = result_answered[ticket];
    result_word.delete(ticket);
    result_header.delete(ticket);
    result_status.delete(ticket);
    result_answered.delete(ticket);
  endtask

  task automatic transfer(input logic [15:0] header, input logic [15:0] data,
                          output logic [15:0] header_out, output logic [15:0] data_out, output bit answered);
    logic [31:0] word;
    int status;
    request(COMMAND_TRANSFER, header, data, word, header_out, status, answered);
    data_out = word[15:0];
  endtask

  task automatic read_register(input logic [7:0] address, output logic [15:0] value, output int status);
    logic [31:0] word;
    logic [15:0] header_out;
    bit answered;
    request(COMMAND_READ, {8'd0, address}, 16'h0000, word, header_out, status, answered);
    value = word[15:0];
  endtask

  task automatic write_register(input logic [7:0] address, input logic [15:0] value, output int status);
    logic [31:0] word;
    logic [15:0] header_out;
    bit answered;
    request(COMMAND_WRITE, {8'd0, address}, value, word, header_out, status, answered);
  endtask

  // register access that must succeed
  task automatic write(input logic [7:0] address, input logic [15:0] value);
    int status;
    write_register(address, value, status);
    if (status != 0)
      fail($sformatf("write of %h to register %h returned status %0d", value, address, status));
  endtask

  task automatic read(input logic [7:0] address, output logic [15:0] value);
    int status;
    read_register(address, value, status);
    if (status != 0)
      fail($sformatf("read of register %h returned status %0d", address, status));
  endtask

  task automatic status_burst(input int count, output logic [15:0] any, output logic [15:0] every);
    logic [31:0] word;
    logic [15:0] header_out;
    int status;
    bit answered;
    request(COMMAND_STATUS_BURST, 16'h0000, 16'(count), word, header_out, status, answered);
    any = word[15:0];
    every = word[31:16];
  endtask

  task automatic fetch(input int address, output logic [31:0] word);
    logic [15:0] header_out;
    int status;
    bit answered;
    request(COMMAND_FETCH, 16'h0000, 16'(address), word, header_out, status, answered);
  endtask

endmodule
