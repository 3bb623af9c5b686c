module notch_pin (
  input  a,
  input  b,
  output y,
  output z
);

  BUFx4_ASAP7_75t_R u_notch (.A(a), .Y(y));
  BUFx4_ASAP7_75t_R u_west (.A(b), .Y(z));

endmodule
