--- a/tb/nacre_tb.sv
+++ b/tb/nacre_tb.sv
@@ -512,9 +512,11 @@
     spi_expect(ADDR_STATUS, STATUS_FRAME, "status after two frames");
     scan_zeros();
 
-    // reset values and a linear frame after the rst_n pulse
+    // Reset values and a linear frame after the rst_n pulse. REV and OUT_CTRL are read in the spi run, which keeps
+    // this run's SPI frames, and so its output, the same as revision A's.
     for (int address = 0; address < 128; address++)
-      if (is_listed(address)) spi_expect(address, reset_value(address), "reset value after scan test");
+      if (is_listed(address) && address != ADDR_REV && address != ADDR_OUT_CTRL)
+        spi_expect(address, reset_value(address), "reset value after scan test");
     f = make_frame("smoke-after-scan", 16, 16);
     scene_hot_cold(f, 8);
     send_frame(f);
@@ -620,16 +622,28 @@
 
   // WORKLOAD
   // A short frame gives the curve, then the peak load runs at 20 MHz with a
-  // 38.4 us line period.
+  // 38.4 us line period. +line_spacing sets the line period in vin_pclk
+  // cycles, for example 656 for grade 135's 60 Hz readout at 24 MHz.
+  localparam int WORKLOAD_LINE_SPACING = 768;
+
   task automatic test_workload();
     video_frame opening;
     video_frame f;
+    int spacing;
+    spacing = WORKLOAD_LINE_SPACING;
+    if ($value$plusargs("line_spacing=%d", spacing)) begin
+      note($sformatf("workload lines %0d vin_pclk cycles apart (%0.2f us)", spacing,
+                     spacing * pclk_period_ns / 1000.0));
+      if (spacing < MAX_WIDTH + 16)
+        fail($sformatf("+line_spacing=%0d is below the minimum line spacing of %0d vin_pclk cycles", spacing,
+                       MAX_WIDTH + 16));
+    end
     opening = make_frame("workload-opening", 640, 16);
     scene_hot_cold(opening, 0);
     send_frame(opening);
     wait_blanking();
     f = make_frame("workload", 640, 18);
-    f.set_spacing_all(768);
+    f.set_spacing_all(spacing);
     scene_hot_cold(f, 16);
     f.measure = 1'b1;
     f.power_first_row = 8;
@@ -757,6 +771,56 @@
     wait_output_idle();
     spi_expect(ADDR_FRAME_COUNT, 8, "frames completed");
     expect_status(STATUS_FRAME, STATUS_OVFL | STATUS_DROP | STATUS_SIZE | STATUS_PAR, "after the register writes");
+    frames_polarity();
+  endtask
+
+  // OUTPUT POLARITY
+  // A POLARITY write just before the first line makes the whole of frames-9 black-hot, and a write right after its
+  // STATUS.FRAME makes frames-10 white-hot from its first pixel. A write made while input row 6 of frames-10 comes
+  // in, and output row 2 leaves, switches the rest of that frame to black-hot. The run ends white-hot.
+  localparam int POLARITY_INPUT_ROW = 6;
+
+  task automatic frames_polarity();
+    video_frame f;
+    real last_write;
+    int column;
+
+    spi_write(ADDR_STATUS, STATUS_FRAME);
+    wait_blanking(LATE_WRITE_NS - SPI_WRITE_NS);
+    spi_write(ADDR_OUT_CTRL, OUT_POLARITY);
+    last_write = spi_bit23_time;
+    wait_blanking(LATE_WRITE_NS);
+    f = make_frame("frames-9", 48, 16);
+    scene_gradient_spots(f, 100);
+    send_frame(f);
+    note($sformatf("POLARITY write %0.0f ns before the first line of frames-9", f.row_start[0] - last_write));
+    if (f.row_start[0] - last_write > 2.0 * SPI_WRITE_NS)
+      fail("the POLARITY write came too early before frames-9; the test lost its point");
+    wait_status_frame("frames-9");
+    spi_write(ADDR_OUT_CTRL, 0);
+
+    wait_blanking();
+    f = make_frame("frames-10", 64, 16);
+    scene_hot_cold(f, 700);
+    fork
+      send_frame(f);
+      begin
+        wait_rows(POLARITY_INPUT_ROW);
+        spi_write(ADDR_OUT_CTRL, OUT_POLARITY);
+        f.polarity_write_time = spi_bit23_time;
+        f.polarity_next = 1;
+      end
+    join
+    wait_output_idle();
+    column = f.polarity_window % f.width;
+    if (column == 0 || column + POLARITY_EARLY + POLARITY_LATE >= f.width)
+      fail($sformatf("the POLARITY write met column %0d of an output line of frames-10; the test lost its point",
+                     column));
+
+    spi_write(ADDR_OUT_CTRL, 0);
+    spi_expect(ADDR_FRAME_COUNT, 10, "frames completed after the polarity changes");
+    spi_expect(ADDR_OUT_CTRL, 0, "OUT_CTRL after the polarity changes");
+    expect_status(STATUS_FRAME, STATUS_OVFL | STATUS_DROP | STATUS_SIZE | STATUS_PAR, "after the polarity changes");
   endtask
 
   // SPI
@@ -798,7 +862,9 @@
     end
     if (stat_irq !== 1'b0) fail("stat_irq high with STATUS clear");
 
-    // read-only and unlisted addresses ignore writes and alias nothing
+    // Read-only and unlisted addresses ignore writes and alias nothing. OUT_CTRL is cleared first, so that a write
+    // elsewhere that sets its one bit shows.
+    spi_write(ADDR_OUT_CTRL, 0);
     for (int address = 0; address < 128; address++)
       if (rw_mask(address) == 0 && address != ADDR_CTRL && address != ADDR_STATUS && address != ADDR_BIST_CTRL &&
           address != ADDR_PAR_FLAGS)
@@ -806,8 +872,21 @@
     for (int address = 0; address < 128; address++)
       spi_expect(address, shadow[address], "after writes to read-only and unlisted addresses");
 
+    // only bit 0 of a write is taken
+    spi_write(ADDR_OUT_CTRL, 'hFFFE);
+    spi_expect(ADDR_OUT_CTRL, 0, "OUT_CTRL after writing 0xFFFE");
+    spi_write(ADDR_OUT_CTRL, 'h0001);
+    spi_expect(ADDR_OUT_CTRL, OUT_POLARITY, "OUT_CTRL after writing 0x0001");
+
+    // POLARITY is kept by the soft resets and cleared by rst_n
+    spi_write(ADDR_CTRL, 1);
+    expect_curve_reset("CORE_RST");
+    spi_write(ADDR_CTRL, 2);
+    spi_expect(ADDR_OUT_CTRL, OUT_POLARITY, "OUT_CTRL after the core and input resets");
+
     apply_rst_n(200.0);
     #200;
+    spi_expect(ADDR_OUT_CTRL, 0, "OUT_CTRL after rst_n");
     spi_expect(ADDR_GAIN, 32, "GAIN after rst_n");
     spi_expect(ADDR_RANGE + 31, 7, "RANGE[31] after rst_n");
 
--- a/tb/nacre_tb_pkg.sv
+++ b/tb/nacre_tb_pkg.sv
@@ -19,6 +19,8 @@
   localparam int ADDR_BIST_FAIL   = 'h0D;
   localparam int ADDR_FRAME_COUNT = 'h0E;
   localparam int ADDR_FRAME_SIZE  = 'h0F;
+  localparam int ADDR_REV         = 'h10;
+  localparam int ADDR_OUT_CTRL    = 'h11;
   localparam int ADDR_RANGE       = 'h20;
   localparam int ADDR_SPATIAL     = 'h40;
 
@@ -33,6 +35,8 @@
   localparam int BIST_DONE = 'h2;
   localparam int BIST_PASS = 'h4;
 
+  localparam int OUT_POLARITY = 'h1;
+
   // FRAME LIMITS
   localparam int MAX_WIDTH  = 640;
   localparam int MAX_HEIGHT = 512;
@@ -41,6 +45,10 @@
   localparam real LATENCY_MAX_CYCLES = 80.0;
   localparam real RATE_MIN_MPIXELS = 19.9;
 
+  // OUTPUT PIXELS AROUND A POLARITY WRITE IN MID-FRAME
+  localparam int POLARITY_EARLY = 2;     // before the write's bit 23
+  localparam int POLARITY_LATE = 4;      // after it
+
   // RUN STATE
   real clock_period_ns = 8.51;
   real pclk_period_ns = 50.0;
@@ -106,6 +114,7 @@
     if (address >= ADDR_RANGE && address < ADDR_RANGE + 32) return 255 - 8 * (address - ADDR_RANGE);
     case (address)
       ADDR_ID:          return 'h4E42;
+      ADDR_REV:         return 1;
       ADDR_RANGE_SHIFT: return 4;
       ADDR_PLATEAU:     return 2048;
       ADDR_GAIN:        return 32;
@@ -129,12 +138,13 @@
       ADDR_CORE:        return 'hFF;
       ADDR_CLIP:        return 'h7F;
       ADDR_PAR_INJECT:  return 'hF;
+      ADDR_OUT_CTRL:    return OUT_POLARITY;
       default:          return 0;
     endcase
   endfunction
 
   function automatic bit is_listed(int address);
-    return (address <= ADDR_FRAME_SIZE) ||
+    return (address <= ADDR_OUT_CTRL) ||
            (address >= ADDR_RANGE && address < ADDR_RANGE + 32) ||
            (address >= ADDR_SPATIAL && address < ADDR_SPATIAL + 5);
   endfunction
@@ -189,6 +199,11 @@
     int spatial[5];
     int weight[5][32];
     int distance_class[9][9];
+    int polarity;
+    real polarity_write_time;            // bit 23 of a POLARITY write in mid-frame, or -1
+    int polarity_next;
+    int polarity_window;                 // first pixel of the window around that write
+    int polarity_switch;                 // first pixel with polarity_next, or -1
 
     bit cut_ok;
     int free_rows;                       // last rows whose values are not compared
@@ -238,6 +253,11 @@
       flush_figure = 1'b0;
       power_first_row = -1;
       power_last_row = -1;
+      polarity = 0;
+      polarity_write_time = -1.0;
+      polarity_next = 0;
+      polarity_window = -1;
+      polarity_switch = -1;
       rows_out = 0;
       cut_length = 0;
       height_used = 0;
@@ -260,6 +280,7 @@
       gain = shadow[ADDR_GAIN];
       core_level = shadow[ADDR_CORE];
       clip = shadow[ADDR_CLIP];
+      polarity = shadow[ADDR_OUT_CTRL] & OUT_POLARITY;
       for (int n = 0; n < 32; n++) range_table[n] = shadow[ADDR_RANGE + n];
       for (int k = 0; k < 5; k++) spatial[k] = shadow[ADDR_SPATIAL + k];
       for (int k = 0; k < 5; k++)
@@ -362,6 +383,16 @@
       if (result < 0) result = 0;
       return result;
     endfunction
+
+    // A black-hot pixel leaves as 255 - y. index counts the frame's pixels in raster order.
+    function int polarity_at(int index);
+      if (polarity_switch >= 0 && index >= polarity_switch) return polarity_next;
+      return polarity;
+    endfunction
+
+    function int with_polarity(int index, int value);
+      return polarity_at(index) != 0 ? 255 - value : value;
+    endfunction
   endclass
 
   // TONE CURVE AND HISTOGRAM
--- a/tb/nacre_tb_sink.sv
+++ b/tb/nacre_tb_sink.sv
@@ -132,14 +132,16 @@
     int base_value;
     int tone;
     string mapping;
+    string polarity;
     center = f.q_pixel(x, y, h, cut);
     base_value = f.base_at(x, y, h, cut);
     tone = curve.tone_of(base_value);
     mapping = "linear";
     if (curve.valid) mapping = "curve";
-    return $sformatf("frame %s pixel (%0d, %0d): got %0d, expected %0d (P %0d, base %0d, tone %0d, %s)",
-                     f.name, x, y, got_value, f.detail_out(center, base_value, tone), center, base_value, tone,
-                     mapping);
+    polarity = f.polarity_at(y * f.width + x) != 0 ? "black-hot" : "white-hot";
+    return $sformatf("frame %s pixel (%0d, %0d): got %0d, expected %0d (P %0d, base %0d, tone %0d, %s, %s)",
+                     f.name, x, y, got_value, f.with_polarity(y * f.width + x, f.detail_out(center, base_value, tone)),
+                     center, base_value, tone, mapping, polarity);
   endfunction
 
   // first mismatching pixel in raster order over rows first..last, or -1
@@ -153,7 +155,7 @@
         int expected;
         center = f.q_pixel(x, y, h, cut);
         base_value = f.base_at(x, y, h, cut);
-        expected = f.detail_out(center, base_value, curve.tone_of(base_value));
+        expected = f.with_polarity(y * f.width + x, f.detail_out(center, base_value, curve.tone_of(base_value)));
         f.base[y * f.width + x] = base_value;
         if (expected != f.got[y * f.width + x]) return y * f.width + x;
       end
@@ -172,7 +174,8 @@
         int base_value;
         base_value = f.base_at(x, y, h, cut);
         f.base[y * f.width + x] = base_value;
-        if (f.detail_out(f.q_pixel(x, y, h, cut), base_value, curve.tone_of(base_value)) != f.got[y * f.width + x])
+        if (f.with_polarity(y * f.width + x, f.detail_out(f.q_pixel(x, y, h, cut), base_value,
+                                                          curve.tone_of(base_value))) != f.got[y * f.width + x])
           differ++;
       end
     return differ;
@@ -197,11 +200,51 @@
         int base_value;
         center = f.q_pixel(x, y, h, cut);
         base_value = f.base_at(x, y, h, cut);
-        if (f.detail_out(center, base_value, curve.tone_of(base_value)) != f.got[y * f.width + x]) return x;
+        if (f.with_polarity(y * f.width + x, f.detail_out(center, base_value, curve.tone_of(base_value))) !=
+            f.got[y * f.width + x]) return x;
       end
     return f.width;
   endfunction
 
+  // POLARITY WRITE IN MID-FRAME
+  // The window holds the last POLARITY_EARLY pixels that left before the write's bit 23 and the first POLARITY_LATE
+  // after it. Pixels before the window keep the frame's polarity, and those after it have the written one. Inside
+  // it the first pixel with the written polarity is taken as the switch, so the comparison then fails on any pixel
+  // that has neither value or that switches back.
+  function automatic void find_polarity_switch(video_frame f, int h);
+    int total;
+    int window_end;
+    total = f.width * h;
+    f.polarity_window = total;
+    for (int i = 0; i < total; i++)
+      if (f.got_time[i] > f.polarity_write_time) begin
+        f.polarity_window = i - POLARITY_EARLY;
+        break;
+      end
+    window_end = f.polarity_window + POLARITY_EARLY + POLARITY_LATE;
+    if (f.polarity_window < 0 || window_end >= total)
+      fail($sformatf("frame %s: the POLARITY write's window does not lie inside the frame", f.name));
+    f.polarity_switch = window_end;
+    for (int i = f.polarity_window; i < window_end; i++) begin
+      int x;
+      int y;
+      int base_value;
+      int white;
+      x = i % f.width;
+      y = i / f.width;
+      base_value = f.base_at(x, y, h, f.width);
+      white = f.detail_out(f.q_pixel(x, y, h, f.width), base_value, curve.tone_of(base_value));
+      if (f.got[i] == (f.polarity_next != 0 ? 255 - white : white)) begin
+        f.polarity_switch = i;
+        break;
+      end
+    end
+    note($sformatf("frame %s: POLARITY %0d from pixel (%0d, %0d), window pixel %0d, %0.1f cycles after the write",
+                   f.name, f.polarity_next, f.polarity_switch % f.width, f.polarity_switch / f.width,
+                   f.polarity_switch - f.polarity_window,
+                   (f.got_time[f.polarity_switch] - f.polarity_write_time) / clock_period_ns));
+  endfunction
+
   task automatic end_frame();
     video_frame f;
     int h;
@@ -213,6 +256,11 @@
     f = current;
     was_cut = (row < f.height) || (column != 0) || !f.complete;
     f.base = new[f.width * MAX_HEIGHT];
+    if (f.polarity_write_time >= 0.0) begin
+      if (was_cut || f.search_cut)
+        fail($sformatf("frame %s: a POLARITY write in mid-frame needs a whole frame", f.name));
+      find_polarity_switch(f, f.height);
+    end
 
     if (f.search_cut) begin
       // frame ended early by the chip: the row count comes from the output
