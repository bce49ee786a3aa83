// Run control. A run starts from idle on the run request, copies the ring's
// configuration, preloads the window, then issues random traffic until the
// request falls or the run ends by itself, and drains before it is idle again.
// It also owns the ready throttles and the status bits sent to the ring.

module atg_control
  import atg_pkg::*;
(
  input  logic clk,
  input  logic reset_n,
  input  logic pin_reset_n,
  input  logic scan_en,

  input  logic run_request,
  input  logic requests_enabled,
  input  run_config_t run_config,

  input  logic preload_allocated,
  input  logic preload_in_flight,
  input  logic read_exhausted,
  input  logic write_exhausted,
  input  logic [15:0] removed,
  input  logic timeout_valid,
  input  logic error,
  input  logic drained,

  output run_config_t config_q,
  output logic [15:0] pool,
  output logic start,
  output logic seed_load_q,
  output logic [1:0] state_q,
  output logic busy,
  output logic issuing,
  output logic rready_q,
  output logic bready_q,
  output engine_status_t status_q
);

  logic armed_q;
  logic locked_q;
  logic ended_q;
  logic preload_done_q;
  logic drained_q;
  logic [1:0] state_next;
  logic finished;
  logic stop;

  assign pool = config_q.id_pool & ~removed;
  assign busy = state_q != STATE_IDLE;
  assign issuing = state_q == STATE_PRELOAD || state_q == STATE_RUNNING;
  assign start = state_q == STATE_IDLE && requests_enabled && run_request && armed_q && !locked_q;

  // a run ends by itself when neither direction has requests left, or no ID
  assign finished = pool == 16'd0 ||
                    (state_q == STATE_RUNNING &&
                     (config_q.read_cap == 5'd0 || read_exhausted) &&
                     (config_q.write_cap == 5'd0 || write_exhausted));
  assign stop = !run_request || finished;

  always_comb begin
    state_next = state_q;
    case (state_q)
      STATE_IDLE:
        if (start)
          state_next = STATE_PRELOAD;
      STATE_PRELOAD:
        if (stop)
          state_next = STATE_DRAINING;
        else if (preload_allocated)
          state_next = STATE_RUNNING;
      STATE_RUNNING:
        if (stop)
          state_next = STATE_DRAINING;
      default:
        if (drained_q && drained)
          state_next = STATE_IDLE;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      state_q <= STATE_IDLE;
      armed_q <= 1'b0;
      locked_q <= 1'b0;
      ended_q <= 1'b0;
      preload_done_q <= 1'b0;
      drained_q <= 1'b0;
      seed_load_q <= 1'b0;
    end else begin
      state_q <= state_next;
      seed_load_q <= start;
      drained_q <= drained;

      if (start)
        armed_q <= 1'b0;
      else if (requests_enabled && !run_request)
        armed_q <= 1'b1;

      if (timeout_valid)
        locked_q <= 1'b1;

      if (start)
        ended_q <= 1'b0;
      else if (issuing && finished)
        ended_q <= 1'b1;

      if (start)
        preload_done_q <= 1'b0;
      else if (preload_allocated && !preload_in_flight)
        preload_done_q <= 1'b1;
    end
  end

  // run configuration copy
  logic config_clk;

  atg_clock_gate u_config_gate (
    .clk(clk),
    .enable(start),
    .test_enable(scan_en),
    .gated_clk(config_clk)
  );

  always_ff @(posedge config_clk) begin
    config_q <= run_config;
  end

  // ready throttles
  logic [31:0] throttle_q;
  logic [31:0] throttle_next;
  logic throttling_q;
  logic busy_next;

  assign throttle_next = xorshift_step(throttle_q);
  assign busy_next = state_next != STATE_IDLE;

  always_ff @(posedge clk) begin
    if (!reset_n || start) begin
      throttling_q <= 1'b0;
      throttle_q <= 32'd1;
    end else if (seed_load_q) begin
      throttling_q <= 1'b1;
      throttle_q <= stream_start(config_q.seed, THROTTLE_STREAM_CONSTANT);
    end else if (throttling_q && busy) begin
      throttle_q <= throttle_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n || !pin_reset_n) begin
      rready_q <= 1'b0;
      bready_q <= 1'b0;
    end else begin
      rready_q <= busy_next && throttling_q && !seed_load_q &&
                  !(throttle_next[7:0] < config_q.rready_low_weight);
      bready_q <= busy_next && throttling_q && !seed_load_q &&
                  !(throttle_next[15:8] < config_q.bready_low_weight);
    end
  end

  // status for the ring
  always_ff @(posedge clk) begin
    if (!reset_n)
      status_q <= '0;
    else
      status_q <= '{ended: ended_q, error: error, locked: locked_q, preload_done: preload_done_q,
                    issuing: issuing, busy: busy};
  end

endmodule
