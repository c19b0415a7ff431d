// ----------------------------------------------------------------------------
// fanout.v  One lane phase copy with 25 loads behind buffers
// ----------------------------------------------------------------------------

module fanout (clk, d, x);
 input clk;
 input [1:0] d;
 input x;

 wire phase_n;
 wire phase;
 wire phase_a;
 wire phase_b;
 wire mu_n;

 // Over the limit: an inverter and two buffers hide 12 + 13 loads
 DFFHQNx1_ASAP7_75t_L \u_phase.phase_copy_q[0][0][9]$_DFF_P_  (.CLK(clk), .D(d[0]), .QN(phase_n));
 INVx1_ASAP7_75t_L invert (.A(phase_n), .Y(phase));
 BUFx2_ASAP7_75t_L buffer_a (.A(phase), .Y(phase_a));
 BUFx2_ASAP7_75t_L buffer_b (.A(phase), .Y(phase_b));
 NAND2xp5_ASAP7_75t_L load_a0 (.A(phase_a), .B(x), .Y());
 NAND2xp5_ASAP7_75t_L load_a1 (.A(phase_a), .B(x), .Y());
 NAND2xp5_ASAP7_75t_L load_a2 (.A(phase_a), .B(x), .Y());
 NAND2xp5_ASAP7_75t_L load_a3 (.A(phase_a), .B(x), .Y());
 NAND2xp5_ASAP7_75t_L load_a4 (.A(phase_a), .B(x), .Y());
 NAND2xp5_ASAP7_75t_L load_a5 (.A(phase_a), .B(x), .Y());
 NAND2xp5_ASAP7_75t_L load_a6 (.A(phase_a), .B(x), .Y());
 NAND2xp5_ASAP7_75t_L load_a7 (.A(phase_a), .B(x), .Y());
 NAND2xp5_ASAP7_75t_L load_a8 (.A(phase_a), .B(x), .Y());
 NAND2xp5_ASAP7_75t_L load_a9 (.A(phase_a), .B(x), .Y());
 NAND2xp5_ASAP7_75t_L load_a10 (.A(phase_a), .B(x), .Y());
 NAND2xp5_ASAP7_75t_L load_a11 (.A(phase_a), .B(x), .Y());
 NAND2xp5_ASAP7_75t_L load_b0 (.A(phase_b), .B(x), .Y());
 NAND2xp5_ASAP7_75t_L load_b1 (.A(phase_b), .B(x), .Y());
 NAND2xp5_ASAP7_75t_L load_b2 (.A(phase_b), .B(x), .Y());
 NAND2xp5_ASAP7_75t_L load_b3 (.A(phase_b), .B(x), .Y());
 NAND2xp5_ASAP7_75t_L load_b4 (.A(phase_b), .B(x), .Y());
 NAND2xp5_ASAP7_75t_L load_b5 (.A(phase_b), .B(x), .Y());
 NAND2xp5_ASAP7_75t_L load_b6 (.A(phase_b), .B(x), .Y());
 NAND2xp5_ASAP7_75t_L load_b7 (.A(phase_b), .B(x), .Y());
 NAND2xp5_ASAP7_75t_L load_b8 (.A(phase_b), .B(x), .Y());
 NAND2xp5_ASAP7_75t_L load_b9 (.A(phase_b), .B(x), .Y());
 NAND2xp5_ASAP7_75t_L load_b10 (.A(phase_b), .B(x), .Y());
 NAND2xp5_ASAP7_75t_L load_b11 (.A(phase_b), .B(x), .Y());
 NAND2xp5_ASAP7_75t_L load_b12 (.A(phase_b), .B(x), .Y());

 // At the limit: 24 loads
 DFFHQNx1_ASAP7_75t_L \u_lane0.g_interp[0].u_farrow.s3_mu_q[7]$_DFF_P_  (.CLK(clk), .D(d[1]), .QN(mu_n));
 NAND2xp5_ASAP7_75t_L load_m0 (.A(mu_n), .B(x), .Y());
 NAND2xp5_ASAP7_75t_L load_m1 (.A(mu_n), .B(x), .Y());
 NAND2xp5_ASAP7_75t_L load_m2 (.A(mu_n), .B(x), .Y());
 NAND2xp5_ASAP7_75t_L load_m3 (.A(mu_n), .B(x), .Y());
 NAND2xp5_ASAP7_75t_L load_m4 (.A(mu_n), .B(x), .Y());
 NAND2xp5_ASAP7_75t_L load_m5 (.A(mu_n), .B(x), .Y());
 NAND2xp5_ASAP7_75t_L load_m6 (.A(mu_n), .B(x), .Y());
 NAND2xp5_ASAP7_75t_L load_m7 (.A(mu_n), .B(x), .Y());
 NAND2xp5_ASAP7_75t_L load_m8 (.A(mu_n), .B(x), .Y());
 NAND2xp5_ASAP7_75t_L load_m9 (.A(mu_n), .B(x), .Y());
 NAND2xp5_ASAP7_75t_L load_m10 (.A(mu_n), .B(x), .Y());
 NAND2xp5_ASAP7_75t_L load_m11 (.A(mu_n), .B(x), .Y());
 NAND2xp5_ASAP7_75t_L load_m12 (.A(mu_n), .B(x), .Y());
 NAND2xp5_ASAP7_75t_L load_m13 (.A(mu_n), .B(x), .Y());
 NAND2xp5_ASAP7_75t_L load_m14 (.A(mu_n), .B(x), .Y());
 NAND2xp5_ASAP7_75t_L load_m15 (.A(mu_n), .B(x), .Y());
 NAND2xp5_ASAP7_75t_L load_m16 (.A(mu_n), .B(x), .Y());
 NAND2xp5_ASAP7_75t_L load_m17 (.A(mu_n), .B(x), .Y());
 NAND2xp5_ASAP7_75t_L load_m18 (.A(mu_n), .B(x), .Y());
 NAND2xp5_ASAP7_75t_L load_m19 (.A(mu_n), .B(x), .Y());
 NAND2xp5_ASAP7_75t_L load_m20 (.A(mu_n), .B(x), .Y());
 NAND2xp5_ASAP7_75t_L load_m21 (.A(mu_n), .B(x), .Y());
 NAND2xp5_ASAP7_75t_L load_m22 (.A(mu_n), .B(x), .Y());
 NAND2xp5_ASAP7_75t_L load_m23 (.A(mu_n), .B(x), .Y());
endmodule
