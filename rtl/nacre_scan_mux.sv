// Test-mode output multiplexer for one scan chain, built from a kit mux cell.
module nacre_scan_mux (
  input  logic data,
  input  logic scan,   // chain end, joined by the stitch step
  input  logic test_mode,
  output logic pin
);

  sg13g2_mux2_2 u_cell (
    .X  (pin),
    .A0 (data),
    .A1 (scan),
    .S  (test_mode)
  );

endmodule
