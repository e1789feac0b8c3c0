// ============================================================================
// vt_all_slvt.v -- a netlist whose cells are all SLVT
// ============================================================================

module vt_all_slvt (a, b, y);
 input a;
 input b;
 output y;

 wire n1;
 wire n2;
 wire n3;
 wire n4;
 wire n5;
 wire n6;

 NAND2xp5_ASAP7_75t_SL g1 (.A(a), .B(b), .Y(n1));
 INVx1_ASAP7_75t_SL g2 (.A(n1), .Y(n2));
 AND2x2_ASAP7_75t_SL g3 (.A(n2), .B(a), .Y(n3));
 OR2x2_ASAP7_75t_SL g4 (.A(n3), .B(b), .Y(n4));
 INVx1_ASAP7_75t_SL g5 (.A(n4), .Y(n5));
 BUFx2_ASAP7_75t_SL g6 (.A(n5), .Y(n6));
 BUFx2_ASAP7_75t_SL g7 (.A(n6), .Y(y));
 TIELOx1_ASAP7_75t_SL tie (.L());
endmodule
