// One filter tap per cycle, from pixel difference to weighted pixel.
module nacre_lane (
  input  logic        clk,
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
  output logic [7:0]  weight
);

  // RANGE INDEX
  logic [14:0] above;
  logic [13:0] below;
  logic [13:0] distance;
  logic [4:0]  shifted;
  logic        saturated;
  logic        index_valid;
  logic [13:0] index_pixel;

  assign above = {1'b0, tap_pixel} - {1'b0, center};
  assign below = center - tap_pixel;
  assign distance = above[14] ? below : above[13:0];
  assign shifted = 5'(distance >> range_shift);
  assign saturated = |(distance & overflow_mask);

  always_ff @(posedge clk) begin
    range_index <= saturated ? 5'd31 : shifted;
    spatial_class <= tap_class;
    index_valid <= tap_valid;
    index_pixel <= tap_pixel;
  end

  // WEIGHT
  logic [7:0]  tap_weight;
  logic [13:0] weight_pixel;

  always_ff @(posedge clk) begin
    tap_weight <= index_valid ? range_weight >> spatial_shift : 8'd0;
    weight_pixel <= index_pixel;
  end

  // PRODUCT
  always_ff @(posedge clk) begin
    product <= tap_weight * weight_pixel;
    weight <= tap_weight;
  end

endmodule
