// SLVT share over the limit: 3 SLVT cells of 9
module slvt_bad (clk, a, b, y);
 input clk;
 input a;
 input b;
 output y;
 wire n1;
 wire n2;
 wire n3;
 wire n4;
 wire n5;
 wire n6;
 wire q;

 NAND2xp5_ASAP7_75t_SL u_nand (.A(a),
    .B(b),
    .Y(n1));
 INVx1_ASAP7_75t_SL u_inv (.A(n1),
    .Y(n2));
 BUFx2_ASAP7_75t_SL \u_buf[0] (.A(n2),
    .Y(n3));
 NOR2xp33_ASAP7_75t_R u_nor (.A(n3),
    .B(a),
    .Y(n4));
 INVx1_ASAP7_75t_R u_inv_r (.A(n4),
    .Y(n5));
 XOR2xp5_ASAP7_75t_R u_xor (.A(n5),
    .B(b),
    .Y(n6));
 DFFHQNx1_ASAP7_75t_R u_flop (.CLK(clk),
    .D(n6),
    .QN(q));
 INVx1_ASAP7_75t_R u_out (.A(q),
    .Y(y));
 TIELOx1_ASAP7_75t_L u_tie ();
 TAPCELL_ASAP7_75t_R PHY_0 ();
 FILLER_ASAP7_75t_R FILLER_0 ();
 FILLERxp5_ASAP7_75t_R FILLER_1 ();
 DECAPx2_ASAP7_75t_R FILLER_2 ();
 DECAPx4_ASAP7_75t_L FILLER_3 ();
 FILLER_ASAP7_75t_R FILLER_4 ();
 FILLER_ASAP7_75t_R FILLER_5 ();
 FILLER_ASAP7_75t_R FILLER_6 ();
endmodule
