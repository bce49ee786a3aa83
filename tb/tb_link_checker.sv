`timescale 1ns/1ps

// Mesh link driver and one-cycle feedthrough check

module tb_link_checker
  import hummock_atg_tb_pkg::*;
(
  input  logic         aclk,
  output logic [287:0] link_in,
  input  logic [287:0] link_out
);

  logic [287:0] sampled;
  logic [31:0] random_state = 32'h0BAD_F00D;
  int edges = 0;
  int mismatches = 0;

  initial
    link_in = '0;

  // new random link word every cycle, walking ones now and then
  always @(negedge aclk) begin
    for (int i = 0; i < 9; i++) begin
      random_state = xorshift(random_state);
      link_in[i*32 +: 32] = random_state;
    end
    if (edges % 97 == 5)
      link_in = 288'd1 << (edges % 288);
    if (edges % 97 == 6)
      link_in = ~(288'd1 << (edges % 288));
  end

  always @(posedge aclk) begin
    if (edges > 0) begin
      if (link_out !== sampled) begin
        mismatches++;
        if (mismatches <= 5)
          fail($sformatf("link_out %h differs from link_in of the previous cycle %h in bits %h",
                         link_out, sampled, link_out ^ sampled));
      end else
        checks_passed++;
    end
    sampled = link_in;
    edges++;
  end

endmodule
