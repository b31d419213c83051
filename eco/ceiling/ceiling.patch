diff --git a/rtl/cfg.sv b/rtl/cfg.sv
index 8aa8fd1..d73af99 100644
--- a/rtl/cfg.sv
+++ b/rtl/cfg.sv
@@ -1,8 +1,8 @@
 // Stripe sets and the write scheduler for the height and kernel SRAMs
 //
 // Commands are taken from the head of the FIFO, one per cycle at most.
-// FOCAL, SCALE and BANK load the pending set, and height words go to the
-// inactive height bank as one-cycle requests. The last tile word completes
+// FOCAL, SCALE, BANK and CEILING load the pending set, and height words go
+// to the inactive height bank as one-cycle requests. The last tile word completes
 // the pending set, which then holds every further set command at the head
 // until a stripe start copies it to the active set. A kernel command is
 // copied to the kernel write port and stays at the head until the kernel
@@ -26,6 +26,7 @@ module cfg
   output logic [15:0]          active_scale,
   output logic [15:0]          active_row_step,
   output logic [1:0]           active_kernel_bank,
+  output logic [7:0]           active_ceiling,
   output logic                 active_height_bank,
 
   // height writes
@@ -47,6 +48,7 @@ module cfg
   logic        load_focal;
   logic        load_scale;
   logic        load_bank;
+  logic        load_ceiling;
   logic        load_height;
   logic        load_kernel;
   logic        swap;
@@ -55,6 +57,7 @@ module cfg
   logic [15:0] pending_scale;
   logic [15:0] pending_row_step;
   logic [1:0]  pending_kernel_bank;
+  logic [7:0]  pending_ceiling;
   logic        pending_complete;
 
   logic [7:0]  write_address;
@@ -73,6 +76,7 @@ module cfg
   assign load_focal = execute && (head.kind == CMD_FOCAL);
   assign load_scale = execute && (head.kind == CMD_SCALE);
   assign load_bank = execute && (head.kind == CMD_BANK);
+  assign load_ceiling = execute && (head.kind == CMD_CEILING);
   assign load_height = execute && (head.kind == CMD_HEIGHT);
   assign load_kernel = cmd_valid && is_kernel && !kernel_write_valid;
   assign swap = stripe_start && pending_complete;
@@ -82,6 +86,7 @@ module cfg
     if (!rst_n) begin
       pending_focal <= 16'd0;
       pending_kernel_bank <= 2'd0;
+      pending_ceiling <= 8'd255;
       pending_complete <= 1'b0;
     end else begin
       if (load_focal) begin
@@ -90,6 +95,9 @@ module cfg
       if (load_bank) begin
         pending_kernel_bank <= head.data[1:0];
       end
+      if (load_ceiling) begin
+        pending_ceiling <= head.data[7:0];
+      end
       if (swap) begin
         pending_complete <= 1'b0;
       end else if (load_height && head.last) begin
@@ -139,6 +147,16 @@ module cfg
     end
   end
 
+  // The active ceiling loads on the free clock with an enable, because the
+  // leaves of the active set's gated clock have no room for more flops.
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      active_ceiling <= 8'd255;
+    end else if (swap) begin
+      active_ceiling <= pending_ceiling;
+    end
+  end
+
   // write requests
   always_ff @(posedge clk) begin
     if (!rst_n) begin
diff --git a/rtl/fdc.sv b/rtl/fdc.sv
index 8b10a74..1c9bac8 100644
--- a/rtl/fdc.sv
+++ b/rtl/fdc.sv
@@ -74,6 +74,7 @@ module fdc #(
   logic [15:0]                    active_scale;
   logic [15:0]                    active_row_step;
   logic [1:0]                     active_kernel_bank;
+  logic [7:0]                     active_ceiling;
   logic                           active_height_bank;
 
   logic                           height_write_valid;
@@ -125,6 +126,7 @@ module fdc #(
     .active_scale         (active_scale),
     .active_row_step      (active_row_step),
     .active_kernel_bank   (active_kernel_bank),
+    .active_ceiling       (active_ceiling),
     .active_height_bank   (active_height_bank),
     .height_write_valid   (height_write_valid),
     .height_write_bank    (height_write_bank),
@@ -305,6 +307,8 @@ module fdc #(
   ) u_pixel_out (
     .clk           (pix_clk),
     .rst_n         (pix_rst_sync_n),
+    .beat_complete (kernel_read_next),
+    .active_ceiling (active_ceiling),
     .preadd_valid  (preadd_valid),
     .preadd_sos    (preadd_sos),
     .preadd_eos    (preadd_eos),
diff --git a/rtl/fdc_pkg.sv b/rtl/fdc_pkg.sv
index 3080b1a..5f9a878 100644
--- a/rtl/fdc_pkg.sv
+++ b/rtl/fdc_pkg.sv
@@ -7,6 +7,7 @@ package fdc_pkg;
   localparam logic [7:0] PACKET_BANK = 8'h03;
   localparam logic [7:0] PACKET_KERNEL = 8'h04;
   localparam logic [7:0] PACKET_TILE = 8'h05;
+  localparam logic [7:0] PACKET_CEILING = 8'h06;
 
   // payload capacity in words
   localparam int TILE_WORDS = 256;
@@ -18,6 +19,7 @@ package fdc_pkg;
   localparam logic [2:0] CMD_BANK = 3'd3;
   localparam logic [2:0] CMD_KERNEL = 3'd4;
   localparam logic [2:0] CMD_HEIGHT = 3'd5;
+  localparam logic [2:0] CMD_CEILING = 3'd6;
 
   // One command is one FIFO entry. The data field holds the payload word in
   // bits 31:0, or a whole 60-bit kernel word. The address is the tile word
diff --git a/rtl/met_decoder.sv b/rtl/met_decoder.sv
index 47c665a..f1bb254 100644
--- a/rtl/met_decoder.sv
+++ b/rtl/met_decoder.sv
@@ -56,7 +56,8 @@ module met_decoder
     case (header_type)
       PACKET_FOCAL,
       PACKET_SCALE,
-      PACKET_BANK: header_words = {9'd0, header_length != 16'd0};
+      PACKET_BANK,
+      PACKET_CEILING: header_words = {9'd0, header_length != 16'd0};
       PACKET_KERNEL: header_words = (header_length >= 16'(KERNEL_WORDS)) ? 10'(KERNEL_WORDS) : header_length[9:0];
       PACKET_TILE: header_words = (header_length >= 16'(TILE_WORDS)) ? 10'(TILE_WORDS) : {2'd0, header_length[7:0]};
       default: header_words = 10'd0;
diff --git a/rtl/pixel_out.sv b/rtl/pixel_out.sv
index 1f3ecb5..6401fbd 100644
--- a/rtl/pixel_out.sv
+++ b/rtl/pixel_out.sv
@@ -1,11 +1,15 @@
 // Output register at the east pins, with the beat's valid and markers
-// carried from the pre-add stage beside the lanes
+// carried from the pre-add stage beside the lanes, and the output ceiling
 module pixel_out #(
   parameter int LANES = 4
 ) (
   input  logic                  clk,
   input  logic                  rst_n,
 
+  // completion of an output beat, and the active set's ceiling
+  input  logic                  beat_complete,
+  input  logic [7:0]            active_ceiling,
+
   // stage 3
   input  logic                  preadd_valid,
   input  logic                  preadd_sos,
@@ -46,10 +50,28 @@ module pixel_out #(
     end
   end
 
+  // Each output beat takes the active ceiling in its completion cycle. The
+  // register changes only on completions, and a stripe's first completion
+  // comes 513 cycles after its start, so the beats between a completion and
+  // the clamp, nine cycles at most, are all of the stripe whose ceiling it
+  // holds, the last beats of a stripe included after the next set swaps in.
+  logic [7:0] beat_ceiling;
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      beat_ceiling <= 8'd255;
+    end else if (beat_complete) begin
+      beat_ceiling <= active_ceiling;
+    end
+  end
+
+  // Stage 9 clamps each lane's pixel to the ceiling.
   // The lanes hold their pixels between beats, so the data register runs on
   // the free clock and keeps the port flops off a gated branch.
   always_ff @(posedge clk) begin
-    pix_out_data <= lane_pixels;
+    for (int lane = 0; lane < LANES; lane++) begin
+      pix_out_data[8*lane +: 8] <= (lane_pixels[lane] > beat_ceiling) ? beat_ceiling : lane_pixels[lane];
+    end
   end
 
 endmodule
