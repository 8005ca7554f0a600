module chip(clk, strobe, pclk, test_mode, enable, d, q);
  input clk;
  input pclk;
  input strobe;
  wire strobe_clk;
  input test_mode;
  input enable;
  input [1:0] d;
  output q;
  wire clk_core;
  wire clk_tree;
  wire clk_inverted;
  wire gated_clk;
  wire pixel_clk;
  wire pixel_gated;
  wire \u_core.u_a.data[0] ;
  wire \u_core.u_a.data[1] ;
  wire \u_core.u_c.divide ;
  wire [2:0] state;
  sg13g2_IOPadIn \pad_clk.u_cell  (
    .p2c(clk_core),
    .pad(clk)
  );
  sg13g2_buf_4 clock_buffer (
    .A(clk_core),
    .X(clk_tree)
  );
  sg13g2_inv_2 clock_inverter (
    .A(clk_tree),
    .Y(clk_inverted)
  );
  sg13g2_slgcp_1 \u_core.u_a.u_data_gate.u_cell  (
    .GCLK(gated_clk),
    .CLK(clk_tree),
    .GATE(enable),
    .SCE(test_mode)
  );
  sg13g2_mux2_2 \u_core.u_clkrst.u_pixel_clock_mux.u_cell  (
    .X(pixel_clk),
    .A0(pclk),
    .A1(clk_tree),
    .S(test_mode)
  );
  sg13g2_slgcp_1 \u_core.u_b.u_hold_gate.u_cell  (
    .GCLK(pixel_gated),
    .CLK(pixel_clk),
    .GATE(enable),
    .SCE(test_mode)
  );
  sg13g2_dfrbpq_1 \u_core.u_a.data[0]$_DFF_P_  (
    .Q(\u_core.u_a.data[0] ),
    .CLK(gated_clk),
    .D(d[0]),
    .RESET_B(1'b1)
  );
  sg13g2_dfrbpq_1 \u_core.u_a.data[1]$_DFF_P_  (
    .Q(\u_core.u_a.data[1] ),
    .CLK(gated_clk),
    .D(d[1]),
    .RESET_B(1'b1)
  );
  sg13g2_dfrbpq_1 \u_core.u_a.state[0]$_DFF_PP0_  (
    .Q(state[0]),
    .CLK(clk_tree),
    .D(d[0]),
    .RESET_B(1'b1)
  );
  sg13g2_dfrbpq_1 \u_core.u_b.sample$_DFF_P_  (
    .Q(state[1]),
    .CLK(pixel_clk),
    .D(d[1]),
    .RESET_B(1'b1)
  );
  sg13g2_dfrbpq_2 \u_core.u_b.hold$_DFF_P_  (
    .Q(state[2]),
    .CLK(pixel_gated),
    .D(state[1]),
    .RESET_B(1'b1)
  );
  sg13g2_nand2_1 strobe_gate (
    .A(clk_tree),
    .B(strobe),
    .Y(strobe_clk)
  );
  sg13g2_dfrbpq_1 \u_core.u_c.falling$_DFF_N_  (
    .Q(),
    .CLK(strobe_clk),
    .D(state[0]),
    .RESET_B(1'b1)
  );
  sg13g2_dfrbp_1 \u_core.u_c.divide$_DFF_P_  (
    .Q(\u_core.u_c.divide ),
    .Q_N(),
    .CLK(clk_tree),
    .D(\u_core.u_c.divide ),
    .RESET_B(1'b1)
  );
  sg13g2_dfrbpq_1 \u_core.u_c.slow$_DFF_P_  (
    .Q(),
    .CLK(\u_core.u_c.divide ),
    .D(state[2]),
    .RESET_B(1'b1)
  );
  assign q = \u_core.u_a.data[1] ;
endmodule
