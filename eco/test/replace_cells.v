module replace_cells (input a, b, c, output [11:0] y);
  FAx1_ASAP7_75t_R fa (.A(a), .B(b), .CI(c), .CON(y[0]), .SN(y[1]));
  HAxp5_ASAP7_75t_L ha (.A(a), .B(c), .CON(y[2]), .SN(y[3]));
  MAJx2_ASAP7_75t_R maj_fast (.A(a), .B(b), .C(c), .Y(y[4]));
  MAJx2_ASAP7_75t_SL maj (.A(c), .B(a), .C(b), .Y(y[5]));
  MAJx3_ASAP7_75t_L maj3 (.A(a), .B(b), .C(c), .Y(y[6]));
  MAJIxp5_ASAP7_75t_R maji (.A(a), .B(b), .C(c), .Y(y[7]));
  FAx1_ASAP7_75t_SL fa_sum (.A(b), .B(c), .CI(a), .SN(y[8]));
  HAxp5_ASAP7_75t_R ha_carry (.A(b), .B(a), .CON(y[9]));
  AND2x2_ASAP7_75t_R keep (.A(a), .B(b), .Y(y[10]));
  XOR2xp5_ASAP7_75t_R keep2 (.A(b), .B(c), .Y(y[11]));
endmodule
