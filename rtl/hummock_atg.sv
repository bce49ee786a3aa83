// Hummock-ATG top level

module hummock_atg
  import atg_pkg::*;
#(
  parameter int HAZARD_ENTRIES = 12
) (
  input  logic aclk,
  input  logic aresetn,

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

  output logic [127:0] m_axi_wdata,
  output logic [15:0] m_axi_wstrb,
  output logic m_axi_wlast,
  output logic m_axi_wvalid,
  input  logic m_axi_wready,

  input  logic [3:0] m_axi_bid,
  input  logic [1:0] m_axi_bresp,
  input  logic m_axi_bvalid,
  output logic m_axi_bready,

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

  input  logic [3:0] m_axi_rid,
  input  logic [127:0] m_axi_rdata,
  input  logic [1:0] m_axi_rresp,
  input  logic m_axi_rlast,
  input  logic m_axi_rvalid,
  output logic m_axi_rready,

  input  logic [287:0] link_in,
  output logic [287:0] link_out,

  input  logic rclk,
  input  logic rresetn,
  input  logic [15:0] ring_in_data,
  input  logic ring_in_frame,
  output logic [15:0] ring_out_data,
  output logic ring_out_frame,

  input  logic scan_en,
  input  logic [7:0] scan_in,
  output logic [7:0] scan_out
);

  // the flow stitches the chains
  assign scan_out = 8'd0;

  // engine reset
  logic areset_pin_q;
  logic engine_reset_n;

  always_ff @(posedge aclk) begin
    areset_pin_q <= aresetn;
  end

  assign engine_reset_n = areset_pin_q;

  // ring node
  logic run_request;
  logic requests_enabled;
  run_config_t run_config;
  logic fetch_request;
  logic [15:0] fetch_address;
  logic fetch_done;
  logic [31:0] fetch_data;
  engine_status_t engine_status;

  atg_ring u_ring (
    .rclk(rclk),
    .rresetn(rresetn),
    .ring_in_data(ring_in_data),
    .ring_in_frame(ring_in_frame),
    .ring_out_data(ring_out_data),
    .ring_out_frame(ring_out_frame),
    .aclk(aclk),
    .aclk_reset_n(engine_reset_n),
    .run_request(run_request),
    .requests_enabled(requests_enabled),
    .run_config(run_config),
    .fetch_request(fetch_request),
    .fetch_address(fetch_address),
    .fetch_done(fetch_done),
    .fetch_data(fetch_data),
    .engine_status(engine_status)
  );

  // run control
  run_config_t config_q;
  logic [15:0] pool;
  logic start;
  logic seed_load;
  logic [1:0] engine_state;
  logic busy;
  logic issuing;
  logic preload_allocated;
  logic preload_in_flight;
  logic read_exhausted;
  logic write_exhausted;
  logic [15:0] removed;
  logic timeout_valid;
  logic timeout_write;
  logic [3:0] timeout_id;
  logic [2:0] timeout_slot;
  logic [7:0] timeout_line;
  logic error;
  logic drained;

  atg_control u_control (
    .clk(aclk),
    .reset_n(engine_reset_n),
    .pin_reset_n(aresetn),
    .scan_en(scan_en),
    .run_request(run_request),
    .requests_enabled(requests_enabled),
    .run_config(run_config),
    .preload_allocated(preload_allocated),
    .preload_in_flight(preload_in_flight),
    .read_exhausted(read_exhausted),
    .write_exhausted(write_exhausted),
    .removed(removed),
    .timeout_valid(timeout_valid),
    .error(error),
    .drained(drained),
    .config_q(config_q),
    .pool(pool),
    .start(start),
    .seed_load_q(seed_load),
    .state_q(engine_state),
    .busy(busy),
    .issuing(issuing),
    .rready_q(m_axi_rready),
    .bready_q(m_axi_bready),
    .status_q(engine_status)
  );

  // stimulus
  logic [1:0] write_valid;
  request_t [1:0] write_request;
  logic [1:0][3:0] write_id;
  logic [1:0] write_take;
  logic [1:0] read_valid;
  request_t [1:0] read_request;
  logic [1:0][3:0] read_id;
  logic [1:0] read_take;

  atg_stim u_stim (
    .clk(aclk),
    .reset_n(engine_reset_n),
    .scan_en(scan_en),
    .clear(start),
    .seed_load(seed_load),
    .config_q(config_q),
    .pool(pool),
    .write_valid(write_valid),
    .write_request(write_request),
    .write_id(write_id),
    .write_take(write_take),
    .read_valid(read_valid),
    .read_request(read_request),
    .read_id(read_id),
    .read_take(read_take)
  );

  // hazard gate
  logic ar_space;
  logic aw_space;
  logic w_space;
  logic alloc_valid;
  logic alloc_write;
  request_t alloc_request;
  logic [3:0] alloc_id;
  logic [2:0] alloc_slot;
  logic read_retire;
  logic [3:0] read_retire_id;
  logic [2:0] read_retire_slot;
  logic write_retire;
  logic [3:0] write_retire_id;
  logic [2:0] write_retire_slot;
  logic gate_unknown_valid;
  logic [7:0] gate_unknown_first;
  logic [7:0] gate_unknown_last;
  logic gate_empty;

  atg_hazard #(
    .HAZARD_ENTRIES(HAZARD_ENTRIES)
  ) u_hazard (
    .clk(aclk),
    .reset_n(engine_reset_n),
    .scan_en(scan_en),
    .start(start),
    .issuing(issuing),
    .pool(pool),
    .read_cap(config_q.read_cap),
    .write_cap(config_q.write_cap),
    .read_count(config_q.read_count),
    .write_count(config_q.write_count),
    .write_valid(write_valid),
    .write_request(write_request),
    .write_id(write_id),
    .write_take(write_take),
    .read_valid(read_valid),
    .read_request(read_request),
    .read_id(read_id),
    .read_take(read_take),
    .ar_space(ar_space),
    .aw_space(aw_space),
    .w_space(w_space),
    .alloc_valid_q(alloc_valid),
    .alloc_write_q(alloc_write),
    .alloc_request_q(alloc_request),
    .alloc_id_q(alloc_id),
    .alloc_slot_q(alloc_slot),
    .read_retire(read_retire),
    .read_retire_id(read_retire_id),
    .read_retire_slot(read_retire_slot),
    .write_retire(write_retire),
    .write_retire_id(write_retire_id),
    .write_retire_slot(write_retire_slot),
    .timeout_valid(timeout_valid),
    .timeout_write(timeout_write),
    .timeout_id(timeout_id),
    .timeout_slot(timeout_slot),
    .timeout_line(timeout_line),
    .unknown_valid_q(gate_unknown_valid),
    .unknown_first_q(gate_unknown_first),
    .unknown_last_q(gate_unknown_last),
    .preload_allocated_q(preload_allocated),
    .read_exhausted_q(read_exhausted),
    .write_exhausted_q(write_exhausted),
    .empty(gate_empty),
    .preload_in_flight(preload_in_flight)
  );

  // address issue
  logic ar_event;
  logic [3:0] ar_event_id;
  logic aw_event;
  logic [3:0] aw_event_id;
  logic issue_idle;

  atg_issue u_issue (
    .clk(aclk),
    .reset_n(engine_reset_n),
    .pin_reset_n(aresetn),
    .scan_en(scan_en),
    .alloc_valid(alloc_valid),
    .alloc_write(alloc_write),
    .alloc_request(alloc_request),
    .alloc_id(alloc_id),
    .window_base(config_q.window_base),
    .cache(config_q.cache),
    .prot(config_q.prot),
    .qos(config_q.qos),
    .ar_space(ar_space),
    .aw_space(aw_space),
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
    .ar_event_q(ar_event),
    .ar_event_id_q(ar_event_id),
    .aw_event_q(aw_event),
    .aw_event_id_q(aw_event_id),
    .idle(issue_idle)
  );

  // write data
  logic w_beat_event;
  logic last_event;
  logic [3:0] last_event_id;
  logic golden_write;
  logic [13:4] golden_write_offset;
  logic [127:0] golden_write_data;
  logic [15:0] golden_write_strobe;
  logic wdata_idle;

  atg_wdata u_wdata (
    .clk(aclk),
    .reset_n(engine_reset_n),
    .pin_reset_n(aresetn),
    .scan_en(scan_en),
    .seed(config_q.seed),
    .strobe_holes(config_q.strobe_holes),
    .alloc_valid(alloc_valid),
    .alloc_write(alloc_write),
    .alloc_request(alloc_request),
    .alloc_id(alloc_id),
    .w_space(w_space),
    .m_axi_wdata(m_axi_wdata),
    .m_axi_wstrb(m_axi_wstrb),
    .m_axi_wlast(m_axi_wlast),
    .m_axi_wvalid(m_axi_wvalid),
    .m_axi_wready(m_axi_wready),
    .beat_event_q(w_beat_event),
    .last_event_q(last_event),
    .last_event_id_q(last_event_id),
    .golden_write_q(golden_write),
    .golden_offset_q(golden_write_offset),
    .golden_data_q(golden_write_data),
    .golden_strobe_q(golden_write_strobe),
    .idle(wdata_idle)
  );

  // outstanding tables
  logic [15:0][5:0] read_tail;
  logic [15:0][5:0] write_tail;
  logic [15:0][7:0][3:0] read_lengths;
  logic read_table_enable;
  logic [6:0] read_table_address;
  logic [63:0] read_table_data;
  logic write_table_enable;
  logic [6:0] write_table_address;
  logic [63:0] write_table_data;

  atg_otable u_otable (
    .clk(aclk),
    .reset_n(engine_reset_n),
    .start(start),
    .alloc_valid(alloc_valid),
    .alloc_write(alloc_write),
    .alloc_request(alloc_request),
    .alloc_id(alloc_id),
    .alloc_slot(alloc_slot),
    .read_tail(read_tail),
    .write_tail(write_tail),
    .read_lengths(read_lengths),
    .read_table_enable(read_table_enable),
    .read_table_address(read_table_address),
    .read_table_data(read_table_data),
    .write_table_enable(write_table_enable),
    .write_table_address(write_table_address),
    .write_table_data(write_table_data)
  );

  // golden memory
  logic golden_read_enable;
  logic [13:4] golden_read_offset;
  logic [127:0] golden_read_data;

  atg_golden u_golden (
    .clk(aclk),
    .reset_n(engine_reset_n),
    .write_enable(golden_write),
    .write_offset(golden_write_offset),
    .write_data(golden_write_data),
    .write_strobe(golden_write_strobe),
    .read_enable(golden_read_enable),
    .read_offset(golden_read_offset),
    .read_data(golden_read_data)
  );

  // read check
  logic [255:0] unknown_lines;
  logic [15:0] read_waiting;
  logic [15:0][2:0] read_oldest_slot;
  logic r_beat_event;
  logic [3:0] r_beat_id;
  logic [5:0] r_classes;
  logic r_unexpected_logged;
  logic [3:0] r_error_id;
  logic [1:0] r_error_resp;
  logic [3:0] r_error_beat;
  logic [7:0] r_error_line;
  logic [3:0] r_error_lane;
  logic r_checked;
  logic r_unchecked;
  logic rcheck_idle;

  atg_rcheck u_rcheck (
    .clk(aclk),
    .reset_n(engine_reset_n),
    .scan_en(scan_en),
    .start(start),
    .busy(busy),
    .m_axi_rid(m_axi_rid),
    .m_axi_rdata(m_axi_rdata),
    .m_axi_rresp(m_axi_rresp),
    .m_axi_rlast(m_axi_rlast),
    .m_axi_rvalid(m_axi_rvalid),
    .rready(m_axi_rready),
    .ar_event(ar_event),
    .ar_event_id(ar_event_id),
    .alloc_valid(alloc_valid),
    .alloc_write(alloc_write),
    .alloc_id(alloc_id),
    .read_tail(read_tail),
    .read_lengths(read_lengths),
    .read_table_enable(read_table_enable),
    .read_table_address(read_table_address),
    .read_table_data(read_table_data),
    .unknown_lines(unknown_lines),
    .golden_read_enable(golden_read_enable),
    .golden_read_offset(golden_read_offset),
    .golden_read_data(golden_read_data),
    .read_retire(read_retire),
    .read_retire_id(read_retire_id),
    .read_retire_slot(read_retire_slot),
    .timeout_valid(timeout_valid),
    .timeout_write(timeout_write),
    .timeout_id(timeout_id),
    .read_waiting(read_waiting),
    .read_oldest_slot(read_oldest_slot),
    .beat_event(r_beat_event),
    .beat_event_id(r_beat_id),
    .classes_q(r_classes),
    .unexpected_logged_q(r_unexpected_logged),
    .id_q(r_error_id),
    .resp_q(r_error_resp),
    .beat_q(r_error_beat),
    .line_q(r_error_line),
    .lane_q(r_error_lane),
    .checked_q(r_checked),
    .unchecked_q(r_unchecked),
    .idle(rcheck_idle)
  );

  // write response check
  logic [15:0] write_waiting;
  logic [15:0][2:0] write_oldest_slot;
  logic b_event;
  logic [3:0] b_event_id;
  logic [3:0] b_classes;
  logic b_unexpected_logged;
  logic [3:0] b_error_id;
  logic [1:0] b_error_resp;
  logic [7:0] b_error_line;
  logic b_unknown_valid;
  logic [7:0] b_unknown_first;
  logic [7:0] b_unknown_last;
  logic bcheck_idle;

  atg_bcheck u_bcheck (
    .clk(aclk),
    .reset_n(engine_reset_n),
    .start(start),
    .busy(busy),
    .m_axi_bid(m_axi_bid),
    .m_axi_bresp(m_axi_bresp),
    .m_axi_bvalid(m_axi_bvalid),
    .bready(m_axi_bready),
    .aw_event(aw_event),
    .aw_event_id(aw_event_id),
    .last_event(last_event),
    .last_event_id(last_event_id),
    .alloc_valid(alloc_valid),
    .alloc_write(alloc_write),
    .alloc_id(alloc_id),
    .write_tail(write_tail),
    .write_table_enable(write_table_enable),
    .write_table_address(write_table_address),
    .write_table_data(write_table_data),
    .write_retire_q(write_retire),
    .write_retire_id_q(write_retire_id),
    .write_retire_slot_q(write_retire_slot),
    .timeout_valid(timeout_valid),
    .timeout_write(timeout_write),
    .timeout_id(timeout_id),
    .write_waiting(write_waiting),
    .write_oldest_slot(write_oldest_slot),
    .response_event(b_event),
    .response_event_id(b_event_id),
    .classes_q(b_classes),
    .unexpected_logged_q(b_unexpected_logged),
    .id_q(b_error_id),
    .resp_q(b_error_resp),
    .line_q(b_error_line),
    .unknown_valid_q(b_unknown_valid),
    .unknown_first_q(b_unknown_first),
    .unknown_last_q(b_unknown_last),
    .idle(bcheck_idle)
  );

  // log, counters and time-outs
  logic errlog_idle;

  atg_errlog u_errlog (
    .clk(aclk),
    .reset_n(engine_reset_n),
    .scan_en(scan_en),
    .start(start),
    .busy(busy),
    .engine_state(engine_state),
    .ar_event(ar_event),
    .aw_event(aw_event),
    .w_beat_event(w_beat_event),
    .r_beat_event(r_beat_event),
    .r_beat_id(r_beat_id),
    .b_event(b_event),
    .b_event_id(b_event_id),
    .r_checked(r_checked),
    .r_unchecked(r_unchecked),
    .r_classes(r_classes),
    .r_unexpected_logged(r_unexpected_logged),
    .r_id(r_error_id),
    .r_resp(r_error_resp),
    .r_beat(r_error_beat),
    .r_line(r_error_line),
    .r_lane(r_error_lane),
    .b_classes(b_classes),
    .b_unexpected_logged(b_unexpected_logged),
    .b_id(b_error_id),
    .b_resp(b_error_resp),
    .b_line(b_error_line),
    .b_unknown_valid(b_unknown_valid),
    .b_unknown_first(b_unknown_first),
    .b_unknown_last(b_unknown_last),
    .gate_unknown_valid(gate_unknown_valid),
    .gate_unknown_first(gate_unknown_first),
    .gate_unknown_last(gate_unknown_last),
    .unknown_lines(unknown_lines),
    .timeout_cycles(config_q.timeout),
    .rready(m_axi_rready),
    .bready(m_axi_bready),
    .read_waiting(read_waiting),
    .write_waiting(write_waiting),
    .read_oldest_slot(read_oldest_slot),
    .write_oldest_slot(write_oldest_slot),
    .timeout_valid_q(timeout_valid),
    .timeout_write_q(timeout_write),
    .timeout_id_q(timeout_id),
    .timeout_slot_q(timeout_slot),
    .timeout_line(timeout_line),
    .removed_q(removed),
    .fetch_request(fetch_request),
    .fetch_address(fetch_address),
    .fetch_done_q(fetch_done),
    .fetch_data_q(fetch_data),
    .error_q(error),
    .idle(errlog_idle)
  );

  assign drained = gate_empty && !alloc_valid && issue_idle && wdata_idle && rcheck_idle && bcheck_idle &&
                   errlog_idle;

  // mesh link
  atg_link u_link (
    .clk(aclk),
    .link_in(link_in),
    .link_out(link_out)
  );

endmodule
