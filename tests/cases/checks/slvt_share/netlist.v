module slvt_heavy (clk,
    a,
    y);
 input clk;
 input a;
 output y;

 wire n1;
 wire n2;
 wire n3;

 INVx1_ASAP7_75t_SL u_in (.A(a),
    .Y(n1));
 INVx1_ASAP7_75t_SL u_mid (.A(n1),
    .Y(n2));
 DFFHQNx1_ASAP7_75t_SL u_reg (.CLK(clk),
    .D(n2),
    .QN(n3));
 BUFx2_ASAP7_75t_R u_out (.A(n3),
    .Y(y));
 TAPCELL_ASAP7_75t_R TAP_0 ();
 TAPCELL_ASAP7_75t_R TAP_1 ();
endmodule
