// One inverter under the probe grid
module strap_probe (input a, output y);
  INVx1_ASAP7_75t_L u_inverter (.A(a), .Y(y));
endmodule
