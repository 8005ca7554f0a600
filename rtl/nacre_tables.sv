// Range and spatial table reads for every lane, beside the lanes.
module nacre_tables #(
  parameter int LANES = 18
) (
  input  logic [31:0][7:0]      cfg_range,
  input  logic [4:0][2:0]       cfg_spatial,
  input  logic [LANES-1:0][4:0] range_index,
  input  logic [LANES-1:0][2:0] spatial_class,
  output logic [LANES-1:0][7:0] range_weight,
  output logic [LANES-1:0][2:0] spatial_shift
);

  // Classes 5 to 7 never occur, and they read SPATIAL[4].
  logic [7:0][2:0] spatial_entry;

  assign spatial_entry = {{3{cfg_spatial[4]}}, cfg_spatial};

  // READ MULTIPLEXERS
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    assign range_weight[lane] = cfg_range[range_index[lane]];
    assign spatial_shift[lane] = spatial_entry[spatial_class[lane]];
  end

endmodule
