Release 1.1 frame skip, the RTL change: FRAME_SKIP register, its snapshot, and the skip and wrap rules of each engine's result control.
Applied by make (frame-skip-source) to the copy in build/frame_skip/src with patch -p1; made with diff -ruN.

diff -ruN a/rtl/axi/axi_slave.v b/rtl/axi/axi_slave.v
--- a/rtl/axi/axi_slave.v
+++ b/rtl/axi/axi_slave.v
@@ -31,6 +31,7 @@
     output reg  [31:0] cfg_init_inc,
     output reg  [31:0] cfg_step,
     output reg  [11:0] cfg_frame_limit,
+    output reg  [11:0] cfg_frame_skip,
 
     input  wire [4:0]  status_events,
     input  wire        sweep_busy,
@@ -58,6 +59,7 @@
     localparam [9:0] ADDRESS_INIT_INC    = 10'h007;
     localparam [9:0] ADDRESS_STEP        = 10'h008;
     localparam [9:0] ADDRESS_FRAME_LIMIT = 10'h009;
+    localparam [9:0] ADDRESS_FRAME_SKIP  = 10'h00A;
     localparam [9:0] ADDRESS_STROBES     = 10'h010;
     localparam [9:0] ADDRESS_FRAMES      = 10'h011;
     localparam [9:0] ADDRESS_DROPS       = 10'h012;
@@ -176,6 +178,7 @@
             cfg_init_inc <= 32'h0000_0000;
             cfg_step <= 32'h0000_0000;
             cfg_frame_limit <= 12'h000;
+            cfg_frame_skip <= 12'h000;
         end else if (write_take) begin
             case (write_address)
                 ADDRESS_CTRL: begin
@@ -212,6 +215,9 @@
                 ADDRESS_FRAME_LIMIT: begin
                     cfg_frame_limit <= (cfg_frame_limit & ~byte_mask[11:0]) | (write_data[11:0] & byte_mask[11:0]);
                 end
+                ADDRESS_FRAME_SKIP: begin
+                    cfg_frame_skip <= (cfg_frame_skip & ~byte_mask[11:0]) | (write_data[11:0] & byte_mask[11:0]);
+                end
                 default: begin
                 end
             endcase
@@ -242,6 +248,7 @@
             ADDRESS_INIT_INC:    register_value = cfg_init_inc;
             ADDRESS_STEP:        register_value = cfg_step;
             ADDRESS_FRAME_LIMIT: register_value = {20'd0, cfg_frame_limit};
+            ADDRESS_FRAME_SKIP:  register_value = {20'd0, cfg_frame_skip};
             default:             register_value = 32'd0;
         endcase
     end
diff -ruN a/rtl/chios_ofdr.v b/rtl/chios_ofdr.v
--- a/rtl/chios_ofdr.v
+++ b/rtl/chios_ofdr.v
@@ -59,6 +59,7 @@
     wire [31:0] cfg_init_inc;
     wire [31:0] cfg_step;
     wire [11:0] cfg_frame_limit;
+    wire [11:0] cfg_frame_skip;
     wire [4:0]  status_events;
     wire        sweep_busy;
     wire        core_in_reset;
@@ -93,6 +94,7 @@
     wire [31:0] snap_init_inc;
     wire [31:0] snap_step;
     wire [11:0] snap_frame_limit;
+    wire [11:0] snap_frame_skip;
     wire        sweep_start;
     wire        parity;
 
@@ -367,6 +369,7 @@
         .parity           (parity),
         .sweep_start      (sweep_start),
         .snap_frame_limit (snap_frame_limit),
+        .snap_frame_skip  (snap_frame_skip),
         .fold_valid       (fold_valid_a),
         .fold_data        (fold_data_a),
         .fold_index       (fold_index_a),
@@ -401,6 +404,7 @@
                 .parity           (parity),
                 .sweep_start      (sweep_start),
                 .snap_frame_limit (snap_frame_limit),
+                .snap_frame_skip  (snap_frame_skip),
                 .fold_valid       (fold_valid_b),
                 .fold_data        (fold_data_b),
                 .fold_index       (fold_index_b),
@@ -474,6 +478,7 @@
         .cfg_init_inc        (cfg_init_inc),
         .cfg_step            (cfg_step),
         .cfg_frame_limit     (cfg_frame_limit),
+        .cfg_frame_skip      (cfg_frame_skip),
         .start_now           (start_now),
         .track_start         (track_start),
         .track_sync          (track_sync),
@@ -486,6 +491,7 @@
         .snap_init_inc       (snap_init_inc),
         .snap_step           (snap_step),
         .snap_frame_limit    (snap_frame_limit),
+        .snap_frame_skip     (snap_frame_skip),
         .sweep_start         (sweep_start),
         .parity              (parity),
         .strobe              (strobe),
@@ -561,6 +567,7 @@
         .cfg_init_inc      (cfg_init_inc),
         .cfg_step          (cfg_step),
         .cfg_frame_limit   (cfg_frame_limit),
+        .cfg_frame_skip    (cfg_frame_skip),
         .status_events     (status_events),
         .sweep_busy        (sweep_busy),
         .core_in_reset     (core_in_reset),
diff -ruN a/rtl/fft/fft_engine.v b/rtl/fft/fft_engine.v
--- a/rtl/fft/fft_engine.v
+++ b/rtl/fft/fft_engine.v
@@ -8,6 +8,7 @@
     input  wire        parity,
     input  wire        sweep_start,
     input  wire [11:0] snap_frame_limit,
+    input  wire [11:0] snap_frame_skip,
     input  wire        fold_valid,
     input  wire [31:0] fold_data,
     input  wire [8:0]  fold_index,
@@ -241,6 +242,7 @@
         .write_cycle       (parity == WRITE_PARITY[0]),
         .sweep_start       (sweep_start),
         .snap_frame_limit  (snap_frame_limit),
+        .snap_frame_skip   (snap_frame_skip),
         .fold_valid        (input_valid),
         .fold_index        (input_index),
         .fold_real         (input_real),
diff -ruN a/rtl/fft/fft_result_control.v b/rtl/fft/fft_result_control.v
--- a/rtl/fft/fft_result_control.v
+++ b/rtl/fft/fft_result_control.v
@@ -6,6 +6,7 @@
     input  wire        write_cycle,
     input  wire        sweep_start,
     input  wire [11:0] snap_frame_limit,
+    input  wire [11:0] snap_frame_skip,
     input  wire        fold_valid,
     input  wire [8:0]  fold_index,
     input  wire        fold_real,
@@ -35,8 +36,11 @@
     reg  [11:0] input_frame;
     wire        block_first = fold_valid & (fold_index == 9'd0);
     wire        block_last = fold_valid & (fold_index == 9'd511);
-    wire        within_limit = (snap_frame_limit == 12'd0) | (fold_frame < snap_frame_limit);
-    wire        block_complete = block_open & block_real & fold_real & within_limit;
+    reg         numbers_wrapped;
+    wire        block_whole = block_open & block_real & fold_real;
+    wire        within_limit = (snap_frame_limit == 12'd0) | (~numbers_wrapped & (fold_frame < snap_frame_limit));
+    wire        past_skip = numbers_wrapped | (fold_frame >= snap_frame_skip);
+    wire        block_complete = block_whole & within_limit & past_skip;
 
     // Find the frame boundary at the output, where output m carries the tag m - 1
     wire        output_start = out_valid & (out_tag == 9'd511);
@@ -120,6 +124,18 @@
         end
     end
 
+    // Frame numbers wrap at 4096: once a whole block of the engine's highest number (4094 or 4095) has ended,
+    // every later frame of the sweep lies past the skip and at or above any non-zero limit
+    always @(posedge clk or negedge core_reset_n) begin
+        if (!core_reset_n) begin
+            numbers_wrapped <= 1'b0;
+        end else if (sweep_start) begin
+            numbers_wrapped <= 1'b0;
+        end else if (block_last & block_whole & (fold_frame[11:1] == 11'h7ff)) begin
+            numbers_wrapped <= 1'b1;
+        end
+    end
+
     // Pair the outputs
     always @(posedge clk or negedge core_reset_n) begin
         if (!core_reset_n) begin
diff -ruN a/rtl/sequencer/sequencer.v b/rtl/sequencer/sequencer.v
--- a/rtl/sequencer/sequencer.v
+++ b/rtl/sequencer/sequencer.v
@@ -16,6 +16,7 @@
     input  wire [31:0] cfg_init_inc,
     input  wire [31:0] cfg_step,
     input  wire [11:0] cfg_frame_limit,
+    input  wire [11:0] cfg_frame_skip,
 
     output wire        start_now,
     output reg         track_start,
@@ -29,6 +30,7 @@
     output reg  [31:0] snap_init_inc,
     output reg  [31:0] snap_step,
     output reg  [11:0] snap_frame_limit,
+    output reg  [11:0] snap_frame_skip,
     output wire        sweep_start,
     output reg         parity,
 
@@ -178,11 +180,12 @@
         end
     end
 
-    // Snapshot the step and frame limit at the sync
+    // Snapshot the step, frame limit and frame skip at the sync
     always @(posedge clk) begin
         if (sync_take) begin
             snap_step <= cfg_step;
             snap_frame_limit <= cfg_frame_limit;
+            snap_frame_skip <= cfg_frame_skip;
         end
     end
 
