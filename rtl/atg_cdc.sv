// Every crossing between the ring node (rclk) and the engine (aclk). Levels
// cross through atg_sync chains, and wider values through *_hold_q registers
// that are read only once a synchronized level shows they are stable. The fetch
// and the engine-reset notice are four-phase handshakes, so a pulse on either
// side is never lost, and the holding registers have no reset so that a reset
// on one side cannot tear a value that the other side is loading.

module atg_cdc (
  input  logic                       rclk,
  input  logic                       ring_reset_n,
  input  logic                       run_level,
  input  atg_pkg::run_config_t       config_registers,
  input  logic                       config_load,
  input  logic                       fetch_start,
  input  logic [15:0]                fetch_start_address,
  output logic                       fetch_busy,
  output logic                       fetch_complete,
  output logic [31:0]                fetch_result,
  output logic                       engine_in_reset_seen,
  output atg_pkg::engine_status_t    engine_status_seen,

  input  logic                       aclk,
  input  logic                       aclk_reset_n,
  output logic                       run_request,
  output logic                       requests_enabled,
  output atg_pkg::run_config_t       run_config,
  output logic                       fetch_request,
  output logic [15:0]                fetch_address,
  input  logic                       fetch_done,
  input  logic [31:0]                fetch_data,
  input  atg_pkg::engine_status_t    engine_status
);

  // handshake levels, each read in the other domain
  logic fetch_pending_q;
  logic fetch_ack_q;
  logic reset_ack_q;
  logic engine_in_reset_q;

  // rclk: run configuration
  atg_pkg::run_config_t config_hold_q;

  always_ff @(posedge rclk)
    if (config_load)
      config_hold_q <= config_registers;

  // rclk: fetch request
  logic [15:0] fetch_address_hold_q;
  logic        fetch_ack_seen;
  logic [31:0] fetch_data_hold_q;

  always_ff @(posedge rclk)
    if (fetch_start)
      fetch_address_hold_q <= fetch_start_address;

  // While the engine is in reset the node answers a fetch itself with 0.
  assign fetch_complete = (fetch_start && engine_in_reset_seen)
                        || (fetch_pending_q && (engine_in_reset_seen || fetch_ack_seen));
  assign fetch_result = engine_in_reset_seen ? 32'd0 : fetch_data_hold_q;
  assign fetch_busy = fetch_pending_q || fetch_ack_seen;

  always_ff @(posedge rclk)
    if (!ring_reset_n)
      fetch_pending_q <= 1'b0;
    else if (fetch_start && !engine_in_reset_seen)
      fetch_pending_q <= 1'b1;
    else if (fetch_complete)
      fetch_pending_q <= 1'b0;

  // rclk: engine reset acknowledge
  always_ff @(posedge rclk)
    if (!ring_reset_n)
      reset_ack_q <= 1'b0;
    else
      reset_ack_q <= engine_in_reset_seen && (reset_ack_q || !fetch_busy);

  // rclk: synchronizers from aclk
  atg_sync #(.WIDTH(1)) u_in_reset_sync (
    .clk     (rclk),
    .reset_n (ring_reset_n),
    .d       (engine_in_reset_q),
    .q       (engine_in_reset_seen)
  );

  atg_sync #(.WIDTH(1)) u_fetch_ack_sync (
    .clk     (rclk),
    .reset_n (ring_reset_n),
    .d       (fetch_ack_q),
    .q       (fetch_ack_seen)
  );

  atg_sync #(.WIDTH($bits(atg_pkg::engine_status_t))) u_status_sync (
    .clk     (rclk),
    .reset_n (ring_reset_n),
    .d       (engine_status),
    .q       (engine_status_seen)
  );

  // aclk: synchronizers from rclk
  logic fetch_request_seen;
  logic reset_ack_seen;

  atg_sync #(.WIDTH(1)) u_run_sync (
    .clk     (aclk),
    .reset_n (aclk_reset_n),
    .d       (run_level),
    .q       (run_request)
  );

  atg_sync #(.WIDTH(1)) u_fetch_request_sync (
    .clk     (aclk),
    .reset_n (aclk_reset_n),
    .d       (fetch_pending_q),
    .q       (fetch_request_seen)
  );

  // This chain is kept out of the engine reset, because the acknowledge must be
  // seen at its true level straight after a reset to keep the handshake in step.
  atg_sync #(.WIDTH(1)) u_reset_ack_sync (
    .clk     (aclk),
    .reset_n (1'b1),
    .d       (reset_ack_q),
    .q       (reset_ack_seen)
  );

  // aclk: engine reset notice
  // A reset that comes while the previous acknowledge is still high waits in
  // reset_pending_q, and the notice is raised once the acknowledge has fallen.
  // Raising it at once would let the old acknowledge clear it unseen.
  logic reset_pending_q;

  always_ff @(posedge aclk)
    if (!aclk_reset_n)
      reset_pending_q <= 1'b1;
    else if (engine_in_reset_q)
      reset_pending_q <= 1'b0;

  // The set term comes first, so that an engine reset sets the notice from any
  // start value, unknown included. The order changes nothing for known values.
  always_ff @(posedge aclk)
    if ((!aclk_reset_n || reset_pending_q) && !reset_ack_seen)
      engine_in_reset_q <= 1'b1;
    else if (aclk_reset_n && reset_ack_seen)
      engine_in_reset_q <= 1'b0;

  assign requests_enabled = aclk_reset_n && !engine_in_reset_q && !reset_pending_q
                          && !reset_ack_seen;

  // aclk: run configuration
  assign run_config = config_hold_q;

  // aclk: fetch
  logic        fetch_active_q;
  logic        fetch_dropped_q;
  logic        fetch_request_q;
  logic [15:0] fetch_address_q;
  logic        fetch_issue;
  logic        fetch_answer;

  // A ring reset can drop the request while the engine still serves it. That
  // answer is thrown away, because a new request may already be waiting and
  // would otherwise be acknowledged with the old word.
  assign fetch_issue = requests_enabled && fetch_request_seen && !fetch_active_q && !fetch_ack_q;
  assign fetch_answer = fetch_done && fetch_active_q && !fetch_dropped_q && fetch_request_seen;

  always_ff @(posedge aclk)
    if (!aclk_reset_n) begin
      fetch_request_q <= 1'b0;
      fetch_active_q <= 1'b0;
      fetch_dropped_q <= 1'b0;
      fetch_ack_q <= 1'b0;
    end else begin
      fetch_request_q <= fetch_issue;

      if (fetch_issue)
        fetch_active_q <= 1'b1;
      else if (fetch_done)
        fetch_active_q <= 1'b0;

      if (fetch_issue)
        fetch_dropped_q <= 1'b0;
      else if (fetch_active_q && !fetch_request_seen)
        fetch_dropped_q <= 1'b1;

      if (fetch_answer)
        fetch_ack_q <= 1'b1;
      else if (!fetch_request_seen)
        fetch_ack_q <= 1'b0;
    end

  always_ff @(posedge aclk)
    if (fetch_issue)
      fetch_address_q <= fetch_address_hold_q;

  always_ff @(posedge aclk)
    if (fetch_answer)
      fetch_data_hold_q <= fetch_data;

  assign fetch_request = fetch_request_q;
  assign fetch_address = fetch_address_q;

endmodule
