--- a/rtl/nacre_core.sv
+++ b/rtl/nacre_core.sv
@@ -107,6 +107,7 @@
   logic [9:0]       frame_width;
   logic             tone_busy;
   logic [3:0]       cfg_par_inject;
+  logic             cfg_polarity;
 
   nacre_linebuf u_linebuf (
     .clk            (clk),
@@ -509,6 +510,7 @@
     .det_valid  (det_valid),
     .det_pixel  (det_pixel),
     .det_tag    (det_tag),
+    .polarity   (cfg_polarity),
     .vout_clk   (vout_clk),
     .vout_de    (vout_de),
     .vout_lval  (vout_lval),
@@ -579,7 +581,8 @@
     .cfg_gain          (cfg_gain),
     .cfg_core          (cfg_core),
     .cfg_clip          (cfg_clip),
-    .cfg_par_inject    (cfg_par_inject)
+    .cfg_par_inject    (cfg_par_inject),
+    .cfg_polarity      (cfg_polarity)
   );
 
   // MEMORY BIST
--- a/rtl/nacre_regs.sv
+++ b/rtl/nacre_regs.sv
@@ -35,7 +35,8 @@
   output logic [7:0]       cfg_gain,
   output logic [7:0]       cfg_core,
   output logic [6:0]       cfg_clip,
-  output logic [3:0]       cfg_par_inject
+  output logic [3:0]       cfg_par_inject,
+  output logic             cfg_polarity
 );
 
   // ADDRESSES
@@ -55,8 +56,11 @@
   localparam logic [6:0] ADDR_BIST_FAIL   = 7'h0D;
   localparam logic [6:0] ADDR_FRAME_COUNT = 7'h0E;
   localparam logic [6:0] ADDR_FRAME_SIZE  = 7'h0F;
+  localparam logic [6:0] ADDR_REV         = 7'h10;
+  localparam logic [6:0] ADDR_OUT_CTRL    = 7'h11;
 
   localparam logic [15:0] CHIP_ID = 16'h4E42;
+  localparam logic [3:0]  METAL_REVISION = 4'd1;
 
   // RESET LOAD
   // Every clock gate here also opens while rst_sys_n is low. A simulation that starts with the reset already low
@@ -82,6 +86,7 @@
   logic        write_bist_ctrl;
   logic        write_range_table;
   logic        write_spatial_table;
+  logic        write_out_ctrl;
 
   assign write_valid = access_valid & access_write;
   assign write_data = access_write_data;
@@ -99,6 +104,7 @@
   assign write_bist_ctrl = write_valid & (access_addr == ADDR_BIST_CTRL);
   assign write_range_table = write_valid & (access_addr[6:5] == 2'b01);
   assign write_spatial_table = write_valid & (access_addr[6:3] == 4'b1000);
+  assign write_out_ctrl = write_valid & (access_addr == ADDR_OUT_CTRL);
 
   // SOFT RESET PULSES
   logic [4:0] core_reset_count;
@@ -371,6 +377,17 @@
     end
   end
 
+  // OUTPUT CONTROL
+  // The register is clocked without a gate, because the datapath gates are closed in vertical blanking, when the
+  // host writes it.
+  always_ff @(posedge clk or negedge rst_sys_n) begin
+    if (!rst_sys_n) begin
+      cfg_polarity <= 1'b0;
+    end else if (write_out_ctrl) begin
+      cfg_polarity <= write_data[0];
+    end
+  end
+
   // READ MULTIPLEXER
   always_comb begin
     access_read_data = '0;
@@ -391,6 +408,8 @@
       ADDR_BIST_FAIL:   access_read_data = {6'd0, bist_fail};
       ADDR_FRAME_COUNT: access_read_data = frame_count;
       ADDR_FRAME_SIZE:  access_read_data = {6'd0, frame_size};
+      ADDR_REV:         access_read_data = {12'd0, METAL_REVISION};
+      ADDR_OUT_CTRL:    access_read_data = {15'd0, cfg_polarity};
       7'h40:            access_read_data = {13'd0, cfg_spatial[0]};
       7'h41:            access_read_data = {13'd0, cfg_spatial[1]};
       7'h42:            access_read_data = {13'd0, cfg_spatial[2]};
--- a/rtl/nacre_vout.sv
+++ b/rtl/nacre_vout.sv
@@ -11,6 +11,7 @@
   /* verilator lint_off UNUSEDSIGNAL */
   input  logic [3:0] det_tag,
   /* verilator lint_on UNUSEDSIGNAL */
+  input  logic       polarity,    // 1 sends each pixel complemented
   output logic       vout_clk,
   output logic       vout_de,
   output logic       vout_lval,
@@ -155,7 +156,7 @@
       vout_de <= take;
       vout_lval <= ~pipe_clear & (take | line_open);
       vout_fval <= ~pipe_clear & (take | frame_open);
-      vout_data <= take ? head[7:0] : 8'd0;
+      vout_data <= take ? head[7:0] ^ {8{polarity}} : 8'd0;
     end
   end
 
