// Flip-flop with asynchronous set and clear, built from the kit's only cell that has both.
module nacre_arm_flop (
  input  logic clk,
  input  logic clear_n,   // wins over set_n
  input  logic set_n,
  output logic q
);

  /* verilator lint_off PINCONNECTEMPTY */
  sg13g2_sdfbbp_1 u_cell (
    .Q       (q),
    .Q_N     (),
    .CLK     (clk),
    .D       (q),
    .RESET_B (clear_n),
    .SET_B   (set_n | ~clear_n),
    .SCD     (1'b0),
    .SCE     (1'b0)
  );
  /* verilator lint_on PINCONNECTEMPTY */

endmodule
