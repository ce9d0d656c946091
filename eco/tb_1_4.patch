--- a/tb/config_sync_tb.sv
+++ b/tb/config_sync_tb.sv
@@ -0,0 +1,310 @@
+`timescale 1ns/1ps
+
+module config_sync_tb;
+
+    // LIMITS AND CONSTANTS
+    localparam real CLK_PERIOD_NS       = 1.0;
+    localparam real HCLK_PERIOD_NS      = 4.0;
+    localparam real HCLK_OFFSET_NS      = 0.37;
+    localparam int  STATUS_CROSSING_HCLK = 4;     // status lags the decode domain by at most this
+    localparam int  WRITE_CROSSING_HCLK = 24;
+    localparam int  SHORTEST_RESET      = 8;
+    localparam int  FRAME_SPACING       = 40;     // clk cycles between slow frame_done pulses
+    localparam real TIMEOUT_NS          = 400000.0;
+    localparam int  MAX_PRINTED         = 20;
+
+    // CLOCKS
+    logic clk = 1'b0;
+    logic hclk = 1'b0;
+
+    initial forever #(CLK_PERIOD_NS / 2.0) clk = ~clk;
+
+    initial begin
+        #(HCLK_OFFSET_NS);
+        forever begin
+            hclk = 1'b1;
+            #(HCLK_PERIOD_NS / 2.0);
+            hclk = 1'b0;
+            #(HCLK_PERIOD_NS / 2.0);
+        end
+    end
+
+    // DUT
+    logic        hresetn = 1'b0;
+    logic        control_enable = 1'b0;
+    logic [11:0] panel_width = 12'd1440;
+    logic [11:0] panel_height = 12'd3200;
+    logic [11:0] slice_height = 12'd20;
+    logic [7:0]  bits_per_pixel = 8'd96;
+    logic [23:0] frame_base = 24'd0;
+    logic        config_written = 1'b0;
+    logic [2:0]  errors_clear = 3'b000;
+    wire         status_busy;
+    wire         status_decode_reset;
+    wire  [2:0]  status_errors;
+    wire  [15:0] status_frame_count;
+
+    logic        rst_n = 1'b0;
+    logic        busy = 1'b0;
+    logic [2:0]  error_pulse = 3'b000;
+    logic        frame_done = 1'b0;
+    wire         config_enable;
+    wire  [11:0] config_panel_width;
+    wire  [11:0] config_panel_height;
+    wire  [11:0] config_slice_height;
+    wire  [7:0]  config_bits_per_pixel;
+    wire  [23:0] config_frame_base;
+    wire         config_update;
+
+    config_sync dut (
+        .hclk                  (hclk),
+        .hresetn               (hresetn),
+        .control_enable        (control_enable),
+        .panel_width           (panel_width),
+        .panel_height          (panel_height),
+        .slice_height          (slice_height),
+        .bits_per_pixel        (bits_per_pixel),
+        .frame_base            (frame_base),
+        .config_written        (config_written),
+        .errors_clear          (errors_clear),
+        .status_busy           (status_busy),
+        .status_decode_reset   (status_decode_reset),
+        .status_errors         (status_errors),
+        .status_frame_count    (status_frame_count),
+        .clk                   (clk),
+        .rst_n                 (rst_n),
+        .busy                  (busy),
+        .error_pulse           (error_pulse),
+        .frame_done            (frame_done),
+        .config_enable         (config_enable),
+        .config_panel_width    (config_panel_width),
+        .config_panel_height   (config_panel_height),
+        .config_slice_height   (config_slice_height),
+        .config_bits_per_pixel (config_bits_per_pixel),
+        .config_frame_base     (config_frame_base),
+        .config_update         (config_update)
+    );
+
+    // ERROR REPORTING
+    int failures = 0;
+    int gray_checks = 0;
+    int status_checks = 0;
+    int reset_count = 0;
+
+    function automatic void fail(input string message);
+        failures++;
+        if (failures <= MAX_PRINTED)
+            $display("FAIL %0.3f ns: %s", $realtime, message);
+    endfunction
+
+    task automatic finish_run();
+        if (failures == 0) begin
+            $display("PASS config_sync_tb: %0d decode resets, %0d clk edges with a known Gray code, %0d status samples",
+                     reset_count, gray_checks, status_checks);
+            $finish;
+        end
+        $display("FAIL config_sync_tb: %0d checks failed", failures);
+        $error("config_sync_tb failed");
+        $finish;
+    endtask
+
+    initial begin
+        #(TIMEOUT_NS);
+        fail($sformatf("time-out after %0.0f ns", TIMEOUT_NS));
+        finish_run();
+    end
+
+    // DECODE-SIDE COUNT
+    // The count that the decode domain holds after each clk edge, kept with its time so that a
+    // status sample can be judged against every value of the crossing's window
+    int decode_count = 0;
+    realtime count_time [$];
+    int count_value [$];
+
+    initial begin
+        count_time.push_back(0.0);
+        count_value.push_back(0);
+    end
+
+    always @(posedge clk) begin
+        automatic int next = decode_count;
+        if (!rst_n)
+            next = 0;
+        else if (frame_done)
+            next = (decode_count + 1) & 16'hFFFF;
+        if (next != decode_count) begin
+            decode_count = next;
+            count_time.push_back($realtime);
+            count_value.push_back(next);
+        end
+    end
+
+    // GRAY CODE AT EVERY CLK EDGE
+    // The hclk synchronizers sample each bit of the Gray register on its own, so it may change
+    // in one bit at most at a clk edge. Bits that power-up leaves unknown are compared once known.
+    logic [15:0] gray_before = 'x;
+
+    always @(negedge clk) begin
+        automatic logic [15:0] gray_now = dut.frame_gray_q;
+        if (!$isunknown(gray_before) && !$isunknown(gray_now)) begin
+            gray_checks++;
+            if ($countones(gray_now ^ gray_before) > 1)
+                fail($sformatf("frame_gray_q changed from %h to %h at one clk edge, %0d bits at once (rst_n %b, decode count %0d)",
+                               gray_before, gray_now, $countones(gray_now ^ gray_before), rst_n, decode_count));
+        end
+        gray_before = gray_now;
+    end
+
+    // STATUS AT EVERY HCLK EDGE
+    // A read takes status_frame_count at an hclk edge. It must be a count that the decode domain
+    // held at some point in the last STATUS_CROSSING_HCLK hclk cycles: the old count or 0 around a
+    // reset, the old or the new one around a frame_done, never another value.
+    bit status_judged = 1'b0;
+
+    function automatic string window_values(input realtime start);
+        string text = "";
+        for (int i = 0; i < count_value.size(); i++)
+            if (i + 1 == count_value.size() || count_time[i + 1] > start)
+                text = {text, $sformatf(" %0d", count_value[i])};
+        return text;
+    endfunction
+
+    always @(posedge hclk) begin
+        automatic realtime start = $realtime - STATUS_CROSSING_HCLK * HCLK_PERIOD_NS - CLK_PERIOD_NS;
+        automatic logic [15:0] sample = status_frame_count;
+        automatic bit allowed = 1'b0;
+
+        // Keep the last value before the window and everything after it
+        while (count_time.size() > 1 && count_time[1] <= start) begin
+            void'(count_time.pop_front());
+            void'(count_value.pop_front());
+        end
+        if (status_judged) begin
+            status_checks++;
+            foreach (count_value[i])
+                if (!$isunknown(sample) && sample == 16'(count_value[i]))
+                    allowed = 1'b1;
+            if (!allowed)
+                fail($sformatf("status_frame_count %0d, the decode domain held only%s in the last %0d hclk cycles",
+                               sample, window_values(start), STATUS_CROSSING_HCLK));
+        end
+    end
+
+    // FABRIC SIDE
+    task automatic write_configuration(input logic enable, input logic [11:0] width, input logic [11:0] height,
+                                       input logic [11:0] slice, input logic [7:0] bpp, input logic [23:0] base);
+        @(posedge hclk);
+        #1.0;
+        control_enable = enable;
+        panel_width = width;
+        panel_height = height;
+        slice_height = slice;
+        bits_per_pixel = bpp;
+        frame_base = base;
+        config_written = 1'b1;
+        @(posedge hclk);
+        #1.0;
+        config_written = 1'b0;
+    endtask
+
+    // The decode domain has the registers once it takes a set and the status shows it out of reset
+    int updates = 0;
+
+    always @(posedge clk)
+        if (config_update === 1'b1)
+            updates++;
+
+    task automatic wait_configuration(input int updates_before, input string what);
+        int waited = 0;
+        while ((updates == updates_before || status_decode_reset !== 1'b0) && waited < 4 * WRITE_CROSSING_HCLK) begin
+            @(posedge hclk);
+            waited++;
+        end
+        if (updates == updates_before || status_decode_reset !== 1'b0)
+            fail($sformatf("%s: %0d sets taken, status_decode_reset %b after %0d hclk cycles", what,
+                           updates - updates_before, status_decode_reset, waited));
+        if (config_enable !== control_enable || config_panel_width !== panel_width || config_panel_height !== panel_height
+                || config_slice_height !== slice_height || config_bits_per_pixel !== bits_per_pixel
+                || config_frame_base !== frame_base)
+            fail($sformatf("%s: decode side holds %b %0d %0d %0d %0d %h, registers are %b %0d %0d %0d %0d %h", what,
+                           config_enable, config_panel_width, config_panel_height, config_slice_height,
+                           config_bits_per_pixel, config_frame_base, control_enable, panel_width, panel_height,
+                           slice_height, bits_per_pixel, frame_base));
+    endtask
+
+    // DECODE SIDE
+    task automatic decode_reset(input int cycles);
+        @(negedge clk);
+        reset_count++;
+        $display("%0.3f ns: rst_n low for %0d clk cycles at count %0d (Gray %h)", $realtime, cycles, decode_count,
+                 dut.frame_gray_q);
+        rst_n = 1'b0;
+        repeat (cycles) @(negedge clk);
+        rst_n = 1'b1;
+    endtask
+
+    // With no spacing, frame_done stays high for one frame a cycle
+    task automatic run_frames(input int count, input int spacing);
+        for (int frame = 0; frame < count; frame++) begin
+            @(negedge clk);
+            frame_done = 1'b1;
+            if (spacing > 0) begin
+                @(negedge clk);
+                frame_done = 1'b0;
+                repeat (spacing - 1) @(negedge clk);
+            end
+        end
+        @(negedge clk);
+        frame_done = 1'b0;
+    endtask
+
+    task automatic expect_count(input int expected, input string what);
+        repeat (STATUS_CROSSING_HCLK + 1) @(posedge hclk);
+        #0.1;
+        if (status_frame_count !== 16'(expected))
+            fail($sformatf("%s: status_frame_count %0d, %0d expected", what, status_frame_count, expected));
+    endtask
+
+    // Frames, then a decode reset after which the count reads 0 again
+    task automatic count_and_reset(input int frames, input int spacing, input int reset_cycles);
+        int updates_before;
+        run_frames(frames, spacing);
+        expect_count(frames, $sformatf("after %0d frames", frames));
+        updates_before = updates;
+        decode_reset(reset_cycles);
+        wait_configuration(updates_before, $sformatf("after a %0d-cycle decode reset", reset_cycles));
+        expect_count(0, $sformatf("after a %0d-cycle decode reset", reset_cycles));
+    endtask
+
+    // RUN
+    initial begin
+        int updates_before;
+
+        // Power-up: both resets, then the fabric side sends the reset values by itself
+        repeat (2) @(posedge hclk);
+        #1.0;
+        hresetn = 1'b1;
+        repeat (SHORTEST_RESET) @(negedge clk);
+        rst_n = 1'b1;
+        wait_configuration(0, "after power-up");
+        status_judged = 1'b1;
+
+        updates_before = updates;
+        write_configuration(1'b1, 12'd256, 12'd32, 12'd4, 8'd192, 24'h04_0000);
+        wait_configuration(updates_before, "after a register write");
+
+        // Small counts, with the shortest pulse and longer ones
+        count_and_reset(5, FRAME_SPACING, SHORTEST_RESET);
+        count_and_reset(2, FRAME_SPACING, SHORTEST_RESET);
+        count_and_reset(7, FRAME_SPACING, 20);
+        count_and_reset(5, FRAME_SPACING, 60);
+
+        // Counts with many set Gray bits: 0x5555 is Gray 7FFF and 0xAAAA is Gray FFFF
+        count_and_reset(16'h5555, 0, SHORTEST_RESET);
+        count_and_reset(16'hAAAA, 0, SHORTEST_RESET);
+        count_and_reset(16'h7FFF, 0, 13);
+
+        finish_run();
+    end
+
+endmodule
--- a/tb/vdcm_decoder_tb.sv
+++ b/tb/vdcm_decoder_tb.sv
@@ -36,6 +36,9 @@
     localparam int BOUNDARY_DELAY_MAX  = 200;        // cycles from a frame's last beat to such a request
     localparam int BUSY_REWRITE_DELAY  = 400;        // cycles from a job's last beat to its rewrite in the busy step
     localparam int BUSY_PENDING_READS  = 40;         // STATUS reads that the step must judge with only the rewrite pending
+    localparam int HIGH_BASE           = 'h4_0000;   // FRAME_BASE added to a case's own in the short-rows step
+    localparam int SHORT_ROW_POINTS    = 3;          // request points in the second slice row, an eighth of a row apart
+    localparam int ERRORS_RESET_MAX    = 60;         // longest rst_n pulse that ERRORS must outlast
 
     localparam logic [11:0] CONTROL        = 12'h000;
     localparam logic [11:0] STATUS         = 12'h004;
@@ -447,6 +450,13 @@
                        expected_error_mask, frame_beats, slice_stride));
     endtask
 
+    // The frame is cut to the case's first slice rows, whose slices and pixels stay as they are
+    function automatic void keep_slice_rows(input int rows);
+        panel_height = rows * slice_height;
+        derive_geometry();
+        note($sformatf("frame cut to %0d slice rows: %0d x %0d, %0d beats", rows, panel_width, panel_height, frame_beats));
+    endfunction
+
     // Rewrites then swap each slice between the case and its second version
     task automatic use_second_versions(input string name);
         load_case(name, 1'b1);
@@ -594,6 +604,10 @@
     int so_idle_beat = 0;
     int least_holdoff_margin = 1 << 30;
     int holdoff_checks = 0;
+    longint last_holdoff_gap = 0;     // the latest gap judged against the hold-off bound
+    longint last_holdoff_bound = 0;
+    longint last_holdoff_limit = 0;   // with the rewrite's term
+    int last_holdoff_round_trip = 0;
     int gap_jobs = 0;                 // jobs whose first beat fell in a slice-row gap of a frame
     longint enable_cycle = -1;        // CONTROL.enable last written to 1
     bit frame_gap_open = 1'b0;        // a gap between frames that follow one another is measured
@@ -601,6 +615,19 @@
     int frame_gap_round_trip = 0;
     int frame_gap_checks = 0;
     int least_frame_gap_margin = 1 << 30;
+    bit watch_rows_after_jobs = 1'b0; // the slice row after a job may have no idle cycle
+    bit after_job_armed = 1'b0;       // a job's first beat fell between slice rows or frames
+    bit after_job_active = 1'b0;      // the row after it is being watched
+    int after_job_row = 0;
+    int after_job_last_beat = 0;
+    longint after_job_first_cycle = 0;
+    bit after_job_frame_start = 1'b0; // the watched row is a frame's first
+    int after_job_idle = 0;           // idle cycles seen in the row being watched
+    int after_job_rows = 0;           // watched rows completed
+    int after_job_frame_rows = 0;     // of them first rows of a frame
+    int after_job_requests = 0;
+    int after_job_frame_requests = 0;
+    bit after_job_columns [0:3] = '{0, 0, 0, 0};
 
     // RE-ENCODER STATE
     typedef struct packed {
@@ -627,6 +654,8 @@
     longint job_end_cycle = -1;
     int re_px_ready_percent = 100;
     int re_px_ready_low_remaining = 0;
+    int last_block_stall = 0;         // cycles re_px_ready is held low once a job's last block is due
+    int last_block_stalls = 0;
     int least_wait_margin = 1 << 30;
     bit job_version = 1'b0;           // version of the job's slice in frame memory
     job_layout_t job_layouts [0:1];   // the layout at acceptance, and the previous frame's
@@ -1198,17 +1227,22 @@
         if (held)
             rewrite_gap_checks++;
         if (so_gap_job || held)
-            bound = longint'(slice_width) * slice_height + 2 * round_trip + 2 * PIPELINE_CYCLES + so_gap_px_ready_low;
+            bound = longint'(slice_width) * slice_height + round_trip + PIPELINE_CYCLES + start_latency(round_trip)
+                    + so_gap_px_ready_low;
 
         if (bound >= 0) begin
             holdoff_checks++;
             limit = bound > rewrite_bound ? bound : rewrite_bound;
+            last_holdoff_gap = gap;
+            last_holdoff_bound = bound;
+            last_holdoff_limit = limit;
+            last_holdoff_round_trip = round_trip;
             if (gap > limit) begin
                 if (rewrite_bound >= 0)
                     rewrite_term = $sformatf(" and L = 8(R + 24) + P after the rewrite's last word on pt_in_ = %0d", rewrite_bound);
                 if (!so_gap_job)
                     job_note = ", no job in the gap";
-                report_error($sformatf("slice-row gap %0d cycles at beat %0d exceeds W*H + 2R + 2P + %0d (re_px_ready low) = %0d%s (R %0d)%s",
+                report_error($sformatf("slice-row gap %0d cycles at beat %0d exceeds W*H + R + P + L + %0d (re_px_ready low) = %0d%s (R %0d)%s",
                                        gap, so_index, so_gap_px_ready_low, bound, rewrite_term, round_trip, job_note));
             end else if (limit - gap < least_holdoff_margin)
                 least_holdoff_margin = int'(limit - gap);
@@ -1270,9 +1304,18 @@
             frame_gap_open = 1'b0;
             held_rows.delete();
             boundary_layouts = 1'b0;
+            after_job_armed = 1'b0;
+            after_job_active = 1'b0;
             return;
         end
 
+        // Row after a job, judged whatever so_ready does
+        if (after_job_active && so_valid !== 1'b1) begin
+            after_job_idle++;
+            report_error($sformatf("so_valid low in slice row %0d of frame %0d after a re-encoder job, before beat %0d, cycle %0d (%0d cycles after the row's first beat, so_ready %b)",
+                                   after_job_row, frames_done, so_index, cycle, cycle - after_job_first_cycle, so_ready));
+        end
+
         // Idle inside a frame, reported once for each run of idle cycles
         if (so_in_frame && so_ready && so_valid !== 1'b1) begin
             if (so_gap_open) begin
@@ -1295,6 +1338,8 @@
             end else if (so_in_frame)
                 report_error($sformatf("re-encoder job for slice (%0d, %0d) started inside a slice row, at beat %0d",
                                        job_row, job_column, so_index));
+            if (watch_rows_after_jobs && (so_gap_open || !so_in_frame))
+                after_job_armed = 1'b1;
         end
         if (so_gap_open) begin
             if (re_px_ready !== 1'b1)
@@ -1344,6 +1389,23 @@
                 report_error($sformatf("so_frame_start high inside a frame at beat %0d", so_index));
             end
 
+            if (after_job_armed && so_index % slice_row_beats == 0) begin
+                after_job_armed = 1'b0;
+                after_job_active = 1'b1;
+                after_job_row = so_index / slice_row_beats;
+                after_job_last_beat = so_index + slice_row_beats - 1;
+                after_job_first_cycle = cycle;
+                after_job_frame_start = so_index == 0;
+                after_job_idle = 0;
+            end else if (after_job_active && so_index == after_job_last_beat) begin
+                after_job_active = 1'b0;
+                after_job_rows++;
+                if (after_job_frame_start)
+                    after_job_frame_rows++;
+                trace($sformatf("slice row %0d after the job left in %0d cycles, %0d of them idle",
+                                after_job_row, cycle - after_job_first_cycle + 1, after_job_idle));
+            end
+
             expected = scanout_expected(so_index);
             expected_row_end = (so_index + 1) % block_row_beats == 0;
             if (so_data !== expected)
@@ -1510,6 +1572,10 @@
                 trace($sformatf("job (%0d, %0d) last beat taken", job_row, job_column));
                 jobs_done++;
             end
+            if (job_outstanding && last_block_stall > 0 && job_beat == last_beat - 4) begin
+                re_px_ready_low_remaining = last_block_stall;
+                last_block_stalls++;
+            end
         end
     endtask
 
@@ -2252,6 +2318,7 @@
     endtask
 
     task automatic test_bpp12();
+        back_to_back_bursts = 0;
         load_case("bpp12");
         program_case();
         set_memory(70, 2, 80, 0, 0);
@@ -2282,6 +2349,7 @@
         int column;
         int taken_row;
         int stall;
+        int target;
         load_case("modes");
         program_case();
         set_memory(100, 24, 24, 0, 0);
@@ -2488,6 +2556,81 @@
         if (jobs_done != jobs_before + SMALL_ROW_JOBS)
             report_error($sformatf("rows_small: %0d re-encoder jobs completed, %0d were requested",
                                    jobs_done - jobs_before, SMALL_ROW_JOBS));
+
+        // Three short slice rows at a high base. A request in the second row finds the third
+        // already committed, so the job runs after the frame, and the third row must still go
+        // out without an idle cycle. Each slice of the first row is requested early in the
+        // second and written back as soon as its job's last beat is taken.
+        load_case("rows_small");
+        keep_slice_rows(3);
+        frame_base += HIGH_BASE;
+        image_offset_words = 2 * longint'(HIGH_BASE);
+        derive_geometry();
+        program_case();
+        set_memory(100, 10, 10, 0, 0);
+        so_ready_percent = 100;
+        re_px_ready_percent = 100;
+        rewrite_delay_min = 0;
+        rewrite_delay_max = 0;
+        extend_watchdog(4 * SHORT_ROW_POINTS * (2 * frame_beats + job_beats + 2000) + 20000);
+        jobs_before = jobs_done;
+        start_scanout();
+        wait_frames(1);
+        for (column = 0; column < 4; column++) begin
+            for (int point = 0; point < SHORT_ROW_POINTS; point++) begin
+                target = slice_row_beats + point * slice_row_beats / 8;
+                while (!(so_in_frame && so_index >= target))
+                    @(negedge clk);
+                queue_request(0, column, 1'b0, 1'b0);
+                wait_jobs_done();
+                wait_frames(1);
+            end
+        end
+        stop_scanout();
+        wait_scanout_stopped();
+        image_offset_words = 0;
+        rewrite_delay_min = 0;
+        rewrite_delay_max = 40;
+        expect_errors(0, "short rows clean stream");
+        note($sformatf("short rows: %0d jobs requested in the second of three slice rows", jobs_done - jobs_before));
+        if (jobs_done != jobs_before + 4 * SHORT_ROW_POINTS)
+            report_error($sformatf("short rows: %0d re-encoder jobs completed, %0d were requested",
+                                   jobs_done - jobs_before, 4 * SHORT_ROW_POINTS));
+
+        // Hold-off at 12 bpp in flat, whose slice rows are the longest of the cases with two rows
+        // or more. Each job is requested early in the first row so that it runs before the second,
+        // once for a slice of the first row and once for one of the second, which then waits for
+        // the rewrite too.
+        load_case("flat");
+        program_case();
+        set_memory(100, 24, 24, 0, 0);
+        so_ready_percent = 100;
+        re_px_ready_percent = 100;
+        extend_watchdog(6 * (frame_beats + job_beats + 2000) + 20000);
+        start_scanout();
+        wait_frames(1);
+        for (row = 0; row < 2; row++) begin
+            while (!(so_in_frame && so_index < slice_row_beats / 8))
+                @(negedge clk);
+            request_frame = frames_done;
+            gap_jobs_before = gap_jobs;
+            holdoff_before = holdoff_checks;
+            queue_request(row, random_range(STREAM_TEST, 0, 7), 1'b0, 1'b0);
+            wait_jobs_done();
+            while (holdoff_checks == holdoff_before && frames_done == request_frame)
+                @(negedge clk);
+            if (gap_jobs != gap_jobs_before + 1 || holdoff_checks != holdoff_before + 1 || frames_done != request_frame)
+                report_error($sformatf("flat: the job for slice (%0d, %0d) did not run between the two slice rows of its frame",
+                                       job_row, job_column));
+            else
+                note($sformatf("flat: job (%0d, %0d) held scanout off for %0d cycles between the slice rows, W*H + R + P + L = %0d (R %0d), limit with the rewrite %0d",
+                               job_row, job_column, last_holdoff_gap, last_holdoff_bound, last_holdoff_round_trip,
+                               last_holdoff_limit));
+            wait_frames(1);
+        end
+        stop_scanout();
+        wait_scanout_stopped();
+        expect_errors(0, "flat clean stream after the hold-off jobs");
     endtask
 
     task automatic test_reset_decode();
@@ -2766,6 +2909,31 @@
         expect_errors(0, "clean stream after the decode resets with scanout running");
     endtask
 
+    // hresetn low at the given number of hclk edges, with STATUS read from the first cycle after it
+    // rises and FRAME_COUNT behind it. Both show the decode domain's state, which hresetn leaves
+    // alone, so a frame in flight reads busy with its count.
+    task automatic fabric_reset_status(input int edges, input string what);
+        longint count_before = frames_since_reset;
+        sequence_reset_cycle = 0;
+        sequence_reset_edges = edges;
+        sequence_write[0] = 1'b0;
+        sequence_address[0] = CONTROL;
+        sequence_trans[0] = 2'b00;
+        sequence_write[1] = 1'b0;
+        sequence_address[1] = STATUS;
+        sequence_write[2] = 1'b0;
+        sequence_address[2] = FRAME_COUNT;
+        ahb_run(3, 1'b0);
+        if (!so_in_frame)
+            report_error($sformatf("bench: %s: the frame ended before the reads after hresetn", what));
+        if (!sequence_done[1] || sequence_rdata[1] !== 32'd1)
+            report_error($sformatf("%s: STATUS %h read in the first cycle after hresetn low for %0d edges, busy and out of reset expected",
+                                   what, sequence_rdata[1], edges));
+        if (!sequence_done[2] || (sequence_rdata[2] !== 32'(count_before & 16'hFFFF) && sequence_rdata[2] !== 32'(frames_since_reset & 16'hFFFF)))
+            report_error($sformatf("%s: FRAME_COUNT %0d read right after hresetn low for %0d edges, %0d frames completed since the decode reset",
+                                   what, sequence_rdata[2], edges, frames_since_reset));
+    endtask
+
     task automatic test_reset_fabric();
         longint request_frame;
         longint jobs_before;
@@ -2774,6 +2942,7 @@
         int boundary_before;
         int previous_before;
         longint accept_offset;
+        int target;
         load_case("modes");
         extend_watchdog(frame_cycles_estimate(4) + 30000);
 
@@ -2869,7 +3038,7 @@
         request_frame = frames_done;
         jobs_before = jobs_done;
         gap_jobs_before = gap_jobs;
-        pulse_fabric_reset();
+        fabric_reset_status(1, "rows_h16");
         @(negedge clk);
         scanout_stop_cycle = cycle + hclk_in_clk(WRITE_CROSSING_HCLK);
         queue_request(random_slice_row(), random_range(STREAM_TEST, 0, 7), 1'b0, 1'b1);
@@ -2893,6 +3062,30 @@
         expect_register(FRAME_BASE, 32'd0, "FRAME_BASE after hresetn in rows_h16");
         expect_status_busy(1'b0, "after the frame that hresetn let finish");
 
+        // Longer hresetn pulses a quarter to half way through a frame, after one frame and after
+        // two, in the first four slice rows of rows
+        load_case("rows");
+        keep_slice_rows(4);
+        for (int edges = 2; edges <= 3; edges++) begin
+            program_case();
+            extend_watchdog(frame_cycles_estimate(4) + 30000);
+            start_scanout();
+            wait_frames(edges - 1);
+            target = random_range(STREAM_TEST, frame_beats / 4, frame_beats / 2 - 1);
+            while (!(so_in_frame && so_index >= target))
+                @(negedge clk);
+            request_frame = frames_done;
+            fabric_reset_status(edges, "rows");
+            @(negedge clk);
+            scanout_stop_cycle = cycle + hclk_in_clk(WRITE_CROSSING_HCLK);
+            wait_scanout_stopped();
+            if (frames_done != request_frame + 1)
+                report_error($sformatf("%0d frames completed after hresetn low for %0d edges, only the one in flight expected",
+                                       frames_done - request_frame, edges));
+            check_fabric_reset_values($sformatf("after hresetn low for %0d edges in a frame", edges));
+            expect_frame_count($sformatf("after hresetn low for %0d edges in a frame", edges));
+        end
+
         // A new geometry, bits per pixel and base written early in a frame. The frame, and a
         // job taken after the write has crossed, keep the frame's configuration, and the next
         // frames show rows_moved from its own part of memory.
@@ -3100,15 +3293,70 @@
             report_error($sformatf("%s: the slices flag ERRORS %b together, the case expects %b", name, union_flags, 3'(expected_error_mask)));
     endtask
 
+    // A clear of ERRORS and a read of it, with the given IDLE cycles between them. The read must
+    // show the cleared bits as 0 at once.
+    task automatic clear_errors_and_read(input logic [2:0] clear, input logic [2:0] expected, input int idle,
+                                         input string what);
+        sequence_write[0] = 1'b1;
+        sequence_address[0] = ERRORS;
+        sequence_wdata[0] = 32'(clear);
+        for (int step = 1; step <= idle; step++) begin
+            sequence_write[step] = 1'b0;
+            sequence_address[step] = ERRORS;
+            sequence_trans[step] = 2'b00;
+        end
+        sequence_write[idle + 1] = 1'b0;
+        sequence_address[idle + 1] = ERRORS;
+        ahb_run(idle + 2, 1'b0);
+        if (sequence_rdata[idle + 1] !== 32'(expected))
+            report_error($sformatf("%s: ERRORS reads %h with %0d IDLE cycles after its clear of %b, expected %h",
+                                   what, sequence_rdata[idle + 1], idle, clear, expected));
+    endtask
+
+    // STATUS[1] falls once the decode domain has taken the registers after its reset
+    task automatic wait_status_out_of_reset(input string what);
+        logic [31:0] value;
+        int reads = 0;
+        do begin
+            read_register(STATUS, value);
+            reads++;
+        end while (value[1] !== 1'b0 && reads < 2 * WRITE_CROSSING_HCLK);
+        if (value[1] !== 1'b0)
+            report_error($sformatf("%s: STATUS %h after %0d reads, bit 1 never fell", what, value, reads));
+    endtask
+
+    // A frame raises the case's sticky bits again
+    task automatic raise_errors(input string what);
+        start_scanout();
+        while (!so_in_frame)
+            @(negedge clk);
+        stop_scanout();
+        wait_scanout_stopped();
+        wait_hclk(STATUS_CROSSING_HCLK + 2);
+        expect_errors(expected_error_mask, {what, " sticky bits raised again by a frame"});
+    endtask
+
+    // rst_n alone keeps the sticky bits. The reset must show in STATUS before it is polled.
+    task automatic expect_errors_kept(input int reset_cycles, input string what);
+        decode_reset(reset_cycles);
+        wait_clk(RESET_EXIT);
+        wait_hclk(STATUS_CROSSING_HCLK + 1);
+        while (rst_n !== 1'b1)
+            @(negedge clk);
+        wait_status_out_of_reset($sformatf("%s after a %0d-cycle decode reset", what, reset_cycles));
+        expect_errors(expected_error_mask, $sformatf("%s sticky bits after a %0d-cycle decode reset", what, reset_cycles));
+    endtask
+
     task automatic test_errors();
         string cases [6] = '{"err_mode", "err_width", "err_underflow", "err_header", "err_width_luma", "err_co"};
+        int reset_cycles [6] = '{SHORTEST_RESET, ERRORS_RESET_MAX, 23, SHORTEST_RESET, 41, ERRORS_RESET_MAX};
         logic [2:0] remaining;
         foreach (cases[i]) begin
             load_case(cases[i]);
             program_case();
             set_memory(90, 4, 30, 5, 0);
             so_ready_percent = 90;
-            extend_watchdog(frame_cycles_estimate(3) + 4 * (job_beats + 2000) + 20000);
+            extend_watchdog(frame_cycles_estimate(6) + 4 * (job_beats + 2000) + 20000);
             start_scanout();
             while (!so_in_frame)
                 @(negedge clk);
@@ -3122,6 +3370,7 @@
             expect_errors(expected_error_mask, {cases[i], " sticky bits after a job"});
 
             if (cases[i] == "err_underflow") begin
+                expect_errors_kept(reset_cycles[i], cases[i]);
                 pulse_fabric_reset();
                 expect_errors(0, "ERRORS right after hresetn");
                 wait_hclk(2 * CLEAR_CROSSING_HCLK);
@@ -3131,18 +3380,29 @@
                 wait_hclk(CLEAR_CROSSING_HCLK);
                 expect_errors(expected_error_mask, {cases[i], " after clearing the other bits"});
 
-                // One bit a write, the others must stay
+                // A read one or two IDLE cycles behind a clear
+                if (i == 0) begin
+                    for (int idle = 1; idle <= 2; idle++) begin
+                        clear_errors_and_read(3'(expected_error_mask), 3'b000, idle, cases[i]);
+                        raise_errors(cases[i]);
+                    end
+                end
+
+                // One bit a write, read right behind it, the others must stay
                 remaining = 3'(expected_error_mask);
                 for (int index = 0; index < 3; index++) begin
                     if (remaining[index]) begin
                         remaining[index] = 1'b0;
-                        write_register(ERRORS, 32'd1 << index);
+                        clear_errors_and_read(3'(1 << index), remaining, i % 3, $sformatf("%s clearing bit %0d", cases[i], index));
                         wait_hclk(CLEAR_CROSSING_HCLK);
                         expect_errors(remaining, $sformatf("%s after clearing bit %0d", cases[i], index));
                     end
                 end
                 if (expected_error_mask == 0)
                     report_error($sformatf("case %s: no error bit expected in an error case", cases[i]));
+
+                raise_errors(cases[i]);
+                expect_errors_kept(reset_cycles[i], cases[i]);
             end
 
             decode_on_every_decoder(cases[i]);
@@ -3173,6 +3433,8 @@
     endtask
 
     task automatic test_reset_both();
+        int edges [3] = '{2, 4, 6};
+        int lengths [3] = '{120, 200, 300};
         load_case("modes");
         program_case();
         set_memory(90, 4, 30, 5, 0);
@@ -3200,6 +3462,32 @@
         stop_scanout();
         wait_scanout_stopped();
         expect_errors(0, "clean stream");
+
+        // hresetn low for two to six edges inside a long rst_n pulse, once the decode domain shows
+        // its reset. STATUS[1] must still read 1 in the first two cycles after hresetn rises.
+        foreach (edges[i]) begin
+            decode_reset(lengths[i]);
+            wait_clk(RESET_EXIT);
+            wait_hclk(STATUS_CROSSING_HCLK + 1);
+            sequence_reset_cycle = 0;
+            sequence_reset_edges = edges[i];
+            sequence_write[0] = 1'b0;
+            sequence_address[0] = CONTROL;
+            sequence_trans[0] = 2'b00;
+            for (int step = 1; step <= 2; step++) begin
+                sequence_write[step] = 1'b0;
+                sequence_address[step] = STATUS;
+            end
+            ahb_run(3, 1'b0);
+            if (rst_n !== 1'b0)
+                report_error($sformatf("bench: rst_n rose before the STATUS reads after hresetn low for %0d edges", edges[i]));
+            for (int step = 1; step <= 2; step++)
+                if (!sequence_done[step] || sequence_rdata[step][1] !== 1'b1)
+                    report_error($sformatf("STATUS %h in cycle %0d after hresetn low for %0d edges inside a %0d-cycle decode reset, bit 1 must be 1",
+                                           sequence_rdata[step], step, edges[i], lengths[i]));
+            wait_registers_taken();
+            check_reset_values($sformatf("after hresetn low for %0d edges inside a %0d-cycle decode reset", edges[i], lengths[i]));
+        end
     endtask
 
     // Every rewrite exchanges its slice for the other version, so the bench knows from each
@@ -3335,10 +3623,10 @@
             rewrite_job_in_frame(cases[i], row, random_range(STREAM_TEST, 0, row), random_range(STREAM_TEST, 0, 3));
             rewrite_job_in_frame(cases[i], first_row > 1 ? first_row - 2 : 0, first_row, first_column + 4);
 
-            // A rewrite that outlasts a whole slice row, so that a gap before the slice's row
-            // waits for its last word
-            rewrite_delay_min = slice_row_beats + 100;
-            rewrite_delay_max = slice_row_beats + 100;
+            // A rewrite that outlasts a whole slice row and then the job's hold-off bound, so that
+            // the gap before the slice's row is bounded only by L after its last word
+            rewrite_delay_min = slice_row_beats + 2 * slice_width * slice_height;
+            rewrite_delay_max = slice_row_beats + 2 * slice_width * slice_height;
             rewrite_job_in_frame(cases[i], 0, 2, random_range(STREAM_TEST, 0, 3));
 
             // One that passes shortly before the end of the row after the job, so that the
@@ -3693,8 +3981,100 @@
         note($sformatf("%0d ERROR responses", error_responses - responses_before));
     endtask
 
+    // SLICE ROW AFTER A JOB
+    // The re-encoder holds re_px_ready low once the job's last block is due, so the row that
+    // follows can start as soon as the job ends. A job between frames is requested right after
+    // a frame's last beat, for a slice of the last row. Any other is requested early in a slice
+    // row far enough from the frame's end that the rows committed ahead of it still leave a
+    // boundary inside the frame.
+    task automatic watched_job(input int column, input int stall, input bit between_frames, input int last_request_row);
+        int rows_before = after_job_rows;
+        int frame_rows_before = after_job_frame_rows;
+        int gap_jobs_before = gap_jobs;
+        int request_row;
+        string place;
+
+        if (between_frames) begin
+            wait_frames(1);
+            request_row = slice_rows - 1;
+        end else begin
+            while (!(so_in_frame && !so_gap_open && so_index / slice_row_beats <= last_request_row
+                     && so_index % slice_row_beats < slice_row_beats / 8))
+                @(negedge clk);
+            request_row = so_index / slice_row_beats;
+        end
+        last_block_stall = stall;
+        queue_request(request_row, column, 1'b0, 1'b0);
+        wait_jobs_done();
+        last_block_stall = 0;
+        if (!after_job_armed && !after_job_active && after_job_rows == rows_before) begin
+            report_error($sformatf("row_after_job: job (%0d, %0d) did not start between slice rows or frames", job_row, job_column));
+            return;
+        end
+        while (after_job_rows == rows_before)
+            @(negedge clk);
+
+        place = after_job_frame_rows != frame_rows_before ? "between frames" : "between slice rows";
+        note($sformatf("row_after_job: job (%0d, %0d) %s, re_px_ready low %0d cycles on its last block, slice row %0d after it had %0d idle cycles",
+                       job_row, job_column, place, stall, after_job_row, after_job_idle));
+        if (between_frames && after_job_frame_rows == frame_rows_before)
+            report_error($sformatf("row_after_job: job (%0d, %0d) requested after a frame's last beat ran inside the next frame, the step misses its purpose",
+                                   job_row, job_column));
+        if (!between_frames && gap_jobs == gap_jobs_before)
+            report_error($sformatf("row_after_job: job (%0d, %0d) requested in slice row %0d did not run between two slice rows of that frame",
+                                   job_row, job_column, request_row));
+    endtask
+
+    // The last frame_jobs jobs of the list are requested between frames
+    task automatic jobs_after_rows(input string name, input int columns [$], input int stalls [$], input int frame_jobs,
+                                   input int last_request_row);
+        load_case(name);
+        program_case();
+        set_memory(100, 8, 16, 0, 0);
+        so_ready_percent = 100;
+        re_px_ready_percent = 100;
+        extend_watchdog(columns.size() * (2 * frame_beats + job_beats + 4000) + 20000);
+        start_scanout();
+        foreach (columns[job]) begin
+            watched_job(columns[job], stalls[job], job >= columns.size() - frame_jobs, last_request_row);
+            after_job_columns[columns[job] & 3] = 1'b1;
+        end
+        after_job_requests += columns.size();
+        after_job_frame_requests += frame_jobs;
+        stop_scanout();
+        wait_scanout_stopped();
+        expect_errors(0, {name, " clean stream after the jobs"});
+    endtask
+
+    task automatic test_row_after_job();
+        longint jobs_before = jobs_done;
+        watch_rows_after_jobs = 1'b1;
+        jobs_after_rows("rows", '{0, 1, 2, 3, 0, 1, 0, 3, 0, 3}, '{39, 24, 60, 12, 20, 60, 4, 39, 39, 60}, 2, 3);
+        jobs_after_rows("rows_small", '{0, 1, 0}, '{60, 48, 60}, 0, 15);
+        jobs_after_rows("modes", '{0, 1, 2}, '{60, 39, 20}, 3, 0);
+        jobs_after_rows("bpp12", '{0, 1, 3}, '{24, 60, 4}, 3, 0);
+        watch_rows_after_jobs = 1'b0;
+
+        note($sformatf("row_after_job: %0d jobs, %0d stalled on their last block, %0d slice rows after them watched (%0d first rows of a frame), %0d hold-off checks, least margin %0d cycles on the wait and %0d on the hold-off, R up to %0d",
+                       jobs_done - jobs_before, last_block_stalls, after_job_rows, after_job_frame_rows, holdoff_checks,
+                       least_wait_margin, least_holdoff_margin, round_trip_max));
+        if (last_block_stalls != after_job_requests)
+            report_error($sformatf("row_after_job: re_px_ready was held low on the last block of %0d jobs, %0d expected",
+                                   last_block_stalls, after_job_requests));
+        if (jobs_done - jobs_before != after_job_requests || after_job_rows != after_job_requests)
+            report_error($sformatf("row_after_job: %0d jobs completed and %0d rows after them watched, %0d requested",
+                                   jobs_done - jobs_before, after_job_rows, after_job_requests));
+        if (after_job_frame_rows != after_job_frame_requests)
+            report_error($sformatf("row_after_job: %0d first rows of a frame watched after a job, %0d expected",
+                                   after_job_frame_rows, after_job_frame_requests));
+        for (int column = 0; column < 4; column++)
+            if (!after_job_columns[column])
+                report_error($sformatf("row_after_job: no job on decoder column %0d", column));
+    endtask
+
     // RUN
     initial begin
+        int start;
         for (int i = 0; i < 2; i++) begin
             pt_history_valid[i] = 1'b0;
             pt_history_addr[i] = '0;
@@ -3714,21 +4094,30 @@
         wait_registers_taken();
         check_reset_values("after power-up");
 
-        case (test_name)
-            "modes":        test_modes();
-            "geometry":     test_geometry();
-            "bpp12":        test_bpp12();
-            "reencoder":    test_reencoder();
-            "reset_decode": test_reset_decode();
-            "reset_fabric": test_reset_fabric();
-            "frame_count":  test_frame_count();
-            "errors":       test_errors();
-            "workload":     test_workload();
-            "reset_both":   test_reset_both();
-            "rewrite":      test_rewrite();
-            "bus_error":    test_bus_error();
-            default:        report_error($sformatf("unknown test %s", test_name));
-        endcase
+        // Tests named together run one after another in a single simulation, each from the
+        // stopped scanout that the one before leaves
+        start = 0;
+        for (int i = 0; i <= test_name.len(); i++) begin
+            if (i < test_name.len() && test_name[i] != ",")
+                continue;
+            case (test_name.substr(start, i - 1))
+                "modes":         test_modes();
+                "geometry":      test_geometry();
+                "bpp12":         test_bpp12();
+                "reencoder":     test_reencoder();
+                "reset_decode":  test_reset_decode();
+                "reset_fabric":  test_reset_fabric();
+                "frame_count":   test_frame_count();
+                "errors":        test_errors();
+                "workload":      test_workload();
+                "reset_both":    test_reset_both();
+                "rewrite":       test_rewrite();
+                "bus_error":     test_bus_error();
+                "row_after_job": test_row_after_job();
+                default:         report_error($sformatf("unknown test %s", test_name.substr(start, i - 1)));
+            endcase
+            start = i + 1;
+        end
 
         note($sformatf("%0d frames, %0d re-encoder jobs, %0d fetch requests, %0d pass-through cycles checked, %0d clk cycles",
                        frames_done, jobs_done, fetch_requests, pt_checked, cycle));
