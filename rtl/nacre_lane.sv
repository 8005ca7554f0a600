// One filter tap per cycle, from pixel difference to weighted pixel.
module nacre_lane (
  input  logic        clk,
  input  logic        rst_pipe_n,  // checks only
  input  logic        scan_en,
  input  logic        test_mode,   // checks hold off in scan test
  input  logic        tap_valid,
  input  logic [2:0]  tap_class,
  input  logic [13:0] tap_pixel,
  input  logic [13:0] center,
  input  logic [3:0]  range_shift,
  input  logic [13:0] overflow_mask,   // difference bits that saturate the index
  output logic [4:0]  range_index,
  output logic [2:0]  spatial_class,
  input  logic [7:0]  range_weight,
  input  logic [2:0]  spatial_shift,
  output logic [21:0] product,
  output logic [7:0]  weight,
  output logic        product_valid
);

  // RANGE INDEX
  logic [14:0] above;
  logic [13:0] below;
  logic [13:0] distance;
  logic [4:0]  shifted;
  logic        saturated;
  logic        index_clk;
  logic        index_valid;
  logic [13:0] index_pixel;

  assign above = {1'b0, tap_pixel} - {1'b0, center};
  assign below = center - tap_pixel;
  assign distance = above[14] ? below : above[13:0];
  assign shifted = 5'(distance >> range_shift);
  assign saturated = |(distance & overflow_mask);

  nacre_clock_gate u_index_gate (
    .clk     (clk),
    .en      (tap_valid | index_valid),
    .test_en (scan_en),
    .gclk    (index_clk)
  );

  always_ff @(posedge index_clk) begin
    range_index <= saturated ? 5'd31 : shifted;
    spatial_class <= tap_class;
    index_valid <= tap_valid;
    index_pixel <= tap_pixel;
  end

  // WEIGHT
  // The sums read the weight and product of every lane in every cycle of a slot, so the edge after the last valid
  // tap still passes to write them to zero.
  logic        weight_clk;
  logic        weight_valid;
  logic [7:0]  tap_weight;
  logic [13:0] weight_pixel;

  nacre_clock_gate u_weight_gate (
    .clk     (clk),
    .en      (index_valid | weight_valid),
    .test_en (scan_en),
    .gclk    (weight_clk)
  );

  always_ff @(posedge weight_clk) begin
    tap_weight <= index_valid ? range_weight >> spatial_shift : 8'd0;
    weight_pixel <= index_pixel;
    weight_valid <= index_valid;
  end

  // PRODUCT
  logic product_clk;

  nacre_clock_gate u_product_gate (
    .clk     (clk),
    .en      (weight_valid | product_valid),
    .test_en (scan_en),
    .gclk    (product_clk)
  );

  always_ff @(posedge product_clk) begin
    product <= tap_weight * weight_pixel;
    weight <= tap_weight;
    product_valid <= weight_valid;
  end

  // CHECKS
  // Each stage's valid is its input valid of the cycle before, which holds only while the stage gate passes the
  // edge that sets the flag and the edge that clears it.
  /* verilator lint_off SYNCASYNCNET */
  index_follows_tap: assert property (@(posedge clk) disable iff ((rst_pipe_n !== 1'b1) || (test_mode !== 1'b0))
    index_valid == $past(tap_valid));
  weight_follows_index: assert property (@(posedge clk) disable iff ((rst_pipe_n !== 1'b1) || (test_mode !== 1'b0))
    weight_valid == $past(index_valid));
  product_follows_weight: assert property (@(posedge clk) disable iff ((rst_pipe_n !== 1'b1) || (test_mode !== 1'b0))
    product_valid == $past(weight_valid));
  /* verilator lint_on SYNCASYNCNET */

endmodule
