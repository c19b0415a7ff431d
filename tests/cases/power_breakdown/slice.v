// ----------------------------------------------------------------------------
// slice.v  One cell or two of every power group
// ----------------------------------------------------------------------------

module slice (clk, ring_clk, d_in, scan_en, scan_in, q_out);
 input clk;
 input ring_clk;
 input d_in;
 input scan_en;
 input scan_in;
 output q_out;

 wire clk_root;
 wire clk_leaf;
 wire clk_gated;
 wire sram_clk;
 wire ring_clk_delayed;
 wire enable;
 wire zero;
 wire d_buffered;
 wire d_padded;
 wire s1_qn;
 wire s1_q;
 wire s1_buffered;
 wire s2_d;
 wire s2_qn;
 wire s2_padded;
 wire acc_qn;
 wire ring_qn;
 wire result;

 // Clock tree, gate and SRAM clock
 BUFx4_ASAP7_75t_L clkbuf_0_clk (.A(clk), .Y(clk_root));
 BUFx4_ASAP7_75t_L clkbuf_leaf_0_clk (.A(clk_root), .Y(clk_leaf));
 ICGx1_ASAP7_75t_L \u_lane0.u_gate.u_icg  (.CLK(clk_leaf), .ENA(enable), .SE(scan_en), .GCLK(clk_gated));
 BUFx4_ASAP7_75t_L \u_delay_line.u_sram0.u_ram.clock_buffer  (.A(clk_root), .Y(sram_clk));
 BUFx4_ASAP7_75t_L ring_clk_delay1 (.A(ring_clk), .Y(ring_clk_delayed));

 // Ties
 TIEHIx1_ASAP7_75t_L _001_ (.H(enable));
 TIELOx1_ASAP7_75t_L \u_ring.shift_q_tie  (.L(zero));

 // Port input with its hold buffer
 BUFx2_ASAP7_75t_L input1 (.A(d_in), .Y(d_buffered));
 BUFx2_ASAP7_75t_L hold1 (.A(d_buffered), .Y(d_padded));
 SDFHx1_ASAP7_75t_L \u_lane0.s1_q  (.CLK(clk_leaf), .D(d_padded), .SE(scan_en), .SI(scan_in), .QN(s1_qn));

 // Lane logic with a repair buffer
 INVx1_ASAP7_75t_L _002_ (.A(s1_qn), .Y(s1_q));
 BUFx2_ASAP7_75t_SL rebuffer1 (.A(s1_q), .Y(s1_buffered));
 NAND2x1_ASAP7_75t_SL _003_ (.A(s1_buffered), .B(s1_qn), .Y(s2_d));
 SDFHx1_ASAP7_75t_L \u_lane0.s2_q  (.CLK(clk_gated), .D(s2_d), .SE(scan_en), .SI(s1_qn), .QN(s2_qn));

 // Functional hold buffer into the detector
 BUFx2_ASAP7_75t_L hold2 (.A(s2_qn), .Y(s2_padded));
 SDFHx1_ASAP7_75t_L \u_ted.acc_q  (.CLK(clk_leaf), .D(s2_padded), .SE(scan_en), .SI(s2_qn), .QN(acc_qn));

 // Delay line and ring
 fakeram_256x64 \u_delay_line.u_sram0.u_ram  (.clk(sram_clk), .ce_in(acc_qn));
 SDFHx1_ASAP7_75t_L \u_ring.shift_q  (.CLK(ring_clk_delayed), .D(zero), .SE(scan_en), .SI(acc_qn), .QN(ring_qn));

 // Output
 XOR2x2_ASAP7_75t_L _004_ (.A(acc_qn), .B(ring_qn), .Y(result));
 BUFx2_ASAP7_75t_L output1 (.A(result), .Y(q_out));

 TAPCELL_ASAP7_75t_L TAP_TAPCELL_ROW_0_1 ();
endmodule
