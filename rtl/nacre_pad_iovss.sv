// I/O ground pad.
module nacre_pad_iovss;

  // Supply pins are left to the layout's global connections.
  /* verilator lint_off PINMISSING */
  (* keep *)
  sg13g2_IOPadIOVss u_cell ();
  /* verilator lint_on PINMISSING */

endmodule
