// Single-port 512 x 32 SRAM macro with its output register.
module nacre_sram (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        test_mode,   // test path; checks hold off in scan test
  input  logic        men,
  input  logic        wen,
  input  logic        ren,
  input  logic [8:0]  addr,
  input  logic [31:0] din,
  input  logic        bist_en,
  input  logic        bist_men,
  input  logic        bist_wen,
  input  logic        bist_ren,
  input  logic [8:0]  bist_addr,
  input  logic [31:0] bist_din,
  output logic [31:0] dout
);

  logic [31:0] macro_dout;
  logic [31:0] test_word;
  logic [31:0] dout_next;
  logic        read_issued;
  logic        read_pending;
  logic        read_clk;
  logic        dout_clk;

  // MACRO
  RM_IHPSG13_1P_512x32_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (men),
    .A_WEN       (wen),
    .A_REN       (ren),
    .A_ADDR      (addr),
    .A_DIN       (din),
    .A_DLY       (1'b1),
    .A_DOUT      (macro_dout),
    .A_BM        ({32{1'b1}}),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (bist_en),
    .A_BIST_MEN  (bist_men),
    .A_BIST_WEN  (bist_wen),
    .A_BIST_REN  (bist_ren),
    .A_BIST_ADDR (bist_addr),
    .A_BIST_DIN  (bist_din),
    .A_BIST_BM   ({32{1'b1}})
  );

  // OUTPUT REGISTER
  assign read_issued = bist_en ? (bist_men & bist_ren) : (men & ren);

  // The output register's gate sits below this one, so the wrapper's whole branch stops while the port is idle
  // and read_pending does not take a gate of its own.
  nacre_clock_gate u_read_gate (
    .clk     (clk),
    .en      (read_issued | read_pending),
    .test_en (scan_en),
    .gclk    (read_clk)
  );

  // No reset: the flag settles one cycle after its inputs leave reset.
  always_ff @(posedge read_clk) begin
    read_pending <= read_issued;
  end

  nacre_clock_gate u_dout_gate (
    .clk     (read_clk),
    .en      (read_pending),
    .test_en (scan_en),
    .gclk    (dout_clk)
  );

  // TEST PATH
  // In scan test the output register takes the functional port's data, address and strobes in place of the
  // macro's output, which the patterns cannot know. The logic in front of the macro is then observed and the logic
  // behind the register controlled.
  assign test_word = din ^ {20'd0, ren, wen, men, addr};
  assign dout_next = test_mode ? test_word : macro_dout;

  always_ff @(posedge dout_clk) begin
    dout <= dout_next;
  end

  // PORT SWITCH CHECK
  // Written as plain boolean properties because the synthesis front end takes no implication.
  logic port_idle;

  assign port_idle = !men && !bist_men;

  bist_switch_idle_before: assert property (@(posedge clk) disable iff ((rst_n !== 1'b1) || (test_mode !== 1'b0))
    (bist_en == $past(bist_en)) || ($past(port_idle, 1) && $past(port_idle, 2))
  );

  bist_switch_idle_after: assert property (@(posedge clk) disable iff ((rst_n !== 1'b1) || (test_mode !== 1'b0))
    ((bist_en == $past(bist_en)) && ($past(bist_en, 1) == $past(bist_en, 2))) || port_idle
  );

endmodule
