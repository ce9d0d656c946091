diff --git a/rtl/ahb_registers.v b/rtl/ahb_registers.v
--- a/rtl/ahb_registers.v
+++ b/rtl/ahb_registers.v
@@ -11,6 +11,8 @@ module ahb_registers (
     input  wire [31:0] ahb_hwdata,
     input  wire        ahb_hready,
     output reg  [31:0] ahb_hrdata,
+    output reg         ahb_hreadyout,
+    output reg         ahb_hresp,
 
     // REGISTER FIELDS
     output reg         control_enable,
@@ -45,6 +47,11 @@ module ahb_registers (
     wire [9:0] index     = ahb_haddr[11:2];
     wire       unused_bits = &{1'b0, ahb_haddr[1:0], ahb_htrans[0], ahb_hwdata[31:24]};
 
+    // Unlisted words and writes to the read-only registers get the ERROR response
+    wire       listed      = index <= INDEX_FRAME_BASE;
+    wire       read_only   = (index == INDEX_STATUS) | (index == INDEX_FRAME_COUNT);
+    wire       error_start = access & (~listed | (ahb_hwrite & read_only));
+
     reg        write_pending_q;
     reg [9:0]  write_index_q;
 
@@ -59,6 +66,21 @@ module ahb_registers (
         end
     end
 
+    // ERROR RESPONSE
+    // Reset raises hreadyout at once but lets a response in its first cycle
+    // finish, so the master never sees a one-cycle ERROR.
+    wire error_first = ahb_hresp & ~ahb_hreadyout;
+
+    always @(posedge hclk) begin
+        if (!hresetn) begin
+            ahb_hreadyout <= 1'b1;
+            ahb_hresp     <= error_first;
+        end else begin
+            ahb_hreadyout <= ~error_start;
+            ahb_hresp     <= error_start | error_first;
+        end
+    end
+
     // DATA PHASE WRITES
     wire write_control        = write_pending_q & (write_index_q == INDEX_CONTROL);
     wire write_errors         = write_pending_q & (write_index_q == INDEX_ERRORS);
diff --git a/rtl/vdcm_decoder.v b/rtl/vdcm_decoder.v
--- a/rtl/vdcm_decoder.v
+++ b/rtl/vdcm_decoder.v
@@ -67,8 +67,6 @@ module vdcm_decoder #(
     wire unused_inputs = &{1'b0, ahb_hsize, ahb_hburst, ahb_hprot, fm_rsp_last, scan_in};
 
     assign scan_out      = 16'd0;
-    assign ahb_hreadyout = 1'b1;
-    assign ahb_hresp     = 1'b0;
 
     // DECODE-DOMAIN RESET
     wire decode_rst_n;
@@ -120,6 +118,8 @@ module vdcm_decoder #(
         .ahb_hwdata          (ahb_hwdata),
         .ahb_hready          (ahb_hready),
         .ahb_hrdata          (ahb_hrdata),
+        .ahb_hreadyout       (ahb_hreadyout),
+        .ahb_hresp           (ahb_hresp),
         .control_enable      (control_enable),
         .panel_width         (panel_width),
         .panel_height        (panel_height),
