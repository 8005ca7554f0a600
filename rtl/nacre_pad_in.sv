// Input pad.
module nacre_pad_in (
  input  wire pad,
  output wire core
);

  // Supply pins are left to the layout's global connections.
  /* verilator lint_off PINMISSING */
  sg13g2_IOPadIn u_cell (
    .pad (pad),
    .p2c (core)
  );
  /* verilator lint_on PINMISSING */

endmodule
