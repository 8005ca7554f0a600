// Weighted pixel and weight sums over the lanes, accumulated over one slot.
module nacre_sums #(
  parameter int LANES = 18
) (
  input  logic                   clk,
  input  logic                   rst_pipe_n,
  input  logic                   scan_en,
  input  logic                   test_mode,   // checks hold off in scan test
  input  logic [LANES-1:0][21:0] product,
  input  logic [LANES-1:0][7:0]  weight,
  input  logic                   term_valid,  // every cycle of a slot, term_first to term_last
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
  // The gate also passes the edge that clears sum_valid. Unless a slot follows, every term is zero then and the
  // sums keep their value.
  logic sum_clk;

  nacre_clock_gate u_sum_gate (
    .clk     (clk),
    .en      (term_valid | sum_valid),
    .test_en (scan_en),
    .gclk    (sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    sum_ps <= next_ps;
    sum_ws <= next_ws;
  end

  always_ff @(posedge sum_clk or negedge rst_pipe_n) begin
    if (!rst_pipe_n) begin
      sum_valid <= 1'b0;
    end else begin
      sum_valid <= term_last;
    end
  end

  // CHECKS
  /* verilator lint_off SYNCASYNCNET */
  slot_terms_clocked: assert property (@(posedge clk) disable iff ((rst_pipe_n !== 1'b1) || (test_mode !== 1'b0))
    term_valid | ~(term_first | term_last));
  sum_follows_last_term: assert property (@(posedge clk) disable iff ((rst_pipe_n !== 1'b1) || (test_mode !== 1'b0))
    sum_valid == $past(term_last));
  /* verilator lint_on SYNCASYNCNET */

endmodule
