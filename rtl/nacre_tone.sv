// Histogram, tone curve build and tone mapping.
module nacre_tone (
  input  logic        clk,
  input  logic        rst_pipe_n,
  input  logic        scan_en,
  input  logic        test_mode,   // checks hold off in scan test
  input  logic        div_out_valid,
  // The quotient stays under 16384 and the unused word bits are written zero.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0] div_out_quotient,
  input  logic [18:0] div_out_tag,
  input  logic [15:0] cfg_plateau,
  input  logic [31:0] hist_dout,
  input  logic [31:0] lut_dout,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        build_active,
  output logic        div_req_valid,
  output logic [28:0] div_req_dividend,
  output logic [14:0] div_req_divisor,
  output logic [18:0] div_req_tag,
  output logic        hist_men,
  output logic        hist_wen,
  output logic        hist_ren,
  output logic [8:0]  hist_addr,
  output logic [31:0] hist_din,
  output logic        lut_men,
  output logic        lut_wen,
  output logic        lut_ren,
  output logic [8:0]  lut_addr,
  output logic [31:0] lut_din,
  output logic        tone_valid,
  output logic [7:0]  tone,
  output logic [13:0] base,
  output logic [13:0] center,
  output logic [3:0]  tag,
  output logic        tone_busy
);

  typedef enum logic [2:0] {
    STATE_SWEEP,
    STATE_IDLE,
    STATE_START,
    STATE_SUM,
    STATE_SIZE,
    STATE_CURVE,
    STATE_DRAIN
  } state_type;

  // STATE
  state_type   state;
  logic [8:0]  index;
  logic        phase;            // curve pass: 0 reads a bin, 1 clears it
  logic        lut_valid;

  // MEMORY PORTS
  logic        hist_read;
  logic        hist_write;
  logic        read_delay;
  logic        read_ready;       // hist_dout and lut_dout hold the words read
  logic        read_done;
  logic [18:0] hist_count;
  logic        lut_read;
  logic        lut_write;
  logic [11:0] curve_high;       // e[n+1]
  logic [11:0] curve_low;        // e[n]

  // BUILD
  logic [15:0] plateau;
  logic [18:0] total;            // running sum of clipped counts
  logic [2:0]  shift;
  logic [14:0] divisor;
  logic [26:0] dividend;
  logic [8:0]  request_index;

  // DECODE
  logic        video_phase;
  logic        video_in;
  logic        frame_end_in;
  logic        build_result;
  logic        issue_read;
  logic        issue_clear;
  logic        sweep_step;
  logic        index_last;
  logic        pipe_empty;
  logic        size_done;
  logic        issue;
  logic [13:0] base_in;

  assign video_phase = (state == STATE_IDLE) | (state == STATE_SWEEP) | (state == STATE_START);
  assign video_in = div_out_valid & ((state == STATE_IDLE) | (state == STATE_SWEEP));
  assign frame_end_in = video_in & div_out_tag[16] & div_out_tag[14];
  assign build_result = div_out_valid & ((state == STATE_CURVE) | (state == STATE_DRAIN));
  assign issue_read = (state == STATE_SUM) | ((state == STATE_CURVE) & ~phase);
  assign issue_clear = sweep_step | ((state == STATE_CURVE) & phase);
  assign index_last = index == 9'd511;
  assign pipe_empty = ~hist_read & ~read_delay & ~read_ready & ~read_done;
  assign size_done = (state == STATE_SIZE) & pipe_empty;
  assign issue = read_done & ((state == STATE_CURVE) | (state == STATE_DRAIN)) & (divisor != 15'd0);
  assign base_in = div_out_tag[18] ? div_out_tag[13:0] : div_out_quotient[13:0];

  // the sweep steps aside for a pixel's read and write
  assign sweep_step = (state == STATE_SWEEP) & ~video_in & ~hist_read & ~read_delay & ~read_ready;

  // The sweep after a reset does not hold frames back, because no pixel reaches the histogram within 512 cycles
  // of a frame start inside the specification's limits.
  assign build_active = (state != STATE_IDLE) & (state != STATE_SWEEP);
  assign tone_busy = build_active;

  // SEQUENCER
  // The gate passes every cycle of the short build states and of the curve pass, so the holds below stay. It also
  // opens while the pipeline reset is low, because a simulation that starts in reset sees no reset edge.
  logic sequence_clk;
  logic sequence_change;

  assign sequence_change = ~rst_pipe_n | frame_end_in | (build_active & (state != STATE_SUM))
                         | (index_last & ((state == STATE_SWEEP) | (state == STATE_SUM)));

  nacre_clock_gate u_sequence_gate (
    .clk     (clk),
    .en      (sequence_change),
    .test_en (scan_en),
    .gclk    (sequence_clk)
  );

  always_ff @(posedge sequence_clk or negedge rst_pipe_n) begin
    if (!rst_pipe_n) begin
      state <= STATE_SWEEP;
      phase <= 1'b0;
      lut_valid <= 1'b0;
    end else begin
      unique case (state)
        STATE_SWEEP: begin
          if (frame_end_in) begin
            state <= STATE_START;
          end else if (sweep_step & index_last) begin
            state <= STATE_IDLE;
          end
        end
        STATE_IDLE: begin
          if (frame_end_in) begin
            state <= STATE_START;
          end
        end
        STATE_START: begin
          if (read_done) begin
            state <= STATE_SUM;
          end
        end
        STATE_SUM: begin
          if (index_last) begin
            state <= STATE_SIZE;
          end
        end
        STATE_SIZE: begin
          if (pipe_empty) begin
            state <= STATE_CURVE;
            phase <= 1'b0;
          end
        end
        STATE_CURVE: begin
          phase <= ~phase;
          if (phase & index_last) begin
            state <= STATE_DRAIN;
          end
        end
        STATE_DRAIN: begin
          if (divisor == 15'd0) begin
            if (pipe_empty) begin
              state <= STATE_IDLE;
            end
          end else if (build_result & (div_out_tag[8:0] == 9'd511)) begin
            state <= STATE_IDLE;
            lut_valid <= 1'b1;
          end
        end
        default: begin
          state <= STATE_IDLE;
        end
      endcase
    end
  end

  // BIN COUNTER
  logic index_clock;

  nacre_clock_gate u_index_gate (
    .clk     (clk),
    .en      ((state == STATE_SUM) | (state == STATE_START) | issue_clear),
    .test_en (scan_en),
    .gclk    (index_clock)
  );

  // the sum pass starts at 0 and ends at 511, so the curve pass finds 0 again
  always_ff @(posedge index_clock or negedge rst_pipe_n) begin
    if (!rst_pipe_n) begin
      index <= '0;
    end else if (state == STATE_START) begin
      index <= '0;
    end else begin
      index <= index + 9'd1;
    end
  end

  // HISTOGRAM PORT
  logic hist_address_clock;

  nacre_clock_gate u_hist_address_gate (
    .clk     (clk),
    .en      (video_in | issue_read | sweep_step),
    .test_en (scan_en),
    .gclk    (hist_address_clock)
  );

  always_ff @(posedge hist_address_clock) begin
    hist_addr <= video_in ? base_in[13:5] : index;
  end

  // MEMORY STROBES
  // The divider's valid and the pass states stand in for the strobes' next values, which are deeper.
  logic strobe_clk;
  logic strobe_change;

  assign strobe_change = div_out_valid | (state == STATE_SWEEP) | (state == STATE_SUM) | (state == STATE_CURVE)
                       | hist_read | hist_write | read_delay | read_ready | read_done | lut_read | lut_write
                       | div_req_valid | tone_valid;

  nacre_clock_gate u_strobe_gate (
    .clk     (clk),
    .en      (strobe_change),
    .test_en (scan_en),
    .gclk    (strobe_clk)
  );

  always_ff @(posedge strobe_clk or negedge rst_pipe_n) begin
    if (!rst_pipe_n) begin
      hist_read <= 1'b0;
      hist_write <= 1'b0;
      read_delay <= 1'b0;
      read_ready <= 1'b0;
      read_done <= 1'b0;
      lut_read <= 1'b0;
      lut_write <= 1'b0;
      div_req_valid <= 1'b0;
      tone_valid <= 1'b0;
    end else begin
      hist_read <= video_in | issue_read;
      hist_write <= (read_ready & video_phase) | issue_clear;
      read_delay <= hist_read;
      read_ready <= read_delay;
      read_done <= read_ready;
      lut_read <= video_in;
      lut_write <= build_result;
      div_req_valid <= issue;
      tone_valid <= read_done & video_phase;
    end
  end

  // WORDS READ
  // The count must be zero at every clearing write. It is nonzero only in the cycle after a counted pixel, and
  // hist_write opens the gate in that cycle to clear it. The reset term clears it after scan or a random start.
  logic read_clk;

  nacre_clock_gate u_read_gate (
    .clk     (clk),
    .en      (read_ready | hist_write | ~rst_pipe_n),
    .test_en (scan_en),
    .gclk    (read_clk)
  );

  // count plus one for a pixel, zero for the clearing writes
  always_ff @(posedge read_clk) begin
    hist_count <= {19{read_ready & video_phase}} & (hist_dout[18:0] + 19'd1);
  end

  assign hist_ren = hist_read;
  assign hist_wen = hist_write;
  assign hist_men = hist_read | hist_write;
  assign hist_din = {13'd0, hist_count};

  // CURVE PORT
  logic lut_address_clock;
  logic curve_clock;

  nacre_clock_gate u_lut_address_gate (
    .clk     (clk),
    .en      (video_in | build_result),
    .test_en (scan_en),
    .gclk    (lut_address_clock)
  );

  always_ff @(posedge lut_address_clock) begin
    lut_addr <= video_in ? base_in[13:5] : div_out_tag[8:0];
  end

  nacre_clock_gate u_curve_gate (
    .clk     (clk),
    .en      (build_result | size_done),
    .test_en (scan_en),
    .gclk    (curve_clock)
  );

  // e[0] is zero, each result pairs with the one before it
  always_ff @(posedge curve_clock) begin
    curve_low <= curve_high;
    curve_high <= size_done ? 12'd0 : div_out_quotient[11:0];
  end

  assign lut_ren = lut_read;
  assign lut_wen = lut_write;
  assign lut_men = lut_read | lut_write;
  assign lut_din = {4'd0, curve_high, 4'd0, curve_low};

  // BUILD SUMS
  logic        plateau_clock;
  logic        total_clock;
  logic        size_clock;
  logic        request_clock;
  logic [15:0] clipped;
  logic [2:0]  shift_next;

  nacre_clock_gate u_plateau_gate (
    .clk     (clk),
    .en      (frame_end_in),
    .test_en (scan_en),
    .gclk    (plateau_clock)
  );

  always_ff @(posedge plateau_clock) begin
    plateau <= cfg_plateau;
  end

  assign clipped = (hist_dout[18:0] > {3'd0, plateau}) ? plateau : hist_dout[15:0];

  nacre_clock_gate u_total_gate (
    .clk     (clk),
    .en      ((read_ready & ~video_phase) | (state == STATE_START) | size_done),
    .test_en (scan_en),
    .gclk    (total_clock)
  );

  always_ff @(posedge total_clock) begin
    if (read_ready & ~video_phase) begin
      total <= total + {3'd0, clipped};
    end else begin
      total <= '0;
    end
  end

  // smallest shift that brings T under 32768
  always_comb begin
    if (total[18]) begin
      shift_next = 3'd4;
    end else if (total[17]) begin
      shift_next = 3'd3;
    end else if (total[16]) begin
      shift_next = 3'd2;
    end else if (total[15]) begin
      shift_next = 3'd1;
    end else begin
      shift_next = 3'd0;
    end
  end

  nacre_clock_gate u_size_gate (
    .clk     (clk),
    .en      (size_done),
    .test_en (scan_en),
    .gclk    (size_clock)
  );

  always_ff @(posedge size_clock) begin
    shift <= shift_next;
    divisor <= 15'(total >> shift_next);
  end

  // DIVIDER REQUESTS
  logic [14:0] scaled;

  assign scaled = 15'(total >> shift);

  nacre_clock_gate u_request_gate (
    .clk     (clk),
    .en      (issue | size_done),
    .test_en (scan_en),
    .gclk    (request_clock)
  );

  // the index starts at 511 so that it reads n once the request for n is out
  always_ff @(posedge request_clock) begin
    if (size_done) begin
      request_index <= 9'd511;
    end else begin
      request_index <= request_index + 9'd1;
      dividend <= {scaled, 12'd0} - {12'd0, scaled};
    end
  end

  assign div_req_dividend = {2'd0, dividend};
  assign div_req_divisor = divisor;
  assign div_req_tag = {10'd0, request_index};

  // MAPPING
  logic        pixel_clock;
  logic        output_clock;
  logic [13:0] pixel_base;
  logic [13:0] pixel_center;
  logic [3:0]  pixel_tag;
  logic [11:0] step;
  logic [7:0]  curve_tone;
  logic [7:0]  tone_next;

  nacre_clock_gate u_pixel_gate (
    .clk     (clk),
    .en      (video_in),
    .test_en (scan_en),
    .gclk    (pixel_clock)
  );

  always_ff @(posedge pixel_clock) begin
    pixel_base <= base_in;
    pixel_center <= div_out_tag[13:0];
    pixel_tag <= div_out_tag[17:14];
  end

  // the step is read only with read_done, one cycle after the word arrives
  always_ff @(posedge read_clk) begin
    step <= lut_dout[27:16] - lut_dout[11:0];
  end

  // (e[n] + ((step * f) >> 5)) >> 4 taken as one sum
  assign curve_tone = 8'(({lut_dout[11:0], 5'd0} + 17'(step) * 17'(pixel_base[4:0])) >> 9);
  assign tone_next = lut_valid ? curve_tone : pixel_base[13:6];

  nacre_clock_gate u_output_gate (
    .clk     (clk),
    .en      (read_done & video_phase),
    .test_en (scan_en),
    .gclk    (output_clock)
  );

  always_ff @(posedge output_clock) begin
    tone <= tone_next;
    base <= pixel_base;
    center <= pixel_center;
    tag <= pixel_tag;
  end

  // CHECKS
  // The reset only disables the checks here, it is not sampled as data.
  /* verilator lint_off SYNCASYNCNET */
  pixel_spacing: assert property (@(posedge clk) disable iff ((rst_pipe_n !== 1'b1) || (test_mode !== 1'b0))
    !video_in | (~hist_read & ~read_delay & ~read_ready));
  result_in_order: assert property (@(posedge clk) disable iff ((rst_pipe_n !== 1'b1) || (test_mode !== 1'b0))
    !div_out_valid | video_in | build_result);
  tone_after_read: assert property (@(posedge clk) disable iff ((rst_pipe_n !== 1'b1) || (test_mode !== 1'b0))
    tone_valid == $past(read_done & video_phase));
  clear_writes_zero: assert property (@(posedge clk) disable iff ((rst_pipe_n !== 1'b1) || (test_mode !== 1'b0))
    !hist_write | $past(read_ready & video_phase) | (hist_count == 19'd0));
  /* verilator lint_on SYNCASYNCNET */

endmodule
