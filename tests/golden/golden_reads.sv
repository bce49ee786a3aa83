`timescale 1ns/1ps

// Golden macro read enables, bound into the top-level testbench by run.sh

package golden_reads_pkg;

  // macro reads taken at the last aclk edge, {bank, high half, row}
  logic [10:0] reads [$];

endpackage

module golden_read_probe
  import golden_reads_pkg::*;
(
  input wire       rclk,
  input wire       ren_in,
  input wire [6:0] raddr_in
);

  int bank = -1;
  bit high = 0;

  // The instance path gives bank and half. It reads the same in the RTL and in the
  // flat netlists, where each macro keeps its hierarchical name. The table macros
  // have no bank and stay out.
  initial begin
    string path;
    path = $sformatf("%m");
    for (int i = 0; i + 8 <= path.len(); i++)
      if (path.substr(i, i + 6) == "g_bank[" && path[i+7] >= "0" && path[i+7] <= "7")
        bank = path[i+7] - "0";
    for (int i = 0; i + 4 <= path.len(); i++)
      if (path.substr(i, i + 3) == "u_hi")
        high = 1;
  end

  always @(posedge rclk)
    if (bank >= 0 && ren_in === 1'b1)
      reads.push_back({3'(bank), high, raddr_in});

endmodule

module golden_read_check
  import hummock_atg_tb_pkg::*;
  import golden_reads_pkg::*;
(
  input wire aclk,
  input wire aresetn
);

  bit reset_seen = 0;
  bit armed = 0;
  int checked = 0;

  // judged from the first release of aresetn, before which the stage flops are random
  always @(posedge aclk) begin
    if (!aresetn)
      reset_seen = 1;
    else if (reset_seen)
      armed = 1;
  end

  always @(negedge aclk) begin
    string macros;
    string half;
    if (armed && reads.size() > 0) begin
      if (reads.size() != 2 || reads[0][10:8] != reads[1][10:8] || reads[0][7] == reads[1][7]
          || reads[0][6:0] != reads[1][6:0]) begin
        macros = "";
        foreach (reads[i]) begin
          half = reads[i][7] ? "high" : "low";
          macros = {macros, $sformatf(" bank %0d %s row %0d", reads[i][10:8], half, reads[i][6:0])};
        end
        fail($sformatf("golden read enabled %0d macros:%s", reads.size(), macros));
      end else
        checked++;
    end
    reads.delete();
  end

  final
    $display("golden reads checked: %0d", checked);

endmodule

// The sign-off's bench may not reach inside the design, so these binds live here and
// only run.sh compiles them.
bind fakeregfile_128x64 golden_read_probe u_golden_read_probe (.rclk(rclk), .ren_in(ren_in), .raddr_in(raddr_in));
bind hummock_atg_tb golden_read_check u_golden_read_check (.aclk(aclk), .aresetn(aresetn));
