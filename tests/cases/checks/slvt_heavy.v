// Netlist with four SLVT cells among seven standard cells, over the SLVT limit
module slvt_heavy (clock, a, b, y);
  input clock;
  input a;
  input b;
  output y;
  wire sum;
  wire carry;
  wire both;
  wire held_n;
  wire tap_low;

  XOR2xp5_ASAP7_75t_SL sum_gate (.A(a), .B(b), .Y(sum));
  AND2x2_ASAP7_75t_SL carry_gate (.A(a), .B(b), .Y(carry));
  OR2x2_ASAP7_75t_SL both_gate (.A(sum), .B(carry), .Y(both));
  DFFHQNx1_ASAP7_75t_R held_reg (.CLK(clock), .D(both), .QN(held_n));
  INVx1_ASAP7_75t_SL output_inv (.A(held_n), .Y(y));
  TIELOx1_ASAP7_75t_R tie (.L(tap_low));
  BUFx2_ASAP7_75t_L spare_buf (.A(tap_low));
  TAPCELL_ASAP7_75t_R tap ();
endmodule
