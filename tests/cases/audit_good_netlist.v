module audit_good_leaf (a, b, y);
  input a, b;
  output y;

  NAND2x1_ASAP7_75t_SL u_nand (.A(a), .B(b), .Y(y));
endmodule

module audit_good (clk, a, b, y, \bus[0] );
  input clk, a, b;
  output y;
  output \bus[0] ;
  wire n1, n2;
  wire [63:0] read_data;

  assign \bus[0] = n1;
  audit_good_leaf u_leaf (.a(a), .b(b), .y(n1));
  INVx2_ASAP7_75t_R \u_inv[0] (.A(n1), .Y(n2));
  DFFHQNx1_ASAP7_75t_L u_flop (.CLK(clk), .D(n2), .QN(y));
  fakeram_256x64 u_ram (.clk(clk), .ce_in(a), .we_in(1'b0), .addr_in(8'h00), .wd_in(64'd0), .rd_out(read_data));
  TAPCELL_ASAP7_75t_R TAP_0 ();
  FILLERxp5_ASAP7_75t_R FILLER_0 ();
endmodule
