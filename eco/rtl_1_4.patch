--- a/rtl/ahb_registers.v
+++ b/rtl/ahb_registers.v
@@ -101,6 +101,9 @@
     wire [7:0]  bits_per_pixel_next = write_bits_per_pixel ? ahb_hwdata[7:0]   : bits_per_pixel;
     wire [23:0] frame_base_next     = write_frame_base     ? ahb_hwdata[23:0]  : frame_base;
 
+    // A clear reaches the status crossing's mask a cycle after errors_clear, so both are masked here
+    wire [2:0]  errors_clear_next   = write_errors         ? ahb_hwdata[2:0]   : 3'b000;
+
     always @(posedge hclk) begin
         if (!hresetn) begin
             control_enable <= 1'b0;
@@ -119,7 +122,7 @@
             bits_per_pixel <= bits_per_pixel_next;
             frame_base     <= frame_base_next;
             config_written <= write_any;
-            errors_clear   <= write_errors ? ahb_hwdata[2:0] : 3'b000;
+            errors_clear   <= errors_clear_next;
         end
     end
 
@@ -131,7 +134,7 @@
         case (index)
             INDEX_CONTROL:        read_value[0]     = control_enable_next;
             INDEX_STATUS:         read_value[1:0]   = {status_decode_reset, status_busy};
-            INDEX_ERRORS:         read_value[2:0]   = status_errors;
+            INDEX_ERRORS:         read_value[2:0]   = status_errors & ~errors_clear & ~errors_clear_next;
             INDEX_FRAME_COUNT:    read_value[15:0]  = status_frame_count;
             INDEX_PANEL_WIDTH:    read_value[11:0]  = panel_width_next;
             INDEX_PANEL_HEIGHT:   read_value[11:0]  = panel_height_next;
--- a/rtl/config_sync.v
+++ b/rtl/config_sync.v
@@ -39,15 +39,31 @@
     wire        acknowledge_sync;
     wire        decode_reset_sync;
 
-    wire link_idle = ~request_q & ~acknowledge_sync;
+    reg  [1:0]  reset_wait_q;            // hclk cycles before the first request after hresetn
+
+    // An acknowledge of a request that hresetn cut short can still be on its way through the
+    // synchronizer for three cycles, and would end the next request before clk has seen it.
+    wire link_idle = ~request_q & ~acknowledge_sync & (reset_wait_q == 2'd0);
     wire send      = link_idle & pending_q;
 
+    always @(posedge hclk) begin
+        if (!hresetn)
+            reset_wait_q <= 2'd3;
+        else if (reset_wait_q != 2'd0)
+            reset_wait_q <= reset_wait_q - 2'd1;
+    end
+
     // A decode-domain reset loses the configuration, so it is sent again while that reset is seen
+    reg         request_tag_q;           // differs between successive requests
+    reg         reset_clear_q;           // the next request carries the clears of hresetn
+
     always @(posedge hclk) begin
         if (!hresetn) begin
             request_q       <= 1'b0;
             pending_q       <= 1'b1;
             clear_pending_q <= 3'b111;
+            request_tag_q   <= 1'b0;
+            reset_clear_q   <= 1'b1;
         end else begin
             if (send)
                 request_q <= 1'b1;
@@ -55,6 +71,8 @@
                 request_q <= 1'b0;
             pending_q       <= (pending_q & ~send) | config_written | decode_reset_sync;
             clear_pending_q <= (send ? 3'b000 : clear_pending_q) | errors_clear;
+            request_tag_q   <= request_tag_q ^ send;
+            reset_clear_q   <= reset_clear_q & ~send;
         end
     end
 
@@ -79,6 +97,8 @@
     reg  [7:0]  hold_bits_per_pixel_q;
     reg  [23:0] hold_frame_base_q;
     reg  [2:0]  hold_errors_clear_q;
+    reg         hold_tag_q;
+    reg         hold_reset_clear_q;
 
     always @(posedge hclk) begin
         if (send) begin
@@ -89,6 +109,8 @@
             hold_bits_per_pixel_q <= bits_per_pixel;
             hold_frame_base_q     <= frame_base;
             hold_errors_clear_q   <= clear_pending_q;
+            hold_tag_q            <= request_tag_q;
+            hold_reset_clear_q    <= reset_clear_q;
         end
     end
 
@@ -108,8 +130,12 @@
     // A request already high when the synchronizer has refilled after a reset may carry data from
     // before register writes made during that reset. It is acknowledged without taking its data, and
     // only a request that rises after that is taken.
-    wire sync_filled = (sync_fill_q == 2'd0);
-    wire capture     = sync_filled & request_sync & ~acknowledge_q & request_low_seen_q;
+    // The link also waits for the frame count's Gray clear after reset, so that the status shows the
+    // decode domain in reset until the clear is done.
+    wire gray_cleared;
+    wire sync_filled = (sync_fill_q == 2'd0) & gray_cleared;
+    wire first_seen  = sync_filled & request_sync & ~acknowledge_q;
+    wire capture     = first_seen & request_low_seen_q;
 
     always @(posedge clk) begin
         if (!rst_n) begin
@@ -151,8 +177,15 @@
     reg  [2:0]  errors_q;
     reg  [15:0] frame_count_q;
     reg  [15:0] frame_gray_q;
+    reg  [4:0]  gray_clear_step_q;       // Gray bits cleared since the decode-domain reset
+    reg         applied_tag_q;           // request whose clears were applied last, kept through rst_n
 
-    wire [2:0]  errors_cleared    = capture ? hold_errors_clear_q : 3'b000;
+    // A request whose configuration is not taken after a reset still carries the clears sent with
+    // it, and the fabric side does not send them again. A request seen again after a reset has its
+    // clears applied once only, so that an error found after the first time stays set. The clears
+    // of hresetn are applied in every case, because applied_tag_q is unknown after power-up.
+    wire        clears_new        = hold_reset_clear_q | (hold_tag_q != applied_tag_q);
+    wire [2:0]  errors_cleared    = (first_seen & clears_new) ? hold_errors_clear_q : 3'b000;
     wire [15:0] frame_count_next  = frame_count_q + 16'd1;
 
     // Shown as in reset until the registers have arrived again, so the fabric side keeps sending them
@@ -163,21 +196,41 @@
             decode_reset_q <= 1'b0;
     end
 
-    // An error in the cycle of a clear stays set
+    // The sticky bits keep their errors through a decode-domain reset. After power-up the clears
+    // that hresetn queues set them to 0, and the fabric side masks them until then.
+    always @(posedge clk) begin
+        errors_q <= (errors_q & ~errors_cleared) | error_pulse;
+        if (first_seen)
+            applied_tag_q <= hold_tag_q;
+    end
+
+    // FRAME COUNT
+    // After a reset the Gray count returns to 0 one bit a cycle in steps 0 to 15, so that no hclk
+    // edge can capture a code that is neither the old count nor 0. Four spare steps keep the last
+    // change well ahead of the reset status falling.
+    wire gray_clearing  = ~gray_clear_step_q[4];
+    assign gray_cleared = (gray_clear_step_q == 5'd20);
+
     always @(posedge clk) begin
         if (!rst_n)
-            errors_q <= 3'b000;
-        else
-            errors_q <= (errors_q & ~errors_cleared) | error_pulse;
+            gray_clear_step_q <= 5'd0;
+        else if (!gray_cleared)
+            gray_clear_step_q <= gray_clear_step_q + 5'd1;
     end
 
     always @(posedge clk) begin
-        if (!rst_n) begin
+        if (!rst_n)
             frame_count_q <= 16'd0;
-            frame_gray_q  <= 16'd0;
-        end else if (frame_done) begin
+        else if (frame_done)
             frame_count_q <= frame_count_next;
-            frame_gray_q  <= frame_count_next ^ (frame_count_next >> 1);
+    end
+
+    always @(posedge clk) begin
+        if (rst_n) begin
+            if (gray_clearing)
+                frame_gray_q[gray_clear_step_q[3:0]] <= 1'b0;
+            else if (frame_done)
+                frame_gray_q <= frame_count_next ^ (frame_count_next >> 1);
         end
     end
 
@@ -192,16 +245,18 @@
         .data_out (acknowledge_sync)
     );
 
+    // The status synchronizers carry decode-domain state, which hresetn does not touch, so they
+    // have no reset and read correctly in the first cycle after hresetn.
     synchronizer #(.STAGES(2)) u_busy_sync (
         .clk      (hclk),
-        .rst_n    (hresetn),
+        .rst_n    (1'b1),
         .data_in  (busy),
         .data_out (status_busy)
     );
 
     synchronizer #(.STAGES(2)) u_decode_reset_sync (
         .clk      (hclk),
-        .rst_n    (hresetn),
+        .rst_n    (1'b1),
         .data_in  (decode_reset_q),
         .data_out (decode_reset_sync)
     );
@@ -211,7 +266,7 @@
         for (bit_index = 0; bit_index < 3; bit_index = bit_index + 1) begin : errors_crossing
             synchronizer #(.STAGES(2)) u_sync (
                 .clk      (hclk),
-                .rst_n    (hresetn),
+                .rst_n    (1'b1),
                 .data_in  (errors_q[bit_index]),
                 .data_out (errors_sync[bit_index])
             );
@@ -220,13 +275,13 @@
         for (bit_index = 0; bit_index < 16; bit_index = bit_index + 1) begin : frame_count_crossing
             synchronizer #(.STAGES(2)) u_sync (
                 .clk      (hclk),
-                .rst_n    (hresetn),
+                .rst_n    (1'b1),
                 .data_in  (frame_gray_q[bit_index]),
                 .data_out (frame_gray_sync[bit_index])
             );
 
-            // Gray to binary
-            assign status_frame_count[bit_index] = ^frame_gray_sync[15:bit_index];
+            // Gray to binary, 0 while the decode domain shows reset and its Gray clear runs
+            assign status_frame_count[bit_index] = ~decode_reset_sync & (^frame_gray_sync[15:bit_index]);
         end
     endgenerate
 
--- a/rtl/job_control.v
+++ b/rtl/job_control.v
@@ -468,10 +468,11 @@
     wire                    entry_given   = ((given_next & entry_targets) == entry_targets);
     wire                    output_fire   = output_job_valid & output_job_ready;
 
-    // A row that waited for a rewrite has its coded data late, so its slices go to the decoders only
-    // once the row before has left on so_. A decoder given its next slice in the last block slot of
-    // the current one fetches that slice's first words in the slot, and would stall the row.
-    wire                    dispatch_open = ~head_resync | output_idle;
+    // A re-encoder job, and a row that waited for a rewrite, have their coded data late, so their
+    // slices go to the decoders only once the row before has left on so_. A decoder given its next
+    // slice in the last block slot of the current one fetches that slice's first words in the slot,
+    // and would stall the row.
+    wire                    dispatch_open = ~(head_resync | head_reencode) | output_idle;
 
     assign planned_pop = output_fire;
 
