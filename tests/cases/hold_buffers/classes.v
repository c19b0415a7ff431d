// ----------------------------------------------------------------------------
// classes.v  One hold buffer chain of each class
// ----------------------------------------------------------------------------

module classes (clk, ring_clk, d_in, scan_en, scan_in, q_out);
 input clk;
 input ring_clk;
 input d_in;
 input scan_en;
 input scan_in;
 output q_out;

 wire clk_leaf;
 wire clk_gated;
 wire enable;
 wire d_padded;
 wire f1_qn;
 wire f1_q;
 wire scan_a;
 wire scan_b;
 wire f2_qn;
 wire joined;
 wire joined_padded;
 wire f3_qn;
 wire ce_padded;
 wire r1_qn;
 wire ring_padded;
 wire f4_qn;

 // Clock tree and gate
 BUFx4_ASAP7_75t_L clkbuf_leaf_0 (.A(clk), .Y(clk_leaf));
 TIEHIx1_ASAP7_75t_L tie_enable (.H(enable));
 ICGx1_ASAP7_75t_L gate (.CLK(clk_leaf), .ENA(enable), .SE(scan_en), .GCLK(clk_gated));

 // Port input
 BUFx2_ASAP7_75t_L hold1 (.A(d_in), .Y(d_padded));
 SDFHx1_ASAP7_75t_L f1 (.CLK(clk_leaf), .D(d_padded), .SE(scan_en), .SI(scan_in), .QN(f1_qn));

 // Scan link through an inverter and two buffers
 INVx1_ASAP7_75t_L invert (.A(f1_qn), .Y(f1_q));
 BUFx2_ASAP7_75t_L hold2 (.A(f1_q), .Y(scan_a));
 HB1xp67_ASAP7_75t_R hold3 (.A(scan_a), .Y(scan_b));
 SDFHx1_ASAP7_75t_L f2 (.CLK(clk_leaf), .D(f1_qn), .SE(scan_en), .SI(scan_b), .QN(f2_qn));

 // Register to register through a gate
 NAND2xp5_ASAP7_75t_L join_gate (.A(f1_qn), .B(f2_qn), .Y(joined));
 BUFx2_ASAP7_75t_L hold4 (.A(joined), .Y(joined_padded));
 SDFHx1_ASAP7_75t_L f3 (.CLK(clk_gated), .D(joined_padded), .SE(scan_en), .SI(f2_qn), .QN(f3_qn));

 // SRAM input pin
 BUFx2_ASAP7_75t_L hold5 (.A(f3_qn), .Y(ce_padded));
 fakeram_256x64 ram (.clk(clk_leaf), .ce_in(ce_padded));

 // ring_clk to clk
 SDFHx1_ASAP7_75t_L r1 (.CLK(ring_clk), .D(f3_qn), .SE(scan_en), .SI(f3_qn), .QN(r1_qn));
 BUFx2_ASAP7_75t_L hold6 (.A(r1_qn), .Y(ring_padded));
 SDFHx1_ASAP7_75t_L f4 (.CLK(clk_leaf), .D(ring_padded), .SE(scan_en), .SI(r1_qn), .QN(f4_qn));

 // Output port, which no class above takes
 BUFx2_ASAP7_75t_L hold7 (.A(f4_qn), .Y(q_out));
endmodule
