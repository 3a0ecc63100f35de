Calibration revision duc_eco2: CALIBRATION (0x09) with UNITY_RATIO, ID 0xDC02.
eco/eco2/eco2.mk applies this patch with patch -p1 to a copy of rtl/ in
build/eco2/src; the frozen RTL in rtl/ stays as it is.

diff -ru a/rtl/cfg_sync.sv b/rtl/cfg_sync.sv
--- a/rtl/cfg_sync.sv
+++ b/rtl/cfg_sync.sv
@@ -19,6 +19,7 @@
     input  logic [11:0] ring_blur_k0,
     input  logic [11:0] ring_blur_k1,
     input  logic [11:0] ring_blur_k2,
+    input  logic        ring_calibration,
     input  logic        ring_commit,
     input  logic        ring_clear_status,
     output logic [7:0]  ring_status,
@@ -31,6 +32,7 @@
     output logic [11:0] blur_k0,
     output logic [11:0] blur_k1,
     output logic [11:0] blur_k2,
+    output logic        unity_ratio,
 
     // Status events
     input  logic        event_packet_error,
@@ -41,7 +43,8 @@
     input  logic        event_blur_overrun
 );
 
-    localparam logic [71:0] RESET_CONFIG = {12'd0, 12'd1024, 12'd2048, 12'd4095, 12'd0, 12'd2160};
+    // CALIBRATION's UNITY_RATIO is bit 72, reset 0
+    localparam logic [72:0] RESET_CONFIG = {1'b0, 12'd0, 12'd1024, 12'd2048, 12'd4095, 12'd0, 12'd2160};
 
     // =========================================================================
     // Ring side: transfer control
@@ -91,7 +94,7 @@
     // The holding copy has no reset, so that a ring reset during a transfer
     // leaves intact the copy that the pixel side may be taking
     logic        holding_clk;
-    logic [71:0] holding_config;
+    logic [72:0] holding_config;
     logic        holding_commit;
     logic        holding_clear;
 
@@ -103,7 +106,7 @@
     );
 
     always_ff @(posedge holding_clk) begin
-        holding_config <= {ring_blur_k2, ring_blur_k1, ring_blur_k0,
+        holding_config <= {ring_calibration, ring_blur_k2, ring_blur_k1, ring_blur_k0,
                            ring_rear_max, ring_rear_min, ring_frame_lines};
         holding_commit <= want_commit;
         holding_clear  <= want_clear;
@@ -166,8 +169,8 @@
 
     logic        staging_clk;
     logic        working_clk;
-    logic [71:0] staging_config;
-    logic [71:0] working_config;
+    logic [72:0] staging_config;
+    logic [72:0] working_config;
 
     clock_gate u_staging_gate (
         .clk         (clk),
@@ -205,6 +208,7 @@
     assign blur_k0     = working_config[47:36];
     assign blur_k1     = working_config[59:48];
     assign blur_k2     = working_config[71:60];
+    assign unity_ratio = working_config[72];
 
     // =========================================================================
     // Pixel side: status bits
diff -ru a/rtl/duc.sv b/rtl/duc.sv
--- a/rtl/duc.sv
+++ b/rtl/duc.sv
@@ -146,6 +146,7 @@
     logic [11:0] ring_blur_k0;
     logic [11:0] ring_blur_k1;
     logic [11:0] ring_blur_k2;
+    logic        ring_calibration;
     logic        ring_commit;
     logic        ring_clear_status;
     logic [7:0]  ring_status;
@@ -156,6 +157,7 @@
     logic [11:0] cfg_blur_k0;
     logic [11:0] cfg_blur_k1;
     logic [11:0] cfg_blur_k2;
+    logic        cfg_unity_ratio;
 
     logic        event_packet_error;
     logic        event_coef_missing;
@@ -178,6 +180,7 @@
         .blur_k0        (ring_blur_k0),
         .blur_k1        (ring_blur_k1),
         .blur_k2        (ring_blur_k2),
+        .calibration    (ring_calibration),
         .commit         (ring_commit),
         .clear_status   (ring_clear_status),
         .status         (ring_status)
@@ -195,6 +198,7 @@
         .ring_blur_k0        (ring_blur_k0),
         .ring_blur_k1        (ring_blur_k1),
         .ring_blur_k2        (ring_blur_k2),
+        .ring_calibration    (ring_calibration),
         .ring_commit         (ring_commit),
         .ring_clear_status   (ring_clear_status),
         .ring_status         (ring_status),
@@ -205,6 +209,7 @@
         .blur_k0             (cfg_blur_k0),
         .blur_k1             (cfg_blur_k1),
         .blur_k2             (cfg_blur_k2),
+        .unity_ratio         (cfg_unity_ratio),
         .event_packet_error  (event_packet_error),
         .event_coef_missing  (event_coef_missing),
         .event_coef_stale    (event_coef_stale),
@@ -443,6 +448,7 @@
         .rst_n                (pix_rst_sync_n),
         .scan_en              (scan_en),
         .frame_lines          (cfg_frame_lines),
+        .unity_ratio          (cfg_unity_ratio),
         .rear_frame_start     (rear_frame_start),
         .front_accept         (front_accept),
         .front_line_start     (front_line_start),
diff -ru a/rtl/residual_divider.sv b/rtl/residual_divider.sv
--- a/rtl/residual_divider.sv
+++ b/rtl/residual_divider.sv
@@ -10,6 +10,7 @@
     input  logic                          rst_n,
     input  logic                          scan_en,
     input  logic [11:0]                   frame_lines,
+    input  logic                          unity_ratio,
 
     // Stream events, stage 1
     input  logic                          rear_frame_start,
@@ -799,10 +800,13 @@
         .gated_clk   (stage_12_clk)
     );
 
-    // A black area, with both levels 0, keeps the front pixel at unity
+    // A black area, with both levels 0, keeps the front pixel at unity, and
+    // so does CALIBRATION's UNITY_RATIO for every pixel
     always_ff @(posedge stage_12_clk or negedge rst_n) begin
         if (!rst_n) begin
             ratio <= '0;
+        end else if (unity_ratio) begin
+            ratio <= 16'd16384;
         end else if (achieved_zero_11) begin
             ratio <= requested_zero_11 ? 16'd16384 : 16'hFFFF;
         end else begin
diff -ru a/rtl/ring_node.sv b/rtl/ring_node.sv
--- a/rtl/ring_node.sv
+++ b/rtl/ring_node.sv
@@ -20,6 +20,7 @@
     output logic [11:0] blur_k0,
     output logic [11:0] blur_k1,
     output logic [11:0] blur_k2,
+    output logic        calibration,
 
     // Control and status
     output logic        commit,
@@ -40,8 +41,10 @@
     localparam logic [7:0]  ADDRESS_BLUR_K0     = 8'h06;
     localparam logic [7:0]  ADDRESS_BLUR_K1     = 8'h07;
     localparam logic [7:0]  ADDRESS_BLUR_K2     = 8'h08;
+    localparam logic [7:0]  ADDRESS_CALIBRATION = 8'h09;
 
-    localparam logic [15:0] BLOCK_ID            = 16'hDC01;
+    // The calibration revision reads 0xDC02
+    localparam logic [15:0] BLOCK_ID            = 16'hDC02;
 
     localparam logic [11:0] RESET_FRAME_LINES   = 12'd2160;
     localparam logic [11:0] RESET_REAR_MIN      = 12'd0;
@@ -49,6 +52,7 @@
     localparam logic [11:0] RESET_BLUR_K0       = 12'd2048;
     localparam logic [11:0] RESET_BLUR_K1       = 12'd1024;
     localparam logic [11:0] RESET_BLUR_K2       = 12'd0;
+    localparam logic        RESET_CALIBRATION   = 1'b0;
 
     // =========================================================================
     // Input registers
@@ -241,6 +245,20 @@
         end
     end
 
+    // CALIBRATION has no clock gate of its own: it is clocked every ring_clk
+    // cycle and keeps its value unless written
+    logic calibration_write;
+
+    assign calibration_write = execute_write & (address_q == ADDRESS_CALIBRATION);
+
+    always_ff @(posedge clk or negedge rst_n) begin
+        if (!rst_n) begin
+            calibration <= RESET_CALIBRATION;
+        end else if (calibration_write) begin
+            calibration <= packet_data[0];
+        end
+    end
+
     // =========================================================================
     // Control pulses and framing status
     // =========================================================================
@@ -287,12 +305,16 @@
             ADDRESS_BLUR_K0:     read_value = {4'd0, blur_k0};
             ADDRESS_BLUR_K1:     read_value = {4'd0, blur_k1};
             ADDRESS_BLUR_K2:     read_value = {4'd0, blur_k2};
+            ADDRESS_CALIBRATION: read_value = {15'd0, calibration};
             default:             read_value = 16'd0;
         endcase
     end
 
+    // A write's response carries the bits that the register keeps
     assign rw_register  = (address_q >= ADDRESS_FRAME_LINES) & (address_q <= ADDRESS_BLUR_K2);
-    assign access_value = (~header_read & rw_register) ? {4'd0, packet_data[11:0]} : read_value;
+    assign access_value = (~header_read & rw_register)                          ? {4'd0, packet_data[11:0]} :
+                          (~header_read & (address_q == ADDRESS_CALIBRATION)) ? {15'd0, packet_data[0]} :
+                                                                                read_value;
 
     // =========================================================================
     // Outgoing packet
