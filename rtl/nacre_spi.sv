// SPI mode 0 slave with a toggle handshake into the core clock.
module nacre_spi (
  input  logic        spi_clk,
  input  logic        spi_rst_n,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output logic        spi_miso,
  input  logic        test_mode,

  input  logic        clk,
  input  logic        rst_sys_n,
  input  logic        scan_en,

  output logic        access_valid,
  output logic        access_write,
  output logic [6:0]  access_addr,
  output logic [15:0] access_write_data,
  input  logic [15:0] access_read_data
);

  // FRAME RESET
  logic frame_rst_n;

  assign frame_rst_n = test_mode ? spi_rst_n : (spi_rst_n & ~spi_cs_n);

  // ARMING
  // Set while spi_cs_n is high and cleared by rst_n, so a frame already under way when rst_n rises is ignored.
  // The flag stays in the SPI domain because spi_cs_n carries a budget against spi_sclk and cannot be bounded into clk.
  logic frame_accepted;

  nacre_arm_flop u_arm (
    .clk     (spi_clk),
    .clear_n (spi_rst_n),
    .set_n   (~spi_cs_n | test_mode),
    .q       (frame_accepted)
  );

  // FRAME LOGIC
  logic [5:0]  bit_index;
  logic        frame_read;
  logic [21:0] shift_in;
  logic [15:0] shift_out;
  logic        request_toggle;
  logic        acknowledge;
  logic        acknowledge_toggle;
  logic [15:0] read_data;
  logic        frame_read_clk;

  always_ff @(posedge spi_clk or negedge frame_rst_n) begin
    if (!frame_rst_n) begin
      bit_index <= '0;
      shift_in <= '0;
    end else begin
      if (bit_index != 6'd32) begin
        bit_index <= bit_index + 6'd1;
      end
      shift_in <= {shift_in[20:0], spi_mosi};
    end
  end

  nacre_clock_gate u_frame_read_gate (
    .clk     (spi_clk),
    .en      (bit_index == 6'd0),
    .test_en (scan_en),
    .gclk    (frame_read_clk)
  );

  always_ff @(posedge frame_read_clk or negedge frame_rst_n) begin
    if (!frame_rst_n) begin
      frame_read <= 1'b0;
    end else begin
      frame_read <= spi_mosi;
    end
  end

  // READ DATA OUT
  logic read_ready;

  assign read_ready = frame_accepted & frame_read & (acknowledge == request_toggle);

  always_ff @(posedge spi_clk or negedge frame_rst_n) begin
    if (!frame_rst_n) begin
      shift_out <= '0;
    end else if ((bit_index == 6'd15) && read_ready) begin
      shift_out <= read_data;
    end else begin
      shift_out <= {shift_out[14:0], 1'b0};
    end
  end

  assign spi_miso = shift_out[15];

  // REQUEST HOLDING REGISTER
  logic       request_load;
  logic       request_clk;
  logic [6:0] read_addr;

  assign request_load = frame_accepted & (frame_read ? (bit_index == 6'd7) : (bit_index == 6'd23));
  assign read_addr = {shift_in[5:0], spi_mosi};

  nacre_clock_gate u_request_gate (
    .clk     (spi_clk),
    .en      (request_load),
    .test_en (scan_en),
    .gclk    (request_clk)
  );

  always_ff @(posedge request_clk or negedge spi_rst_n) begin
    if (!spi_rst_n) begin
      request_toggle <= 1'b0;
      access_write <= 1'b0;
      access_addr <= '0;
      access_write_data <= '0;
    end else begin
      request_toggle <= ~request_toggle;
      access_write <= ~frame_read;
      access_addr <= frame_read ? read_addr : shift_in[21:15];
      access_write_data <= {shift_in[14:0], spi_mosi};
    end
  end

  nacre_sync u_acknowledge_sync (
    .clk   (spi_clk),
    .rst_n (spi_rst_n),
    .d     (acknowledge_toggle),
    .q     (acknowledge)
  );

  // HANDSHAKE IN CORE CLOCK
  logic request_seen;
  logic request_taken;
  logic handshake_clk;
  logic read_clk;

  nacre_sync u_request_sync (
    .clk   (clk),
    .rst_n (rst_sys_n),
    .d     (request_toggle),
    .q     (request_seen)
  );

  // Open on a new request and on the edge after the access pulse. The gate also opens while rst_sys_n is low, for a
  // simulation that starts with the reset already low and so sees no reset edge.
  nacre_clock_gate u_handshake_gate (
    .clk     (clk),
    .en      ((request_seen ^ request_taken) | access_valid | ~rst_sys_n),
    .test_en (scan_en),
    .gclk    (handshake_clk)
  );

  always_ff @(posedge handshake_clk or negedge rst_sys_n) begin
    if (!rst_sys_n) begin
      request_taken <= 1'b0;
      access_valid <= 1'b0;
      acknowledge_toggle <= 1'b0;
    end else begin
      request_taken <= request_seen;
      access_valid <= request_seen ^ request_taken;
      if (access_valid) begin
        acknowledge_toggle <= request_taken;
      end
    end
  end

  // READ DATA HOLDING REGISTER
  nacre_clock_gate u_read_gate (
    .clk     (clk),
    .en      (access_valid & ~access_write),
    .test_en (scan_en),
    .gclk    (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_data <= access_read_data;
  end

  // CHECKS
  /* verilator lint_off SYNCASYNCNET */
  access_single_cycle: assert property (@(posedge clk) disable iff ((rst_sys_n !== 1'b1) || (test_mode !== 1'b0))
    access_valid == $past(request_seen ^ request_taken));
  /* verilator lint_on SYNCASYNCNET */

endmodule
