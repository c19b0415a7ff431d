// ----------------------------------------------------------------------------
// unmatched.v  No register with a broadcast name
// ----------------------------------------------------------------------------

module unmatched (clk, d, y);
 input clk;
 input d;
 output y;

 wire count_n;

 DFFHQNx1_ASAP7_75t_L \u_ted.block_pos_q[0]$_DFF_P_  (.CLK(clk), .D(d), .QN(count_n));
 INVx1_ASAP7_75t_L invert (.A(count_n), .Y(y));
endmodule
