diff --git a/tb/reset_x_tb.sv b/tb/reset_x_tb.sv
--- a/tb/reset_x_tb.sv
+++ b/tb/reset_x_tb.sv
@@ -221,11 +221,13 @@ module reset_x_tb;
     always @(posedge hclk)
         hclk_edges <= hclk_edges + 1;
 
+    // A response in its first ERROR cycle keeps its second cycle through hresetn, so from X
+    // ahb_hresp is known only after the edge that follows the reset edge
     always @(negedge hclk) begin
-        if (hclk_edges >= 1) begin
-            if ($isunknown(ahb_hreadyout)) report_failure($sformatf("ahb_hreadyout is %b at hclk edge %0d", ahb_hreadyout, hclk_edges));
-            if ($isunknown(ahb_hresp))     report_failure($sformatf("ahb_hresp is %b at hclk edge %0d", ahb_hresp, hclk_edges));
-        end
+        if (hclk_edges >= 1 && $isunknown(ahb_hreadyout))
+            report_failure($sformatf("ahb_hreadyout is %b at hclk edge %0d", ahb_hreadyout, hclk_edges));
+        if (hclk_edges >= 2 && $isunknown(ahb_hresp))
+            report_failure($sformatf("ahb_hresp is %b at hclk edge %0d", ahb_hresp, hclk_edges));
     end
 
     // REGISTER READS
diff --git a/tb/vdcm_decoder_tb.sv b/tb/vdcm_decoder_tb.sv
--- a/tb/vdcm_decoder_tb.sv
+++ b/tb/vdcm_decoder_tb.sv
@@ -112,11 +112,18 @@ module vdcm_decoder_tb;
     logic [2:0]    ahb_hburst = 3'b000;
     logic [3:0]    ahb_hprot = 4'b0011;
     logic [31:0]   ahb_hwdata = '0;
-    logic          ahb_hready = 1'b1;
+    wire           ahb_hready;
     wire  [31:0]   ahb_hrdata;
     wire           ahb_hreadyout;
     wire           ahb_hresp;
 
+    // Fabric multiplexer: HREADY comes from the slave that owns the data phase, which is this
+    // block unless the master has addressed another slave with hsel low
+    logic          other_slave_owner = 1'b0;
+    logic          other_slave_ready = 1'b1;
+
+    assign ahb_hready = other_slave_owner ? other_slave_ready : ahb_hreadyout;
+
     logic          scan_en = 1'b0;
     logic [15:0]   scan_in = '0;
     wire  [15:0]   scan_out;
@@ -1629,28 +1636,88 @@ module vdcm_decoder_tb;
     endtask
 
     // FABRIC DOMAIN MONITOR
-    bit fabric_reset_seen = 1'b0;
+    // The response of each hclk cycle is predicted from the transfer and hresetn sampled at the
+    // edge that opens it. Judging starts at the first edge that samples hresetn low, because the
+    // response flops may hold anything before it.
+    bit   fabric_reset_seen = 1'b0;
+    bit   response_predicted = 1'b0;      // for the cycle now ending
+    bit   previous_judged = 1'b0;         // the cycle before it was predicted too
+    logic predicted_hreadyout = 1'b1;
+    logic predicted_hresp = 1'b0;
+    logic previous_hreadyout = 1'b1;
+    logic previous_hresp = 1'b0;
+    realtime hclk_rise_time = 0.0;
+    int   error_responses = 0;            // first cycles of ERROR responses seen
+
+    function automatic bit erroring_transfer(input logic select, input logic [1:0] trans, input logic write,
+                                             input logic [11:0] address);
+        logic [9:0] word = address[11:2];
+        return select === 1'b1 && trans[1] === 1'b1
+               && (word > FRAME_BASE[11:2] || write === 1'b1 && (word == STATUS[11:2] || word == FRAME_COUNT[11:2]));
+    endfunction
 
     always @(posedge hclk) begin
-        if (!run_finished) begin
-            if (fabric_reset_seen) begin
-                if (ahb_hreadyout !== 1'b1)
-                    report_error($sformatf("ahb_hreadyout %b, must stay high (hresetn %b)", ahb_hreadyout, hresetn));
-                if (ahb_hresp !== 1'b0)
-                    report_error($sformatf("ahb_hresp %b, must stay low (OKAY)", ahb_hresp));
+        hclk_rise_time = $realtime;
+        if (!run_finished && response_predicted) begin
+            // Protocol: hreadyout is low only in the first cycle of an ERROR response, with hresp
+            // high, and the next cycle has both high. Both high is only such a second cycle.
+            if ($isunknown({ahb_hreadyout, ahb_hresp}))
+                report_error($sformatf("ahb_hreadyout %b ahb_hresp %b unknown after hresetn", ahb_hreadyout, ahb_hresp));
+            if (ahb_hreadyout === 1'b0 && ahb_hresp !== 1'b1)
+                report_error("protocol: ahb_hreadyout low with ahb_hresp low, a wait state outside an ERROR response");
+            if (previous_judged) begin
+                if (previous_hreadyout === 1'b0 && !(ahb_hreadyout === 1'b1 && ahb_hresp === 1'b1))
+                    report_error($sformatf("protocol: ERROR first cycle followed by ahb_hreadyout %b ahb_hresp %b, both high expected",
+                                           ahb_hreadyout, ahb_hresp));
+                if (ahb_hreadyout === 1'b1 && ahb_hresp === 1'b1 && !(previous_hreadyout === 1'b0 && previous_hresp === 1'b1))
+                    report_error($sformatf("protocol: ahb_hresp high with ahb_hreadyout high after ahb_hreadyout %b ahb_hresp %b, not a second ERROR cycle",
+                                           previous_hreadyout, previous_hresp));
+            end
+
+            // Prediction
+            if (ahb_hreadyout !== predicted_hreadyout || ahb_hresp !== predicted_hresp)
+                report_error($sformatf("ahb_hreadyout %b ahb_hresp %b, %b %b expected from the transfer and hresetn at the last edge",
+                                       ahb_hreadyout, ahb_hresp, predicted_hreadyout, predicted_hresp));
+            if (ahb_hreadyout === 1'b0)
+                error_responses++;
+        end
+
+        // A response in its first cycle gets its second even under reset
+        if (hresetn === 1'b0)
+            fabric_reset_seen = 1'b1;
+        if (fabric_reset_seen) begin
+            if (hresetn === 1'b0) begin
+                predicted_hreadyout = 1'b1;
+                predicted_hresp = ahb_hresp === 1'b1 && ahb_hreadyout === 1'b0;
+            end else if (erroring_transfer(ahb_hsel, ahb_htrans, ahb_hwrite, ahb_haddr) && ahb_hready === 1'b1) begin
+                predicted_hreadyout = 1'b0;
+                predicted_hresp = 1'b1;
+            end else begin
+                predicted_hreadyout = 1'b1;
+                predicted_hresp = ahb_hresp === 1'b1 && ahb_hreadyout === 1'b0;
             end
-            if (hresetn === 1'b0)
-                fabric_reset_seen = 1'b1;
         end
+        previous_judged = response_predicted;
+        response_predicted = fabric_reset_seen;
+        previous_hreadyout = ahb_hreadyout;
+        previous_hresp = ahb_hresp;
+    end
+
+    // The response comes from flops, so it changes only at rising hclk edges
+    always @(ahb_hreadyout or ahb_hresp) begin
+        if (fabric_reset_seen && !run_finished && $realtime != hclk_rise_time)
+            report_error($sformatf("ahb_hreadyout %b ahb_hresp %b changed %0.3f ns after the rising hclk edge",
+                                   ahb_hreadyout, ahb_hresp, $realtime - hclk_rise_time));
     end
 
     // AHB-LITE MASTER
     // One process owns the bus. A request is a sequence of single transfers, run
-    // pipelined with one address phase a cycle. With a reset pulse, hresetn is low
-    // at exactly one hclk edge and the first address phase falls in the first cycle
-    // after it rises. Inputs change 1 ns after the edge and read data is taken in
-    // the middle of the data phase, because assignments from initial processes are
-    // blocking in Verilator.
+    // pipelined with one address phase a cycle, and a cycle with HREADY low holds
+    // the address phase and the write data. With a reset pulse, hresetn is low at
+    // exactly one hclk edge and the first address phase falls in the first cycle
+    // after it rises. Inputs change 1 ns after the edge, and HREADY, HRESP and read
+    // data are taken in the middle of the cycle, because assignments from initial
+    // processes are blocking in Verilator.
     localparam int MAX_SEQUENCE = 64;
     bit           sequence_write [0:MAX_SEQUENCE-1];
     logic [11:0]  sequence_address [0:MAX_SEQUENCE-1];
@@ -1661,6 +1728,31 @@ module vdcm_decoder_tb;
     bit sequence_reset = 1'b0;
     bit sequence_start = 1'b0;
 
+    // Options of one run, set back to these defaults after it
+    bit           sequence_select [0:MAX_SEQUENCE-1];       // 0 addresses another slave
+    logic [1:0]   sequence_trans [0:MAX_SEQUENCE-1];
+    int           sequence_other_waits [0:MAX_SEQUENCE-1];  // wait states that the other slave inserts
+    bit sequence_idle_after_error = 1'b0;   // the transfer pending at an ERROR becomes IDLE in its second cycle
+    int sequence_reset_cycle = -1;          // cycle of the run in which hresetn falls
+    int sequence_reset_edges = 1;           // and the edges that then sample it low
+
+    // Results of one run
+    bit           sequence_done [0:MAX_SEQUENCE-1];
+    bit           sequence_error [0:MAX_SEQUENCE-1];        // ERROR at the end of the data phase
+    int           sequence_waits [0:MAX_SEQUENCE-1];
+    logic [31:0]  sequence_wait_rdata [0:MAX_SEQUENCE-1];   // read data in the last wait cycle
+
+    function automatic void sequence_defaults();
+        for (int step = 0; step < MAX_SEQUENCE; step++) begin
+            sequence_select[step] = 1'b1;
+            sequence_trans[step] = 2'b10;
+            sequence_other_waits[step] = 0;
+        end
+        sequence_idle_after_error = 1'b0;
+        sequence_reset_cycle = -1;
+        sequence_reset_edges = 1;
+    endfunction
+
     task automatic ahb_drive_idle();
         bit selected = random_percent(STREAM_FABRIC, 50);
         ahb_hsel = selected;
@@ -1671,7 +1763,124 @@ module vdcm_decoder_tb;
         ahb_hburst = 3'b000;
     endtask
 
+    task automatic ahb_drive_step(input int step);
+        ahb_hsel = sequence_select[step];
+        ahb_htrans = sequence_trans[step];
+        ahb_hwrite = sequence_write[step];
+        ahb_haddr = sequence_address[step];
+        ahb_hsize = sequence_write[step] ? 3'(random_range(STREAM_FABRIC, 0, 2)) : 3'b010;
+        ahb_hburst = 3'b000;
+        ahb_hprot = 4'(random_word(STREAM_FABRIC));
+    endtask
+
+    // A reset abandons the transfers in both phases, and the master, reset too, drives IDLE
+    // from the edge that samples hresetn low. In the cycle in which hresetn falls it has not
+    // yet seen it.
+    task automatic ahb_run_sequence();
+        int next = 0;               // next step to offer
+        int address_step = -1;      // step in the address phase
+        int data_step = -1;         // step in the data phase
+        bit address_driven = 1'b0;  // the bus carries a step's address phase, not IDLE
+        bit advance = 1'b1;         // the last edge ended the data phase
+        bit to_idle = 1'b0;
+        bit in_reset = 1'b0;
+        bit ready;
+        int reset_left = 0;
+        int other_waits = 0;
+        int run_cycle = 0;
+
+        for (int step = 0; step < sequence_count; step++) begin
+            sequence_done[step] = 1'b0;
+            sequence_error[step] = 1'b0;
+            sequence_waits[step] = 0;
+            sequence_wait_rdata[step] = '0;
+        end
+        do begin
+            if (run_cycle == sequence_reset_cycle) begin
+                hresetn = 1'b0;
+                reset_left = sequence_reset_edges;
+                trace($sformatf("hresetn falls in cycle %0d of the run", run_cycle));
+            end
+
+            // Address phase
+            if (in_reset) begin
+                ahb_drive_idle();
+                address_driven = 1'b0;
+            end else if (to_idle) begin
+                ahb_htrans = 2'b00;
+                address_step = -1;
+                address_driven = 1'b0;
+                to_idle = 1'b0;
+            end else if (advance) begin
+                if (next < sequence_count) begin
+                    address_step = next;
+                    next++;
+                    ahb_drive_step(address_step);
+                    address_driven = 1'b1;
+                end else begin
+                    ahb_drive_idle();
+                    address_driven = 1'b0;
+                end
+            end
+
+            // Data phase
+            if (advance) begin
+                if (data_step >= 0 && sequence_write[data_step])
+                    ahb_hwdata = sequence_wdata[data_step];
+                else
+                    ahb_hwdata = random_word(STREAM_FABRIC);
+                other_slave_owner = data_step >= 0 && !sequence_select[data_step];
+                other_waits = other_slave_owner ? sequence_other_waits[data_step] : 0;
+            end
+            other_slave_ready = other_waits == 0;
+
+            #2.0;
+            ready = ahb_hready === 1'b1;
+            if (data_step >= 0) begin
+                if (ready) begin
+                    sequence_done[data_step] = 1'b1;
+                    sequence_error[data_step] = !other_slave_owner && ahb_hresp === 1'b1;
+                    sequence_rdata[data_step] = ahb_hrdata;
+                    sequence_cycle[data_step] = cycle;
+                end else begin
+                    sequence_waits[data_step]++;
+                    sequence_wait_rdata[data_step] = ahb_hrdata;
+                    if (!other_slave_owner && ahb_hresp === 1'b1 && sequence_idle_after_error && address_step >= 0)
+                        to_idle = 1'b1;
+                end
+            end
+
+            @(posedge hclk);
+            #1.0;
+            run_cycle++;
+            advance = ready;
+            if (ready) begin
+                data_step = address_step;
+                address_step = -1;
+            end else if (other_waits > 0) begin
+                other_waits--;
+            end
+            if (hresetn === 1'b0) begin
+                address_step = -1;
+                data_step = -1;
+                advance = 1'b1;
+                to_idle = 1'b0;
+                other_slave_owner = 1'b0;
+                other_waits = 0;
+                reset_left--;
+                in_reset = reset_left > 0;
+                if (!in_reset)
+                    hresetn = 1'b1;
+            end
+        end while (next < sequence_count || address_driven || data_step >= 0 || in_reset
+                   || run_cycle <= sequence_reset_cycle);
+        other_slave_owner = 1'b0;
+        other_slave_ready = 1'b1;
+    endtask
+
     initial begin : ahb_master
+        sequence_defaults();
+
         // Power-up: one hclk edge with hresetn low
         @(posedge hclk);
         #1.0;
@@ -1688,30 +1897,8 @@ module vdcm_decoder_tb;
                 hresetn = 1'b1;
                 trace("hresetn pulsed for one hclk cycle");
             end
-            for (int step = 0; step <= sequence_count; step++) begin
-                if (step < sequence_count) begin
-                    ahb_hsel = 1'b1;
-                    ahb_htrans = 2'b10;
-                    ahb_hwrite = sequence_write[step];
-                    ahb_haddr = sequence_address[step];
-                    ahb_hsize = sequence_write[step] ? 3'(random_range(STREAM_FABRIC, 0, 2)) : 3'b010;
-                    ahb_hburst = 3'b000;
-                    ahb_hprot = 4'(random_word(STREAM_FABRIC));
-                end else begin
-                    ahb_drive_idle();
-                end
-                if (step >= 1 && sequence_write[step - 1])
-                    ahb_hwdata = sequence_wdata[step - 1];
-                else
-                    ahb_hwdata = random_word(STREAM_FABRIC);
-                if (step >= 1) begin
-                    #2.0;
-                    sequence_rdata[step - 1] = ahb_hrdata;
-                    sequence_cycle[step - 1] = cycle;
-                end
-                @(posedge hclk);
-                #1.0;
-            end
+            ahb_run_sequence();
+            sequence_defaults();
             sequence_start = 1'b0;
         end
     end
@@ -3181,6 +3368,331 @@ module vdcm_decoder_tb;
         swap_rewrites = 1'b0;
     endtask
 
+    // BUS ERROR STEPS
+    int bus_steps = 0;                  // transfers queued for the next run
+    int bus_run_steps = 0;              // transfers of the last run
+    bit step_erroring [0:MAX_SEQUENCE-1];
+    int step_other_waits [0:MAX_SEQUENCE-1];
+    int erroring_completed = 0;         // erroring transfers expected to complete
+
+    task automatic add_transfer(input bit write, input logic [11:0] address, input logic [31:0] data = 32'hFFFF_FFFF,
+                                input bit select = 1'b1, input logic [1:0] trans = 2'b10, input int other_waits = 0);
+        sequence_write[bus_steps] = write;
+        sequence_address[bus_steps] = address;
+        sequence_wdata[bus_steps] = data;
+        sequence_select[bus_steps] = select;
+        sequence_trans[bus_steps] = trans;
+        sequence_other_waits[bus_steps] = other_waits;
+        step_erroring[bus_steps] = erroring_transfer(select, trans, write, address);
+        step_other_waits[bus_steps] = select ? 0 : other_waits;
+        bus_steps++;
+    endtask
+
+    task automatic run_transfers();
+        bus_run_steps = bus_steps;
+        bus_steps = 0;
+        ahb_run(bus_run_steps, 1'b0);
+    endtask
+
+    // A transfer that ran ends with the response its address calls for, and an erroring read
+    // shows 0 in both cycles. One that a reset or an IDLE took never ends.
+    task automatic expect_transfer(input int step, input bit done, input string what);
+        string name = $sformatf("%s, transfer %0d (%s %03h, hsel %b, htrans %b)", what, step,
+                                sequence_write[step] ? "write" : "read", sequence_address[step],
+                                sequence_select[step], sequence_trans[step]);
+        if (!done) begin
+            if (sequence_done[step])
+                report_error({name, ": completed, but a reset or an IDLE took it"});
+        end else if (!sequence_done[step]) begin
+            report_error({name, ": never completed"});
+        end else if (step_erroring[step]) begin
+            erroring_completed++;
+            if (!sequence_error[step] || sequence_waits[step] != 1)
+                report_error($sformatf("%s: %s after %0d wait cycles, ERROR after one expected", name,
+                                       sequence_error[step] ? "ERROR" : "OKAY", sequence_waits[step]));
+            if (!sequence_write[step] && (sequence_rdata[step] !== 32'd0 || sequence_wait_rdata[step] !== 32'd0))
+                report_error($sformatf("%s: read data %h in the first cycle and %h in the second, 0 expected",
+                                       name, sequence_wait_rdata[step], sequence_rdata[step]));
+        end else if (sequence_error[step] || sequence_waits[step] != step_other_waits[step]) begin
+            report_error($sformatf("%s: %s after %0d wait cycles, OKAY after %0d expected", name,
+                                   sequence_error[step] ? "ERROR" : "OKAY", sequence_waits[step], step_other_waits[step]));
+        end
+    endtask
+
+    task automatic expect_transfers(input string what);
+        for (int step = 0; step < bus_run_steps; step++)
+            expect_transfer(step, 1'b1, what);
+    endtask
+
+    task automatic expect_read(input int step, input logic [31:0] expected, input string what);
+        if (sequence_done[step] && sequence_rdata[step] !== expected)
+            report_error($sformatf("%s, transfer %0d: register %03h reads %h, expected %h",
+                                   what, step, sequence_address[step], sequence_rdata[step], expected));
+    endtask
+
+    // Every erroring class, with all ones as write data
+    task automatic add_erroring_transfers();
+        add_transfer(1'b0, 12'h024);
+        add_transfer(1'b1, 12'h024);
+        add_transfer(1'b0, 12'hFFC);
+        add_transfer(1'b1, 12'hFFC);
+        add_transfer(1'b1, STATUS);
+        add_transfer(1'b1, FRAME_COUNT);
+        add_transfer(1'b1, 12'h027);
+        add_transfer(1'b0, 12'hFFF, 32'hFFFF_FFFF, 1'b1, 2'b11);
+    endtask
+
+    task automatic check_registers_kept(input logic [31:0] control, input string what);
+        check_programmed(what);
+        expect_register(CONTROL, control, what);
+        expect_errors(0, what);
+        expect_frame_count(what);
+    endtask
+
+    task automatic check_fabric_reset_values(input string what);
+        expect_register(CONTROL, 32'd0, what);
+        expect_register(ERRORS, 32'd0, what);
+        expect_register(PANEL_WIDTH, 32'd1440, what);
+        expect_register(PANEL_HEIGHT, 32'd3200, what);
+        expect_register(SLICE_HEIGHT, 32'd20, what);
+        expect_register(BITS_PER_PIXEL, 32'd96, what);
+        expect_register(FRAME_BASE, 32'd0, what);
+    endtask
+
+    task automatic test_bus_error();
+        logic [11:0] unlisted [4] = '{12'h024, 12'hFFC, 12'h025, 12'hFFF};
+        logic [11:0] read_only [4] = '{STATUS, FRAME_COUNT, 12'h006, 12'h00F};
+        longint frames_before;
+        int responses_before;
+
+        load_case("modes");
+        program_case();
+        set_memory(90, 4, 30, 5, 0);
+        so_ready_percent = 90;
+        re_px_ready_percent = 100;
+        extend_watchdog(frame_cycles_estimate(4) + 40000);
+        responses_before = error_responses;
+
+        // Each erroring class alone, at both ends of the unlisted words and with byte offsets
+        foreach (unlisted[i]) begin
+            add_transfer(1'b0, unlisted[i]);
+            run_transfers();
+            expect_transfers("unlisted read alone");
+            add_transfer(1'b1, unlisted[i]);
+            run_transfers();
+            expect_transfers("unlisted write alone");
+        end
+        foreach (read_only[i]) begin
+            add_transfer(1'b1, read_only[i]);
+            run_transfers();
+            expect_transfers("read-only write alone");
+        end
+
+        // Their listed neighbours stay OKAY
+        add_transfer(1'b0, STATUS);
+        add_transfer(1'b0, FRAME_COUNT);
+        add_transfer(1'b1, 12'h023, frame_base);
+        add_transfer(1'b0, 12'h022);
+        add_transfer(1'b1, ERRORS, 32'd0);
+        run_transfers();
+        expect_transfers("listed neighbours");
+        expect_read(0, 32'd0, "STATUS with scanout stopped");
+        expect_read(1, 32'(frames_since_reset & 16'hFFFF), "FRAME_COUNT");
+        expect_read(3, frame_base, "FRAME_BASE through a byte address");
+        check_registers_kept(32'd0, "after single erroring transfers");
+
+        // Back to back, each erroring transfer offered in the second cycle of the one before
+        add_erroring_transfers();
+        add_erroring_transfers();
+        run_transfers();
+        expect_transfers("back-to-back errors");
+
+        // Good transfers in the second cycle, and reads right after erroring writes
+        add_transfer(1'b1, 12'h024);
+        add_transfer(1'b0, PANEL_WIDTH);
+        add_transfer(1'b1, FRAME_COUNT);
+        add_transfer(1'b0, FRAME_COUNT);
+        add_transfer(1'b1, STATUS);
+        add_transfer(1'b0, STATUS);
+        add_transfer(1'b1, 12'hFFC);
+        add_transfer(1'b1, PANEL_HEIGHT, 32'h0000_0A5A);
+        add_transfer(1'b0, PANEL_HEIGHT);
+        add_transfer(1'b1, STATUS);
+        add_transfer(1'b1, PANEL_HEIGHT, panel_height);
+        add_transfer(1'b0, 12'h024);
+        add_transfer(1'b0, PANEL_HEIGHT);
+        add_transfer(1'b1, 12'hFFC, 32'd1);
+        add_transfer(1'b0, CONTROL);
+        run_transfers();
+        expect_transfers("good and erroring transfers in second cycles");
+        expect_read(1, panel_width, "PANEL_WIDTH in the second cycle");
+        expect_read(3, 32'(frames_since_reset & 16'hFFFF), "FRAME_COUNT right after its write");
+        expect_read(5, 32'd0, "STATUS right after its write");
+        expect_read(8, 32'h0000_0A5A, "PANEL_HEIGHT right after its write");
+        expect_read(12, panel_height, "PANEL_HEIGHT written back in a second cycle");
+        expect_read(14, 32'd0, "CONTROL right after an erroring write of 1");
+
+        // The pending transfer turned into IDLE in the second cycle is not served
+        sequence_idle_after_error = 1'b1;
+        add_transfer(1'b1, 12'h024);
+        add_transfer(1'b1, PANEL_WIDTH, 32'h0000_0123);
+        add_transfer(1'b0, PANEL_WIDTH);
+        add_transfer(1'b0, 12'hFFC);
+        add_transfer(1'b1, STATUS);
+        add_transfer(1'b0, FRAME_BASE);
+        add_transfer(1'b1, FRAME_COUNT);
+        add_transfer(1'b1, CONTROL, 32'd1);
+        add_transfer(1'b0, CONTROL);
+        run_transfers();
+        for (int step = 0; step < bus_run_steps; step++)
+            expect_transfer(step, step != 1 && step != 4 && step != 7, "IDLE in the second cycle");
+        expect_read(2, panel_width, "PANEL_WIDTH after its write became IDLE");
+        expect_read(5, frame_base, "FRAME_BASE after an erroring read");
+        expect_read(8, 32'd0, "CONTROL after its write became IDLE");
+
+        // With hsel low, and while another slave holds HREADY low, nothing is sampled
+        add_transfer(1'b0, 12'h024, 32'hFFFF_FFFF, 1'b0);
+        add_transfer(1'b1, 12'hFFC, 32'hFFFF_FFFF, 1'b0);
+        add_transfer(1'b1, STATUS, 32'hFFFF_FFFF, 1'b0);
+        add_transfer(1'b1, FRAME_COUNT, 32'hFFFF_FFFF, 1'b0);
+        add_transfer(1'b1, 12'h030, 32'hFFFF_FFFF, 1'b0, 2'b10, 2);
+        add_transfer(1'b1, 12'hFFC);
+        add_transfer(1'b0, 12'h800, 32'hFFFF_FFFF, 1'b0, 2'b10, 3);
+        add_transfer(1'b0, 12'h024);
+        add_transfer(1'b1, PANEL_WIDTH, 32'hFFFF_FFFF, 1'b0, 2'b10, 1);
+        add_transfer(1'b0, PANEL_WIDTH);
+        run_transfers();
+        expect_transfers("hsel low and another slave's wait states");
+        expect_read(9, panel_width, "PANEL_WIDTH after a write to another slave");
+
+        // IDLE and BUSY to unlisted words and read-only registers are OKAY, SEQ is not
+        for (int trans = 0; trans < 4; trans++) begin
+            add_transfer(1'b0, 12'h024, 32'hFFFF_FFFF, 1'b1, 2'(trans));
+            add_transfer(1'b1, 12'hFFC, 32'hFFFF_FFFF, 1'b1, 2'(trans));
+            add_transfer(1'b1, STATUS, 32'hFFFF_FFFF, 1'b1, 2'(trans));
+            add_transfer(1'b1, FRAME_COUNT, 32'hFFFF_FFFF, 1'b1, 2'(trans));
+            add_transfer(1'b0, 12'hFFC, 32'hFFFF_FFFF, 1'b1, 2'(trans));
+            add_transfer(1'b1, PANEL_WIDTH, panel_width, 1'b1, 2'(trans));
+        end
+        run_transfers();
+        expect_transfers("IDLE, BUSY, NONSEQ and SEQ");
+        if (error_responses - responses_before != erroring_completed || erroring_completed < 50)
+            report_error($sformatf("%0d ERROR responses seen for %0d erroring transfers", error_responses - responses_before,
+                                   erroring_completed));
+        check_registers_kept(32'd0, "after the erroring writes");
+
+        // With scanout stopped, the writes must not start a frame
+        frames_before = frames_done;
+        add_erroring_transfers();
+        run_transfers();
+        expect_transfers("erroring writes with scanout stopped");
+        wait_hclk(2 * WRITE_CROSSING_HCLK);
+        wait_clk(hclk_in_clk(WRITE_CROSSING_HCLK) + 2000);
+        if (so_in_frame || frames_done != frames_before)
+            report_error("a frame started after erroring writes of all ones, with CONTROL.enable 0");
+
+        // During scanout the erroring writes change nothing in the frames
+        start_scanout();
+        while (!so_in_frame)
+            @(negedge clk);
+        add_erroring_transfers();
+        add_transfer(1'b0, CONTROL);
+        add_erroring_transfers();
+        add_transfer(1'b0, ERRORS);
+        run_transfers();
+        expect_transfers("erroring transfers during a frame");
+        expect_read(8, 32'd1, "CONTROL during scanout");
+        expect_read(17, 32'd0, "ERRORS during scanout");
+        wait_frames(1);
+        wait_mid_slice_row();
+        add_erroring_transfers();
+        run_transfers();
+        expect_transfers("erroring transfers in a later frame");
+        wait_frames(1);
+        stop_scanout();
+        wait_scanout_stopped();
+        expect_status_busy(1'b0, "after scanout with erroring transfers");
+        check_registers_kept(32'd0, "after scanout with erroring transfers");
+
+        // hresetn in the address phase of an erroring transfer: no ERROR
+        write_register(PANEL_WIDTH, 32'd640);
+        sequence_reset_cycle = 0;
+        add_transfer(1'b1, 12'h024);
+        add_transfer(1'b0, 12'hFFC);
+        add_transfer(1'b0, PANEL_WIDTH);
+        run_transfers();
+        expect_transfer(0, 1'b0, "hresetn in the address phase");
+        expect_transfer(1, 1'b1, "hresetn in the address phase");
+        expect_transfer(2, 1'b1, "hresetn in the address phase");
+        expect_read(2, 32'd1440, "PANEL_WIDTH right after hresetn");
+
+        // hresetn falling in the first cycle: the second follows, and the transfer held in the
+        // first cycle is lost. The first cycle after hresetn rises is the second of the response.
+        write_register(PANEL_WIDTH, 32'd640);
+        sequence_reset_cycle = 1;
+        add_transfer(1'b1, 12'hFFC);
+        add_transfer(1'b1, FRAME_BASE, 32'h0012_3456);
+        add_transfer(1'b0, PANEL_WIDTH);
+        add_transfer(1'b0, FRAME_BASE);
+        add_transfer(1'b1, STATUS);
+        add_transfer(1'b0, 12'h024);
+        run_transfers();
+        if (sequence_waits[0] != 1)
+            report_error($sformatf("hresetn in the first cycle: %0d wait cycles before the reset, 1 expected", sequence_waits[0]));
+        for (int step = 0; step < bus_run_steps; step++)
+            expect_transfer(step, step >= 2, "hresetn in the first cycle");
+        expect_read(2, 32'd1440, "PANEL_WIDTH in the second cycle, right after hresetn");
+        expect_read(3, 32'd0, "FRAME_BASE after its write was lost to hresetn");
+
+        // The same with hresetn low for three edges
+        sequence_reset_cycle = 1;
+        sequence_reset_edges = 3;
+        add_transfer(1'b0, 12'h024);
+        add_transfer(1'b0, PANEL_WIDTH);
+        add_transfer(1'b1, 12'hFFC);
+        add_transfer(1'b0, CONTROL);
+        run_transfers();
+        for (int step = 0; step < bus_run_steps; step++)
+            expect_transfer(step, step >= 2, "hresetn from the first cycle for three edges");
+
+        // hresetn falling in the second cycle: the transfer offered then is not served
+        write_register(PANEL_WIDTH, 32'd640);
+        sequence_reset_cycle = 2;
+        add_transfer(1'b1, 12'h024);
+        add_transfer(1'b1, PANEL_WIDTH, 32'h0000_02D0);
+        add_transfer(1'b0, PANEL_WIDTH);
+        add_transfer(1'b0, 12'hFFC);
+        run_transfers();
+        for (int step = 0; step < bus_run_steps; step++)
+            expect_transfer(step, step != 1, "hresetn in the second cycle");
+        expect_read(2, 32'd1440, "PANEL_WIDTH after a write offered as hresetn fell");
+
+        sequence_reset_cycle = 2;
+        add_transfer(1'b0, 12'hFFC);
+        add_transfer(1'b1, STATUS);
+        add_transfer(1'b0, 12'h024);
+        add_transfer(1'b1, FRAME_COUNT);
+        run_transfers();
+        for (int step = 0; step < bus_run_steps; step++)
+            expect_transfer(step, step != 1, "hresetn in the second cycle, an erroring transfer offered");
+
+        // A one-cycle pulse with an erroring transfer in the first cycle after it
+        sequence_write[0] = 1'b1; sequence_address[0] = FRAME_COUNT; sequence_wdata[0] = 32'hFFFF_FFFF;
+        sequence_write[1] = 1'b0; sequence_address[1] = 12'hFFC;
+        sequence_write[2] = 1'b0; sequence_address[2] = CONTROL;
+        step_erroring[0] = 1'b1; step_erroring[1] = 1'b1; step_erroring[2] = 1'b0;
+        step_other_waits[0] = 0; step_other_waits[1] = 0; step_other_waits[2] = 0;
+        bus_run_steps = 3;
+        ahb_run(3, 1'b1);
+        expect_transfers("erroring transfers right after a hresetn pulse");
+
+        wait_hclk(WRITE_CROSSING_HCLK);
+        check_fabric_reset_values("after the resets during ERROR responses");
+        expect_frame_count("after the resets during ERROR responses");
+        expect_status_busy(1'b0, "after the resets during ERROR responses");
+        note($sformatf("%0d ERROR responses", error_responses - responses_before));
+    endtask
+
     // RUN
     initial begin
         for (int i = 0; i < 2; i++) begin
@@ -3214,6 +3726,7 @@ module vdcm_decoder_tb;
             "workload":     test_workload();
             "reset_both":   test_reset_both();
             "rewrite":      test_rewrite();
+            "bus_error":    test_bus_error();
             default:        report_error($sformatf("unknown test %s", test_name));
         endcase
 
