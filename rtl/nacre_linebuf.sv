// Line buffers, column sequencer and line buffer parity.
module nacre_linebuf (
  input  logic        clk,
  input  logic        rst_pipe_n,
  input  logic        scan_en,
  input  logic        test_mode,   // checks hold off in scan test
  input  logic        fifo_valid,
  input  logic [1:0]  fifo_kind,
  input  logic [13:0] fifo_data,
  output logic        fifo_pop,
  input  logic        vin_abort,
  input  logic        tone_busy,
  input  logic [3:0]  cfg_par_inject,
  input  logic [31:0] lb_dout [8],
  output logic [7:0]  lb_men,
  output logic [7:0]  lb_wen,
  output logic [7:0]  lb_ren,
  output logic [8:0]  lb_addr,
  output logic [31:0] lb_din,
  input  logic        col_ready,
  output logic        col_valid,
  output logic [13:0] col_pix [9],
  output logic        col_first,
  output logic        col_emit,
  output logic [3:0]  col_tag,
  output logic [7:0]  ev_par,
  output logic        ev_ovfl,
  output logic        ev_drop,
  output logic        ev_size,
  output logic [9:0]  frame_width
);

  localparam logic [1:0] KIND_PIXEL = 2'd0;
  localparam logic [1:0] KIND_LINE_END = 2'd1;
  localparam logic [1:0] KIND_FRAME_START = 2'd2;
  localparam logic [1:0] KIND_FRAME_END = 2'd3;
  localparam logic [9:0] MAX_WIDTH = 10'd640;

  typedef enum logic [2:0] {
    MODE_IDLE,
    MODE_LINE,
    MODE_FILL,
    MODE_FLUSH,
    MODE_TONE
  } mode_type;

  // STATE
  mode_type    mode;
  logic        ending;          // frame end seen, the open row still to finish
  logic [9:0]  row;
  logic [9:0]  column;
  logic        line_full;       // the row holds its W pixels
  logic [2:0]  pad_count;
  logic [1:0]  flush_count;     // wraps to 0 at the end of every flush
  logic [9:0]  width;
  logic [2:0]  last_buffer;     // buffer of row H-1
  logic [7:0]  written;         // buffers written in this frame
  logic [13:0] live_pixel;
  logic        tone_seen;
  logic        abort_last;

  // STEP IN FLIGHT
  logic        step_busy;
  logic        step_half;
  logic        step_first;
  logic        step_emit;
  logic [3:0]  step_tag;
  logic        write_follow;
  logic        col_load;

  // MEMORY PORT
  logic        read_issue;
  logic        read_delay;
  logic        read_check;
  logic [7:0]  write_select;
  logic [29:0] write_word;

  // HEAD OF FIFO
  logic head_ready;
  logic head_pixel;
  logic head_line_end;
  logic head_frame_start;
  logic head_frame_end;

  assign head_ready = fifo_valid & ~fifo_pop;
  assign head_pixel = head_ready & (fifo_kind == KIND_PIXEL);
  assign head_line_end = head_ready & (fifo_kind == KIND_LINE_END);
  assign head_frame_start = head_ready & (fifo_kind == KIND_FRAME_START);
  assign head_frame_end = head_ready & (fifo_kind == KIND_FRAME_END);

  // ROW DECODE
  logic       first_row;
  logic       columns_row;
  logic       rows_full;
  logic [9:0] column_next;
  logic       reaching_width;
  logic       pad_left;
  logic       free;
  logic       frame_open;
  logic       flushing;

  assign first_row = row == 10'd0;
  assign columns_row = row[9:2] != 8'd0;
  assign rows_full = row[9];
  assign column_next = column + 10'd1;
  assign reaching_width = column_next == (first_row ? MAX_WIDTH : width);
  assign pad_left = columns_row & ~pad_count[2];
  assign free = ~step_busy & ~write_follow;
  assign flushing = mode == MODE_FLUSH;
  assign frame_open = ((mode == MODE_LINE) | (mode == MODE_FILL)) & ~ending;

  // SEQUENCER
  logic pixel_step;
  logic pixel_from_fifo;
  logic pad_step;
  logic tail_write;
  logic row_end;
  logic frame_done;
  logic start_fill;
  logic set_ending;
  logic pop;
  logic accept;
  logic drop_frame;
  logic drop_pixel;
  logic overflow_seen;

  always_comb begin
    pixel_step = 1'b0;
    pixel_from_fifo = 1'b0;
    pad_step = 1'b0;
    tail_write = 1'b0;
    row_end = 1'b0;
    frame_done = 1'b0;
    start_fill = 1'b0;
    set_ending = 1'b0;
    pop = 1'b0;
    accept = 1'b0;
    drop_frame = 1'b0;
    drop_pixel = 1'b0;
    overflow_seen = 1'b0;
    unique case (mode)
      MODE_LINE: begin
        if (free) begin
          if (line_full & pad_left) begin
            pad_step = 1'b1;
          end else if (ending) begin
            if ((column == 10'd0) | rows_full) begin
              frame_done = 1'b1;
            end else if (first_row) begin
              tail_write = column[0];
              row_end = 1'b1;
            end else if (!line_full) begin
              start_fill = 1'b1;
            end else begin
              row_end = 1'b1;
            end
          end else if (head_pixel) begin
            pop = 1'b1;
            if (rows_full | line_full) begin
              drop_pixel = 1'b1;
            end else begin
              pixel_step = 1'b1;
              pixel_from_fifo = 1'b1;
            end
          end else if (head_line_end) begin
            pop = 1'b1;
            if (rows_full | (column == 10'd0)) begin
              drop_pixel = rows_full;
            end else if (first_row) begin
              tail_write = column[0];
              row_end = 1'b1;
            end else if (!line_full) begin
              start_fill = 1'b1;
            end else begin
              row_end = 1'b1;
            end
          end else if (head_frame_end) begin
            pop = 1'b1;
            set_ending = 1'b1;
            overflow_seen = fifo_data[0];
          end else if (head_frame_start) begin
            set_ending = 1'b1;
          end
        end
      end
      MODE_FILL: begin
        if (free) begin
          if (!line_full) begin
            pixel_step = 1'b1;
          end else if (pad_left) begin
            pad_step = 1'b1;
          end else begin
            row_end = 1'b1;
          end
        end
      end
      MODE_FLUSH: begin
        if (free) begin
          if (!columns_row) begin
            row_end = 1'b1;
          end else if (!line_full) begin
            pixel_step = 1'b1;
          end else if (pad_left) begin
            pad_step = 1'b1;
          end else begin
            row_end = 1'b1;
          end
        end
      end
      default: begin
      end
    endcase
    if (!frame_open & head_ready) begin
      pop = 1'b1;
      if (head_frame_start) begin
        accept = (mode == MODE_IDLE) & ~tone_busy;
        drop_frame = (mode != MODE_IDLE) | tone_busy;
      end
      overflow_seen = head_frame_end & fifo_data[0];
    end
  end

  // STEP DETAIL
  logic [13:0] step_pixel;
  logic        step_read;
  logic        step_write;
  logic        step_pair;        // write the word with both halves equal
  logic        step_follow;
  logic        step_loads;
  logic        frame_first;
  logic        frame_last;

  assign step_pixel = pixel_from_fifo ? fifo_data : live_pixel;
  assign frame_first = row == 10'd4;
  assign frame_last = flushing & (flush_count == 2'd3);

  always_comb begin
    step_read = 1'b0;
    step_write = tail_write;
    step_pair = tail_write;
    step_follow = 1'b0;
    step_loads = pad_step;
    if (pixel_step) begin
      step_loads = columns_row;
      if (!column[0]) begin
        step_read = columns_row;
        if (reaching_width & ~first_row & ~flushing) begin
          step_pair = 1'b1;
          step_write = ~columns_row;
          step_follow = columns_row;
        end
      end else begin
        step_write = ~flushing;
      end
    end
  end

  // SEQUENCER ACTIVITY
  // Every step, pop and drop above needs a FIFO entry or one of these modes, and the registers below are gated on
  // that rather than on the decode itself.
  logic sequencer_active;

  assign sequencer_active = fifo_valid | (mode == MODE_FILL) | flushing
                          | ((mode == MODE_LINE) & ((line_full & pad_left) | ending));

  // ROW AND FRAME STATE
  // The gate also opens while the pipeline reset is low, because a simulation that starts in reset sees no reset
  // edge.
  logic sequence_clk;
  logic sequence_change;

  assign sequence_change = ~rst_pipe_n | sequencer_active | (vin_abort & ~abort_last) | (tone_busy & ~tone_seen)
                         | ((mode == MODE_TONE) & ~tone_busy);

  nacre_clock_gate u_sequence_gate (
    .clk     (clk),
    .en      (sequence_change),
    .test_en (scan_en),
    .gclk    (sequence_clk)
  );

  always_ff @(posedge sequence_clk or negedge rst_pipe_n) begin
    if (!rst_pipe_n) begin
      mode <= MODE_IDLE;
      ending <= 1'b0;
      line_full <= 1'b0;
      pad_count <= '0;
      flush_count <= '0;
      written <= '0;
      tone_seen <= 1'b0;
      last_buffer <= '0;
    end else begin
      if (set_ending | (vin_abort & ~abort_last & frame_open)) begin
        ending <= 1'b1;
      end
      if (pixel_step & reaching_width) begin
        line_full <= 1'b1;
      end
      if (pad_step) begin
        pad_count <= pad_count + 3'd1;
      end
      if (start_fill) begin
        mode <= MODE_FILL;
      end
      if (tone_busy) begin
        tone_seen <= 1'b1;
      end
      if (row_end) begin
        line_full <= 1'b0;
        pad_count <= '0;
        if (!flushing) begin
          written[row[2:0]] <= 1'b1;
        end
        if (flushing) begin
          flush_count <= flush_count + 2'd1;
          if (flush_count == 2'd3) begin
            mode <= MODE_TONE;
            tone_seen <= tone_busy;
          end
        end else if (ending) begin
          mode <= MODE_FLUSH;
        end else begin
          mode <= MODE_LINE;
        end
      end
      if (frame_done) begin
        mode <= first_row ? MODE_IDLE : MODE_FLUSH;
      end
      if ((mode == MODE_TONE) & tone_seen & ~tone_busy) begin
        mode <= MODE_IDLE;
      end
      if (accept) begin
        mode <= MODE_LINE;
        ending <= 1'b0;
        written <= '0;
      end
      if (frame_done) begin
        last_buffer <= row[2:0] - 3'd1;
      end else if (row_end & ending & ~flushing) begin
        last_buffer <= row[2:0];
      end
    end
  end

  // ROW AND COLUMN COUNTERS
  logic       row_clock;
  logic       column_clock;
  logic       width_clock;
  logic       column_change;

  assign column_change = pixel_step | pad_step | row_end | frame_done | accept;

  nacre_clock_gate u_row_gate (
    .clk     (clk),
    .en      (row_end | accept),
    .test_en (scan_en),
    .gclk    (row_clock)
  );

  nacre_clock_gate u_column_gate (
    .clk     (clk),
    .en      (column_change),
    .test_en (scan_en),
    .gclk    (column_clock)
  );

  // The width reaches FRAME_SIZE before any frame sets it, so its gate also opens while rst_pipe_n is low. A
  // simulation that starts with the reset already low sees no reset edge, and the width then takes its reset value
  // from the clock instead. The row and column are both loaded when a frame is accepted.
  nacre_clock_gate u_width_gate (
    .clk     (clk),
    .en      ((row_end & first_row & ~flushing) | ~rst_pipe_n),
    .test_en (scan_en),
    .gclk    (width_clock)
  );

  // rows beyond 512 never end, so the counter stops at 512 until the flush
  always_ff @(posedge row_clock or negedge rst_pipe_n) begin
    if (!rst_pipe_n) begin
      row <= '0;
    end else if (accept) begin
      row <= '0;
    end else begin
      row <= row + 10'd1;
    end
  end

  always_ff @(posedge column_clock or negedge rst_pipe_n) begin
    if (!rst_pipe_n) begin
      column <= '0;
    end else if (pixel_step | pad_step) begin
      column <= column_next;
    end else begin
      column <= '0;
    end
  end

  always_ff @(posedge width_clock or negedge rst_pipe_n) begin
    if (!rst_pipe_n) begin
      width <= '0;
    end else begin
      width <= column;
    end
  end

  assign frame_width = width;

  // LIVE PIXEL
  logic live_clock;

  nacre_clock_gate u_live_gate (
    .clk     (clk),
    .en      (pixel_from_fifo),
    .test_en (scan_en),
    .gclk    (live_clock)
  );

  always_ff @(posedge live_clock) begin
    live_pixel <= fifo_data;
  end

  // STEPS
  // A busy step stands in for col_load. The reset term is there for the same reason as above.
  logic step_clk;

  nacre_clock_gate u_step_gate (
    .clk     (clk),
    .en      (~rst_pipe_n | sequencer_active | step_busy | (col_valid & col_ready)),
    .test_en (scan_en),
    .gclk    (step_clk)
  );

  always_ff @(posedge step_clk or negedge rst_pipe_n) begin
    if (!rst_pipe_n) begin
      step_busy <= 1'b0;
      step_half <= 1'b0;
      step_first <= 1'b0;
      step_emit <= 1'b0;
      step_tag <= '0;
    end else begin
      if (step_loads) begin
        step_busy <= 1'b1;
        step_half <= pad_step ? ~width[0] : column[0];
        step_first <= column == 10'd0;
        step_emit <= column[9:2] != 8'd0;
        step_tag <= {frame_first, frame_last, column == 10'd4, pad_step & (pad_count == 3'd3)};
      end else if (col_load) begin
        step_busy <= 1'b0;
      end
    end
  end

  // MEMORY REQUESTS
  logic        inject;
  logic [13:0] even_pixel;
  logic        live_parity;
  logic        step_parity;
  logic        even_parity;
  logic        address_clock;
  logic        word_clock;

  // parities are taken before the pixel choice, off the FIFO decode path
  assign inject = cfg_par_inject[3] & (cfg_par_inject[2:0] == row[2:0]);
  assign live_parity = ^live_pixel;
  assign step_parity = pixel_from_fifo ? ^fifo_data : live_parity;
  assign even_pixel = step_pair ? step_pixel : live_pixel;
  assign even_parity = step_pair ? step_parity : live_parity;

  nacre_clock_gate u_address_gate (
    .clk     (clk),
    .en      (step_read | step_write | step_follow),
    .test_en (scan_en),
    .gclk    (address_clock)
  );

  nacre_clock_gate u_word_gate (
    .clk     (clk),
    .en      (step_write | step_follow),
    .test_en (scan_en),
    .gclk    (word_clock)
  );

  always_ff @(posedge address_clock) begin
    lb_addr <= column[9:1];
  end

  always_ff @(posedge word_clock) begin
    write_word <= {step_parity ^ inject, step_pixel, ~even_parity ^ inject, even_pixel};
  end

  // STROBES AND EVENTS
  // Sequencer activity stands in for the next values of the memory strobes, pops and events.
  logic strobe_clk;
  logic strobe_change;

  assign strobe_change = sequencer_active | vin_abort | abort_last | write_follow | read_issue | read_delay
                       | read_check | (|write_select) | fifo_pop | (|ev_par) | ev_ovfl | ev_drop | ev_size;

  nacre_clock_gate u_strobe_gate (
    .clk     (clk),
    .en      (strobe_change),
    .test_en (scan_en),
    .gclk    (strobe_clk)
  );

  always_ff @(posedge strobe_clk or negedge rst_pipe_n) begin
    if (!rst_pipe_n) begin
      abort_last <= 1'b0;
      write_follow <= 1'b0;
      read_issue <= 1'b0;
      read_delay <= 1'b0;
      read_check <= 1'b0;
      write_select <= '0;
    end else begin
      abort_last <= vin_abort;
      write_follow <= step_follow;
      read_issue <= step_read;
      read_delay <= read_issue;
      read_check <= read_delay;
      write_select <= '0;
      if (step_write | write_follow) begin
        write_select[row[2:0]] <= 1'b1;
      end
    end
  end

  assign lb_ren = {8{read_issue}};
  assign lb_wen = write_select;
  assign lb_men = write_select | {8{read_issue}};
  assign lb_din = {2'b00, write_word};

  // COLUMN SELECT
  logic [13:0] buffer_pixel [8];
  logic [13:0] column_pixel [9];
  logic        col_clock;

  for (genvar buffer = 0; buffer < 8; buffer++) begin : g_half
    assign buffer_pixel[buffer] = step_half ? lb_dout[buffer][28:15] : lb_dout[buffer][13:0];
  end

  // row y-8+k clamped to 0 at the top and, in the flush, to H-1 at the bottom
  for (genvar tap = 0; tap < 8; tap++) begin : g_tap
    logic       top_clamp;
    logic       bottom_clamp;
    logic [2:0] source;
    assign top_clamp = (row[9:3] == 7'd0) & ({1'b0, row[2:0]} < 4'(8 - tap));
    assign bottom_clamp = flushing & ({2'b00, flush_count} + 4'(tap) >= 4'd8);
    assign source = top_clamp ? 3'd0 : (bottom_clamp ? last_buffer : row[2:0] + 3'(tap));
    assign column_pixel[tap] = buffer_pixel[source];
  end

  assign column_pixel[8] = flushing ? buffer_pixel[last_buffer] : live_pixel;

  assign col_load = step_busy & ~read_issue & ~read_delay & (~col_valid | col_ready);

  nacre_clock_gate u_col_gate (
    .clk     (clk),
    .en      (col_load),
    .test_en (scan_en),
    .gclk    (col_clock)
  );

  always_ff @(posedge col_clock) begin
    col_pix <= column_pixel;
    col_first <= step_first;
    col_emit <= step_emit;
    col_tag <= step_tag;
  end

  always_ff @(posedge step_clk or negedge rst_pipe_n) begin
    if (!rst_pipe_n) begin
      col_valid <= 1'b0;
    end else if (col_load) begin
      col_valid <= 1'b1;
    end else if (col_ready) begin
      col_valid <= 1'b0;
    end
  end

  // PARITY CHECK
  logic [7:0] word_error;

  for (genvar buffer = 0; buffer < 8; buffer++) begin : g_check
    logic even_low;
    logic even_high;
    logic odd_low;
    logic odd_high;
    logic rail_zero;
    logic rail_one;

    // even pixel has odd parity, odd pixel even parity: each pair is complementary
    assign even_low = ^lb_dout[buffer][7:0];
    assign even_high = ^lb_dout[buffer][14:8];
    assign odd_low = ^lb_dout[buffer][22:15];
    assign odd_high = ~^lb_dout[buffer][29:23];

    assign rail_zero = (even_low & odd_low) | (even_high & odd_high);
    assign rail_one = (even_low & odd_high) | (even_high & odd_low);
    assign word_error[buffer] = rail_zero == rail_one;
  end

  // EVENTS
  always_ff @(posedge strobe_clk or negedge rst_pipe_n) begin
    if (!rst_pipe_n) begin
      fifo_pop <= 1'b0;
      ev_par <= '0;
      ev_ovfl <= 1'b0;
      ev_drop <= 1'b0;
      ev_size <= 1'b0;
    end else begin
      fifo_pop <= pop;
      ev_par <= {8{read_check}} & written & word_error;
      ev_ovfl <= overflow_seen;
      ev_drop <= drop_frame;
      ev_size <= drop_pixel;
    end
  end

  // CHECKS
  // The reset only disables the checks here, it is not sampled as data.
  /* verilator lint_off SYNCASYNCNET */
  read_steps: assert property (@(posedge clk) disable iff ((rst_pipe_n !== 1'b1) || (test_mode !== 1'b0))
    (read_delay == $past(read_issue)) && (read_check == $past(read_delay)));
  select_cleared: assert property (@(posedge clk) disable iff ((rst_pipe_n !== 1'b1) || (test_mode !== 1'b0))
    (write_select == 8'd0) || $past(step_write | write_follow));
  /* verilator lint_on SYNCASYNCNET */

endmodule
