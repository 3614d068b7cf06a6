module heavy (input a, output y);
  wire n1;
  INVx1_ASAP7_75t_SL u1 (.A(a), .Y(n1));
  INVx1_ASAP7_75t_SL u2 (.A(n1), .Y(y));
  BUFx2_ASAP7_75t_L u3 (.A(a), .Y());
endmodule
