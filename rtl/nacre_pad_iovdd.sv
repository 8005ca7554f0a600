// I/O supply pad.
module nacre_pad_iovdd;

  // Supply pins are left to the layout's global connections.
  /* verilator lint_off PINMISSING */
  (* keep *)
  sg13g2_IOPadIOVdd u_cell ();
  /* verilator lint_on PINMISSING */

endmodule
