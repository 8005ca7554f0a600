module handoff_small (clk, d, q);
  input clk;
  input d;
  output q;
  wire n1;
  sg13g2_dfrbpq_1 u_flop (.CLK(clk), .D(d), .RESET_B(1'b1), .Q(n1));
  sg13g2_buf_1 u_buffer (.A(n1), .X(q));
endmodule
