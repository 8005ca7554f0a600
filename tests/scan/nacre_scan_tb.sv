`timescale 1ns / 10ps

module nacre_scan_tb;

  `include "scan_chains.svh"

  localparam real PERIOD_NS = 40.0;
  localparam int  MARGIN = 16;

  // PATTERN LENGTHS
  function automatic int longest_chain();
    int longest = 0;
    foreach (CHAIN_LENGTH[chain]) longest = CHAIN_LENGTH[chain] > longest ? CHAIN_LENGTH[chain] : longest;
    return longest;
  endfunction

  localparam int LONGEST = longest_chain();
  localparam int PASS_CYCLES = LONGEST + MARGIN;
  // The tail pushes the inverted pass out of the longest chain.
  localparam int CYCLES = 2 * PASS_CYCLES + LONGEST;

  // DEVICE
  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b1;
  logic [13:0] vin_data = '0;
  wire  [7:0]  vout_data;
  wire         vout_clk, vout_de, vout_lval, vout_fval, spi_miso, stat_irq;

  nacre_top dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .spi_cs_n  (1'b1),
    .spi_sclk  (1'b0),
    .spi_mosi  (1'b0),
    .spi_miso  (spi_miso),
    .stat_irq  (stat_irq),
    .vin_pclk  (1'b0),
    .vin_lval  (1'b0),
    .vin_fval  (1'b0),
    .vin_data  (vin_data),
    .vout_clk  (vout_clk),
    .vout_de   (vout_de),
    .vout_lval (vout_lval),
    .vout_fval (vout_fval),
    .vout_data (vout_data)
  );

  always #(PERIOD_NS / 2) clk = ~clk;

  // STIMULUS
  logic stream [CHAIN_COUNT][CYCLES];
  logic seen   [CHAIN_COUNT][CYCLES];

  // Each chain gets its own xorshift sequence, so that a chain crossed into
  // another shows up as well as a cut one.
  task automatic make_streams(int unsigned seed);
    logic pattern [PASS_CYCLES];
    int unsigned state;
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      state = seed * 32'h9E37_79B9 + (chain + 1) * 32'h85EB_CA6B;
      if (state == 0) state = 32'h1;
      for (int cycle = 0; cycle < PASS_CYCLES; cycle++) begin
        state ^= state << 13;
        state ^= state >> 17;
        state ^= state << 5;
        pattern[cycle] = state[16];
      end
      for (int cycle = 0; cycle < CYCLES; cycle++) begin
        if (cycle < PASS_CYCLES)
          stream[chain][cycle] = pattern[cycle];
        else if (cycle < 2 * PASS_CYCLES)
          stream[chain][cycle] = ~pattern[cycle - PASS_CYCLES];
        else
          stream[chain][cycle] = pattern[cycle - 2 * PASS_CYCLES];
      end
    end
  endtask

  // CHECK
  function automatic bit shifts_through(int chain, int delay, output int first_miss);
    first_miss = -1;
    for (int cycle = delay; cycle < CYCLES; cycle++) begin
      if (seen[chain][cycle] !== stream[chain][cycle - delay]) begin
        first_miss = cycle;
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  function automatic int measured_length(int chain);
    int unused;
    for (int delay = 1; delay <= PASS_CYCLES; delay++)
      if (shifts_through(chain, delay, unused)) return delay;
    return -1;
  endfunction

  // SEQUENCE
  int unsigned seed = 1;
  int failures = 0;

  string stage = "unnamed";

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("netlist_stage=%s", stage));
    $display("scan: netlist %s, %0d chains, longest %0d flops, %0d shift cycles at %0.1f ns, seed %0d",
             stage, CHAIN_COUNT, LONGEST, CYCLES, PERIOD_NS, seed);
    make_streams(seed);

    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);
    scan_en = 1'b1;
    repeat (2) @(negedge clk);

    // At the falling edge of each cycle the chain ends are read and the
    // next bits driven, so bit N comes out exactly a chain length later.
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
        seen[chain][cycle] = vout_data[chain];
        vin_data[chain] = stream[chain][cycle];
      end
    end

    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      int first_miss;
      int measured;
      bit passed;
      passed = shifts_through(chain, CHAIN_LENGTH[chain], first_miss);
      measured = measured_length(chain);
      if (passed) begin
        $display("chain %0d PASS length expected %0d measured %0d, %0d bits compared", chain,
                 CHAIN_LENGTH[chain], measured, CYCLES - CHAIN_LENGTH[chain]);
      end else begin
        failures++;
        $display("chain %0d FAIL length expected %0d measured %s, first miss at cycle %0d (%s pass): saw %b, expected %b",
                 chain, CHAIN_LENGTH[chain], measured < 0 ? "none" : $sformatf("%0d", measured), first_miss,
                 first_miss - CHAIN_LENGTH[chain] < PASS_CYCLES ? "true" :
                 first_miss - CHAIN_LENGTH[chain] < 2 * PASS_CYCLES ? "inverted" : "tail",
                 seen[chain][first_miss], stream[chain][first_miss - CHAIN_LENGTH[chain]]);
      end
    end

    if (failures == 0) begin
      $display("SCAN PASS");
      $finish;
    end else begin
      $display("SCAN FAIL");
      $error("%0d of %0d chains failed", failures, CHAIN_COUNT);
      $finish;
    end
  end

endmodule
