// ============================================================================
// scan_pair.v -- two short scan chains for the shift check
// ============================================================================

module scan_pair (clk, scan_en, test_mode, enable, data, scan_in, scan_out);
 input clk;
 input scan_en;
 input test_mode;
 input enable;
 input data;
 input [1:0] scan_in;
 output [1:0] scan_out;

 wire link_in;
 wire link_01;
 wire link_01_held;
 wire link_12;
 wire link_12_inverted;
 wire link_3;
 wire link_34;
 wire link_45;
 wire gated_clk;
 wire scan_en_buffered;

 // chain 0: three flops, a lockup latch and one inverter
 BUFx2_ASAP7_75t_R in_buffer (.A(scan_in[0]), .Y(link_in));
 SDFHx1_ASAP7_75t_R flop_0 (.CLK(clk), .D(data), .SE(scan_en), .SI(link_in), .QN(link_01));
 DLLx1_ASAP7_75t_R lockup (.CLK(clk), .D(link_01), .Q(link_01_held));
 SDFHx1_ASAP7_75t_L flop_1 (.CLK(clk), .D(link_01), .SE(scan_en), .SI(link_01_held), .QN(link_12));
 INVx1_ASAP7_75t_R link_inverter (.A(link_12), .Y(link_12_inverted));
 SDFHx1_ASAP7_75t_SL flop_2 (.CLK(clk), .D(data), .SE(scan_en), .SI(link_12_inverted), .QN(scan_out[0]));

 // chain 1: three flops behind a clock gate opened by the scan enable
 BUFx2_ASAP7_75t_R enable_buffer (.A(scan_en), .Y(scan_en_buffered));
 ICGx1_ASAP7_75t_R gate (.CLK(clk), .ENA(enable), .SE(scan_en_buffered), .GCLK(gated_clk));
 BUFx2_ASAP7_75t_R chain_buffer (.A(scan_in[1]), .Y(link_3));
 SDFHx1_ASAP7_75t_R flop_3 (.CLK(gated_clk), .D(data), .SE(scan_en), .SI(link_3), .QN(link_34));
 SDFHx1_ASAP7_75t_R flop_4 (.CLK(gated_clk), .D(link_34), .SE(scan_en), .SI(link_34), .QN(link_45));
 SDFHx1_ASAP7_75t_R flop_5 (.CLK(gated_clk), .D(data), .SE(scan_en), .SI(link_45), .QN(scan_out[1]));
endmodule
