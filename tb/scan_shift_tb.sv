`timescale 1ns/1ps

module scan_shift_tb;

    localparam int  CHAINS          = 16;
    localparam int  EXTRA_CYCLES    = 512;   // pattern bits seen at the output of the longest chain
    localparam real SHIFT_PERIOD_NS = 10.0;
    localparam int  MAX_PRINTED     = 20;

    // CLOCKS
    // Both clocks shift together at the scan period
    logic clk = 1'b0;

    always #(SHIFT_PERIOD_NS / 2.0) clk = ~clk;

    // DUT PORTS
    logic               scan_en = 1'b1;
    logic [CHAINS-1:0]  scan_in = '0;
    wire  [CHAINS-1:0]  scan_out;

    wire           fm_req_valid;
    wire  [24:0]   fm_req_addr;
    wire  [7:0]    fm_req_beats;
    wire           fm_rsp_ready;
    wire           so_valid;
    wire  [95:0]   so_data;
    wire           so_frame_start;
    wire           so_row_end;
    wire           re_req_ready;
    wire           re_px_valid;
    wire  [95:0]   re_px_data;
    wire           re_px_last;
    wire           pt_out_valid;
    wire  [23:0]   pt_out_addr;
    wire  [255:0]  pt_out_data;
    wire  [31:0]   ahb_hrdata;
    wire           ahb_hreadyout;
    wire           ahb_hresp;

    vdcm_decoder dut (
        .clk              (clk),
        .rst_n            (1'b1),
        .hclk             (clk),
        .hresetn          (1'b1),
        .fm_req_valid     (fm_req_valid),
        .fm_req_ready     (1'b0),
        .fm_req_addr      (fm_req_addr),
        .fm_req_beats     (fm_req_beats),
        .fm_rsp_valid     (1'b0),
        .fm_rsp_ready     (fm_rsp_ready),
        .fm_rsp_data      (128'd0),
        .fm_rsp_last      (1'b0),
        .so_valid         (so_valid),
        .so_ready         (1'b0),
        .so_data          (so_data),
        .so_frame_start   (so_frame_start),
        .so_row_end       (so_row_end),
        .re_req_valid     (1'b0),
        .re_req_ready     (re_req_ready),
        .re_req_slice_row (12'd0),
        .re_req_slice_col (3'd0),
        .re_px_valid      (re_px_valid),
        .re_px_ready      (1'b0),
        .re_px_data       (re_px_data),
        .re_px_last       (re_px_last),
        .pt_in_valid      (1'b0),
        .pt_in_addr       (24'd0),
        .pt_in_data       (256'd0),
        .pt_out_valid     (pt_out_valid),
        .pt_out_addr      (pt_out_addr),
        .pt_out_data      (pt_out_data),
        .ahb_hsel         (1'b0),
        .ahb_haddr        (12'd0),
        .ahb_htrans       (2'b00),
        .ahb_hwrite       (1'b0),
        .ahb_hsize        (3'b010),
        .ahb_hburst       (3'b000),
        .ahb_hprot        (4'b0011),
        .ahb_hwdata       (32'd0),
        .ahb_hready       (1'b1),
        .ahb_hrdata       (ahb_hrdata),
        .ahb_hreadyout    (ahb_hreadyout),
        .ahb_hresp        (ahb_hresp),
        .scan_en          (scan_en),
        .scan_in          (scan_in),
        .scan_out         (scan_out)
    );

    // REPORTING
    int error_count = 0;

    function automatic void report_error(input string message);
        error_count++;
        if (error_count <= MAX_PRINTED)
            $display("FAIL %0.1f ns: %s", $realtime, message);
        else if (error_count == MAX_PRINTED + 1)
            $display("FAIL %0.1f ns: further errors are counted, not printed", $realtime);
    endfunction

    function automatic void give_up(input string message);
        $display("FAIL scan-shift: %s", message);
        $fatal(1, "scan-shift could not run");
    endfunction

    // CHAIN LENGTHS
    // The chain list gives one row per flop (chain, position from scan_in, instance), and the
    // stitch report one line per chain with its flop count.
    int list_length [CHAINS];
    int report_length [CHAINS];

    task automatic read_chain_list(input string path);
        int file;
        string line;
        int chain;
        int position;
        string instance_name;
        int line_number = 0;

        file = $fopen(path, "r");
        if (file == 0)
            give_up($sformatf("cannot open the chain list %s", path));
        while ($fgets(line, file)) begin
            line_number++;
            if (line_number == 1) begin
                if (line.substr(0, 13) != "chain\tposition")
                    give_up($sformatf("%s:1 is not the header 'chain position instance'", path));
                continue;
            end
            if ($sscanf(line, "%d %d %s", chain, position, instance_name) != 3)
                give_up($sformatf("%s:%0d cannot be parsed: %s", path, line_number, line));
            if (chain < 0 || chain >= CHAINS)
                give_up($sformatf("%s:%0d names chain %0d, outside 0 to %0d", path, line_number, chain, CHAINS - 1));
            if (position != list_length[chain] + 1)
                give_up($sformatf("%s:%0d gives position %0d of chain %0d after %0d flops",
                                  path, line_number, position, chain, list_length[chain]));
            list_length[chain] = position;
        end
        $fclose(file);
    endtask

    task automatic read_stitch_report(input string path);
        int file;
        string line;
        int chain;
        string domain;
        int flops;
        int line_number = 0;

        file = $fopen(path, "r");
        if (file == 0)
            give_up($sformatf("cannot open the stitch report %s", path));
        while ($fgets(line, file)) begin
            line_number++;
            if ($sscanf(line, "chain %d %s %d flops", chain, domain, flops) != 3)
                give_up($sformatf("%s:%0d cannot be parsed: %s", path, line_number, line));
            if (chain < 0 || chain >= CHAINS || report_length[chain] != 0)
                give_up($sformatf("%s:%0d names chain %0d twice or outside 0 to %0d", path, line_number, chain, CHAINS - 1));
            report_length[chain] = flops;
        end
        $fclose(file);
    endtask

    // PATTERNS
    // Each chain has its own xorshift stream, so two swapped chains never carry the same bits
    logic [31:0] random_state [CHAINS];
    bit driven [CHAINS][$];

    function automatic bit next_bit(input int chain);
        random_state[chain] ^= random_state[chain] << 13;
        random_state[chain] ^= random_state[chain] >> 17;
        random_state[chain] ^= random_state[chain] << 5;
        return random_state[chain][16];
    endfunction

    // SHIFT
    // After clk edge e, chain k of length L shows the bit driven before edge e - L + 1, inverted
    // once per flop, because the scan flop has only an inverted output. Before edge L it must
    // still show the unknown start state of its last flop. The chain list names flops only, so
    // an inverter put on a shift path by resizing shows here as a failure.
    int longest = 0;
    int first_known [CHAINS];
    int compared [CHAINS];

    initial begin
        string chain_list;
        string stitch_report;
        int cycles;
        bit expected;

        if (!$value$plusargs("chains=%s", chain_list))
            give_up("no +chains=FILE given");
        if (!$value$plusargs("stitch_report=%s", stitch_report))
            give_up("no +stitch_report=FILE given");

        for (int chain = 0; chain < CHAINS; chain++) begin
            list_length[chain] = 0;
            report_length[chain] = 0;
            first_known[chain] = -1;
            compared[chain] = 0;
            random_state[chain] = 32'h9e3779b9 ^ (chain * 32'h85ebca6b + 1);
        end
        read_chain_list(chain_list);
        read_stitch_report(stitch_report);

        for (int chain = 0; chain < CHAINS; chain++) begin
            if (list_length[chain] == 0)
                give_up($sformatf("chain %0d has no flop in %s", chain, chain_list));
            if (list_length[chain] != report_length[chain])
                report_error($sformatf("chain %0d has %0d flops in the chain list and %0d in the stitch report",
                                       chain, list_length[chain], report_length[chain]));
            longest = list_length[chain] > longest ? list_length[chain] : longest;
        end

        cycles = longest + EXTRA_CYCLES;
        fork
            begin
                #((cycles + 10) * SHIFT_PERIOD_NS);
                give_up("no verdict after the shift");
            end
        join_none

        for (int edge_count = 0; edge_count <= cycles; edge_count++) begin
            for (int chain = 0; chain < CHAINS; chain++) begin
                automatic int length = list_length[chain];
                if ($isunknown(scan_out[chain])) begin
                    if (edge_count >= length)
                        report_error($sformatf("scan_out[%0d] is %b after %0d edges, chain length %0d",
                                               chain, scan_out[chain], edge_count, length));
                end else begin
                    if (first_known[chain] < 0)
                        first_known[chain] = edge_count;
                    if (edge_count < length) begin
                        report_error($sformatf("scan_out[%0d] is known after %0d edges, before the chain length %0d",
                                               chain, edge_count, length));
                    end else begin
                        expected = driven[chain][edge_count - length] ^ length[0];
                        compared[chain]++;
                        if (scan_out[chain] !== expected)
                            report_error($sformatf("scan_out[%0d] is %b after %0d edges, expected %b",
                                                   chain, scan_out[chain], edge_count, expected));
                    end
                end
                scan_in[chain] = next_bit(chain);
                driven[chain].push_back(scan_in[chain]);
            end
            @(posedge clk);
            @(negedge clk);
        end

        // RESULT
        $display("chain  flops  report  first known  bits compared");
        for (int chain = 0; chain < CHAINS; chain++)
            $display("%5d  %5d  %6d  %11d  %13d", chain, list_length[chain], report_length[chain],
                     first_known[chain], compared[chain]);
        $display("%0d shift cycles at %0.1f ns", cycles, SHIFT_PERIOD_NS);
        if (error_count == 0) begin
            $display("PASS scan-shift: every chain shifts its pattern through exactly");
            $finish;
        end
        $display("FAIL scan-shift: %0d errors", error_count);
        $fatal(1, "scan chains do not shift");
    end

endmodule
