`timescale 1ns/1ps

module nacre_xprop_tb;

  localparam real CLK_HALF_NS = 4.255;
  localparam real PCLK_HALF_NS = 25.0;
  localparam real PCLK_PHASE_NS = 3.77;
  localparam real SPI_HALF_NS = 50.0;
  localparam real RESET_NS = 200.0;
  localparam real SETTLE_NS = 1000.0;
  localparam real WATCHDOG_NS = 2.0e6;

  localparam int WIDTH = 32;
  localparam int LINES = 16;
  localparam int LINE_PERIOD = WIDTH + 16;   // vin_pclk cycles from line start to line start

  localparam logic [6:0] ADDR_STATUS = 7'h02;
  localparam logic [6:0] ADDR_IRQ_EN = 7'h03;
  localparam logic [5:0] STATUS_FRAME = 6'h10;

  // PINS
  // Every input but rst_n starts unknown. Data pins that carry nothing stay unknown, so that no control output may
  // depend on them. rst_n is low from the start, with no falling edge, as at power-up.
  logic        clk;
  logic        rst_n = 1'b0;
  logic        vin_pclk;
  logic        vin_lval;
  logic        vin_fval;
  logic [13:0] vin_data;
  logic        spi_sclk;
  logic        spi_cs_n;
  logic        spi_mosi;
  logic        scan_en;
  logic        test_mode;
  wire         vout_clk;
  wire         vout_de;
  wire         vout_lval;
  wire         vout_fval;
  wire  [7:0]  vout_data;
  wire         spi_miso;
  wire         stat_irq;

  nacre_top dut (
    .vin_pclk  (vin_pclk),
    .vin_lval  (vin_lval),
    .vin_fval  (vin_fval),
    .vin_data  (vin_data),
    .vout_clk  (vout_clk),
    .vout_de   (vout_de),
    .vout_lval (vout_lval),
    .vout_fval (vout_fval),
    .vout_data (vout_data),
    .spi_sclk  (spi_sclk),
    .spi_cs_n  (spi_cs_n),
    .spi_mosi  (spi_mosi),
    .spi_miso  (spi_miso),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .clk       (clk),
    .rst_n     (rst_n),
    .stat_irq  (stat_irq)
  );

  // RESULT
  int failures = 0;

  task automatic fail(string what);
    failures++;
    if (failures <= 10) $display("[%0.3f ns] %s", $realtime, what);
  endtask

  task automatic finish_run();
    if (failures == 0) begin
      $display("XPROP PASS");
      $finish;
    end
    $display("XPROP FAIL: %0d problem(s)", failures);
    $fatal(1, "the four-state check failed");
  endtask

  // CLOCKS
  initial begin : core_clock
    #(CLK_HALF_NS);
    clk = 1'b0;
    forever begin
      #(CLK_HALF_NS) clk = 1'b1;
      #(CLK_HALF_NS) clk = 1'b0;
    end
  end

  initial begin : pixel_clock
    #(PCLK_PHASE_NS);
    forever begin
      vin_pclk = 1'b1;
      #(PCLK_HALF_NS);
      vin_pclk = 1'b0;
      #(PCLK_HALF_NS);
    end
  end

  initial begin : watchdog
    #(WATCHDOG_NS);
    fail("watchdog: the run did not end");
    finish_run();
  end

  // CONTROL OUTPUT CHECK
  bit checking = 1'b0;

  always @(negedge clk) begin
    if (checking && $isunknown({vout_clk, vout_de, vout_lval, vout_fval, stat_irq, spi_miso}))
      fail($sformatf("control output unknown: vout_clk %b vout_de %b vout_lval %b vout_fval %b stat_irq %b spi_miso %b",
                     vout_clk, vout_de, vout_lval, vout_fval, stat_irq, spi_miso));
  end

  // OUTPUT COUNT
  int pixels_out = 0;
  int frames_out = 0;
  bit fval_before = 1'b0;

  always @(posedge vout_clk) begin
    if (checking) begin
      if (vout_de === 1'b1) pixels_out++;
      if (vout_fval === 1'b0 && fval_before) frames_out++;
      fval_before = vout_fval === 1'b1;
    end
  end

  // SPI MASTER
  // Mode 0, 100 ns per bit. spi_mosi is unknown on every bit that the port ignores.
  task automatic spi_frame(input logic [31:0] bits, input logic [31:0] known, output logic [31:0] received);
    spi_cs_n = 1'b0;
    #60;
    for (int k = 0; k < 32; k++) begin
      spi_mosi = known[31 - k] ? bits[31 - k] : 1'bx;
      #(SPI_HALF_NS);
      spi_sclk = 1'b1;
      received[31 - k] = spi_miso;
      #(SPI_HALF_NS);
      spi_sclk = 1'b0;
    end
    #60;
    spi_cs_n = 1'b1;
    spi_mosi = 1'bx;
    #300;
  endtask

  // VIDEO SOURCE
  // One frame of WIDTH x LINES, pixels launched 2 ns after each rising vin_pclk edge.
  task automatic pclk_step();
    @(posedge vin_pclk);
    #2.0;
  endtask

  task automatic send_frame();
    vin_fval = 1'b1;
    repeat (2) pclk_step();
    for (int y = 0; y < LINES; y++) begin
      for (int x = 0; x < WIDTH; x++) begin
        vin_lval = 1'b1;
        vin_data = 14'((x * 397 + y * 1021 + 4000) % 16384);
        pclk_step();
      end
      vin_lval = 1'b0;
      vin_data = 'x;
      repeat (y == LINES - 1 ? 4 : LINE_PERIOD - WIDTH) pclk_step();
    end
    vin_fval = 1'b0;
  endtask

  // SEQUENCE
  logic [31:0] received;

  initial begin : run
    scan_en = 1'b0;
    test_mode = 1'b0;
    vin_lval = 1'b0;
    vin_fval = 1'b0;
    vin_data = 'x;
    spi_sclk = 1'b0;
    spi_cs_n = 1'b1;
    spi_mosi = 1'bx;
    #(RESET_NS);
    rst_n = 1'b1;
    #(SETTLE_NS);
    checking = 1'b1;

    // interrupt on a finished frame
    spi_frame({1'b0, ADDR_IRQ_EN, 16'(STATUS_FRAME), 8'h00}, 32'hFFFF_FF00, received);
    pclk_step();
    send_frame();
    wait (frames_out == 1);
    #2000;

    // one read of STATUS
    spi_frame({1'b1, ADDR_STATUS, 24'h0}, 32'hFF00_0000, received);
    #2000;

    $display("%0d output frame(s), %0d pixels, STATUS read %04h", frames_out, pixels_out, received[15:0]);
    if (frames_out != 1 || pixels_out != WIDTH * LINES)
      fail($sformatf("%0d output frame(s) with %0d pixels, expected 1 with %0d", frames_out, pixels_out,
                     WIDTH * LINES));
    if (received[15:0] !== {10'd0, STATUS_FRAME})
      fail($sformatf("STATUS read as %04h, expected %04h", received[15:0], {10'd0, STATUS_FRAME}));
    if (stat_irq !== 1'b1)
      fail("stat_irq is not high with STATUS.FRAME set and enabled");
    finish_run();
  end

endmodule
