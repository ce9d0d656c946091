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
--- a/rtl/block_buffer.v
+++ b/rtl/block_buffer.v
@@ -10,6 +10,7 @@
     input  wire        write_done,      // last column of the block
     input  wire [47:0] pixels,          // line 0 pixel at [23:0], line 1 at [47:24]
     output wire        px_valid,
+    output wire        px_second_valid, // the block after the head one is complete too
     input  wire        px_ready,
     output wire [95:0] px_data
 );
@@ -78,6 +79,7 @@
     assign space    = !reserved_q[1];
     assign empty    = (reserved_q == 2'd0);
     assign px_valid = full_q[read_slot_q];
+    assign px_second_valid = &full_q;
 
     // beats are line 0 pixels 0-3 and 4-7, then line 1 pixels 0-3 and 4-7
     reg [95:0] beat_pixels;
--- a/rtl/block_datapath.v
+++ b/rtl/block_datapath.v
@@ -15,6 +15,7 @@
     input  wire [6:0]   record_width_blocks,
     input  wire         record_last,
     output wire         px_valid,
+    output wire         px_second_valid,
     input  wire         px_ready,
     output wire [95:0]  px_data,
     output wire         idle
@@ -293,6 +294,7 @@
         .write_done   (slot_q[19]),
         .pixels       (rgb_q),
         .px_valid     (px_valid),
+        .px_second_valid (px_second_valid),
         .px_ready     (px_ready),
         .px_data      (px_data)
     );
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
 
--- a/rtl/pixel_output.v
+++ b/rtl/pixel_output.v
@@ -19,6 +19,7 @@
 
     // DECODER PIXELS
     input  wire [NUM_DECODERS-1:0]    px_valid,
+    input  wire [NUM_DECODERS-1:0]    px_second_valid,
     output wire [NUM_DECODERS-1:0]    px_ready,
     input  wire [96*NUM_DECODERS-1:0] px_data,
     input  wire                       buffers_filled,   // from the fetch unit
@@ -63,6 +64,7 @@
     reg         current_first_row_q;
     reg         current_last_row_q;
     reg         current_sync_q;          // wait for every decoder's first block
+    reg         current_after_job_q;     // and, after a re-encoder job, for its second block too
     reg         previous_reencode_q;
     reg  [6:0]  last_column_q;
     reg  [10:0] last_block_row_q;
@@ -82,7 +84,13 @@
     // A frame, the first row after a re-encoder job, and a row that waited for a rewrite start once
     // every decoder has its first block and its input buffer is as full as the fetch can make it.
     // No decoder then runs dry before its next response arrives.
-    wire start_allowed = ~(at_start_q & current_sync_q) | ((&px_valid) & buffers_filled);
+    // The job's decoder takes its scanout slice during the job, but starts the slice's second
+    // block only once the job's last block has left. A row after a job therefore also waits for
+    // every decoder's second block, unless the slice is a single block, so that the job's decoder
+    // is as far ahead as in a running row.
+    wire single_block  = (last_column_q == 7'd0) & (last_block_row_q == 11'd0);
+    wire second_ready  = ~current_after_job_q | (&px_second_valid) | single_block;
+    wire start_allowed = ~(at_start_q & current_sync_q) | ((&px_valid) & buffers_filled & second_ready);
     wire take          = current_valid_q & path_ready & start_allowed;
     wire transfer      = take & px_valid[source_q];
 
@@ -136,6 +144,7 @@
             current_first_row_q <= 1'b0;
             current_last_row_q  <= 1'b0;
             current_sync_q      <= 1'b0;
+            current_after_job_q <= 1'b0;
             previous_reencode_q <= 1'b0;
             last_column_q       <= 7'd0;
             last_block_row_q    <= 11'd0;
@@ -148,6 +157,7 @@
                 current_first_row_q <= head_first_row & ~head_reencode;
                 current_last_row_q  <= head_last_row & ~head_reencode;
                 current_sync_q      <= ~head_reencode & (head_first_row | previous_was_reencode | head_resync);
+                current_after_job_q <= ~head_reencode & previous_was_reencode;
                 last_column_q       <= head_width_blocks - 7'd1;
                 last_block_row_q    <= head_block_rows - 11'd1;
             end else if (job_done) begin
--- a/rtl/slice_decoder.v
+++ b/rtl/slice_decoder.v
@@ -17,6 +17,7 @@
     output wire         wr_drain,           // pulse: one beat has left the staging FIFO
 
     output wire         px_valid,
+    output wire         px_second_valid,
     input  wire         px_ready,
     output wire [95:0]  px_data,
 
@@ -509,6 +510,7 @@
         .record_width_blocks (record_width_q),
         .record_last         (record_last_q),
         .px_valid            (px_valid),
+        .px_second_valid     (px_second_valid),
         .px_ready            (px_ready),
         .px_data             (px_data),
         .idle                (datapath_idle)
--- a/rtl/vdcm_decoder.v
+++ b/rtl/vdcm_decoder.v
@@ -265,6 +265,7 @@
 
     // SLICE DECODERS
     wire [NUM_DECODERS-1:0]    px_valid;
+    wire [NUM_DECODERS-1:0]    px_second_valid;
     wire [NUM_DECODERS-1:0]    px_ready;
     wire [96*NUM_DECODERS-1:0] px_data;
     wire [3*NUM_DECODERS-1:0]  error_pulse;
@@ -294,6 +295,7 @@
                 .wr_release       (wr_release[decoder]),
                 .wr_drain         (wr_drain[decoder]),
                 .px_valid         (px_valid[decoder]),
+                .px_second_valid  (px_second_valid[decoder]),
                 .px_ready         (px_ready[decoder]),
                 .px_data          (px_data[96*decoder +: 96]),
                 .error_pulse      (error_pulse[3*decoder +: 3]),
@@ -327,6 +329,7 @@
         .job_resync       (output_job_resync),
         .job_last_row     (output_job_last_row),
         .px_valid         (px_valid),
+        .px_second_valid  (px_second_valid),
         .px_ready         (px_ready),
         .px_data          (px_data),
         .buffers_filled   (buffers_filled),
