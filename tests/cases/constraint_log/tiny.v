// One register between two ports
module tiny (input clk, input a, output q, output r);
  wire d;
  BUFx2_ASAP7_75t_R u_in (.A(a), .Y(d));
  DFFHQNx1_ASAP7_75t_R u_reg (.CLK(clk), .D(d), .QN(q));
  BUFx2_ASAP7_75t_R u_out (.A(q), .Y(r));
endmodule
