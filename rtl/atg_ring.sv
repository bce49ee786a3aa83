// Register ring node. Every word passes through two rclk registers, and a
// request frame whose hop count is zero is answered in those same two slots,
// while other requests leave with the hop count less one. The node holds the
// ring registers and passes the run level, the run configuration and fetches to
// the engine through atg_cdc.

module atg_ring (
  input  logic                    rclk,
  input  logic                    rresetn,
  input  logic [15:0]             ring_in_data,
  input  logic                    ring_in_frame,
  output logic [15:0]             ring_out_data,
  output logic                    ring_out_frame,

  input  logic                    aclk,
  input  logic                    aclk_reset_n,
  output logic                    run_request,
  output logic                    requests_enabled,
  output atg_pkg::run_config_t    run_config,
  output logic                    fetch_request,
  output logic [15:0]             fetch_address,
  input  logic                    fetch_done,
  input  logic [31:0]             fetch_data,
  input  atg_pkg::engine_status_t engine_status
);

  import atg_pkg::*;

  localparam logic [1:0] STATUS_DONE = 2'd0;
  localparam logic [1:0] STATUS_REFUSED = 2'd1;
  localparam logic [1:0] STATUS_BUSY = 2'd2;

  localparam run_config_t CONFIG_RESET = '{
    seed: 32'h0000_0001,
    fixed_weight: 4'h0,
    wrap_weight: 4'h1,
    incr_weight: 4'h1,
    longest_less_one: 4'hF,
    shortest_less_one: 4'h0,
    strobe_holes: 1'b0,
    unaligned_weight: 4'h0,
    narrow_weight: 4'h0,
    id_pool: 16'h00FF,
    window_base: 26'd0,
    qos: 4'h0,
    prot: 3'h0,
    cache: 4'h0,
    bready_low_weight: 8'h00,
    rready_low_weight: 8'h00,
    timeout: 16'h1000,
    write_cap: 5'd8,
    read_cap: 5'd10,
    read_count: 16'h0000,
    write_count: 16'h0000
  };

  // reset pin
  logic rreset_pin_q;
  logic ring_reset_n;

  always_ff @(posedge rclk)
    rreset_pin_q <= rresetn;

  assign ring_reset_n = rreset_pin_q;

  // input stage
  logic [15:0] in_data_q;
  logic        in_frame_q;
  logic        data_slot_q;

  always_ff @(posedge rclk)
    if (!ring_reset_n) begin
      in_data_q <= '0;
      in_frame_q <= 1'b0;
    end else begin
      in_data_q <= ring_in_data;
      in_frame_q <= ring_in_frame;
    end

  // The word after a header is its data word, whatever its frame bit.
  logic header;
  logic request;
  logic take;

  assign header = in_frame_q && !data_slot_q;
  assign request = header && !in_data_q[15];
  assign take = request && (in_data_q[13:10] == 4'd0);

  always_ff @(posedge rclk)
    if (!ring_reset_n)
      data_slot_q <= 1'b0;
    else
      data_slot_q <= header;

  // address decode
  logic [7:0] header_address;
  logic       readable;
  logic       writable;

  assign header_address = in_data_q[7:0];
  assign readable = (header_address <= REG_FETCH_DATA_HI)
                 || (header_address >= REG_SEED_LO && header_address <= REG_WRITE_COUNT);
  assign writable = (header_address == REG_CONTROL) || (header_address == REG_FETCH_ADDR)
                 || (header_address >= REG_SEED_LO && header_address <= REG_WRITE_COUNT);

  // response status
  logic       fetch_busy;
  logic [1:0] take_status;

  always_comb
    if (in_data_q[14] ? !writable : !readable)
      take_status = STATUS_REFUSED;
    else if (in_data_q[14] && header_address == REG_FETCH_ADDR && fetch_busy)
      take_status = STATUS_BUSY;
    else
      take_status = STATUS_DONE;

  // taken frame, held for its data slot
  logic       take_q;
  logic       take_write_q;
  logic       write_accept_q;
  logic [7:0] take_address_q;

  always_ff @(posedge rclk)
    if (!ring_reset_n) begin
      take_q <= 1'b0;
      take_write_q <= 1'b0;
      write_accept_q <= 1'b0;
    end else begin
      take_q <= take;
      take_write_q <= in_data_q[14];
      write_accept_q <= take && in_data_q[14] && take_status == STATUS_DONE;
    end

  always_ff @(posedge rclk)
    take_address_q <= header_address;

  // register writes
  logic        register_write;
  logic        run_q;
  logic [15:0] fetch_address_q;
  run_config_t config_q;

  assign register_write = write_accept_q;

  always_ff @(posedge rclk)
    if (!ring_reset_n) begin
      run_q <= 1'b0;
      fetch_address_q <= '0;
      config_q <= CONFIG_RESET;
    end else if (register_write) begin
      case (take_address_q)
        REG_CONTROL:     run_q <= in_data_q[0];
        REG_FETCH_ADDR:  fetch_address_q <= in_data_q;
        REG_SEED_LO:     config_q.seed[15:0] <= in_data_q;
        REG_SEED_HI:     config_q.seed[31:16] <= in_data_q;
        REG_BURST_MIX:   {config_q.fixed_weight, config_q.wrap_weight, config_q.incr_weight}
                           <= in_data_q[11:0];
        REG_LEN_RANGE: begin
          config_q.longest_less_one <= in_data_q[11:8];
          config_q.shortest_less_one <= in_data_q[3:0];
        end
        REG_SIZE_MIX:    {config_q.strobe_holes, config_q.unaligned_weight, config_q.narrow_weight}
                           <= in_data_q[8:0];
        REG_ID_POOL:     config_q.id_pool <= in_data_q;
        REG_WINDOW_LO:   config_q.window_base[15:0] <= in_data_q;
        REG_WINDOW_HI:   config_q.window_base[25:16] <= in_data_q[9:0];
        REG_AXI_ATTR: begin
          config_q.qos <= in_data_q[11:8];
          {config_q.prot, config_q.cache} <= in_data_q[6:0];
        end
        REG_THROTTLE:    {config_q.bready_low_weight, config_q.rready_low_weight} <= in_data_q;
        REG_TIMEOUT:     config_q.timeout <= in_data_q;
        REG_CAPS: begin
          config_q.write_cap <= in_data_q[12:8];
          config_q.read_cap <= in_data_q[4:0];
        end
        REG_READ_COUNT:  config_q.read_count <= in_data_q;
        REG_WRITE_COUNT: config_q.write_count <= in_data_q;
        default: ;
      endcase
    end

  // run start and fetch start
  logic config_load;
  logic fetch_start;

  assign config_load = register_write && take_address_q == REG_CONTROL && in_data_q[0] && !run_q;
  assign fetch_start = register_write && take_address_q == REG_FETCH_ADDR;

  // fetch result
  logic                fetch_complete;
  logic [31:0]         fetch_result;
  logic                fetch_done_q;
  logic [31:0]         fetch_data_q;
  logic                engine_in_reset_seen;
  engine_status_t      engine_status_seen;

  always_ff @(posedge rclk)
    if (!ring_reset_n) begin
      fetch_done_q <= 1'b0;
      fetch_data_q <= '0;
    end else if (fetch_complete) begin
      fetch_done_q <= 1'b1;
      fetch_data_q <= fetch_result;
    end else if (fetch_start) begin
      fetch_done_q <= 1'b0;
    end

  // register reads
  logic [15:0] read_value;

  always_comb
    case (take_address_q)
      REG_ID:            read_value = BLOCK_ID;
      REG_CONTROL:       read_value = {15'd0, run_q};
      REG_STATUS:        read_value = {8'd0, engine_status_seen.ended, engine_status_seen.error,
                                       fetch_done_q, engine_status_seen.locked,
                                       engine_in_reset_seen, engine_status_seen.preload_done,
                                       engine_status_seen.issuing, engine_status_seen.busy};
      REG_FETCH_ADDR:    read_value = fetch_address_q;
      REG_FETCH_DATA_LO: read_value = fetch_data_q[15:0];
      REG_FETCH_DATA_HI: read_value = fetch_data_q[31:16];
      REG_SEED_LO:       read_value = config_q.seed[15:0];
      REG_SEED_HI:       read_value = config_q.seed[31:16];
      REG_BURST_MIX:     read_value = {4'd0, config_q.fixed_weight, config_q.wrap_weight,
                                       config_q.incr_weight};
      REG_LEN_RANGE:     read_value = {4'd0, config_q.longest_less_one, 4'd0,
                                       config_q.shortest_less_one};
      REG_SIZE_MIX:      read_value = {7'd0, config_q.strobe_holes, config_q.unaligned_weight,
                                       config_q.narrow_weight};
      REG_ID_POOL:       read_value = config_q.id_pool;
      REG_WINDOW_LO:     read_value = config_q.window_base[15:0];
      REG_WINDOW_HI:     read_value = {6'd0, config_q.window_base[25:16]};
      REG_AXI_ATTR:      read_value = {4'd0, config_q.qos, 1'b0, config_q.prot, config_q.cache};
      REG_THROTTLE:      read_value = {config_q.bready_low_weight, config_q.rready_low_weight};
      REG_TIMEOUT:       read_value = config_q.timeout;
      REG_CAPS:          read_value = {3'd0, config_q.write_cap, 3'd0, config_q.read_cap};
      REG_READ_COUNT:    read_value = config_q.read_count;
      REG_WRITE_COUNT:   read_value = config_q.write_count;
      default:           read_value = '0;
    endcase

  // output stage
  // The raw pin clears the outputs too, so they fall at the first edge that
  // samples rresetn low rather than one edge later.
  logic [15:0] out_data_q;
  logic        out_frame_q;

  always_ff @(posedge rclk)
    if (!rresetn || !ring_reset_n) begin
      out_data_q <= '0;
      out_frame_q <= 1'b0;
    end else begin
      out_frame_q <= in_frame_q;
      if (take)
        out_data_q <= {1'b1, in_data_q[14:10], take_status, in_data_q[7:0]};
      else if (request)
        out_data_q <= {in_data_q[15:14], in_data_q[13:10] - 4'd1, in_data_q[9:0]};
      else if (take_q && !take_write_q)
        out_data_q <= read_value;
      else
        out_data_q <= in_data_q;
    end

  assign ring_out_data = out_data_q;
  assign ring_out_frame = out_frame_q;

  atg_cdc u_cdc (
    .rclk                 (rclk),
    .ring_reset_n         (ring_reset_n),
    .run_level            (run_q),
    .config_registers     (config_q),
    .config_load          (config_load),
    .fetch_start          (fetch_start),
    .fetch_start_address  (in_data_q),
    .fetch_busy           (fetch_busy),
    .fetch_complete       (fetch_complete),
    .fetch_result         (fetch_result),
    .engine_in_reset_seen (engine_in_reset_seen),
    .engine_status_seen   (engine_status_seen),
    .aclk                 (aclk),
    .aclk_reset_n         (aclk_reset_n),
    .run_request          (run_request),
    .requests_enabled     (requests_enabled),
    .run_config           (run_config),
    .fetch_request        (fetch_request),
    .fetch_address        (fetch_address),
    .fetch_done           (fetch_done),
    .fetch_data           (fetch_data),
    .engine_status        (engine_status)
  );

endmodule
