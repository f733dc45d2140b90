// ============================================================================
// ssu_channel.v : three-cell synthesis netlist of the partition
// ============================================================================

module ssu_channel (clk, in_valid, eg_valid);
  input clk;
  input in_valid;
  output eg_valid;
  wire next_state;
  wire state;
  DFFHQNx1_ASAP7_75t_R state_reg (.CLK(clk), .D(next_state), .QN(state));
  INVx1_ASAP7_75t_R u_invert (.A(state), .Y(next_state));
  AND2x2_ASAP7_75t_R u_valid (.A(state), .B(in_valid), .Y(eg_valid));
endmodule
