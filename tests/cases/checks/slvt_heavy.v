// Two of the three cells are SLVT
module mrl_level (a, b, y);
  input a, b;
  output y;
  wire n1, n2;
  AND2x2_ASAP7_75t_SL u_and (.A(a), .B(b), .Y(n1));
  INVx1_ASAP7_75t_SL u_inverter (.A(n1), .Y(n2));
  BUFx2_ASAP7_75t_R u_buffer (.A(n2), .Y(y));
endmodule
