// Outstanding read and write tables with their per-ID tails and read lengths

module atg_otable
  import atg_pkg::*;
(
  input  logic clk,
  input  logic reset_n,
  input  logic start,

  input  logic alloc_valid,
  input  logic alloc_write,
  input  request_t alloc_request,
  input  logic [3:0] alloc_id,
  input  logic [2:0] alloc_slot,

  // allocations whose row is written, counted per ID
  output logic [15:0][5:0] read_tail,
  output logic [15:0][5:0] write_tail,
  output logic [15:0][7:0][3:0] read_lengths,

  input  logic read_table_enable,
  input  logic [6:0] read_table_address,
  output logic [63:0] read_table_data,

  input  logic write_table_enable,
  input  logic [6:0] write_table_address,
  output logic [63:0] write_table_data
);

  logic [15:0][5:0] read_tail_q;
  logic [15:0][5:0] write_tail_q;
  logic [15:0][7:0][3:0] read_lengths_q;
  logic [63:0] read_row;
  logic [63:0] write_row;

  // Rows are written at allocation, not at the address handshake, so that a
  // response that comes before its address still finds its request.
  assign read_row = {41'd0, alloc_request.burst, alloc_request.length_less_one, alloc_request.size,
                     alloc_request.offset};
  assign write_row = {48'd0, alloc_request.last_line, alloc_request.first_line};

  always_ff @(posedge clk) begin
    if (!reset_n || start) begin
      read_tail_q <= '0;
      write_tail_q <= '0;
    end else if (alloc_valid) begin
      if (alloc_write)
        write_tail_q[alloc_id] <= write_tail_q[alloc_id] + 6'd1;
      else
        read_tail_q[alloc_id] <= read_tail_q[alloc_id] + 6'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (alloc_valid && !alloc_write)
      read_lengths_q[alloc_id][alloc_slot] <= alloc_request.length_less_one;
  end

  atg_rf128x64 u_read_table (
    .clk(clk),
    .read_enable(read_table_enable),
    .read_address(read_table_address),
    .read_data(read_table_data),
    .write_enable(alloc_valid && !alloc_write),
    .write_address({alloc_id, alloc_slot}),
    .write_data(read_row),
    .write_mask({41'd0, 23'h7F_FFFF})
  );

  atg_rf128x64 u_write_table (
    .clk(clk),
    .read_enable(write_table_enable),
    .read_address(write_table_address),
    .read_data(write_table_data),
    .write_enable(alloc_valid && alloc_write),
    .write_address({alloc_id, alloc_slot}),
    .write_data(write_row),
    .write_mask({48'd0, 16'hFFFF})
  );

  assign read_tail = read_tail_q;
  assign write_tail = write_tail_q;
  assign read_lengths = read_lengths_q;

endmodule
