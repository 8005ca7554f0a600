// Output pad with 16 mA drive.
module nacre_pad_out (
  input  wire core,
  output wire pad
);

  // Supply pins are left to the layout's global connections.
  /* verilator lint_off PINMISSING */
  sg13g2_IOPadOut16mA u_cell (
    .pad (pad),
    .c2p (core)
  );
  /* verilator lint_on PINMISSING */

endmodule
