module rbu_part (a,
    b,
    y);
 input a;
 input b;
 output y;

 wire n1;
 wire n2;
 wire n3;

 TAPCELL_ASAP7_75t_L tap_1 ();
 NAND2x1_ASAP7_75t_SL u_nand (.A(a),
    .B(b),
    .Y(n1));
 INVx1_ASAP7_75t_SL u_inverter (.A(n1),
    .Y(n2));
 BUFx2_ASAP7_75t_R u_buffer (.A(n2),
    .Y(n3));
 BUFx2_ASAP7_75t_L u_driver (.A(n3),
    .Y(y));
endmodule
