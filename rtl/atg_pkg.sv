// Hummock-ATG shared types and constants

package atg_pkg;

  // sizes
  localparam int ID_COUNT = 16;
  localparam int ROWS_PER_ID = 8;
  localparam int OFFSET_BITS = 14;
  localparam int LINE_BITS = 8;
  localparam int PRELOAD_BURSTS = 64;
  localparam int LOG_ENTRIES = 256;
  localparam int COUNTER_COUNT = 32;

  // AXI burst codes
  localparam logic [1:0] BURST_FIXED = 2'd0;
  localparam logic [1:0] BURST_INCR = 2'd1;
  localparam logic [1:0] BURST_WRAP = 2'd2;

  // random streams
  localparam logic [31:0] WRITE_STREAM_CONSTANT = 32'h9E37_79B9;
  localparam logic [31:0] READ_STREAM_CONSTANT = 32'h7F4A_7C15;
  localparam logic [31:0] THROTTLE_STREAM_CONSTANT = 32'h2545_F491;

  // error classes
  localparam logic [3:0] CLASS_R_DATA = 4'd1;
  localparam logic [3:0] CLASS_R_RESP = 4'd2;
  localparam logic [3:0] CLASS_R_EARLY = 4'd3;
  localparam logic [3:0] CLASS_R_UNEXPECTED = 4'd4;
  localparam logic [3:0] CLASS_R_LAST = 4'd5;
  localparam logic [3:0] CLASS_R_STABLE = 4'd6;
  localparam logic [3:0] CLASS_B_RESP = 4'd7;
  localparam logic [3:0] CLASS_B_EARLY = 4'd8;
  localparam logic [3:0] CLASS_B_UNEXPECTED = 4'd9;
  localparam logic [3:0] CLASS_B_STABLE = 4'd10;
  localparam logic [3:0] CLASS_R_TIMEOUT = 4'd11;
  localparam logic [3:0] CLASS_B_TIMEOUT = 4'd12;

  // counter indices
  localparam int COUNTER_CYCLES = 0;
  localparam int COUNTER_AR = 1;
  localparam int COUNTER_AW = 2;
  localparam int COUNTER_R_BEATS = 3;
  localparam int COUNTER_W_BEATS = 4;
  localparam int COUNTER_B = 5;
  localparam int COUNTER_R_CHECKED = 6;
  localparam int COUNTER_R_UNCHECKED = 7;
  localparam int COUNTER_ERRORS = 8;
  localparam int COUNTER_NOT_LOGGED = 9;
  localparam int COUNTER_R_ERRORS = 10;
  localparam int COUNTER_B_ERRORS = 11;
  localparam int COUNTER_LOG_COUNT = 12;
  localparam int COUNTER_CLASS_BASE = 16;

  // ring register addresses
  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [7:0] REG_CONTROL = 8'h01;
  localparam logic [7:0] REG_STATUS = 8'h02;
  localparam logic [7:0] REG_FETCH_ADDR = 8'h03;
  localparam logic [7:0] REG_FETCH_DATA_LO = 8'h04;
  localparam logic [7:0] REG_FETCH_DATA_HI = 8'h05;
  localparam logic [7:0] REG_SEED_LO = 8'h10;
  localparam logic [7:0] REG_SEED_HI = 8'h11;
  localparam logic [7:0] REG_BURST_MIX = 8'h12;
  localparam logic [7:0] REG_LEN_RANGE = 8'h13;
  localparam logic [7:0] REG_SIZE_MIX = 8'h14;
  localparam logic [7:0] REG_ID_POOL = 8'h15;
  localparam logic [7:0] REG_WINDOW_LO = 8'h16;
  localparam logic [7:0] REG_WINDOW_HI = 8'h17;
  localparam logic [7:0] REG_AXI_ATTR = 8'h18;
  localparam logic [7:0] REG_THROTTLE = 8'h19;
  localparam logic [7:0] REG_TIMEOUT = 8'h1A;
  localparam logic [7:0] REG_CAPS = 8'h1B;
  localparam logic [7:0] REG_READ_COUNT = 8'h1C;
  localparam logic [7:0] REG_WRITE_COUNT = 8'h1D;

  localparam logic [15:0] BLOCK_ID = 16'h4854;

  // run configuration, copied into aclk at the start of a run
  typedef struct packed {
    logic [31:0] seed;
    logic [3:0] fixed_weight;
    logic [3:0] wrap_weight;
    logic [3:0] incr_weight;
    logic [3:0] longest_less_one;
    logic [3:0] shortest_less_one;
    logic strobe_holes;
    logic [3:0] unaligned_weight;
    logic [3:0] narrow_weight;
    logic [15:0] id_pool;
    logic [25:0] window_base;
    logic [3:0] qos;
    logic [2:0] prot;
    logic [3:0] cache;
    logic [7:0] bready_low_weight;
    logic [7:0] rready_low_weight;
    logic [15:0] timeout;
    logic [4:0] write_cap;
    logic [4:0] read_cap;
    logic [15:0] read_count;
    logic [15:0] write_count;
  } run_config_t;

  // engine status, each bit synchronized on its own into rclk
  typedef struct packed {
    logic ended;
    logic error;
    logic locked;
    logic preload_done;
    logic issuing;
    logic busy;
  } engine_status_t;

  // one error on its way to the log
  typedef struct packed {
    logic [3:0] error_class;
    logic [3:0] id;
    logic [1:0] response;
    logic [3:0] beat;
    logic [7:0] line;
    logic [3:0] lane;
  } error_record_t;

  // request as it leaves the stimulus generator
  typedef struct packed {
    logic [15:0] sequence_number;
    logic [3:0] id_start;
    logic [13:0] offset;
    logic [2:0] size;
    logic [3:0] length_less_one;
    logic [1:0] burst;
    logic [7:0] first_line;
    logic [7:0] last_line;
    logic preload;
  } request_t;

  // engine states as fetched from address 0x300
  localparam logic [1:0] STATE_IDLE = 2'd0;
  localparam logic [1:0] STATE_PRELOAD = 2'd1;
  localparam logic [1:0] STATE_RUNNING = 2'd2;
  localparam logic [1:0] STATE_DRAINING = 2'd3;

  function automatic logic [31:0] xorshift_step(input logic [31:0] x);
    logic [31:0] x1;
    logic [31:0] x2;
    x1 = x ^ (x << 13);
    x2 = x1 ^ (x1 >> 17);
    return x2 ^ (x2 << 5);
  endfunction

  function automatic logic [31:0] rotate_left(input logic [31:0] value, input int amount);
    return (value << amount) | (value >> (32 - amount));
  endfunction

  // W data word of a beat. Each word rotates the key by another byte and the
  // AND step is not linear, so no bit of a word copies a bit of another word
  // and a swap of two byte lanes shows in about half the beats.
  function automatic logic [31:0] write_word(input logic [31:0] seed, input logic [31:0] key, input int word);
    logic [31:0] mixed;
    logic [31:0] spread;
    mixed = xorshift_step(seed ^ rotate_left(key, 8 * word));
    spread = mixed ^ (rotate_left(mixed, 8) & rotate_left(mixed, 19));
    return xorshift_step(spread);
  endfunction

  // generator start value, with 0 replaced by 1
  function automatic logic [31:0] stream_start(input logic [31:0] seed, input logic [31:0] constant);
    logic [31:0] value;
    value = seed ^ constant;
    return (value == 32'd0) ? 32'd1 : value;
  endfunction

  // window offset of beat n of a legal burst
  function automatic logic [13:0] beat_offset(input logic [13:0] offset, input logic [2:0] size,
                                              input logic [3:0] length_less_one, input logic [1:0] burst,
                                              input logic [3:0] beat);
    logic [13:0] size_mask;
    logic [13:0] container_mask;
    logic [13:0] step;
    size_mask = (14'd1 << size) - 14'd1;
    step = 14'(beat) << size;
    container_mask = ((14'(length_less_one) + 14'd1) << size) - 14'd1;
    if (burst == BURST_FIXED || beat == 4'd0)
      return offset;
    else if (burst == BURST_WRAP)
      return (offset & ~container_mask) | ((offset + step) & container_mask);
    else
      return (offset & ~size_mask) + step;
  endfunction

  // byte lanes of a 16-byte beat that carry data for a transfer at this offset
  function automatic logic [15:0] active_lanes(input logic [3:0] low, input logic [2:0] size);
    logic [4:0] high;
    logic [15:0] lanes;
    high = 5'({low & ~((4'd1 << size) - 4'd1)}) + (5'd1 << size) - 5'd1;
    for (int lane = 0; lane < 16; lane++)
      lanes[lane] = (5'(lane) >= 5'(low)) && (5'(lane) <= high);
    return lanes;
  endfunction

  // lowest pool member at or above start, counting cyclically
  function automatic logic [3:0] first_in_pool(input logic [3:0] start, input logic [15:0] pool);
    logic [31:0] doubled;
    logic [15:0] rotated;
    logic [3:0] index;
    doubled = {pool, pool} >> start;
    rotated = doubled[15:0];
    index = 4'd0;
    for (int bit_index = 15; bit_index >= 0; bit_index--)
      if (rotated[bit_index])
        index = 4'(bit_index);
    return start + index;
  endfunction

  // modular index a lies 1 to 32 places after b
  function automatic logic is_after(input logic [5:0] a, input logic [5:0] b);
    logic [5:0] distance;
    distance = a - b - 6'd1;
    return !distance[5];
  endfunction

endpackage
