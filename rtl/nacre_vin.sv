// Video input capture and the asynchronous input FIFO.
module nacre_vin (
  input  logic        pclk,
  input  logic        rst_vin_n,
  input  logic        vin_lval,
  input  logic        vin_fval,
  input  logic [13:0] vin_data,
  input  logic        clk,
  input  logic        rst_vin_rd_n,
  input  logic        fifo_pop,
  input  logic        scan_en,
  input  logic        test_mode,   // checks hold off in scan test
  output logic        fifo_valid,
  output logic [1:0]  fifo_kind,
  output logic [13:0] fifo_data
);

  localparam int DEPTH = 16;
  localparam logic [1:0] KIND_PIXEL = 2'd0;
  localparam logic [1:0] KIND_LINE_END = 2'd1;
  localparam logic [1:0] KIND_FRAME_START = 2'd2;
  localparam logic [1:0] KIND_FRAME_END = 2'd3;

  function automatic logic [4:0] gray_to_binary(input logic [4:0] gray);
    logic [4:0] binary;
    binary[4] = gray[4];
    for (int bit_index = 3; bit_index >= 0; bit_index--) begin
      binary[bit_index] = binary[bit_index + 1] ^ gray[bit_index];
    end
    return binary;
  endfunction

  function automatic logic [4:0] binary_to_gray(input logic [4:0] binary);
    return binary ^ (binary >> 1);
  endfunction

  // CAPTURE
  logic        sample_lval;
  logic        sample_fval;
  logic [13:0] sample_data;

  always_ff @(posedge pclk or negedge rst_vin_n) begin
    if (!rst_vin_n) begin
      sample_lval <= 1'b0;
      sample_fval <= 1'b1;   // as if a frame were running
    end else begin
      sample_lval <= vin_lval;
      sample_fval <= vin_fval;
    end
  end

  always_ff @(posedge pclk) begin
    sample_data <= vin_data;
  end

  // FRAMING
  logic fval_last;      // previous sample of vin_fval, reset high so a running frame is no start
  logic pixel_last;     // previous sample was a pixel
  logic in_frame;
  logic overflow_wait;
  logic pixel_taken;
  logic frame_start;
  logic frame_end;
  logic line_end;

  assign pixel_taken = sample_fval & sample_lval;
  assign frame_start = sample_fval & ~fval_last;
  assign frame_end = in_frame & ~sample_fval;
  assign line_end = in_frame & sample_fval & pixel_last & ~sample_lval;

  // PUSH SELECT
  logic        push_wanted;
  logic        push;
  logic [1:0]  push_kind;
  logic [13:0] push_data;
  logic        fifo_full;

  always_comb begin
    push_wanted = 1'b0;
    push_kind = KIND_PIXEL;
    push_data = sample_data;
    if (overflow_wait) begin
      push_wanted = 1'b1;
      push_kind = KIND_FRAME_END;
      push_data[0] = 1'b1;
    end else if (frame_end) begin
      push_wanted = 1'b1;
      push_kind = KIND_FRAME_END;
      push_data[0] = 1'b0;
    end else if (in_frame & pixel_taken) begin
      push_wanted = 1'b1;
    end else if (line_end) begin
      push_wanted = 1'b1;
      push_kind = KIND_LINE_END;
    end else if (frame_start) begin
      push_wanted = 1'b1;
      push_kind = KIND_FRAME_START;
    end
  end

  assign push = push_wanted & ~fifo_full;

  // The framing gate opens on every load of the four registers: a change of the sampled frame valid, a frame end, a
  // pixel and the edge after it, a full FIFO and a waiting overflow end. Both pixel clock gates also open while
  // rst_vin_n is low, for a simulation that starts with the reset already low and so sees no reset edge.
  logic framing_clk;
  logic write_clk;

  nacre_clock_gate u_framing_gate (
    .clk     (pclk),
    .en      ((sample_fval ^ fval_last) | frame_end | pixel_taken | pixel_last | fifo_full | overflow_wait | ~rst_vin_n),
    .test_en (scan_en),
    .gclk    (framing_clk)
  );

  always_ff @(posedge framing_clk or negedge rst_vin_n) begin
    if (!rst_vin_n) begin
      fval_last <= 1'b1;
      pixel_last <= 1'b0;
      in_frame <= 1'b0;
      overflow_wait <= 1'b0;
    end else begin
      fval_last <= sample_fval;
      pixel_last <= pixel_taken;
      overflow_wait <= push_wanted & fifo_full;
      if (push_wanted & fifo_full) begin
        in_frame <= 1'b0;
      end else if (frame_end) begin
        in_frame <= 1'b0;
      end else if (frame_start & ~overflow_wait) begin
        in_frame <= 1'b1;
      end
    end
  end

  // WRITE POINTER
  logic [4:0] write_gray;
  logic [4:0] write_binary;
  logic [4:0] read_gray_sync;

  assign write_binary = gray_to_binary(write_gray);
  assign fifo_full = write_gray == {~read_gray_sync[4:3], read_gray_sync[2:0]};

  nacre_clock_gate u_write_gate (
    .clk     (pclk),
    .en      (push | ~rst_vin_n),
    .test_en (scan_en),
    .gclk    (write_clk)
  );

  always_ff @(posedge write_clk or negedge rst_vin_n) begin
    if (!rst_vin_n) begin
      write_gray <= '0;
    end else begin
      write_gray <= binary_to_gray(write_binary + 5'd1);
    end
  end

  // STORAGE
  logic [15:0] storage [DEPTH];

  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic        entry_clock;
    logic [15:0] entry_data;

    nacre_clock_gate u_gate (
      .clk     (pclk),
      .en      (push & (write_binary[3:0] == 4'(entry))),
      .test_en (scan_en),
      .gclk    (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      entry_data <= {push_kind, push_data};
    end

    assign storage[entry] = entry_data;
  end

  // READ SIDE
  logic [4:0] read_gray;
  logic [3:0] read_address;     // low bits of the binary read pointer, kept to spare the decode
  logic [4:0] read_binary;
  logic [4:0] write_gray_sync;
  logic       read_clock;

  assign read_binary = {read_gray[4], read_address};
  assign fifo_valid = read_gray != write_gray_sync;
  assign {fifo_kind, fifo_data} = storage[read_address];

  // The read gate also opens while rst_vin_rd_n is low. A simulation that starts with the reset already low sees no
  // reset edge, and the read pointer then takes its reset value from the clock instead.
  nacre_clock_gate u_read_gate (
    .clk     (clk),
    .en      (fifo_pop | ~rst_vin_rd_n),
    .test_en (scan_en),
    .gclk    (read_clock)
  );

  always_ff @(posedge read_clock or negedge rst_vin_rd_n) begin
    if (!rst_vin_rd_n) begin
      read_gray <= '0;
      read_address <= '0;
    end else begin
      read_gray <= binary_to_gray(read_binary + 5'd1);
      read_address <= read_address + 4'd1;
    end
  end

  // POINTER SYNCHRONIZERS
  nacre_sync #(
    .WIDTH       (5),
    .RESET_VALUE (5'd0)
  ) u_write_sync (
    .clk   (clk),
    .rst_n (rst_vin_rd_n),
    .d     (write_gray),
    .q     (write_gray_sync)
  );

  nacre_sync #(
    .WIDTH       (5),
    .RESET_VALUE (5'd0)
  ) u_read_sync (
    .clk   (pclk),
    .rst_n (rst_vin_n),
    .d     (read_gray),
    .q     (read_gray_sync)
  );

  // CHECKS
  // The resets only disable the checks here, they are not sampled as data.
  /* verilator lint_off SYNCASYNCNET */
  pop_when_valid: assert property (@(posedge clk) disable iff ((rst_vin_rd_n !== 1'b1) || (test_mode !== 1'b0)) !fifo_pop | fifo_valid);
  pixel_flag_follows: assert property (@(posedge pclk) disable iff ((rst_vin_n !== 1'b1) || (test_mode !== 1'b0))
    pixel_last == $past(pixel_taken));
  /* verilator lint_on SYNCASYNCNET */

endmodule
