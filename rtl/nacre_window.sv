// Bilateral filter engine with the 9x9 window, its lanes and the slot sums.
module nacre_window #(
  parameter int COLUMNS = 2,
  parameter int QUEUE_DEPTH = 16
) (
  input  logic             clk,
  input  logic             rst_pipe_n,
  input  logic             scan_en,
  input  logic             test_mode,   // checks hold off in scan test
  input  logic             pipe_clear,

  input  logic             col_valid,
  input  logic [8:0][13:0] col_pix,
  input  logic             col_first,
  input  logic             col_emit,
  input  logic [3:0]       col_tag,
  output logic             col_ready,

  input  logic             out_pop,

  input  logic [31:0][7:0] cfg_range,
  input  logic [4:0][2:0]  cfg_spatial,
  input  logic [3:0]       cfg_range_shift,

  output logic             sum_valid,
  output logic [28:0]      sum_ps,
  output logic [14:0]      sum_ws,
  output logic [17:0]      sum_tag
);

  localparam int SLOT = (9 + COLUMNS - 1) / COLUMNS;
  localparam int LANES = 9 * COLUMNS;

  // SIZE LIMIT
  // A pixel's histogram bin is read, incremented and written back over four cycles of the single-port HIST SRAM,
  // and the next pixel's read must come after that write.
  if (SLOT < 4) begin : g_slot_too_short
    $fatal(1, "nacre_window: COLUMNS = %0d gives SLOT = %0d cycles, and the histogram needs 4 or more (COLUMNS <= 2)",
           COLUMNS, SLOT);
  end

  // Distance class of a tap, max(|dx|, |dy|).
  function automatic logic [2:0] class_of(int column, int row);
    int dx;
    int dy;
    dx = column < 4 ? 4 - column : column - 4;
    dy = row < 4 ? 4 - row : row - 4;
    return 3'(dx > dy ? dx : dy);
  endfunction

  // SLOT SEQUENCE
  logic [SLOT-1:0] phase;   // one-hot cycle of the slot in progress
  logic [3:1]      first_at;   // slot flags by lane stage
  logic [3:1]      last_at;
  logic [4:0]      credit_count;   // 0 to QUEUE_DEPTH
  logic            column_accept;
  logic            slot_start;
  logic            phase_clk;
  logic            phase_wake;

  assign col_ready = ~|phase[SLOT-2:0] & |credit_count;
  assign column_accept = col_valid & col_ready;
  assign slot_start = column_accept & col_emit;

  // The start is taken here without its phase term, which the phase bits cover anyway.
  assign phase_wake = (col_valid & col_emit & |credit_count) | |phase | |first_at | |last_at;

  nacre_clock_gate u_phase_gate (
    .clk     (clk),
    .en      (phase_wake),
    .test_en (scan_en),
    .gclk    (phase_clk)
  );

  always_ff @(posedge phase_clk or negedge rst_pipe_n) begin
    if (!rst_pipe_n) begin
      phase <= '0;
      first_at <= '0;
      last_at <= '0;
    end else begin
      phase <= {phase[SLOT-2:0], slot_start};
      first_at <= {first_at[2:1], phase[0]};
      last_at <= {last_at[2:1], phase[SLOT-1]};
    end
  end

  // CREDITS
  // The gate also opens while rst_pipe_n is low. A simulation that starts with the reset already low sees no reset
  // edge, and the count then takes its reset value from the clock. Outside test mode pipe_clear always comes with
  // rst_pipe_n low, and it opens the gate as a clear of the count all the same.
  logic credit_clk;

  nacre_clock_gate u_credit_gate (
    .clk     (clk),
    .en      (slot_start | out_pop | pipe_clear | ~rst_pipe_n),
    .test_en (scan_en),
    .gclk    (credit_clk)
  );

  always_ff @(posedge credit_clk or negedge rst_pipe_n) begin
    if (!rst_pipe_n) begin
      credit_count <= 5'(QUEUE_DEPTH);
    end else begin
      credit_count <= credit_count + 5'(out_pop) - 5'(slot_start);
    end
  end

  // WINDOW
  logic                  window_clk;
  logic [8:0][8:0][13:0] window;   // [column][row], column 4 row 4 is the center
  logic [3:0]            slot_tag;

  nacre_clock_gate u_window_gate (
    .clk(clk),
    .en(column_accept),
    .test_en(scan_en),
    .gclk(window_clk)
  );

  always_ff @(posedge window_clk) begin
    for (int column = 0; column < 8; column++) begin
      window[column] <= col_first ? col_pix : window[column + 1];
    end
    window[8] <= col_pix;
    slot_tag <= col_tag;
  end

  // COLUMN SELECT
  logic [LANES-1:0]       tap_valid;
  logic [LANES-1:0][2:0]  tap_class;
  logic [LANES-1:0][13:0] tap_pixel;

  for (genvar group = 0; group < COLUMNS; group++) begin : g_group
    localparam int USED = (9 - group + COLUMNS - 1) / COLUMNS;   // slot cycles with a tap in this group

    // Each set of three lanes selects its taps with its own copy of the phase, so that the select fans out over
    // three lanes rather than from one register across all of them.
    for (genvar set_index = 0; set_index < 3; set_index++) begin : g_phase
      logic [USED-1:0] tap_phase;

      always_ff @(posedge phase_clk or negedge rst_pipe_n) begin
        if (!rst_pipe_n) begin
          tap_phase <= '0;
        end else begin
          tap_phase <= {tap_phase[USED-2:0], slot_start};
        end
      end

      /* verilator lint_off SYNCASYNCNET */
      tap_phase_copy: assert property (@(posedge clk) disable iff ((rst_pipe_n !== 1'b1) || (test_mode !== 1'b0))
        tap_phase == phase[USED-1:0]);
      /* verilator lint_on SYNCASYNCNET */
    end

    for (genvar row = 0; row < 9; row++) begin : g_row
      logic [USED-1:0] select;
      logic            valid;
      logic [2:0]      class_value;
      logic [13:0]     pixel;

      assign select = g_phase[row / 3].tap_phase;

      always_comb begin
        valid = 1'b0;
        class_value = 3'd0;
        pixel = 14'd0;
        for (int cycle = 0; cycle < USED; cycle++) begin
          valid = valid | select[cycle];
          class_value = class_value | ({3{select[cycle]}} & class_of(cycle * COLUMNS + group, row));
          pixel = pixel | ({14{select[cycle]}} & window[cycle * COLUMNS + group][row]);
        end
      end

      assign tap_valid[group * 9 + row] = valid;
      assign tap_class[group * 9 + row] = class_value;
      assign tap_pixel[group * 9 + row] = pixel;
    end
  end

  // RANGE SATURATION
  logic [13:0] overflow_mask;

  for (genvar bit_index = 0; bit_index < 14; bit_index++) begin : g_mask
    if (bit_index < 5) begin : g_low
      assign overflow_mask[bit_index] = 1'b0;
    end else begin : g_high
      assign overflow_mask[bit_index] = cfg_range_shift <= 4'(bit_index - 5);
    end
  end

  // LANES
  logic [LANES-1:0][4:0]  range_index;
  logic [LANES-1:0][2:0]  spatial_class;
  logic [LANES-1:0][7:0]  range_weight;
  logic [LANES-1:0][2:0]  spatial_shift;
  logic [LANES-1:0][21:0] product;
  logic [LANES-1:0][7:0]  weight;
  logic [LANES-1:0]       product_valid;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    nacre_lane u_lane (
      .clk(clk),
      .rst_pipe_n(rst_pipe_n),
      .scan_en(scan_en),
      .test_mode(test_mode),
      .tap_valid(tap_valid[lane]),
      .tap_class(tap_class[lane]),
      .tap_pixel(tap_pixel[lane]),
      .center(window[4][4]),
      .range_shift(cfg_range_shift),
      .overflow_mask(overflow_mask),
      .range_index(range_index[lane]),
      .spatial_class(spatial_class[lane]),
      .range_weight(range_weight[lane]),
      .spatial_shift(spatial_shift[lane]),
      .product(product[lane]),
      .weight(weight[lane]),
      .product_valid(product_valid[lane])
    );
  end

  nacre_tables #(
    .LANES(LANES)
  ) u_tables (
    .cfg_range(cfg_range),
    .cfg_spatial(cfg_spatial),
    .range_index(range_index),
    .spatial_class(spatial_class),
    .range_weight(range_weight),
    .spatial_shift(spatial_shift)
  );

  // SUMS
  // Group 0 has a tap in every cycle of a slot, so lane 0 marks the slot's cycles at the sums.
  nacre_sums #(
    .LANES(LANES)
  ) u_sums (
    .clk(clk),
    .rst_pipe_n(rst_pipe_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .product(product),
    .weight(weight),
    .term_valid(product_valid[0]),
    .term_first(first_at[3]),
    .term_last(last_at[3]),
    .sum_valid(sum_valid),
    .sum_ps(sum_ps),
    .sum_ws(sum_ws)
  );

  // SLOT TAG
  // The tag and center are held for SLOT cycles at each step, which spans the
  // three lane stages only while SLOT is at least 3 (COLUMNS up to 4).
  logic        hold_clk;
  logic        tag_clk;
  logic [17:0] slot_hold;

  nacre_clock_gate u_hold_gate (
    .clk(clk),
    .en(phase[SLOT-1]),
    .test_en(scan_en),
    .gclk(hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    slot_hold <= {slot_tag, window[4][4]};
  end

  nacre_clock_gate u_tag_gate (
    .clk(clk),
    .en(last_at[3]),
    .test_en(scan_en),
    .gclk(tag_clk)
  );

  always_ff @(posedge tag_clk) begin
    sum_tag <= slot_hold;
  end

  // CHECKS
  // The checks stay off while the reset is low or still unknown, before its first edge.
  /* verilator lint_off SYNCASYNCNET */
  phase_one_hot: assert property (@(posedge clk) disable iff ((rst_pipe_n !== 1'b1) || (test_mode !== 1'b0))
    (phase & (phase - 1'b1)) == '0);
  credit_return: assert property (@(posedge clk) disable iff ((rst_pipe_n !== 1'b1) || (test_mode !== 1'b0))
    !(out_pop & ~slot_start & (credit_count == 5'(QUEUE_DEPTH))));
  /* verilator lint_on SYNCASYNCNET */

endmodule
