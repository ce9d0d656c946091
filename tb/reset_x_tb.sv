`timescale 1ns/1ps

module reset_x_tb;

    localparam int  SHORTEST_RESET     = 8;      // clk cycles of rst_n low
    localparam int  RESET_EXIT         = 5;      // clk cycles from rst_n rising to the domain out of reset
    localparam int  CHECKED_CYCLES     = 400;
    localparam int  PASS_THROUGH_KNOWN = 3;      // first clk edge that samples pt_in_ known
    localparam real HCLK_PERIOD_NS     = 4.0;
    localparam real HCLK_OFFSET_NS     = 0.37;
    localparam int  MAX_PRINTED        = 20;

    localparam logic [11:0] CONTROL = 12'h000;
    localparam logic [11:0] STATUS  = 12'h004;

    // CLOCKS
    logic clk = 1'b0;
    logic hclk = 1'b0;

    always #0.5 clk = ~clk;

    initial begin
        #(HCLK_OFFSET_NS);
        forever begin
            hclk = 1'b1;
            #(HCLK_PERIOD_NS / 2.0);
            hclk = 1'b0;
            #(HCLK_PERIOD_NS / 2.0);
        end
    end

    // DUT PORTS
    // Every input is at an idle value from time zero except the pass-through's, which start
    // unknown because its stages have no reset and must be seen to flush on their own.
    logic          rst_n = 1'b0;
    logic          hresetn = 1'b0;

    wire           fm_req_valid;
    logic          fm_req_ready = 1'b1;
    wire  [24:0]   fm_req_addr;
    wire  [7:0]    fm_req_beats;
    logic          fm_rsp_valid = 1'b0;
    wire           fm_rsp_ready;
    logic [127:0]  fm_rsp_data = '0;
    logic          fm_rsp_last = 1'b0;

    wire           so_valid;
    logic          so_ready = 1'b1;
    wire  [95:0]   so_data;
    wire           so_frame_start;
    wire           so_row_end;

    logic          re_req_valid = 1'b0;
    wire           re_req_ready;
    logic [11:0]   re_req_slice_row = '0;
    logic [2:0]    re_req_slice_col = '0;
    wire           re_px_valid;
    logic          re_px_ready = 1'b1;
    wire  [95:0]   re_px_data;
    wire           re_px_last;

    logic          pt_in_valid = 1'bx;
    logic [23:0]   pt_in_addr = 'x;
    logic [255:0]  pt_in_data = 'x;
    wire           pt_out_valid;
    wire  [23:0]   pt_out_addr;
    wire  [255:0]  pt_out_data;

    logic          ahb_hsel = 1'b0;
    logic [11:0]   ahb_haddr = '0;
    logic [1:0]    ahb_htrans = 2'b00;
    logic          ahb_hwrite = 1'b0;
    logic [2:0]    ahb_hsize = 3'b010;
    logic [2:0]    ahb_hburst = 3'b000;
    logic [3:0]    ahb_hprot = 4'b0011;
    logic [31:0]   ahb_hwdata = '0;
    logic          ahb_hready = 1'b1;
    wire  [31:0]   ahb_hrdata;
    wire           ahb_hreadyout;
    wire           ahb_hresp;

    logic          scan_en = 1'b0;
    logic [15:0]   scan_in = '0;
    wire  [15:0]   scan_out;

    vdcm_decoder dut (
        .clk              (clk),
        .rst_n            (rst_n),
        .hclk             (hclk),
        .hresetn          (hresetn),
        .fm_req_valid     (fm_req_valid),
        .fm_req_ready     (fm_req_ready),
        .fm_req_addr      (fm_req_addr),
        .fm_req_beats     (fm_req_beats),
        .fm_rsp_valid     (fm_rsp_valid),
        .fm_rsp_ready     (fm_rsp_ready),
        .fm_rsp_data      (fm_rsp_data),
        .fm_rsp_last      (fm_rsp_last),
        .so_valid         (so_valid),
        .so_ready         (so_ready),
        .so_data          (so_data),
        .so_frame_start   (so_frame_start),
        .so_row_end       (so_row_end),
        .re_req_valid     (re_req_valid),
        .re_req_ready     (re_req_ready),
        .re_req_slice_row (re_req_slice_row),
        .re_req_slice_col (re_req_slice_col),
        .re_px_valid      (re_px_valid),
        .re_px_ready      (re_px_ready),
        .re_px_data       (re_px_data),
        .re_px_last       (re_px_last),
        .pt_in_valid      (pt_in_valid),
        .pt_in_addr       (pt_in_addr),
        .pt_in_data       (pt_in_data),
        .pt_out_valid     (pt_out_valid),
        .pt_out_addr      (pt_out_addr),
        .pt_out_data      (pt_out_data),
        .ahb_hsel         (ahb_hsel),
        .ahb_haddr        (ahb_haddr),
        .ahb_htrans       (ahb_htrans),
        .ahb_hwrite       (ahb_hwrite),
        .ahb_hsize        (ahb_hsize),
        .ahb_hburst       (ahb_hburst),
        .ahb_hprot        (ahb_hprot),
        .ahb_hwdata       (ahb_hwdata),
        .ahb_hready       (ahb_hready),
        .ahb_hrdata       (ahb_hrdata),
        .ahb_hreadyout    (ahb_hreadyout),
        .ahb_hresp        (ahb_hresp),
        .scan_en          (scan_en),
        .scan_in          (scan_in),
        .scan_out         (scan_out)
    );

    // REPORTING
    int failure_count = 0;

    function automatic void report_failure(input string message);
        failure_count++;
        if (failure_count <= MAX_PRINTED)
            $display("FAIL %0.3f ns: %s", $realtime, message);
        else if (failure_count == MAX_PRINTED + 1)
            $display("FAIL %0.3f ns: further failures are counted, not printed", $realtime);
    endfunction

    // RESETS
    // rst_n is low for exactly SHORTEST_RESET rising clk edges and hresetn for one rising
    // hclk edge. Both change on falling edges, away from the sampling edges.
    int clk_edges = 0;
    int release_edge = -1;             // first clk edge that samples rst_n high

    always @(posedge clk) begin
        clk_edges <= clk_edges + 1;
        if (rst_n && release_edge < 0)
            release_edge <= clk_edges;
    end

    initial begin
        repeat (SHORTEST_RESET) @(posedge clk);
        @(negedge clk);
        rst_n = 1'b1;
    end

    initial begin
        @(posedge hclk);
        @(negedge hclk);
        hresetn = 1'b1;
    end

    // PASS-THROUGH TRAFFIC
    logic [31:0] random_state = 32'h1d872b41;

    function automatic logic [31:0] next_random();
        random_state ^= random_state << 13;
        random_state ^= random_state >> 17;
        random_state ^= random_state << 5;
        return random_state;
    endfunction

    always @(negedge clk) begin
        if (clk_edges >= PASS_THROUGH_KNOWN - 1) begin
            pt_in_valid = next_random() % 4 == 0;
            pt_in_addr  = next_random();
            pt_in_data  = {8{next_random()}};
        end
    end

    // CONTROL OUTPUTS
    // Checked at every falling clk edge once the domain is surely out of reset
    int first_checked_edge;
    int checked_cycles = 0;
    int first_known_edge = -1;         // shows that the outputs did start unknown

    wire [7:0] control_outputs = {fm_req_valid, fm_rsp_ready, so_valid, so_frame_start, so_row_end,
                                  re_req_ready, re_px_valid, re_px_last};

    always @(negedge clk) begin
        if (first_known_edge < 0 && !$isunknown(control_outputs))
            first_known_edge = clk_edges;
        else if (first_known_edge >= 0 && $isunknown(control_outputs))
            first_known_edge = -1;

        if (clk_edges >= PASS_THROUGH_KNOWN + 1 && $isunknown(pt_out_valid))
            report_failure($sformatf("pt_out_valid is %b at clk edge %0d", pt_out_valid, clk_edges));

        if (release_edge >= 0 && clk_edges >= release_edge + RESET_EXIT) begin
            checked_cycles++;
            if ($isunknown(fm_req_valid))   report_failure($sformatf("fm_req_valid is %b at clk edge %0d", fm_req_valid, clk_edges));
            if ($isunknown(fm_rsp_ready))   report_failure($sformatf("fm_rsp_ready is %b at clk edge %0d", fm_rsp_ready, clk_edges));
            if ($isunknown(so_valid))       report_failure($sformatf("so_valid is %b at clk edge %0d", so_valid, clk_edges));
            if ($isunknown(so_frame_start)) report_failure($sformatf("so_frame_start is %b at clk edge %0d", so_frame_start, clk_edges));
            if ($isunknown(so_row_end))     report_failure($sformatf("so_row_end is %b at clk edge %0d", so_row_end, clk_edges));
            if ($isunknown(re_req_ready))   report_failure($sformatf("re_req_ready is %b at clk edge %0d", re_req_ready, clk_edges));
            if ($isunknown(re_px_valid))    report_failure($sformatf("re_px_valid is %b at clk edge %0d", re_px_valid, clk_edges));
            if ($isunknown(re_px_last))     report_failure($sformatf("re_px_last is %b at clk edge %0d", re_px_last, clk_edges));
        end
    end

    int hclk_edges = 0;

    always @(posedge hclk)
        hclk_edges <= hclk_edges + 1;

    always @(negedge hclk) begin
        if (hclk_edges >= 1) begin
            if ($isunknown(ahb_hreadyout)) report_failure($sformatf("ahb_hreadyout is %b at hclk edge %0d", ahb_hreadyout, hclk_edges));
            if ($isunknown(ahb_hresp))     report_failure($sformatf("ahb_hresp is %b at hclk edge %0d", ahb_hresp, hclk_edges));
        end
    end

    // REGISTER READS
    // The slave loads the read data at the end of the address phase, so it is sampled in the
    // middle of the data phase.
    task automatic ahb_read(input logic [11:0] address, input string name);
        logic [31:0] data;
        @(negedge hclk);
        ahb_hsel   = 1'b1;
        ahb_haddr  = address;
        ahb_htrans = 2'b10;
        ahb_hwrite = 1'b0;
        @(negedge hclk);
        ahb_hsel   = 1'b0;
        ahb_htrans = 2'b00;
        data = ahb_hrdata;
        if ($isunknown(data))
            report_failure($sformatf("%s read as %h", name, data));
        else
            $display("%0.3f ns: %s reads %h", $realtime, name, data);
        if (name == "CONTROL" && !$isunknown(data) && data != 32'd0)
            report_failure($sformatf("CONTROL reads %h, not its reset value 0", data));
    endtask

    // A run that stops short of its verdict must not look like a pass
    initial begin
        #(10us);
        $display("FAIL reset-x: no verdict after 10 us");
        $fatal(1, "time-out");
    end

    // SEQUENCE
    initial begin
        wait (release_edge >= 0);
        first_checked_edge = release_edge + RESET_EXIT;
        repeat (RESET_EXIT) @(posedge clk);

        // STATUS crosses in up to 4 hclk cycles, so the first reads wait for it
        repeat (6) @(posedge hclk);
        ahb_read(CONTROL, "CONTROL");
        ahb_read(STATUS, "STATUS");

        wait (checked_cycles >= CHECKED_CYCLES);
        ahb_read(CONTROL, "CONTROL");
        ahb_read(STATUS, "STATUS");
        @(negedge clk);

        $display("rst_n released at clk edge %0d, outputs known from edge %0d, checked from edge %0d for %0d cycles",
                 release_edge, first_known_edge, first_checked_edge, checked_cycles);
        if (first_known_edge <= 0)
            report_failure("the control outputs were never unknown, so the run did not start from X");
        if (failure_count == 0) begin
            $display("PASS reset-x: no unknown control output after the shortest reset");
            $finish;
        end
        $display("FAIL reset-x: %0d failed checks", failure_count);
        $fatal(1, "unknown outputs after reset");
    end

endmodule
