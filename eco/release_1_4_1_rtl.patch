--- a/rtl/axi/axi_slave.v
+++ b/rtl/axi/axi_slave.v
@@ -2,6 +2,7 @@
 
 module axi_slave (
     input  wire        aclk,
+    input  wire        aclk_free,
     input  wire        axi_reset_n,
 
     input  wire [11:0] s_axi_awaddr,
@@ -35,6 +36,7 @@
 
     input  wire [4:0]  status_events,
     input  wire        sweep_busy,
+    input  wire        sweep_done,
     input  wire        core_in_reset,
 
     output reg         core_request,
@@ -79,6 +81,7 @@
     reg         read_core_pending;
     reg         write_older;
     reg  [4:0]  status_flags;
+    reg         status_done;
 
     wire        write_open;
     wire        read_open;
@@ -86,6 +89,7 @@
     wire        read_take;
     wire        write_needs_core;
     wire        read_needs_core;
+    wire        read_counter;
     wire        write_to_core;
     wire        read_to_core;
     wire        port_free;
@@ -98,7 +102,7 @@
     wire        port_done_write;
     wire        port_error;
     wire [31:0] byte_mask;
-    wire [4:0]  status_clear;
+    wire [5:0]  status_clear;
     reg  [31:0] register_value;
 
     wire        write_response_load;
@@ -159,7 +163,8 @@
     assign read_take = s_axi_arready;
 
     assign write_needs_core = write_address[9];
-    assign read_needs_core = read_address[9] || read_address == ADDRESS_STROBES || read_address == ADDRESS_FRAMES || read_address == ADDRESS_DROPS;
+    assign read_counter = read_address == ADDRESS_STROBES || read_address == ADDRESS_FRAMES || read_address == ADDRESS_DROPS;
+    assign read_needs_core = read_address[9] || read_counter;
     assign write_to_core = write_take && write_needs_core && !core_in_reset;
     assign read_to_core = read_take && read_needs_core && !core_in_reset;
 
@@ -225,13 +230,22 @@
     end
 
     // Set sticky flags from core events, and let a set win over a clear in the same cycle
-    assign status_clear = (write_take && write_address == ADDRESS_STATUS && write_strobe[0]) ? write_data[4:0] : 5'b00000;
+    assign status_clear = (write_take && write_address == ADDRESS_STATUS && write_strobe[0]) ? write_data[5:0] : 6'b000000;
 
     always @(posedge aclk or negedge axi_reset_n) begin
         if (!axi_reset_n) begin
             status_flags <= 5'b00000;
         end else begin
-            status_flags <= (status_flags & ~status_clear) | status_events;
+            status_flags <= (status_flags & ~status_clear[4:0]) | status_events;
+        end
+    end
+
+    // The end-of-sweep flag runs on the free clock, so that a set needs no opening of the gate
+    always @(posedge aclk_free or negedge axi_reset_n) begin
+        if (!axi_reset_n) begin
+            status_done <= 1'b0;
+        end else begin
+            status_done <= (status_done && !status_clear[5]) || sweep_done;
         end
     end
 
@@ -239,7 +253,7 @@
     always @(*) begin
         case (read_address)
             ADDRESS_CTRL:        register_value = {31'd0, cfg_enable};
-            ADDRESS_STATUS:      register_value = {22'd0, core_in_reset, sweep_busy, 3'd0, status_flags};
+            ADDRESS_STATUS:      register_value = {22'd0, core_in_reset, sweep_busy, 2'd0, status_done, status_flags};
             ADDRESS_OFFSET_I:    register_value = {16'd0, cfg_offset_i};
             ADDRESS_OFFSET_Q:    register_value = {16'd0, cfg_offset_q};
             ADDRESS_GAIN_I:      register_value = {16'd0, cfg_gain_i};
@@ -333,7 +347,8 @@
     // Read response, loaded straight from s_axi_rready
     assign read_response_load = !s_axi_rvalid || s_axi_rready;
     assign read_response_next = (read_take && !read_to_core) || port_done_read;
-    assign read_response_error = read_take ? read_needs_core : port_error;
+    // A counter read in core reset is answered from here with the counters' reset value
+    assign read_response_error = read_take ? (read_needs_core && !(read_counter && core_in_reset)) : port_error;
     assign read_response_data = (read_take && !read_needs_core) ? register_value : (port_finish && !core_error) ? core_read_data : 32'd0;
 
     always @(posedge aclk or negedge axi_reset_n) begin
--- a/rtl/chios_ofdr.v
+++ b/rtl/chios_ofdr.v
@@ -541,9 +541,27 @@
         .enable_readout      (enable_readout)
     );
 
+    // Follow the busy flag on the free clk and hold its fall for two cycles, so that an aclk edge always sees it. The
+    // registers reset with the aclk domain, so that a fall caused by the core's reset is seen too.
+    reg  sweep_busy_seen;
+    reg  sweep_fall_held;
+    wire sweep_fall = sweep_busy_seen && !sweep_busy;
+    wire sweep_done = sweep_fall || sweep_fall_held;
+
+    always @(posedge clk or negedge axi_reset_n) begin
+        if (!axi_reset_n) begin
+            sweep_busy_seen <= 1'b0;
+            sweep_fall_held <= 1'b0;
+        end else begin
+            sweep_busy_seen <= sweep_busy;
+            sweep_fall_held <= sweep_fall;
+        end
+    end
+
     // Register file on the AXI4-Lite clock
     axi_slave u_axi (
         .aclk              (aclk_axi),
+        .aclk_free         (aclk),
         .axi_reset_n       (axi_reset_n),
         .s_axi_awaddr      (s_axi_awaddr),
         .s_axi_awvalid     (s_axi_awvalid),
@@ -574,6 +592,7 @@
         .cfg_frame_skip    (cfg_frame_skip),
         .status_events     (status_events),
         .sweep_busy        (sweep_busy),
+        .sweep_done        (sweep_done),
         .core_in_reset     (core_in_reset),
         .core_request      (core_request),
         .core_write        (core_write),
