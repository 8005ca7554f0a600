// Hand case for the exported scan view, with a known fault list.
module tiny (clk, rst_n, scan_en, a, b, y);
 input clk;
 input rst_n;
 input scan_en;
 input a;
 input b;
 output y;

 wire n1;
 wire n2;
 wire q;

 sg13g2_and2_1 u1 (.A(a), .B(b), .X(n1));
 sg13g2_or2_1 u2 (.A(a), .B(n1), .X(n2));
 sg13g2_xor2_1 u3 (.A(n2), .B(q), .X(y));
 sg13g2_sdfrbpq_1 f (.CLK(clk), .RESET_B(rst_n), .SCE(scan_en), .SCD(a), .D(n2), .Q(q));
endmodule
