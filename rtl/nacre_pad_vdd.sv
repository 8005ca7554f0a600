// Core supply pad.
module nacre_pad_vdd;

  // Supply pins are left to the layout's global connections.
  /* verilator lint_off PINMISSING */
  (* keep *)
  sg13g2_IOPadVdd u_cell ();
  /* verilator lint_on PINMISSING */

endmodule
