// Pipelined restoring divider with a fixed latency of three cycles.
module nacre_divider #(
  parameter int TAG_W = 19
) (
  input  logic             clk,
  input  logic             rst_pipe_n,
  input  logic             scan_en,
  input  logic             test_mode,   // checks hold off in scan test

  input  logic             in_valid,
  input  logic [28:0]      in_dividend,
  input  logic [14:0]      in_divisor,
  input  logic [TAG_W-1:0] in_tag,

  output logic             out_valid,
  output logic [15:0]      out_quotient,
  output logic [TAG_W-1:0] out_tag
);

  // The quotient never exceeds 16383 (a base is a weighted mean of 14-bit pixels, a curve value is at most 4095).
  // Only bits 13:0 are formed, and a divisor of 0 gives an undefined quotient. A request in cycle t leaves in
  // cycle t+3. The first stage forms four bits, because its operands come through the request multiplexer, and
  // the others five each.
  localparam int STAGES = 3;

  logic [STAGES-1:0] stage_valid;   // checks only

  for (genvar stage = 0; stage < STAGES; stage++) begin : g_stage
    localparam int STEPS = stage == 0 ? 4 : 5;
    localparam int HIGH = stage == 0 ? 13 : 14 - 5 * stage;   // first quotient bit
    localparam int LOW = HIGH - STEPS + 1;                    // last quotient bit
    localparam int WIDTH = HIGH + 16;                         // remainder bits in use

    logic [WIDTH-1:0]   remainder_in;
    logic [14:0]        divisor_in;
    logic [TAG_W-1:0]   tag_in;
    logic               valid_in;
    logic [WIDTH-1:0]   remainder_out;
    logic [STEPS-1:0]   digits;
    logic [16:0]        trial;
    logic [13-LOW:0]    quotient;
    logic [TAG_W-1:0]   tag;
    logic               valid;

    // RESTORING STEPS
    always_comb begin
      remainder_out = remainder_in;
      for (int step = 0; step < STEPS; step++) begin
        trial = {1'b0, remainder_out[HIGH - step +: 16]} - {2'b00, divisor_in};
        digits[STEPS - 1 - step] = ~trial[16];
        if (!trial[16]) begin
          remainder_out[HIGH - step +: 16] = trial[15:0];
        end
      end
    end

    // STAGE REGISTERS
    logic stage_clk;

    nacre_clock_gate u_stage_gate (
      .clk     (clk),
      .en      (valid_in | valid),
      .test_en (scan_en),
      .gclk    (stage_clk)
    );

    always_ff @(posedge stage_clk) begin
      tag <= tag_in;
    end

    always_ff @(posedge stage_clk or negedge rst_pipe_n) begin
      if (!rst_pipe_n) begin
        valid <= 1'b0;
      end else begin
        valid <= valid_in;
      end
    end

    assign stage_valid[stage] = valid;

    if (stage == 0) begin : g_first
      assign remainder_in = in_dividend;
      assign divisor_in = in_divisor;
      assign tag_in = in_tag;
      assign valid_in = in_valid;

      always_ff @(posedge stage_clk) begin
        quotient <= digits;
      end
    end else begin : g_next
      assign remainder_in = g_stage[stage - 1].g_carry.remainder;
      assign divisor_in = g_stage[stage - 1].g_carry.divisor;
      assign tag_in = g_stage[stage - 1].tag;
      assign valid_in = g_stage[stage - 1].valid;

      always_ff @(posedge stage_clk) begin
        quotient <= {g_stage[stage - 1].quotient, digits};
      end
    end

    if (stage < STAGES - 1) begin : g_carry
      logic [WIDTH-STEPS-1:0] remainder;
      logic [14:0]            divisor;

      always_ff @(posedge stage_clk) begin
        remainder <= remainder_out[WIDTH-STEPS-1:0];
        divisor <= divisor_in;
      end
    end
  end

  // OUTPUT
  assign out_valid = g_stage[STAGES - 1].valid;
  assign out_quotient = {2'b00, g_stage[STAGES - 1].quotient};
  assign out_tag = g_stage[STAGES - 1].tag;

  // CHECKS
  // One check for all stages, outside the stage loop. Verilator gives every iteration of a $past inside a generate
  // loop the first iteration's sample.
  /* verilator lint_off SYNCASYNCNET */
  stages_follow: assert property (@(posedge clk) disable iff ((rst_pipe_n !== 1'b1) || (test_mode !== 1'b0))
    stage_valid == $past({stage_valid[STAGES-2:0], in_valid}));
  /* verilator lint_on SYNCASYNCNET */

endmodule
