`timescale 1ns/1ps

module nacre_sram_access (
  input logic clk,
  input logic men,
  input logic wen,
  input logic ren,
  input logic bist_men,
  input logic bist_wen,
  input logic bist_ren
);

  initial $display("SRAM_MONITOR %m");

  // The macro clocks both of its ports from clk, and its Liberty charges each
  // port's clock edge by that port's own enables, whatever bist_en selects.
  always @(posedge clk) begin
    if (men || wen || ren)
      $display("SRAM_ACCESS %0.3f %m A %b%b%b", $realtime, men, wen, ren);
    if (bist_men || bist_wen || bist_ren)
      $display("SRAM_ACCESS %0.3f %m BIST %b%b%b", $realtime, bist_men, bist_wen, bist_ren);
  end

endmodule

bind nacre_sram nacre_sram_access u_access (
  .clk      (clk),
  .men      (men),
  .wen      (wen),
  .ren      (ren),
  .bist_men (bist_men),
  .bist_wen (bist_wen),
  .bist_ren (bist_ren)
);
