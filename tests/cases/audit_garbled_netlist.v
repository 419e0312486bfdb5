module audit_garbled (a, y);
  input a;
  output y;

  INVx2_ASAP7_75t_R u_inv (.A(a), .Y(y));
  always @(a) y = a;
endmodule
