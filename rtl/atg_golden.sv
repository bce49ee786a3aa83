// Golden memory, eight 128-bit banks of two register files each

module atg_golden (
  input  logic         clk,
  input  logic         reset_n,

  input  logic         write_enable,
  input  logic [13:4]  write_offset,
  input  logic [127:0] write_data,
  input  logic [15:0]  write_strobe,

  input  logic         read_enable,
  input  logic [13:4]  read_offset,
  output logic [127:0] read_data
);

  logic [127:0] write_mask;

  for (genvar lane = 0; lane < 16; lane++) begin : g_mask
    assign write_mask[8*lane+:8] = {8{write_strobe[lane]}};
  end

  logic [7:0][127:0] bank_data;

  for (genvar bank = 0; bank < 8; bank++) begin : g_bank
    logic bank_read;
    logic bank_write;

    assign bank_read = read_enable && (read_offset[6:4] == 3'(bank));
    assign bank_write = write_enable && (write_offset[6:4] == 3'(bank));

    atg_rf128x64 u_lo (
      .clk(clk),
      .read_enable(bank_read),
      .read_address(read_offset[13:7]),
      .read_data(bank_data[bank][63:0]),
      .write_enable(bank_write),
      .write_address(write_offset[13:7]),
      .write_data(write_data[63:0]),
      .write_mask(write_mask[63:0])
    );

    atg_rf128x64 u_hi (
      .clk(clk),
      .read_enable(bank_read),
      .read_address(read_offset[13:7]),
      .read_data(bank_data[bank][127:64]),
      .write_enable(bank_write),
      .write_address(write_offset[13:7]),
      .write_data(write_data[127:64]),
      .write_mask(write_mask[127:64])
    );
  end

  // bank select as an AND-OR chain
  logic [7:0] read_bank_q;

  always_ff @(posedge clk) begin
    if (!reset_n)
      read_bank_q <= 8'd0;
    else if (read_enable)
      read_bank_q <= 8'd1 << read_offset[6:4];
  end

  always_comb begin
    read_data = '0;
    for (int bank = 0; bank < 8; bank++)
      read_data = read_data | (bank_data[bank] & {128{read_bank_q[bank]}});
  end

endmodule
