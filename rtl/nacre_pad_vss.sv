// Core ground pad.
module nacre_pad_vss;

  // Supply pins are left to the layout's global connections.
  /* verilator lint_off PINMISSING */
  (* keep *)
  sg13g2_IOPadVss u_cell ();
  /* verilator lint_on PINMISSING */

endmodule
