module bad (input a, output y);
  wire n1, n2;
  INVx2_ASAP7_75t_SL u1 (.A(a), .Y(n1));
  INVx2_ASAP7_75t_L u2 (.A(n1), .Y(n2));
  BUFx2_ASAP7_75t_L u3 (.A(n2), .Y(y));
  FILLER_ASAP7_75t_L u4 ();
endmodule
