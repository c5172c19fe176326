module vt_share_slvt_heavy (a, b, y);
  input a;
  input b;
  output y;
  wire a_n;
  wire b_n;
  wire both;
  wire held;

  INVx1_ASAP7_75t_SL a_inverter (.A(a), .Y(a_n));
  INVx1_ASAP7_75t_SL b_inverter (.A(b), .Y(b_n));
  NOR2xp33_ASAP7_75t_L gate (.A(a_n), .B(b_n), .Y(both));
  BUFx2_ASAP7_75t_R hold_buffer (.A(both), .Y(held));
  BUFx2_ASAP7_75t_R output_buffer (.A(held), .Y(y));
  TAPCELL_ASAP7_75t_R tap ();
endmodule
