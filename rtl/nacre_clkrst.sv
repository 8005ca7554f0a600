// Reset synchronizers, soft reset and BIST hold, and the test clock multiplexers.
module nacre_clkrst (
  input  logic clk,
  input  logic vin_pclk,
  input  logic spi_sclk,
  input  logic rst_n,
  input  logic test_mode,
  input  logic scan_en,

  input  logic core_reset,
  input  logic input_reset,
  input  logic bist_hold,

  output logic pixel_clk,
  output logic spi_clk,

  output logic rst_sys_n,
  output logic rst_pipe_n,
  output logic pipe_clear,
  output logic rst_vin_n,
  output logic rst_vin_rd_n,
  output logic vin_abort,
  output logic rst_spi_n
);

  // TEST CLOCKS
  nacre_clock_mux u_pixel_clock_mux (
    .clk0    (vin_pclk),
    .clk1    (clk),
    .sel     (test_mode),
    .clk_out (pixel_clk)
  );

  nacre_clock_mux u_spi_clock_mux (
    .clk0    (spi_sclk),
    .clk1    (clk),
    .sel     (test_mode),
    .clk_out (spi_clk)
  );

  // SYSTEM RESET
  logic sys_release;

  nacre_sync u_sys_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (1'b1),
    .q     (sys_release)
  );

  assign rst_sys_n = test_mode ? rst_n : sys_release;

  // PIPELINE AND INPUT READ RESETS
  logic pipe_stop;
  logic vin_stop;
  logic pipe_run;
  logic vin_run;
  logic control_change;
  logic control_clk;

  assign pipe_stop = core_reset | bist_hold;
  assign vin_stop = pipe_stop | input_reset;

  // The gate passes an edge only when one of the four registers changes. It also opens while rst_sys_n is low,
  // for a simulation that starts with the reset already low and so sees no reset edge.
  assign control_change = (pipe_run == pipe_stop) | (pipe_clear != pipe_stop)
                        | (vin_run == vin_stop) | (vin_abort != input_reset);

  nacre_clock_gate u_control_gate (
    .clk     (clk),
    .en      (control_change | ~rst_sys_n),
    .test_en (scan_en),
    .gclk    (control_clk)
  );

  always_ff @(posedge control_clk or negedge rst_sys_n) begin
    if (!rst_sys_n) begin
      pipe_run <= 1'b0;
      pipe_clear <= 1'b0;
      vin_run <= 1'b0;
      vin_abort <= 1'b0;
    end else begin
      pipe_run <= ~pipe_stop;
      pipe_clear <= pipe_stop;
      vin_run <= ~vin_stop;
      vin_abort <= input_reset;
    end
  end

  // Both are also cleared by rst_sys_n itself, not only through their registers. A register that starts set in a
  // simulation already in reset sees no edge of rst_sys_n, and would hold the pipeline out of reset until the
  // first clock edge.
  assign rst_pipe_n = test_mode ? rst_n : (pipe_run & rst_sys_n);
  assign rst_vin_rd_n = test_mode ? rst_n : (vin_run & rst_sys_n);

  // INPUT WRITE RESET
  // Asserted with the read side's register and released in step with the pixel clock.
  logic vin_release;

  nacre_sync u_vin_sync (
    .clk   (pixel_clk),
    .rst_n (rst_vin_rd_n),
    .d     (1'b1),
    .q     (vin_release)
  );

  assign rst_vin_n = test_mode ? rst_n : vin_release;

  // SPI RESET
  // The SPI clock stops between frames, so rst_n reaches the SPI registers directly. The SPI block ignores a frame
  // that was under way when rst_n rose.
  assign rst_spi_n = rst_n;

endmodule
