// Mesh link pipeline stage

module atg_link (
  input  logic         clk,
  input  logic [287:0] link_in,
  output logic [287:0] link_out
);

  logic [287:0] link_q;

  always_ff @(posedge clk)
    link_q <= link_in;

  assign link_out = link_q;

endmodule
