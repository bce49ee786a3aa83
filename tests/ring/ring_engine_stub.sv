// Engine stand-in for the ring testbench

module ring_engine_stub #(
  parameter logic [3:0] NODE = 4'd0
) (
  input  logic                    aclk,
  input  logic                    aclk_reset_n,
  input  logic                    run_request,
  input  logic                    requests_enabled,
  input  atg_pkg::run_config_t    run_config,
  input  logic                    fetch_request,
  input  logic [15:0]             fetch_address,
  output logic                    fetch_done,
  output logic [31:0]             fetch_data,
  output atg_pkg::engine_status_t engine_status
);

  int fetch_delay = 3;
  int starts = 0;
  int fetches = 0;
  int errors = 0;
  atg_pkg::engine_status_t status_force = '0;
  atg_pkg::run_config_t started_config;

  logic        seen_low_q = 1'b0;
  logic        running_q = 1'b0;
  int          countdown = -1;
  logic [15:0] pending_address;

  function automatic logic [31:0] fetch_word(input logic [15:0] address);
    return {NODE, 12'hA5C, address};
  endfunction

  // fetch responder
  // Data that is not qualified by fetch_done is junk, so a node that samples it
  // at the wrong time reads a wrong word.
  always @(posedge aclk) begin
    fetch_done <= 1'b0;
    fetch_data <= 32'hDEAD_0000 | {16'd0, pending_address ^ 16'hFFFF};

    if (!aclk_reset_n) begin
      countdown <= -1;
    end else if (fetch_request) begin
      if (!requests_enabled || countdown >= 0) begin
        errors++;
        $display("  stub %0d: fetch_request while disabled or busy at %0t", NODE, $time);
      end
      fetches++;
      countdown <= fetch_delay;
      pending_address <= fetch_address;
    end else if (countdown > 0) begin
      countdown <= countdown - 1;
    end else if (countdown == 0) begin
      fetch_done <= 1'b1;
      fetch_data <= fetch_word(pending_address);
      countdown <= -1;
    end
  end

  // run start on a fresh RUN level
  always @(posedge aclk) begin
    if (!aclk_reset_n) begin
      seen_low_q <= 1'b0;
      running_q <= 1'b0;
    end else if (requests_enabled) begin
      if (!run_request) begin
        seen_low_q <= 1'b1;
        running_q <= 1'b0;
      end else if (seen_low_q && !running_q) begin
        seen_low_q <= 1'b0;
        running_q <= 1'b1;
        started_config <= run_config;
        starts++;
      end
    end

    if (aclk_reset_n && running_q && run_config != started_config) begin
      errors++;
      $display("  stub %0d: run_config changed during a run at %0t", NODE, $time);
    end
  end

  assign engine_status = status_force | atg_pkg::engine_status_t'({5'd0, running_q});

endmodule
