// Detail coring, gain and clip, added to the mapped base.
module nacre_detail (
  input  logic        clk,
  input  logic        rst_pipe_n,
  input  logic        scan_en,
  input  logic        test_mode,   // checks hold off in scan test

  input  logic        tone_valid,
  input  logic [7:0]  tone,
  input  logic [13:0] base,
  input  logic [13:0] center,
  input  logic [3:0]  tag,

  input  logic [7:0]  cfg_gain,
  input  logic [7:0]  cfg_core,
  input  logic [6:0]  cfg_clip,

  output logic        det_valid,
  output logic [7:0]  det_pixel,
  output logic [3:0]  det_tag
);

  // CORING
  logic [14:0] above;
  logic [13:0] below;
  logic [13:0] magnitude;
  logic [14:0] excess;
  logic        cored_clk;
  logic [13:0] cored;   // |dc|
  logic        cored_negative;
  logic [7:0]  cored_tone;
  logic [3:0]  cored_tag;
  logic        cored_valid;

  assign above = {1'b0, center} - {1'b0, base};
  assign below = base - center;
  assign magnitude = above[14] ? below : above[13:0];
  assign excess = {1'b0, magnitude} - {7'd0, cfg_core};

  nacre_clock_gate u_cored_gate (
    .clk     (clk),
    .en      (tone_valid | cored_valid),
    .test_en (scan_en),
    .gclk    (cored_clk)
  );

  always_ff @(posedge cored_clk) begin
    cored <= excess[14] ? 14'd0 : excess[13:0];
    cored_negative <= above[14];
    cored_tone <= tone;
    cored_tag <= tag;
  end

  always_ff @(posedge cored_clk or negedge rst_pipe_n) begin
    if (!rst_pipe_n) begin
      cored_valid <= 1'b0;
    end else begin
      cored_valid <= tone_valid;
    end
  end

  // GAIN, CLIP AND SUM
  // A negative value is rounded toward minus infinity, so its magnitude is
  // rounded up by adding 15 before the shift.
  logic [21:0] scaled;
  logic [17:0] gained;   // |g|
  logic [6:0]  clipped;  // |gc|
  logic [8:0]  raised;
  logic [8:0]  lowered;
  logic        det_clk;

  assign scaled = cored * cfg_gain + (cored_negative ? 22'd15 : 22'd0);
  assign gained = 18'(scaled >> 4);
  assign clipped = gained > {11'd0, cfg_clip} ? cfg_clip : gained[6:0];
  assign raised = {1'b0, cored_tone} + {2'b00, clipped};
  assign lowered = {1'b0, cored_tone} - {2'b00, clipped};

  nacre_clock_gate u_det_gate (
    .clk     (clk),
    .en      (cored_valid | det_valid),
    .test_en (scan_en),
    .gclk    (det_clk)
  );

  always_ff @(posedge det_clk) begin
    if (cored_negative) begin
      det_pixel <= lowered[8] ? 8'd0 : lowered[7:0];
    end else begin
      det_pixel <= raised[8] ? 8'd255 : raised[7:0];
    end
    det_tag <= cored_tag;
  end

  always_ff @(posedge det_clk or negedge rst_pipe_n) begin
    if (!rst_pipe_n) begin
      det_valid <= 1'b0;
    end else begin
      det_valid <= cored_valid;
    end
  end

  // CHECKS
  /* verilator lint_off SYNCASYNCNET */
  cored_follows_tone: assert property (@(posedge clk) disable iff ((rst_pipe_n !== 1'b1) || (test_mode !== 1'b0))
    cored_valid == $past(tone_valid));
  det_follows_cored: assert property (@(posedge clk) disable iff ((rst_pipe_n !== 1'b1) || (test_mode !== 1'b0))
    det_valid == $past(cored_valid));
  /* verilator lint_on SYNCASYNCNET */

endmodule
