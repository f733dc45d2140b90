// ============================================================================
// slvt_heavy.v : partition netlist with 40% SLVT cells
// ============================================================================

module ssu_channel (a, y);
 input a;
 output y;
 wire n1;
 wire n2;
 wire n3;
 wire n4;

 INVx1_ASAP7_75t_SL u1 (.A(a),
    .Y(n1));
 INVx1_ASAP7_75t_SL u2 (.A(n1),
    .Y(n2));
 BUFx2_ASAP7_75t_R u3 (.A(n2),
    .Y(n3));
 BUFx2_ASAP7_75t_L u4 (.A(n3),
    .Y(n4));
 BUFx2_ASAP7_75t_R u5 (.A(n4),
    .Y(y));
 FILLER_ASAP7_75t_R FILLER_0_0 ();
 FILLER_ASAP7_75t_R FILLER_0_1 ();
endmodule
