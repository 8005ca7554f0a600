// Weighted pixel and weight sums over the lanes, accumulated over one slot.
module nacre_sums #(
  parameter int LANES = 18
) (
  input  logic                   clk,
  input  logic                   rst_pipe_n,
  input  logic [LANES-1:0][21:0] product,
  input  logic [LANES-1:0][7:0]  weight,
  input  logic                   term_first,
  input  logic                   term_last,
  output logic                   sum_valid,
  output logic [28:0]            sum_ps,
  output logic [14:0]            sum_ws
);

  // LANE TREES
  logic [28:0] next_ps;
  logic [14:0] next_ws;

  always_comb begin
    next_ps = term_first ? 29'd0 : sum_ps;
    next_ws = term_first ? 15'd0 : sum_ws;
    for (int lane = 0; lane < LANES; lane++) begin
      next_ps = next_ps + 29'(product[lane]);
      next_ws = next_ws + 15'(weight[lane]);
    end
  end

  // SLOT ACCUMULATION
  always_ff @(posedge clk) begin
    sum_ps <= next_ps;
    sum_ws <= next_ws;
  end

  always_ff @(posedge clk or negedge rst_pipe_n) begin
    if (!rst_pipe_n) begin
      sum_valid <= 1'b0;
    end else begin
      sum_valid <= term_last;
    end
  end

endmodule
