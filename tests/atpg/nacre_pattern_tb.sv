`timescale 1ns / 1ps

module nacre_pattern_tb;

  `include "patterns.svh"

  localparam real SHIFT_PERIOD_NS = 40.0;
  localparam real STROBE_NS = 19.0;        // into the low half of a shift cycle
  localparam real CAPTURE_HIGH_NS = 4.255;
  localparam real SETTLE_NS = 40.0;
  localparam int  LISTED = 16;             // mismatches listed on a pattern's line

  // DEVICE
  logic        clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        scan_en = 1'b1;
  logic        test_mode = SETUP_TEST_MODE;
  logic        spi_cs_n = 1'b1;
  logic        spi_sclk = SETUP_SPI_SCLK;
  logic        spi_mosi = 1'b0;
  logic        vin_pclk = SETUP_VIN_PCLK;
  logic        vin_lval = 1'b0;
  logic        vin_fval = 1'b0;
  logic [13:0] vin_data = '0;
  wire  [7:0]  vout_data;
  wire         vout_clk, vout_de, vout_lval, vout_fval, spi_miso, stat_irq;

  nacre_top dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .spi_cs_n  (spi_cs_n),
    .spi_sclk  (spi_sclk),
    .spi_mosi  (spi_mosi),
    .spi_miso  (spi_miso),
    .stat_irq  (stat_irq),
    .vin_pclk  (vin_pclk),
    .vin_lval  (vin_lval),
    .vin_fval  (vin_fval),
    .vin_data  (vin_data),
    .vout_clk  (vout_clk),
    .vout_de   (vout_de),
    .vout_lval (vout_lval),
    .vout_fval (vout_fval),
    .vout_data (vout_data)
  );

  `include "fault.svh"

  // LOAD CHECK
  // With +check_loads every scan flop is read after its load. This ties the chain file's flop order to the
  // netlist, which the pads alone cannot show.
  wire [LONGEST-1:0] probe [CHAIN_COUNT];

  `include "probes.svh"

  // PATTERN DATA
  logic [LONGEST-1:0] load_bits    [PATTERN_COUNT * CHAIN_COUNT];
  logic [LONGEST-1:0] unload_bits  [PATTERN_COUNT * CHAIN_COUNT];
  logic [19:0]        force_bits   [PATTERN_COUNT];
  logic [13:0]        measure_bits [PATTERN_COUNT];

  // MISMATCH RECORD
  int    compares = 0;
  int    mismatches = 0;
  int    pattern_mismatches [PATTERN_COUNT];
  string pattern_notes [PATTERN_COUNT];
  bit    check_loads = 1'b0;
  int    flops_probed = 0;

  // AT-SPEED TIMING
  // The at-speed constraints give every port path four core periods, which holds only while no input changes
  // from 40 ns before a launch pulse to its capture pulse and no output is compared within 40 ns after the
  // capture pulse ends. Two rising clk edges closer than half a shift period are taken as a launch and its
  // capture, whatever the sequence below meant them to be. The launch-to-capture spacing is the clk period of
  // the grade's at-speed constraints, given as +launch_capture_ps, and each pulse is high for half of it.
  localparam longint TESTER_HOLD_PS = 40000;
  localparam longint PAIR_LIMIT_PS = 20000;
  localparam int     RULES_LISTED = 10;

  longint launch_to_capture_ps = 0;
  longint atspeed_high_ps = 0;

  function automatic real ns(longint ps);
    return ps / 1000.0;
  endfunction

  longint input_change_ps = -1;
  longint rise_ps = -PAIR_LIMIT_PS;
  longint capture_ps = -1;
  longint capture_end_ps = -1;
  int     atspeed_pairs = 0;
  int     rule_violations = 0;

  function automatic longint now_ps();
    return longint'($realtime * 1000.0);
  endfunction

  function automatic void tester_rule(string text);
    rule_violations++;
    if (rule_violations <= RULES_LISTED)
      $display("tester rule at %0.3f ns: %s", $realtime, text);
  endfunction

  always @(rst_n, scan_en, test_mode, spi_cs_n, spi_sclk, spi_mosi, vin_pclk, vin_lval, vin_fval, vin_data) begin
    input_change_ps = now_ps();
    if (input_change_ps == capture_ps)
      tester_rule("an input changes with the capture edge");
  end

  always @(posedge clk) begin
    longint now;
    now = now_ps();
    if (now - rise_ps < PAIR_LIMIT_PS) begin
      atspeed_pairs++;
      capture_ps = now;
      if (now - rise_ps != launch_to_capture_ps)
        tester_rule($sformatf("launch and capture %0.3f ns apart", (now - rise_ps) / 1000.0));
      if (input_change_ps > rise_ps - TESTER_HOLD_PS)
        tester_rule($sformatf("an input changed %0.3f ns before the launch", (rise_ps - input_change_ps) / 1000.0));
    end
    rise_ps = now;
  end

  always @(negedge clk)
    if (capture_ps > capture_end_ps) capture_end_ps = now_ps();

  function automatic void note(int index, string text);
    pattern_mismatches[index]++;
    mismatches++;
    if (pattern_mismatches[index] <= LISTED)
      pattern_notes[index] = {pattern_notes[index], pattern_mismatches[index] > 1 ? ", " : "", text};
  endfunction

  function automatic void compare(int index, string place, logic expected, logic seen);
    if (expected === 1'bx) return;
    if (capture_end_ps >= 0 && now_ps() - capture_end_ps < TESTER_HOLD_PS)
      tester_rule($sformatf("%s compared %0.3f ns after the capture pulse", place,
                            (now_ps() - capture_end_ps) / 1000.0));
    compares++;
    if (seen !== expected)
      note(index, $sformatf("%s expected %b seen %b", place, expected, seen));
  endfunction

  function automatic void report(int index);
    string listing = pattern_notes[index];
    if (pattern_mismatches[index] > LISTED)
      listing = {listing, $sformatf(" and %0d more", pattern_mismatches[index] - LISTED)};
    $display("pattern %0d %s: %0d mismatches%s%s", PATTERN_NUMBER[index], PATTERN_KIND[index],
             pattern_mismatches[index], pattern_mismatches[index] > 0 ? ": " : "", listing);
  endfunction

  // INPUTS
  task automatic drive(logic [19:0] values);
    {scan_en, rst_n, spi_cs_n, spi_mosi, vin_lval, vin_fval, vin_data} = values;
  endtask

  // SHIFT
  // Each cycle drives the scan inputs as clk falls, strobes the chain ends just before it rises, then shifts.
  // A shorter chain takes its padding first, so its load ends at position 0 with the others, and its unload
  // is read in the first cycles.
  task automatic shift(int load_index, int unload_index);
    for (int cycle = 0; cycle < LONGEST; cycle++) begin
      for (int chain = 0; chain < CHAIN_COUNT; chain++)
        vin_data[chain] = load_index < 0 ? 1'b0 : load_bits[load_index * CHAIN_COUNT + chain][LONGEST - 1 - cycle];
      #(STROBE_NS);
      if (unload_index >= 0)
        for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
          int position = CHAIN_LENGTH[chain] - 1 - cycle;
          if (position >= 0)
            compare(unload_index, $sformatf("chain %0d position %0d", chain, position),
                    unload_bits[unload_index * CHAIN_COUNT + chain][position], vout_data[chain]);
        end
      #(SHIFT_PERIOD_NS / 2 - STROBE_NS) clk = 1'b1;
      #(SHIFT_PERIOD_NS / 2) clk = 1'b0;
    end
  endtask

  task automatic probe_loads(int index);
    for (int chain = 0; chain < CHAIN_COUNT; chain++)
      for (int position = 0; position < CHAIN_LENGTH[chain]; position++) begin
        logic loaded = load_bits[index * CHAIN_COUNT + chain][position];
        flops_probed++;
        if (probe[chain][position] !== loaded)
          note(index, $sformatf("load chain %0d position %0d loaded %b flop holds %b", chain, position, loaded,
                                probe[chain][position]));
      end
  endtask

  // CAPTURE
  // The forces go on while clk is low after the load and come off while it is low after the pulse, so that a
  // reset pattern's rst_n is low only with clk low and high again before the unload.
  task automatic capture(int index);
    logic [13:0] expected = measure_bits[index];
    logic [13:0] seen;

    drive(force_bits[index]);
    #(SETTLE_NS);
    seen = {stat_irq, spi_miso, vout_clk, vout_de, vout_lval, vout_fval, vout_data[7:0]};
    compare(index, "measure stat_irq", expected[13], seen[13]);
    compare(index, "measure spi_miso", expected[12], seen[12]);
    compare(index, "measure vout_clk", expected[11], seen[11]);
    compare(index, "measure vout_de", expected[10], seen[10]);
    compare(index, "measure vout_lval", expected[9], seen[9]);
    compare(index, "measure vout_fval", expected[8], seen[8]);
    for (int bit_index = 7; bit_index >= 0; bit_index--)
      compare(index, $sformatf("measure vout_data[%0d]", bit_index), expected[bit_index], seen[bit_index]);

    if (PATTERN_PULSE[index]) begin
      clk = 1'b1;
      #(CAPTURE_HIGH_NS) clk = 1'b0;
    end else begin
      #(CAPTURE_HIGH_NS);
    end
    #(SETTLE_NS / 2);
    drive(SETUP_FORCE);
    #(SETTLE_NS / 2);
  endtask

  // LAUNCH AND CAPTURE
  // scan_en falls with the held inputs as the tester cycle after the load starts. The launch rises 20 ns into
  // the next cycle, like a shift edge, and the capture one at-speed period later. A whole tester cycle follows
  // before the inputs return to the set-up and the unload starts. A rule break moves one change into a guarded
  // window, so that the selftest sees the checker above fire.
  string rule_break = "";
  bit    rule_broken = 1'b0;

  task automatic launch_capture(int index);
    bit late_force = rule_break == "late_force" && !rule_broken;
    bit early_unload = rule_break == "early_unload" && !rule_broken;

    rule_broken |= late_force | early_unload;
    if (late_force) #(SHIFT_PERIOD_NS);
    drive(force_bits[index]);
    #(late_force ? SHIFT_PERIOD_NS / 2 : SHIFT_PERIOD_NS * 1.5) clk = 1'b1;
    #(ns(atspeed_high_ps)) clk = 1'b0;
    #(ns(launch_to_capture_ps - atspeed_high_ps)) clk = 1'b1;
    #(ns(atspeed_high_ps)) clk = 1'b0;
    #(SHIFT_PERIOD_NS / 2 - ns(launch_to_capture_ps + atspeed_high_ps));
    if (!early_unload) #(SHIFT_PERIOD_NS);
    drive(SETUP_FORCE);
  endtask

  // SEQUENCE
  initial begin
    int started;
    bit complete;

    void'($value$plusargs("check_loads=%b", check_loads));
    void'($value$plusargs("tester_rule_break=%s", rule_break));
    if (!(rule_break inside {"", "late_force", "early_unload"}))
      $fatal(1, "unknown +tester_rule_break=%s", rule_break);
    void'($value$plusargs("launch_capture_ps=%d", launch_to_capture_ps));
    if (ATSPEED_COUNT > 0 && !(launch_to_capture_ps > 0 && launch_to_capture_ps < PAIR_LIMIT_PS))
      $fatal(1, "at-speed patterns need +launch_capture_ps between 1 and %0d, not %0d", PAIR_LIMIT_PS - 1,
             launch_to_capture_ps);
    atspeed_high_ps = launch_to_capture_ps / 2;
    $readmemb(LOADS_FILE, load_bits);
    $readmemb(UNLOADS_FILE, unload_bits);
    $readmemb(FORCES_FILE, force_bits);
    $readmemb(MEASURES_FILE, measure_bits);
    foreach (pattern_mismatches[index]) pattern_mismatches[index] = 0;
    $display("patterns: %0d of %0d, longest chain %0d flops, shift period %0.1f ns, capture high %0.3f ns, fault %s%s",
             PATTERN_COUNT, PATTERN_TOTAL, LONGEST, SHIFT_PERIOD_NS, CAPTURE_HIGH_NS, FAULT,
             check_loads ? ", flop loads checked" : "");
    if (ATSPEED_COUNT > 0)
      $display("patterns: %0d at speed, launch to capture %0.3f ns, pulses %0.3f ns high", ATSPEED_COUNT,
               ns(launch_to_capture_ps), ns(atspeed_high_ps));

    // Set-up and reset
    drive(SETUP_FORCE);
    #(SETTLE_NS) rst_n = 1'b0;
    #(2 * SHIFT_PERIOD_NS) rst_n = 1'b1;
    #(2 * SHIFT_PERIOD_NS);

    started = $time;
    for (int index = 0; index < PATTERN_COUNT; index++) begin
      shift(index, index - 1);
      if (index > 0) report(index - 1);
      if (check_loads) probe_loads(index);
      if (PATTERN_ATSPEED[index]) launch_capture(index);
      else capture(index);
    end
    shift(-1, PATTERN_COUNT - 1);
    report(PATTERN_COUNT - 1);

    // Every bit the file marks must have been compared, or the run proves less than it claims. The same goes
    // for the tester rules, which the checker can only have judged on the pulse pairs it saw.
    complete = compares == EXPECTED_COMPARES && compares > 0;
    if (!complete)
      $display("patterns: %0d bits compared where the subset marks %0d", compares, EXPECTED_COMPARES);
    if (atspeed_pairs != ATSPEED_COUNT) begin
      $display("patterns: %0d launch and capture pairs seen where the subset has %0d at-speed patterns",
               atspeed_pairs, ATSPEED_COUNT);
      complete = 1'b0;
    end
    if (rule_violations > 0)
      $display("patterns: %0d tester rule violations", rule_violations);
    if (complete && mismatches == 0 && rule_violations == 0) $display("PATTERNS PASS");
    else $display("PATTERNS FAIL");
    $display("patterns %0d, bits compared %0d, mismatches %0d%s%s, %0d us simulated", PATTERN_COUNT, compares,
             mismatches, check_loads ? $sformatf(", flops probed %0d", flops_probed) : "",
             ATSPEED_COUNT > 0 ? $sformatf(", launch and capture pairs %0d, tester rule violations %0d",
                                           atspeed_pairs, rule_violations) : "",
             ($time - started) / 1000);
    if (!complete || mismatches != 0 || rule_violations != 0) $error("scan patterns failed");
    $finish;
  end

endmodule
