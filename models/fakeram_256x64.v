// Simulation model of the kit's 256 x 64 single-port RAM macro

module fakeram_256x64 (
  input  wire        clk,
  input  wire        ce_in,
  input  wire        we_in,
  input  wire [7:0]  addr_in,
  input  wire [63:0] wd_in,
  output reg  [63:0] rd_out
);

  reg [63:0] mem [0:255];

  // A write also loads the old row into rd_out, as the kit's own model does.
  always @(posedge clk)
    if (ce_in) begin
      if (we_in)
        mem[addr_in] <= wd_in;
      rd_out <= mem[addr_in];
    end

endmodule
