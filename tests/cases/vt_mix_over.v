// Netlist with 2 of 3 cells in SLVT, over the 32% limit of check_vt_mix.py
module vt_mix_over (input a, output y);
  wire n1, n2;
  INVx1_ASAP7_75t_SL u_first (.A(a), .Y(n1));
  INVx1_ASAP7_75t_SL u_second (.A(n1), .Y(n2));
  BUFx2_ASAP7_75t_R u_third (.A(n2), .Y(y));
endmodule
