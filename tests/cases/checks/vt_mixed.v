// ============================================================================
// vt_mixed.v -- a netlist whose flavour mix meets the limits
// ============================================================================

module vt_mixed (a, b, y);
 input a;
 input b;
 output y;

 wire n1;
 wire n2;
 wire n3;
 wire n4;
 wire n5;
 wire n6;

 NAND2xp5_ASAP7_75t_R g1 (.A(a), .B(b), .Y(n1));
 INVx1_ASAP7_75t_R g2 (.A(n1), .Y(n2));
 AND2x2_ASAP7_75t_R g3 (.A(n2), .B(a), .Y(n3));
 OR2x2_ASAP7_75t_R g4 (.A(n3), .B(b), .Y(n4));
 INVx1_ASAP7_75t_L g5 (.A(n4), .Y(n5));
 BUFx2_ASAP7_75t_L g6 (.A(n5), .Y(n6));
 BUFx2_ASAP7_75t_SL g7 (.A(n6), .Y(y));
 TIELOx1_ASAP7_75t_R tie (.L());
endmodule
