`timescale 1ns/1ps

module vdcm_decoder_tb;

    // LIMITS AND CONSTANTS
    localparam int MEMORY_WORDS        = 1 << 18;    // 128-bit words of the frame-memory image
    localparam int SECOND_WORDS        = 1 << 16;    // and of a case's second image
    localparam int SECOND_BEATS        = 1 << 16;
    localparam int VERSIONED_SLICES    = 256;
    localparam int MAX_FRAME_BEATS     = 1 << 18;
    localparam int PIPELINE_CYCLES     = 96;         // P of the re-encoder bounds
    localparam int START_ROUND_TRIPS   = 8;          // L = 8 * (R + 24) + P, a start from empty input buffers
    localparam int START_TRIP_CYCLES   = 24;
    localparam int FRAME_GAP_EXTRA     = 16;         // frames that follow one another are at most L + 16 apart
    localparam int RESET_SETTLE        = 7;          // rst_n samples after which the decode domain is surely in or out of reset
    localparam int RESET_EXIT          = 5;          // the domain leaves reset at most this many cycles after rst_n rises
    localparam int SHORTEST_RESET      = 8;
    localparam int LONGEST_RANDOM_RESET = 20;
    localparam int RUNNING_RESETS      = 6;          // random rst_n pulses with scanout running, then
    localparam int STOPPED_RESETS      = 4;          // with it stopped
    localparam int SWEEP_CYCLES        = 40;         // shortest pulses 0 to this many cycles after a commit
    localparam int MOVED_RESET         = 48;         // rst_n pulse that holds a run of register writes
    localparam int WRITE_CROSSING_HCLK = 24;
    localparam int STATUS_CROSSING_HCLK = 4;
    localparam int CLEAR_CROSSING_HCLK = 32;
    localparam real HCLK_PERIOD_NS     = 4.0;
    localparam real HCLK_OFFSET_NS     = 0.37;
    localparam int MAX_PRINTED_ERRORS  = 40;
    localparam int ROW_JOBS            = 3;          // re-encoder jobs inside frames of the rows case
    localparam int SMALL_ROW_JOBS      = 2;          // re-encoder jobs in rows_small, each taken while so_ready is held low
    localparam int STALL_MIN           = 200;        // cycles so_ready is held low for each of them
    localparam int STALL_MAX           = 400;
    localparam int BURST_LATENCY       = 1;          // fixed frame-memory latency of the back-to-back burst step
    localparam int OUTSTANDING_LIMIT   = 8;          // beats a decoder may have requested and not yet received
    localparam int BOUNDARY_CHANGES    = 3;          // layout changes with a job taken between the two frames
    localparam int BOUNDARY_DELAY_MAX  = 200;        // cycles from a frame's last beat to such a request
    localparam int BUSY_REWRITE_DELAY  = 400;        // cycles from a job's last beat to its rewrite in the busy step
    localparam int BUSY_PENDING_READS  = 40;         // STATUS reads that the step must judge with only the rewrite pending

    localparam logic [11:0] CONTROL        = 12'h000;
    localparam logic [11:0] STATUS         = 12'h004;
    localparam logic [11:0] ERRORS         = 12'h008;
    localparam logic [11:0] FRAME_COUNT    = 12'h00C;
    localparam logic [11:0] PANEL_WIDTH    = 12'h010;
    localparam logic [11:0] PANEL_HEIGHT   = 12'h014;
    localparam logic [11:0] SLICE_HEIGHT   = 12'h018;
    localparam logic [11:0] BITS_PER_PIXEL = 12'h01C;
    localparam logic [11:0] FRAME_BASE     = 12'h020;

    // CLOCKS
    real clk_period_ns = 1.0;
    logic clk = 1'b0;
    logic hclk = 1'b0;

    initial begin
        if (!$value$plusargs("period_ns=%f", clk_period_ns))
            clk_period_ns = 1.0;
        forever #(clk_period_ns / 2.0) clk = ~clk;
    end

    // hclk starts off the clk grid and stays there, to exercise every crossing phase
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
    logic          rst_n = 1'b0;
    logic          hresetn = 1'b0;

    wire           fm_req_valid;
    logic          fm_req_ready = 1'b0;
    wire  [24:0]   fm_req_addr;
    wire  [7:0]    fm_req_beats;
    logic          fm_rsp_valid = 1'b0;
    wire           fm_rsp_ready;
    logic [127:0]  fm_rsp_data = '0;
    logic          fm_rsp_last = 1'b0;

    wire           so_valid;
    logic          so_ready = 1'b0;
    wire  [95:0]   so_data;
    wire           so_frame_start;
    wire           so_row_end;

    logic          re_req_valid = 1'b0;
    wire           re_req_ready;
    logic [11:0]   re_req_slice_row = '0;
    logic [2:0]    re_req_slice_col = '0;
    wire           re_px_valid;
    logic          re_px_ready = 1'b0;
    wire  [95:0]   re_px_data;
    wire           re_px_last;

    logic          pt_in_valid = 1'b0;
    logic [23:0]   pt_in_addr = '0;
    logic [255:0]  pt_in_data = '0;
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

    // ERROR REPORTING
    string test_name = "";
    string case_dir = "tests/cases";
    int unsigned seed = 1;
    int error_count = 0;
    bit run_finished = 1'b0;
    bit verbose = 1'b0;
    longint cycle = 0;                // clk edges since time zero
    int max_printed_errors = MAX_PRINTED_ERRORS;
    bit ready_error_shown = 1'b0;

    task automatic finish_run();
        run_finished = 1'b1;
        if (error_count == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("%0d checks failed", error_count);
            $display("BENCH FAIL");
        end
        $finish;
    endtask

    function automatic void report_error(input string message);
        error_count++;
        if (error_count <= max_printed_errors)
            $display("ERROR %0.3f ns: %s", $realtime, message);
        else if (error_count == max_printed_errors + 1)
            $display("ERROR %0.3f ns: further errors are counted, not printed", $realtime);
    endfunction

    function automatic void note(input string message);
        $display("%0.3f ns: %s", $realtime, message);
    endfunction

    function automatic void trace(input string message);
        if (verbose)
            $display("%0.3f ns: cycle %0d: %s", $realtime, cycle, message);
    endfunction

    // RANDOM STREAMS
    // Each component draws from its own xorshift stream. One component's activity then
    // never shifts another's sequence, and runs repeat across simulators.
    localparam int STREAM_PASS_THROUGH = 0;
    localparam int STREAM_MEMORY       = 1;
    localparam int STREAM_SCANOUT      = 2;
    localparam int STREAM_REENCODER    = 3;
    localparam int STREAM_FABRIC       = 4;
    localparam int STREAM_TEST         = 5;
    localparam int STREAM_REWRITE      = 6;
    logic [31:0] random_state [0:6];

    function automatic void seed_streams(input int unsigned value);
        for (int stream = 0; stream < 7; stream++) begin
            random_state[stream] = (value + 1) * 32'h9E37_79B9 ^ (stream + 1) * 32'h85EB_CA6B;
            if (random_state[stream] == 0)
                random_state[stream] = 32'h1;
        end
    endfunction

    function automatic logic [31:0] random_word(input int stream);
        logic [31:0] x = random_state[stream];
        x ^= x << 13;
        x ^= x >> 17;
        x ^= x << 5;
        random_state[stream] = x;
        return x;
    endfunction

    function automatic int random_range(input int stream, input int low, input int high);
        if (high <= low)
            return low;
        return low + int'(random_word(stream) % (high - low + 1));
    endfunction

    function automatic bit random_percent(input int stream, input int percent);
        if (percent >= 100)
            return 1'b1;
        if (percent <= 0)
            return 1'b0;
        return (random_word(stream) % 100) < percent;
    endfunction

    function automatic int hclk_in_clk(input int hclk_cycles);
        return int'($ceil(hclk_cycles * HCLK_PERIOD_NS / clk_period_ns)) + 2;
    endfunction

    // CASE DATA AND GEOMETRY
    logic [127:0] frame_memory [0:MEMORY_WORDS-1];
    logic [95:0]  expected_beats [0:MAX_FRAME_BEATS-1];
    logic [31:0]  case_config [0:7];
    int case_words = 0;
    int expected_error_mask = 0;
    longint image_offset_words = 0;     // the memory model shows the case's image this many words higher
    int job_slice_offset = 0;           // a job's slice in the case is 4 * row + column + this

    int panel_width = 1440;
    int panel_height = 3200;
    int slice_height = 20;
    int bits_per_pixel = 96;
    int frame_base = 0;
    int slice_width = 360;
    int slice_stride = 0;       // S, 256-bit words a slice
    int frame_beats = 0;
    int block_row_beats = 1;
    int slice_row_beats = 1;
    int slice_rows = 0;
    int job_beats = 0;
    longint frame_first_word = 0;
    longint frame_end_word = 0;
    int fetch_continuation [longint];   // open continuation addresses of slices being read

    // A second image: the other version of every slice, which rewrites swap in, or an image
    // elsewhere in memory that a configuration change moves scanout to
    logic [127:0] second_memory [0:SECOND_WORDS-1];
    logic [95:0]  second_expected [0:SECOND_BEATS-1];
    logic [31:0]  second_config [0:7];
    bit swap_rewrites = 1'b0;
    bit memory_version [0:VERSIONED_SLICES-1];        // version of each slice in frame memory
    bit shown_version [0:VERSIONED_SLICES-1];         // version its next scanout decode must show
    bit shown_pending [0:VERSIONED_SLICES-1];         // shown_version changes at the next frame start
    bit shown_pending_version [0:VERSIONED_SLICES-1];
    bit layout_switch_armed = 1'b0;     // the next frame shows the second image, with its geometry
    bit other_layout = 1'b0;            // reads of the previous frame's layout are still expected
    longint other_first_word = 0;
    longint other_end_word = 0;
    int other_stride = 0;

    // Geometry, base and pixels that a re-encoder job can be judged against. A job taken between
    // a frame that moved scanout to the second image and the next frame's first beat may use the
    // configuration of either frame, so the layout before the move is kept too.
    typedef struct packed {
        logic [31:0] width;           // W
        logic [31:0] height;          // H
        logic [31:0] beats;           // of a job
        logic [31:0] frame_beats;
        logic [31:0] base;
        logic [31:0] stride;
    } job_layout_t;

    job_layout_t  previous_layout;
    logic [95:0]  previous_expected [0:MAX_FRAME_BEATS-1];
    bit boundary_layouts = 1'b0;        // a job taken now may use the layout before the move

    function automatic void derive_geometry();
        int blocks;
        slice_width = panel_width / 4;
        blocks = (slice_width / 8) * (slice_height / 2);
        slice_stride = (blocks * bits_per_pixel + 255) / 256;
        frame_beats = panel_width * panel_height / 4;
        block_row_beats = panel_width / 2;
        slice_row_beats = panel_width * slice_height / 4;
        slice_rows = panel_height / slice_height;
        job_beats = slice_width * slice_height / 4;
        frame_first_word = 2 * longint'(frame_base);
        frame_end_word = frame_first_word + 2 * longint'(slice_stride) * 4 * slice_rows;
    endfunction

    function automatic job_layout_t current_layout();
        job_layout_t layout;
        layout.width = 32'(slice_width);
        layout.height = 32'(slice_height);
        layout.beats = 32'(job_beats);
        layout.frame_beats = 32'(frame_beats);
        layout.base = 32'(frame_base);
        layout.stride = 32'(slice_stride);
        return layout;
    endfunction

    // Frame beat of beat k of slice (row, column), in block order
    function automatic int job_frame_beat(input job_layout_t layout, input int row, input int column, input int k);
        int block = k / 4;
        int block_columns = int'(layout.width) / 8;
        int block_y = block / block_columns;
        int block_x = block % block_columns;
        return ((row * (int'(layout.height) / 2) + block_y) * block_columns + block_x) * 16 + column * 4 + (k % 4);
    endfunction

    function automatic bit file_exists(input string path);
        int handle = $fopen(path, "r");
        if (handle == 0)
            return 1'b0;
        $fclose(handle);
        return 1'b1;
    endfunction

    // The last word of each image is preset to a marker that a short file leaves in place. A second
    // image goes to its own arrays and leaves the bench's geometry and slice versions alone.
    task automatic load_case(input string name, input bit second = 1'b0);
        string config_path = {case_dir, "/", name, ".cfg"};
        string memory_path = {case_dir, "/", name, ".mem"};
        string expected_path = {case_dir, "/", name, ".exp"};
        logic [127:0] marker = {4{32'hD0D0_CAFE}};
        logic [31:0] values [0:7];
        int words;
        int beats;
        bit short_file;

        if (!file_exists(config_path) || !file_exists(memory_path) || !file_exists(expected_path)) begin
            report_error($sformatf("case %s: missing %s, %s or %s", name, config_path, memory_path, expected_path));
            finish_run();
        end

        for (int i = 0; i < 8; i++)
            values[i] = 32'hFFFF_FFFF;
        $readmemh(config_path, values);
        if (values[7] == 32'hFFFF_FFFF || values[7] == 0 || values[7] > (second ? SECOND_WORDS : MEMORY_WORDS)
                || values[6] == 0 || values[6] > (second ? SECOND_BEATS : MAX_FRAME_BEATS)) begin
            report_error($sformatf("case %s: configuration unreadable or too large for %s (beats %0d, words %0d)",
                                   name, second ? string'("a second image") : string'("the bench"), values[6], values[7]));
            finish_run();
        end
        words = int'(values[7]);
        beats = int'(values[6]);

        if (second) begin
            second_config = values;
            second_memory[words - 1] = marker;
            second_expected[beats - 1] = marker[95:0];
            $readmemh(memory_path, second_memory, 0, words - 1);
            $readmemh(expected_path, second_expected, 0, beats - 1);
            short_file = second_memory[words - 1] === marker || second_expected[beats - 1] === marker[95:0];
        end else begin
            case_config = values;
            panel_width = case_config[0];
            panel_height = case_config[1];
            slice_height = case_config[2];
            bits_per_pixel = case_config[3];
            frame_base = case_config[4];
            expected_error_mask = case_config[5];
            case_words = words;
            derive_geometry();
            if (values[6] != frame_beats) begin
                report_error($sformatf("case %s: %0d beats a frame listed, %0d x %0d pixels give %0d",
                                       name, values[6], panel_width, panel_height, frame_beats));
                finish_run();
            end
            if (frame_end_word > case_words)
                note($sformatf("case %s: the image ends at word %0d, before the frame's last slice word %0d",
                               name, case_words, frame_end_word));
            frame_memory[words - 1] = marker;
            expected_beats[frame_beats - 1] = marker[95:0];
            $readmemh(memory_path, frame_memory, 0, words - 1);
            $readmemh(expected_path, expected_beats, 0, frame_beats - 1);
            short_file = frame_memory[words - 1] === marker || expected_beats[frame_beats - 1] === marker[95:0];
        end
        if (short_file) begin
            report_error($sformatf("case %s: %s or %s is shorter than its configuration says", name, memory_path, expected_path));
            finish_run();
        end

        if (second) begin
            note($sformatf("second image %s: %0d x %0d, slice height %0d, %0d/16 bpp, base %0d, %0d beats",
                           name, second_config[0], second_config[1], second_config[2], second_config[3],
                           second_config[4], beats));
            return;
        end
        fetch_continuation.delete();
        for (int i = 0; i < VERSIONED_SLICES; i++) begin
            memory_version[i] = 1'b0;
            shown_version[i] = 1'b0;
            shown_pending[i] = 1'b0;
        end
        swap_rewrites = 1'b0;
        layout_switch_armed = 1'b0;
        other_layout = 1'b0;
        note($sformatf("case %s: %0d x %0d, slice height %0d, %0d/16 bpp, base %0d, error mask %0h, %0d beats, S %0d",
                       name, panel_width, panel_height, slice_height, bits_per_pixel, frame_base,
                       expected_error_mask, frame_beats, slice_stride));
    endtask

    // Rewrites then swap each slice between the case and its second version
    task automatic use_second_versions(input string name);
        load_case(name, 1'b1);
        for (int i = 0; i < 5; i++)
            if (second_config[i] != case_config[i]) begin
                report_error($sformatf("case %s: geometry word %0d is %0d, the first version has %0d",
                                       name, i, second_config[i], case_config[i]));
                finish_run();
            end
        if (4 * slice_rows > VERSIONED_SLICES || second_config[7] != case_words) begin
            report_error($sformatf("case %s: %0d slices or %0d words do not suit a second version",
                                   name, 4 * slice_rows, second_config[7]));
            finish_run();
        end
        swap_rewrites = 1'b1;
    endtask

    // The second image's slices are copied beside the first's, whose words they must not touch
    task automatic place_second_image(input string name);
        longint first_word;
        longint end_word;
        int stride;
        load_case(name, 1'b1);
        stride = (((second_config[0] / 4) / 8) * (second_config[2] / 2) * second_config[3] + 255) / 256;
        first_word = 2 * longint'(second_config[4]);
        end_word = first_word + 8 * longint'(stride) * (second_config[1] / second_config[2]);
        if (first_word < frame_end_word && end_word > frame_first_word) begin
            report_error($sformatf("case %s: words %0d to %0d overlap the frame's %0d to %0d",
                                   name, first_word, end_word - 1, frame_first_word, frame_end_word - 1));
            finish_run();
        end
        for (longint word = first_word; word < end_word; word++)
            frame_memory[word] = second_memory[word];
        if (end_word > case_words)
            case_words = int'(end_word);
    endtask

    // Scanout moves to the second image at the end of the frame in flight
    function automatic void switch_layout();
        previous_layout = current_layout();
        for (int i = 0; i < frame_beats; i++)
            previous_expected[i] = expected_beats[i];
        other_layout = 1'b1;
        other_first_word = frame_first_word;
        other_end_word = frame_end_word;
        other_stride = slice_stride;
        panel_width = second_config[0];
        panel_height = second_config[1];
        slice_height = second_config[2];
        bits_per_pixel = second_config[3];
        frame_base = second_config[4];
        derive_geometry();
        for (int i = 0; i < frame_beats; i++)
            expected_beats[i] = second_expected[i];
        layout_switch_armed = 1'b0;
        trace($sformatf("scanout moves to the second image, base %0d, %0d beats a frame", frame_base, frame_beats));
    endfunction

    function automatic int beat_slice(input int beat);
        return (beat / slice_row_beats) * 4 + (beat / 4) % 4;
    endfunction

    function automatic logic [95:0] version_beat(input bit version, input int beat);
        return version ? second_expected[beat] : expected_beats[beat];
    endfunction

    function automatic logic [95:0] scanout_expected(input int beat);
        int slice = beat_slice(beat);
        return version_beat(slice < VERSIONED_SLICES && shown_version[slice], beat);
    endfunction

    // DECODE-DOMAIN RESET TRACKING
    int low_samples = 0;
    int high_samples = 0;
    bit decode_reset_sure = 1'b0;      // outputs must be idle
    bit decode_running_sure = 1'b0;    // every rule applies
    int decode_reset_remaining = SHORTEST_RESET;
    bit rst_n_next = 1'b0;
    longint watchdog_cycles = 200000;
    bit readies_high_in_reset = 1'b0;  // so_ready, re_px_ready and fm_req_ready forced high while rst_n is low
    int reset_checked_cycles = 0;      // cycles judged with the decode domain surely in reset

    // PASS-THROUGH STATE
    logic          pt_history_valid [0:1];
    logic [23:0]   pt_history_addr [0:1];
    logic [255:0]  pt_history_data [0:1];
    int pt_valid_percent = 50;
    longint pt_checked = 0;

    // FRAME-MEMORY MODEL STATE
    typedef struct packed {
        logic [31:0] address;
        logic [31:0] beats;
        logic [31:0] slice;
        logic [63:0] accept_cycle;
        logic [63:0] due_cycle;
        logic [3:0]  present;         // beat lies in the case's image
        logic [511:0] data;           // taken at acceptance, which orders it after every earlier write
    } fetch_request_t;

    fetch_request_t fetch_queue [$];
    int fetch_beat = 0;
    int memory_ready_percent = 100;
    int memory_latency_min = 16;
    int memory_latency_max = 16;
    int memory_gap_percent = 0;         // idle cycle before a response
    int memory_inner_gap_percent = 0;   // idle cycle between beats of one response
    int memory_hold_permille = 0;       // chance a cycle starts a response stall
    int memory_hold_min = 0;
    int memory_hold_max = 0;
    int memory_hold_remaining = 0;
    int round_trip_max = 0;
    int job_round_trip = 0;
    int gap_round_trip = 0;
    longint fetch_requests = 0;
    longint last_response_end_cycle = -10;
    int last_response_slice = -1;
    int last_response_beats = 0;
    int back_to_back_bursts = 0;
    longint last_beat_cycle = -10;
    int beat_run = 0;                   // response beats in consecutive cycles
    int beat_run_longest = 0;
    int outstanding_beats [0:3];        // requested and not yet returned, by decoder
    int outstanding_peak [0:3];

    // SCANOUT SINK STATE
    int so_ready_percent = 100;
    int so_ready_low_remaining = 0;
    bit so_in_frame = 1'b0;
    int so_index = 0;
    longint frames_done = 0;
    longint frames_since_reset = 0;
    longint frame_done_cycle [$];     // completion cycles since the last decode reset
    longint frame_first_cycle = 0;
    longint last_frame_first_cycle = 0;
    longint last_frame_last_cycle = 0;
    longint scanout_stop_cycle = -1;  // enable is 0 in the decode domain from this cycle on
    longint last_boundary_cycle = 0;  // last frame end or decode reset
    bit so_gap_open = 1'b0;
    longint so_gap_start = 0;
    int so_gap_idle = 0;
    int so_gap_px_ready_low = 0;
    bit so_gap_job = 1'b0;
    int so_idle_run = 0;              // idle cycles in a row inside a slice row
    int so_idle_beat = 0;
    int least_holdoff_margin = 1 << 30;
    int holdoff_checks = 0;
    int gap_jobs = 0;                 // jobs whose first beat fell in a slice-row gap of a frame
    longint enable_cycle = -1;        // CONTROL.enable last written to 1
    bit frame_gap_open = 1'b0;        // a gap between frames that follow one another is measured
    bit frame_gap_clean = 1'b0;       // no job, rewrite or decode reset in it
    int frame_gap_round_trip = 0;
    int frame_gap_checks = 0;
    int least_frame_gap_margin = 1 << 30;

    // RE-ENCODER STATE
    typedef struct packed {
        logic [11:0] row;
        logic [2:0]  column;
        logic        at_frame_end;
        logic        immediate;       // nothing is outstanding, so the request must be taken at once
    } reencoder_request_t;

    reencoder_request_t request_queue [$];
    bit request_offered = 1'b0;
    reencoder_request_t offered_request;
    longint offer_cycle = 0;
    longint frame_end_offer_cycle = -1;
    bit job_outstanding = 1'b0;
    int job_row = 0;
    int job_column = 0;
    int job_beat = 0;
    longint job_accept_cycle = 0;
    bit job_first_offered = 1'b0;
    int job_so_ready_low = 0;
    bit job_before_next_frame = 1'b0;
    longint jobs_done = 0;
    longint job_end_cycle = -1;
    int re_px_ready_percent = 100;
    int re_px_ready_low_remaining = 0;
    int least_wait_margin = 1 << 30;
    bit job_version = 1'b0;           // version of the job's slice in frame memory
    job_layout_t job_layouts [0:1];   // the layout at acceptance, and the previous frame's
    logic [1:0] job_choices = 2'b01;  // layouts that every beat so far has matched
    longint job_first_cycle = -1;     // first beat offered
    bit job_between_layouts = 1'b0;   // taken while either frame's layout applies
    int boundary_jobs = 0;            // jobs that could use either frame's configuration
    int boundary_previous_jobs = 0;   // and used the previous frame's

    // REWRITE STATE
    // A job's slice is pending from the job's acceptance until the last word of its rewrite
    // has left on pt_out_. The re-encoder model writes the oldest entry back once its job's
    // last beat is taken.
    typedef struct packed {
        logic [31:0] image_slice;     // slice of the case's image, or -1
        logic [11:0] row;
        logic [2:0]  column;
        logic [23:0] first_address;   // 256-bit words
        logic [23:0] words;
        logic        swap;            // written from the other version
        logic        new_version;
        logic        started;         // the job's first beat was offered
        logic        job_done;        // and its last beat taken
        logic [63:0] accept_cycle;
        logic [63:0] done_cycle;
        logic [63:0] write_cycle;     // first cycle the writer may drive
        logic [23:0] written;
        logic [63:0] in_cycle;        // last word on pt_in_
    } rewrite_t;

    rewrite_t rewrites [$];
    int rewrite_delay_min = 0;
    int rewrite_delay_max = 40;
    int rewrite_gap_percent = 30;
    longint rewrite_end_cycle = -10;  // last word of the latest rewrite on pt_out_
    longint config_deadline = 0;      // re_req_ready may stay low until here after a decode reset
    longint rewrites_done = 0;
    int longest_rewrite_wait = 0;     // from a job's last beat to its last word on pt_out_
    int rewrite_gap_checks = 0;       // gaps before a held row
    int start_latency_needed = 0;     // of which only the L term after the rewrite allowed
    int early_rewrite_gaps = 0;       // gaps that opened within L after a rewrite had passed
    int held_gaps_without_job = 0;    // idle gaps before a held row with no job in them
    int boundary_frame_starts = 0;    // frames started during the rewrite of a job taken between frames
    int next_row_rewrites = 0;        // jobs that ran in the gap just before their own slice's row

    // The first slice row after a job's start that holds its slice may wait for the rewrite
    // and then start from empty input buffers, up to L after the last word was on pt_in_
    typedef struct packed {
        logic [63:0] frame;
        logic [31:0] row;
        logic [11:0] job_row;
        logic [2:0]  job_column;
        logic        passed;
        logic [63:0] in_cycle;
        logic [31:0] round_trip;      // largest since the last word was on pt_in_
    } held_row_t;

    held_row_t held_rows [$];

    // PROTOCOL HISTORY
    logic          previous_fm_req_valid = 1'b0;
    logic          previous_fm_req_ready = 1'b0;
    logic [32:0]   previous_fm_req_payload = '0;
    logic          previous_so_valid = 1'b0;
    logic          previous_so_ready = 1'b0;
    logic [97:0]   previous_so_payload = '0;
    logic          previous_re_px_valid = 1'b0;
    logic          previous_re_px_ready = 1'b0;
    logic [96:0]   previous_re_px_payload = '0;

    // DECODE DOMAIN, EVERY CLK EDGE
    // DUT outputs are read here before the edge's nonblocking updates, and every
    // input to the DUT is driven with a nonblocking assignment.
    always @(posedge clk) begin
        if (!run_finished) begin
            cycle++;
            track_decode_reset();
            check_reset_outputs();
            check_pass_through();
            serve_frame_memory();
            serve_reencoder_requests();
            check_scanout();
            check_reencoder_beats();
            check_handshake_stability();
            drive_decode_inputs();
            if (cycle > watchdog_cycles) begin
                report_idle_run();
                report_error($sformatf("watchdog: test %s still running after %0d clk cycles", test_name, cycle));
                finish_run();
            end
        end
    end

    task automatic track_decode_reset();
        if (rst_n === 1'b1) begin
            high_samples++;
            low_samples = 0;
            if (high_samples == 1)
                config_deadline = cycle + RESET_EXIT + hclk_in_clk(WRITE_CROSSING_HCLK);
        end else begin
            low_samples++;
            high_samples = 0;
        end
        decode_reset_sure = low_samples >= RESET_SETTLE;
        decode_running_sure = high_samples >= RESET_SETTLE && cycle > RESET_SETTLE;
    endtask

    // No handshake may be accepted while the decode domain is in reset
    task automatic check_reset_outputs();
        if (decode_reset_sure) begin
            reset_checked_cycles++;
            if (fm_req_valid !== 1'b0 || fm_rsp_ready !== 1'b0 || re_req_ready !== 1'b0
                    || re_px_valid !== 1'b0 || so_valid !== 1'b0)
                report_error($sformatf("decode domain in reset (rst_n low %0d cycles): fm_req_valid %b fm_rsp_ready %b re_req_ready %b re_px_valid %b so_valid %b, all must be 0",
                                       low_samples, fm_req_valid, fm_rsp_ready, re_req_ready, re_px_valid, so_valid));
        end
        if (decode_running_sure) begin
            if (fm_rsp_ready !== 1'b1)
                report_error($sformatf("fm_rsp_ready is %b outside reset, must be 1", fm_rsp_ready));
            if ($isunknown({fm_req_valid, so_valid, re_req_ready, re_px_valid}))
                report_error("unknown value on a valid or ready output outside reset");
        end
    endtask

    task automatic check_pass_through();
        if (cycle > 2) begin
            pt_checked++;
            if (pt_out_valid !== pt_history_valid[1] || pt_out_addr !== pt_history_addr[1]
                    || pt_out_data !== pt_history_data[1])
                report_error($sformatf("pt_out (valid %b addr %h data %h) differs from pt_in two cycles before (valid %b addr %h data %h)",
                                       pt_out_valid, pt_out_addr, pt_out_data,
                                       pt_history_valid[1], pt_history_addr[1], pt_history_data[1]));
        end
        if (pt_in_valid && rewrites.size() > 0 && rewrites[0].job_done && rewrites[0].written == rewrites[0].words
                && pt_in_addr == rewrite_last_address(rewrites[0]))
            rewrites[0].in_cycle = 64'(cycle);
        pt_history_valid[1] = pt_history_valid[0];
        pt_history_addr[1] = pt_history_addr[0];
        pt_history_data[1] = pt_history_data[0];
        pt_history_valid[0] = pt_in_valid;
        pt_history_addr[0] = pt_in_addr;
        pt_history_data[0] = pt_in_data;
    endtask

    // FRAME-MEMORY CONTROLLER MODEL
    task automatic accept_fetch_request(input longint address, input int beats);
        fetch_request_t request;
        longint slice;
        longint slice_start;
        longint slice_words = 2 * longint'(slice_stride);
        longint first_word = frame_first_word;
        longint end_word = frame_end_word;
        longint word;

        fetch_requests++;
        if (beats < 1 || beats > 4)
            report_error($sformatf("fm_req_beats %0d at address %0d, must be 1 to 4", beats, address));
        if (beats < 1)
            beats = 1;

        if (other_layout && address >= other_first_word && address < other_end_word) begin
            first_word = other_first_word;
            end_word = other_end_word;
            slice_words = 2 * longint'(other_stride);
        end

        slice = -1;
        if (address < first_word || address + beats > end_word || slice_words == 0) begin
            report_error($sformatf("fm_req_addr %0d (%0d beats) outside the frame, words %0d to %0d",
                                   address, beats, first_word, end_word - 1));
        end else begin
            slice = (address - first_word) / slice_words;
            slice_start = first_word + slice * slice_words;
            if (address + beats > slice_start + slice_words)
                report_error($sformatf("fm request %0d+%0d crosses the end of slice %0d (words %0d to %0d)",
                                       address, beats, slice, slice_start, slice_start + slice_words - 1));
            if (address != slice_start) begin
                if (fetch_continuation.exists(address)) begin
                    fetch_continuation[address]--;
                    if (fetch_continuation[address] == 0)
                        fetch_continuation.delete(address);
                end else begin
                    report_error($sformatf("fm request at %0d does not continue a read of slice %0d in address order",
                                           address, slice));
                end
            end
            if (address + beats < slice_start + slice_words) begin
                if (fetch_continuation.exists(address + beats))
                    fetch_continuation[address + beats]++;
                else
                    fetch_continuation[address + beats] = 1;
            end
        end
        if (address < image_offset_words || address + beats > case_words + image_offset_words)
            report_error($sformatf("fm request %0d+%0d outside the case's memory image, words %0d to %0d",
                                   address, beats, image_offset_words, case_words + image_offset_words - 1));

        // No read may touch a slice from its job's last beat until its last word is on pt_out_,
        // that cycle included, since the controller orders a write only before later reads
        foreach (rewrites[i]) begin
            if (rewrites[i].job_done && reads_slice(address, beats, rewrites[i]))
                report_error($sformatf("fm request %0d+%0d reads slice (%0d, %0d) %0d cycles after its job's last beat, before its rewrite has passed (%0d of %0d words written)",
                                       address, beats, rewrites[i].row, rewrites[i].column,
                                       cycle - longint'(rewrites[i].done_cycle), rewrites[i].written, rewrites[i].words));
        end

        // Every beat counts from its request's acceptance until it is on the response bus
        if (slice >= 0) begin
            outstanding_beats[slice % 4] += beats;
            if (outstanding_beats[slice % 4] > outstanding_peak[slice % 4])
                outstanding_peak[slice % 4] = outstanding_beats[slice % 4];
            if (outstanding_beats[slice % 4] > OUTSTANDING_LIMIT)
                report_error($sformatf("fm request %0d+%0d leaves decoder %0d with %0d beats outstanding, at most %0d",
                                       address, beats, slice % 4, outstanding_beats[slice % 4], OUTSTANDING_LIMIT));
        end

        trace($sformatf("fm request %0d+%0d, slice %0d", address, beats, slice));
        request.address = 32'(address);
        request.beats = 32'(beats);
        request.slice = 32'(slice);
        request.accept_cycle = 64'(cycle);
        request.due_cycle = 64'(cycle + random_range(STREAM_MEMORY, memory_latency_min, memory_latency_max));
        request.present = '0;
        request.data = '0;
        for (int beat = 0; beat < beats && beat < 4; beat++) begin
            word = address + beat - image_offset_words;
            if (word >= 0 && word < case_words) begin
                request.present[beat] = 1'b1;
                request.data[128 * beat +: 128] = frame_memory[word];
            end
        end
        fetch_queue.push_back(request);
    endtask

    function automatic logic [23:0] rewrite_last_address(input rewrite_t entry);
        return entry.first_address + entry.words - 24'd1;
    endfunction

    // Word addresses wrap modulo 2^25
    function automatic bit reads_slice(input longint address, input int beats, input rewrite_t entry);
        logic [24:0] first = {entry.first_address, 1'b0};
        logic [24:0] offset;
        for (int beat = 0; beat < beats; beat++) begin
            offset = 25'(address + beat) - first;
            if (offset < {entry.words, 1'b0})
                return 1'b1;
        end
        return 1'b0;
    endfunction

    // The controller's write port: a write seen on pt_out_ reaches memory after the reads
    // accepted in the same cycle
    task automatic apply_pass_through_write();
        longint index;
        rewrite_t entry;
        if (cycle <= 2 || pt_out_valid !== 1'b1)
            return;
        index = 2 * longint'(pt_out_addr) - image_offset_words;
        if (index >= 0 && index + 1 < MEMORY_WORDS) begin
            frame_memory[index] = pt_out_data[127:0];
            frame_memory[index + 1] = pt_out_data[255:128];
        end
        if (rewrites.size() == 0 || !rewrites[0].job_done || rewrites[0].written != rewrites[0].words
                || pt_out_addr !== rewrite_last_address(rewrites[0]))
            return;

        entry = rewrites.pop_front();
        rewrite_end_cycle = cycle;
        rewrites_done++;
        if (cycle - longint'(entry.done_cycle) > longest_rewrite_wait)
            longest_rewrite_wait = int'(cycle - longint'(entry.done_cycle));
        if (entry.swap)
            memory_version[int'(entry.image_slice)] = entry.new_version;
        foreach (held_rows[i])
            if (!held_rows[i].passed) begin
                held_rows[i].passed = 1'b1;
                held_rows[i].in_cycle = entry.in_cycle;
                held_rows[i].round_trip = 0;
            end
        trace($sformatf("rewrite of slice (%0d, %0d) passed, %0d cycles after its job's last beat%s",
                        entry.row, entry.column, cycle - longint'(entry.done_cycle),
                        entry.swap ? $sformatf(", version %0d", entry.new_version) : ""));
    endtask

    task automatic serve_frame_memory();
        bit hold_beat = 1'b0;
        int round_trip;
        fetch_request_t head;

        // Beat on the bus
        if (fm_rsp_valid && rst_n) begin
            if (fm_rsp_ready !== 1'b1) begin
                hold_beat = 1'b1;
            end else begin
                head = fetch_queue[0];
                if (fetch_beat == 0) begin
                    round_trip = int'(cycle - longint'(head.accept_cycle));
                    if (round_trip > round_trip_max)
                        round_trip_max = round_trip;
                    if (job_outstanding && !job_first_offered && round_trip > job_round_trip)
                        job_round_trip = round_trip;
                    if (so_gap_open && round_trip > gap_round_trip)
                        gap_round_trip = round_trip;
                    if (frame_gap_open && round_trip > frame_gap_round_trip)
                        frame_gap_round_trip = round_trip;
                    foreach (held_rows[i])
                        if (held_rows[i].passed && round_trip > int'(held_rows[i].round_trip))
                            held_rows[i].round_trip = 32'(round_trip);
                    if (last_response_end_cycle == cycle - 1 && head.beats == 4 && last_response_beats == 4
                            && int'(head.slice) == last_response_slice)
                        back_to_back_bursts++;
                end
                beat_run = last_beat_cycle == cycle - 1 ? beat_run + 1 : 1;
                if (beat_run > beat_run_longest)
                    beat_run_longest = beat_run;
                last_beat_cycle = cycle;
                if (int'(head.slice) >= 0)
                    outstanding_beats[int'(head.slice) % 4]--;
                fetch_beat++;
                if (fetch_beat == int'(head.beats)) begin
                    last_response_end_cycle = cycle;
                    last_response_slice = int'(head.slice);
                    last_response_beats = int'(head.beats);
                    void'(fetch_queue.pop_front());
                    fetch_beat = 0;
                end
            end
        end

        // Requests
        if (fm_req_valid === 1'b1 && fm_req_ready && rst_n)
            accept_fetch_request(longint'(fm_req_addr), int'(fm_req_beats));
        apply_pass_through_write();

        // The controller's read channel is reset with rst_n
        if (!rst_n) begin
            fetch_queue.delete();
            fetch_continuation.delete();
            for (int decoder = 0; decoder < 4; decoder++)
                outstanding_beats[decoder] = 0;
            fetch_beat = 0;
            memory_hold_remaining = 0;
            hold_beat = 1'b0;
        end

        // Next response beat
        if (!rst_n) begin
            fm_rsp_valid <= 1'b0;
        end else if (hold_beat) begin
            fm_rsp_valid <= 1'b1;
        end else if (memory_hold_remaining > 0) begin
            memory_hold_remaining--;
            fm_rsp_valid <= 1'b0;
        end else if (fetch_queue.size() > 0 && longint'(fetch_queue[0].due_cycle) <= cycle + 1
                     && !random_percent(STREAM_MEMORY, fetch_beat == 0 ? memory_gap_percent : memory_inner_gap_percent)) begin
            fm_rsp_valid <= 1'b1;
            fm_rsp_data <= fetch_queue[0].present[fetch_beat] ? fetch_queue[0].data[128 * fetch_beat +: 128]
                                                              : {4{random_word(STREAM_MEMORY)}};
            fm_rsp_last <= fetch_beat == int'(fetch_queue[0].beats) - 1;
        end else begin
            fm_rsp_valid <= 1'b0;
            fm_rsp_data <= {4{random_word(STREAM_MEMORY)}};
            fm_rsp_last <= random_word(STREAM_MEMORY) % 2;
        end

        // Stalls start only between responses and end in back-to-back bursts
        if (rst_n && memory_hold_permille > 0 && memory_hold_remaining == 0 && fetch_beat == 0 && !hold_beat
                && random_range(STREAM_MEMORY, 0, 999) < memory_hold_permille)
            memory_hold_remaining = random_range(STREAM_MEMORY, memory_hold_min, memory_hold_max);

        fm_req_ready <= random_percent(STREAM_MEMORY, memory_ready_percent)
                        || (readies_high_in_reset && decode_reset_remaining > 0);
    endtask

    // RE-ENCODER REQUESTS
    task automatic serve_reencoder_requests();
        longint due;
        if (!rst_n) begin
            if (job_outstanding)
                note($sformatf("re-encoder job for slice (%0d, %0d) dropped by the decode reset after %0d beats",
                               job_row, job_column, job_beat));
            else if (rewrites.size() > 0)
                note($sformatf("rewrite of slice (%0d, %0d) dropped by the decode reset after %0d of %0d words",
                               rewrites[0].row, rewrites[0].column, rewrites[0].written, rewrites[0].words));
            job_outstanding = 1'b0;
            job_before_next_frame = 1'b0;
            request_offered = 1'b0;
            rewrites.delete();
            return;
        end

        // re_req_ready is high exactly while no job is waiting or running and no rewrite is
        // pending. After a decode reset it may stay low until the registers have arrived. The
        // block sees a rewrite's last word only on its own registered pt_out_, so ready may
        // take either value in that cycle and the next. A wrong spell is reported once.
        if (decode_running_sure) begin
            if (job_outstanding && re_req_ready !== 1'b0) begin
                if (!ready_error_shown)
                    report_error($sformatf("re_req_ready %b %0d cycles after the job for slice (%0d, %0d) was accepted",
                                           re_req_ready, cycle - job_accept_cycle, job_row, job_column));
                ready_error_shown = 1'b1;
            end else if (!job_outstanding && rewrites.size() > 0 && re_req_ready !== 1'b0) begin
                if (!ready_error_shown)
                    report_error($sformatf("re_req_ready %b while the rewrite of slice (%0d, %0d) is pending (%0d of %0d words written, %0d cycles after its job's last beat)",
                                           re_req_ready, rewrites[0].row, rewrites[0].column, rewrites[0].written,
                                           rewrites[0].words, cycle - longint'(rewrites[0].done_cycle)));
                ready_error_shown = 1'b1;
            end else if (!job_outstanding && rewrites.size() == 0 && cycle > rewrite_end_cycle + 1 && cycle > config_deadline
                         && re_req_ready !== 1'b1) begin
                if (!ready_error_shown)
                    report_error($sformatf("re_req_ready %b with no job outstanding, %0d cycles after the last job's final beat was taken and %0d after the last rewrite passed",
                                           re_req_ready, cycle - job_end_cycle, cycle - rewrite_end_cycle));
                ready_error_shown = 1'b1;
            end else begin
                ready_error_shown = 1'b0;
            end
        end

        if (re_req_valid && re_req_ready === 1'b1) begin
            if (!request_offered) begin
                report_error("bench: re-encoder request accepted that was not offered");
            end else begin
                due = offer_cycle + 1;
                if (rewrite_end_cycle + 2 > due)
                    due = rewrite_end_cycle + 2;
                if (config_deadline + 1 > due)
                    due = config_deadline + 1;
                if (offered_request.immediate && cycle > due)
                    report_error($sformatf("re-encoder request taken %0d cycles after it was offered and %0d after re_req_ready was due, must be taken at once",
                                           cycle - offer_cycle, cycle - due + 1));
                if (offered_request.at_frame_end) begin
                    if (cycle != frame_end_offer_cycle + 1 || !(so_valid && so_ready && so_in_frame && so_index == frame_beats - 1))
                        report_error("bench: the frame-end re-encoder request did not meet the frame's last beat");
                    job_before_next_frame = 1'b1;
                end
                job_outstanding = 1'b1;
                job_row = int'(offered_request.row);
                job_column = int'(offered_request.column) & 3;
                job_layouts[0] = current_layout();
                job_layouts[1] = previous_layout;
                job_choices = boundary_layouts ? 2'b11 : 2'b01;
                job_between_layouts = boundary_layouts;
                add_rewrite();
                trace($sformatf("job (%0d, %0d) accepted, scanout %s beat %0d", job_row, job_column,
                                so_in_frame ? string'("at") : string'("between frames,"), so_index));
                job_beat = 0;
                job_accept_cycle = cycle;
                job_first_offered = 1'b0;
                job_so_ready_low = 0;
                job_round_trip = 0;
            end
            request_offered = 1'b0;
        end
    endtask

    // The re-encoder writes the slice back with the configuration that the job used, which
    // the bench's geometry holds at the job's acceptance
    task automatic add_rewrite();
        rewrite_t entry;
        int image_slice = 4 * job_row + job_column + job_slice_offset;
        bit in_image = image_slice >= 0 && image_slice < 4 * slice_rows && image_slice < VERSIONED_SLICES;
        entry = '0;
        entry.image_slice = in_image ? 32'(image_slice) : '1;
        entry.row = 12'(job_row);
        entry.column = 3'(job_column);
        entry.first_address = 24'(frame_base + (4 * job_row + job_column) * slice_stride);
        entry.words = 24'(slice_stride);
        entry.swap = swap_rewrites && in_image;
        entry.new_version = in_image && !memory_version[image_slice];
        entry.accept_cycle = 64'(cycle);
        job_version = in_image && memory_version[image_slice];
        if (rewrites.size() > 0)
            report_error($sformatf("re-encoder request for slice (%0d, %0d) accepted while the rewrite of slice (%0d, %0d) is pending",
                                   job_row, job_column, rewrites[0].row, rewrites[0].column));
        rewrites.push_back(entry);
    endtask

    // A job taken after the previous frame's end, with enable set, may belong to the next
    // frame, which was then committed before the job
    function automatic bit boundary_job(input rewrite_t entry);
        return longint'(entry.accept_cycle) > last_boundary_cycle && scanout_stop_cycle < 0
               && enable_cycle >= 0 && longint'(entry.accept_cycle) > enable_cycle;
    endfunction

    // A slice scanned out after its job's start must show the new version, one scanned out
    // before it the old. The job's first beat falls after the slice rows that the decoders
    // had taken before the job started.
    task automatic mark_job_started();
        int slice;
        held_row_t held;
        for (int i = 0; i < rewrites.size(); i++) begin
            if (!rewrites[i].started && !rewrites[i].job_done) begin
                rewrites[i].started = 1'b1;
                slice = int'(rewrites[i].image_slice);
                if (so_in_frame && slice >= 0 && slice / 4 == so_index / slice_row_beats)
                    next_row_rewrites++;
                if (slice >= 0 && (so_in_frame || boundary_job(rewrites[i]))) begin
                    held = '0;
                    held.frame = 64'(frames_done + (so_in_frame && slice / 4 < so_index / slice_row_beats ? 1 : 0));
                    held.row = 32'(slice / 4);
                    held.job_row = rewrites[i].row;
                    held.job_column = rewrites[i].column;
                    held_rows.push_back(held);
                end
                if (rewrites[i].swap) begin
                    if (so_in_frame && slice / 4 < so_index / slice_row_beats) begin
                        shown_pending[slice] = 1'b1;
                        shown_pending_version[slice] = rewrites[i].new_version;
                    end else begin
                        shown_version[slice] = rewrites[i].new_version;
                    end
                end
            end
        end
    endtask

    task automatic mark_job_done(input job_layout_t layout);
        for (int i = 0; i < rewrites.size(); i++) begin
            if (!rewrites[i].job_done) begin
                rewrites[i].first_address = 24'(layout.base + (4 * job_row + job_column) * layout.stride);
                rewrites[i].words = 24'(layout.stride);
                rewrites[i].job_done = 1'b1;
                rewrites[i].done_cycle = 64'(cycle);
                rewrites[i].write_cycle = 64'(cycle + random_range(STREAM_REWRITE, rewrite_delay_min, rewrite_delay_max));
                break;
            end
        end
    endtask

    // SCANOUT SINK
    function automatic longint start_latency(input int round_trip);
        return START_ROUND_TRIPS * (longint'(round_trip) + START_TRIP_CYCLES) + PIPELINE_CYCLES;
    endfunction

    // The gap before the first row after a job's start that holds its slice is bounded like a
    // gap with a job in it, even where the job ran earlier, or by L after the slice's last word
    // on pt_in_ if that is later. A gap elsewhere with no job in it must be empty.
    task automatic close_slice_row_gap();
        longint gap = cycle - so_gap_start;
        longint bound = -1;
        longint rewrite_bound = -1;
        longint limit;
        int row = so_index / slice_row_beats;
        bit held = 1'b0;
        longint latest_in = -1;
        int round_trip = gap_round_trip;
        string rewrite_term = "";
        string job_note = "";

        // The latest rewrite of a slice in the row sets the bound
        so_gap_open = 1'b0;
        for (int i = held_rows.size() - 1; i >= 0; i--) begin
            if (longint'(held_rows[i].frame) == frames_done && int'(held_rows[i].row) == row) begin
                held = 1'b1;
                if (!held_rows[i].passed) begin
                    report_error($sformatf("slice row %0d started at beat %0d while the rewrite of slice (%0d, %0d) in it is pending",
                                           row, so_index, held_rows[i].job_row, held_rows[i].job_column));
                end else begin
                    if (int'(held_rows[i].round_trip) > round_trip)
                        round_trip = int'(held_rows[i].round_trip);
                    if (longint'(held_rows[i].in_cycle) + start_latency(round_trip) - so_gap_start > rewrite_bound)
                        rewrite_bound = longint'(held_rows[i].in_cycle) + start_latency(round_trip) - so_gap_start;
                    if (longint'(held_rows[i].in_cycle) > latest_in)
                        latest_in = longint'(held_rows[i].in_cycle);
                end
                held_rows.delete(i);
            end
        end
        if (held)
            rewrite_gap_checks++;
        if (so_gap_job || held)
            bound = longint'(slice_width) * slice_height + 2 * round_trip + 2 * PIPELINE_CYCLES + so_gap_px_ready_low;

        if (bound >= 0) begin
            holdoff_checks++;
            limit = bound > rewrite_bound ? bound : rewrite_bound;
            if (gap > limit) begin
                if (rewrite_bound >= 0)
                    rewrite_term = $sformatf(" and L = 8(R + 24) + P after the rewrite's last word on pt_in_ = %0d", rewrite_bound);
                if (!so_gap_job)
                    job_note = ", no job in the gap";
                report_error($sformatf("slice-row gap %0d cycles at beat %0d exceeds W*H + 2R + 2P + %0d (re_px_ready low) = %0d%s (R %0d)%s",
                                       gap, so_index, so_gap_px_ready_low, bound, rewrite_term, round_trip, job_note));
            end else if (limit - gap < least_holdoff_margin)
                least_holdoff_margin = int'(limit - gap);
            if (rewrite_bound >= 0 && latest_in < so_gap_start)
                early_rewrite_gaps++;
            if (gap > bound && gap <= rewrite_bound) begin
                start_latency_needed++;
                trace($sformatf("slice-row gap %0d cycles before row %0d, within L after the rewrite (%0d) only, last word on pt_in_ %0d cycles after the gap opened",
                                gap, row, rewrite_bound, latest_in - so_gap_start));
            end
            if (!so_gap_job && so_gap_idle > 0) begin
                held_gaps_without_job++;
                trace($sformatf("slice-row gap %0d cycles before row %0d, held for a rewrite, with no job in it", gap, row));
            end
        end else if (so_gap_idle > 0) begin
            report_error($sformatf("%0d idle cycles with so_ready high at the slice-row boundary before beat %0d, no re-encoder job ran",
                                   so_gap_idle, so_index));
        end
    endtask

    task automatic close_frame_gap();
        longint gap = cycle - last_frame_last_cycle;
        longint limit = start_latency(frame_gap_round_trip) + FRAME_GAP_EXTRA;
        frame_gap_open = 1'b0;
        if (!frame_gap_clean || scanout_stop_cycle >= 0 || enable_cycle >= last_frame_last_cycle
                || memory_ready_percent < 100 || memory_inner_gap_percent > 0)
            return;
        frame_gap_checks++;
        if (gap > limit)
            report_error($sformatf("frame %0d offered its first beat %0d cycles after the previous frame's last, bound L + 16 = 8(R + 24) + P + 16 = %0d (R %0d)",
                                   frames_done, gap, limit, frame_gap_round_trip));
        else if (limit - gap < least_frame_gap_margin)
            least_frame_gap_margin = int'(limit - gap);
    endtask

    function automatic void report_idle_run();
        string job_note = job_outstanding ? ", with a re-encoder job outstanding" : "";
        if (so_idle_run > 0)
            report_error($sformatf("%0d cycles with so_valid low and so_ready high inside frame %0d, before beat %0d%s",
                                   so_idle_run, frames_done, so_idle_beat, job_note));
        so_idle_run = 0;
    endfunction

    task automatic check_scanout();
        bit first_offer;
        logic [95:0] expected;
        bit expected_row_end;

        if (!rst_n) begin
            if (so_in_frame)
                note($sformatf("frame dropped by the decode reset at beat %0d", so_index));
            report_idle_run();
            so_in_frame = 1'b0;
            so_gap_open = 1'b0;
            so_index = 0;
            frames_since_reset = 0;
            frame_done_cycle.delete();
            last_boundary_cycle = cycle;
            frame_gap_open = 1'b0;
            held_rows.delete();
            boundary_layouts = 1'b0;
            return;
        end

        // Idle inside a frame, reported once for each run of idle cycles
        if (so_in_frame && so_ready && so_valid !== 1'b1) begin
            if (so_gap_open) begin
                so_gap_idle++;
            end else begin
                if (so_idle_run == 0)
                    so_idle_beat = so_index;
                so_idle_run++;
            end
        end else if (so_valid === 1'b1 || !so_in_frame) begin
            report_idle_run();
        end

        // A job's first beat must fall at a slice-row boundary
        first_offer = job_outstanding && !job_first_offered && re_px_valid === 1'b1;
        if (first_offer) begin
            if (so_gap_open) begin
                so_gap_job = 1'b1;
                gap_jobs++;
            end else if (so_in_frame)
                report_error($sformatf("re-encoder job for slice (%0d, %0d) started inside a slice row, at beat %0d",
                                       job_row, job_column, so_index));
        end
        if (so_gap_open) begin
            if (re_px_ready !== 1'b1)
                so_gap_px_ready_low++;
            if (so_valid === 1'b1)
                close_slice_row_gap();
        end

        // Frames that follow one another, with no job, rewrite or reset between them, are at
        // most L + 16 apart. R is only a round trip where the memory takes every request at once
        // and sends each response's beats back to back.
        if (frame_gap_open && (job_outstanding || rewrites.size() > 0))
            frame_gap_clean = 1'b0;
        if (frame_gap_open && so_valid === 1'b1 && !so_in_frame)
            close_frame_gap();

        if (so_valid === 1'b1 && so_ready) begin
            if (!so_in_frame) begin
                if (so_frame_start !== 1'b1)
                    report_error($sformatf("scanout beat outside a frame without so_frame_start (frame %0d)", frames_done));
                if (scanout_stop_cycle >= 0 && last_boundary_cycle > scanout_stop_cycle)
                    report_error($sformatf("a frame started after scanout was stopped, at the frame boundary of cycle %0d",
                                           last_boundary_cycle));
                if (job_before_next_frame && !job_first_offered && job_outstanding)
                    report_error("frame started before the re-encoder job requested at the previous frame's end");
                foreach (rewrites[i])
                    if (rewrites[i].started && boundary_job(rewrites[i]))
                        boundary_frame_starts++;
                    else if (rewrites[i].started)
                        report_error($sformatf("frame started while the rewrite of slice (%0d, %0d) is pending (%0d of %0d words written)",
                                               rewrites[i].row, rewrites[i].column, rewrites[i].written, rewrites[i].words));
                for (int i = held_rows.size() - 1; i >= 0; i--)
                    if (longint'(held_rows[i].frame) == frames_done && held_rows[i].row == 0)
                        held_rows.delete(i);
                for (int slice = 0; slice < VERSIONED_SLICES; slice++) begin
                    if (shown_pending[slice])
                        shown_version[slice] = shown_pending_version[slice];
                    shown_pending[slice] = 1'b0;
                end
                job_before_next_frame = 1'b0;
                boundary_layouts = 1'b0;
                so_in_frame = 1'b1;
                so_index = 0;
                frame_first_cycle = cycle;
                trace($sformatf("frame %0d first beat", frames_done));
            end else if (so_frame_start !== 1'b0) begin
                report_error($sformatf("so_frame_start high inside a frame at beat %0d", so_index));
            end

            expected = scanout_expected(so_index);
            expected_row_end = (so_index + 1) % block_row_beats == 0;
            if (so_data !== expected)
                report_error($sformatf("so_data frame %0d beat %0d: %h, expected %h%s", frames_done, so_index, so_data, expected,
                                       swap_rewrites ? $sformatf(" (slice %0d, version %0d)", beat_slice(so_index),
                                                                 shown_version[beat_slice(so_index) % VERSIONED_SLICES])
                                                     : ""));
            if (so_row_end !== expected_row_end)
                report_error($sformatf("so_row_end %b at frame %0d beat %0d, expected %b", so_row_end, frames_done, so_index, expected_row_end));

            so_index++;
            if (so_index == frame_beats) begin
                so_in_frame = 1'b0;
                so_index = 0;
                frames_done++;
                frames_since_reset++;
                frame_done_cycle.push_back(cycle);
                last_frame_first_cycle = frame_first_cycle;
                last_frame_last_cycle = cycle;
                last_boundary_cycle = cycle;
                trace($sformatf("frame %0d last beat", frames_done - 1));
                for (int i = held_rows.size() - 1; i >= 0; i--)
                    if (longint'(held_rows[i].frame) < frames_done || layout_switch_armed)
                        held_rows.delete(i);
                // A job taken in this same cycle may also belong to the next frame
                if (layout_switch_armed) begin
                    switch_layout();
                    boundary_layouts = 1'b1;
                    if (job_outstanding && job_accept_cycle == cycle && !job_first_offered) begin
                        job_layouts[0] = current_layout();
                        job_layouts[1] = previous_layout;
                        job_choices = 2'b11;
                        job_between_layouts = 1'b1;
                    end
                end
                frame_gap_open = scanout_stop_cycle < 0 && enable_cycle >= 0
                                 && cycle > enable_cycle + hclk_in_clk(WRITE_CROSSING_HCLK);
                frame_gap_clean = !job_outstanding && rewrites.size() == 0;
                frame_gap_round_trip = 0;
            end else if (so_index % slice_row_beats == 0) begin
                trace($sformatf("slice row ends at beat %0d", so_index));
                so_gap_open = 1'b1;
                so_gap_start = cycle;
                so_gap_idle = 0;
                so_gap_px_ready_low = 0;
                so_gap_job = 1'b0;
                gap_round_trip = 0;
            end
        end
    endtask

    // RE-ENCODER SINK
    function automatic logic [95:0] job_expected(input int choice, input int frame_beat);
        return choice == 0 ? version_beat(job_version, frame_beat) : previous_expected[frame_beat];
    endfunction

    function automatic longint job_area();
        longint area = 0;
        for (int choice = 0; choice < 2; choice++)
            if (job_choices[choice] && longint'(job_layouts[choice].width) * job_layouts[choice].height > area)
                area = longint'(job_layouts[choice].width) * job_layouts[choice].height;
        return area;
    endfunction

    // A job that may use either frame's layout keeps the layouts that all its beats have matched,
    // so one that changes layout part way matches neither
    task automatic check_boundary_beat(input int image_slice);
        logic [1:0] matched = '0;
        int frame_beat [0:1];
        logic [95:0] expected [0:1];
        for (int choice = 0; choice < 2; choice++) begin
            frame_beat[choice] = -1;
            expected[choice] = '0;
            if (job_choices[choice] && image_slice >= 0)
                frame_beat[choice] = job_frame_beat(job_layouts[choice], image_slice / 4, image_slice % 4, job_beat);
            if (frame_beat[choice] >= 0 && frame_beat[choice] < int'(job_layouts[choice].frame_beats)) begin
                expected[choice] = job_expected(choice, frame_beat[choice]);
                matched[choice] = re_px_data === expected[choice]
                                  && re_px_last === (job_beat == int'(job_layouts[choice].beats) - 1);
            end
        end
        if (matched != '0)
            job_choices = matched;
        else if (job_choices == 2'b11)
            report_error($sformatf("re_px_data job (%0d, %0d) taken between frames, beat %0d: %h last %b, matches neither the next frame's configuration (%h, frame beat %0d) nor the previous frame's (%h, frame beat %0d)",
                                   job_row, job_column, job_beat, re_px_data, re_px_last,
                                   expected[0], frame_beat[0], expected[1], frame_beat[1]));
        else
            report_error($sformatf("re_px_data job (%0d, %0d) taken between frames, beat %0d: %h last %b, expected %h (frame beat %0d) with the %s frame's configuration, which its earlier beats used",
                                   job_row, job_column, job_beat, re_px_data, re_px_last,
                                   expected[job_choices[0] ? 0 : 1], frame_beat[job_choices[0] ? 0 : 1],
                                   job_choices[0] ? string'("next") : string'("previous")));
    endtask

    task automatic check_reencoder_beats();
        longint waited;
        longint bound;
        int frame_beat;
        int image_slice;
        int last_beat;

        if (!rst_n)
            return;

        if (job_outstanding && !job_first_offered && !so_ready)
            job_so_ready_low++;

        if (re_px_valid === 1'b1 && !job_outstanding) begin
            if (decode_running_sure)
                report_error("re_px_valid high with no re-encoder job outstanding");
            return;
        end
        if (!job_outstanding)
            return;

        // Wait bound, at the first beat offered
        if (re_px_valid === 1'b1 && !job_first_offered) begin
            job_first_offered = 1'b1;
            mark_job_started();
            trace($sformatf("job (%0d, %0d) first beat offered, scanout %s beat %0d%s", job_row, job_column,
                            so_in_frame ? string'("at") : string'("between frames,"), so_index,
                            so_gap_open ? string'(" (slice-row gap)") : string'("")));
            job_first_cycle = cycle;
            waited = cycle - job_accept_cycle;
            bound = 2 * job_area() + 512 + job_round_trip + PIPELINE_CYCLES + job_so_ready_low;
            if (waited > bound)
                report_error($sformatf("re-encoder job (%0d, %0d): first beat %0d cycles after acceptance, bound 2*W*H + 512 + R + P + %0d (so_ready low) = %0d (R %0d)",
                                       job_row, job_column, waited, job_so_ready_low, bound, job_round_trip));
            else if (bound - waited < least_wait_margin)
                least_wait_margin = int'(bound - waited);
        end

        if (re_px_valid === 1'b1 && re_px_ready) begin
            image_slice = 4 * job_row + job_column + job_slice_offset;
            if (job_between_layouts) begin
                check_boundary_beat(image_slice);
            end else begin
                frame_beat = image_slice < 0 ? int'(job_layouts[0].frame_beats)
                                             : job_frame_beat(job_layouts[0], image_slice / 4, image_slice % 4, job_beat);
                if (frame_beat >= int'(job_layouts[0].frame_beats)) begin
                    report_error($sformatf("bench: job (%0d, %0d) beat %0d lies outside the frame", job_row, job_column, job_beat));
                end else if (re_px_data !== version_beat(job_version, frame_beat)) begin
                    report_error($sformatf("re_px_data job (%0d, %0d) beat %0d: %h, expected %h (frame beat %0d%s)",
                                           job_row, job_column, job_beat, re_px_data, version_beat(job_version, frame_beat),
                                           frame_beat, swap_rewrites ? $sformatf(", version %0d", job_version) : ""));
                end
                if (re_px_last !== (job_beat == int'(job_layouts[0].beats) - 1))
                    report_error($sformatf("re_px_last %b on job (%0d, %0d) beat %0d of %0d",
                                           re_px_last, job_row, job_column, job_beat, job_layouts[0].beats));
            end
            job_beat++;
            last_beat = int'(job_layouts[job_choices[0] ? 0 : 1].beats);
            if (job_choices == 2'b11 && job_layouts[1].beats > job_layouts[0].beats)
                last_beat = int'(job_layouts[1].beats);
            if (job_beat == last_beat || re_px_last === 1'b1) begin
                job_outstanding = 1'b0;
                job_end_cycle = cycle;
                mark_job_done(job_layouts[job_choices[0] ? 0 : 1]);
                if (job_between_layouts) begin
                    boundary_jobs++;
                    if (job_choices == 2'b10)
                        boundary_previous_jobs++;
                end
                trace($sformatf("job (%0d, %0d) last beat taken", job_row, job_column));
                jobs_done++;
            end
        end
    endtask

    // Once valid is high, it stays high with the payload unchanged until the transfer
    task automatic check_handshake_stability();
        logic [32:0] fm_payload = {fm_req_addr, fm_req_beats};
        logic [97:0] so_payload = {so_data, so_frame_start, so_row_end};
        logic [96:0] re_payload = {re_px_data, re_px_last};

        if (rst_n && decode_running_sure) begin
            if (previous_fm_req_valid && !previous_fm_req_ready
                    && (fm_req_valid !== 1'b1 || fm_payload !== previous_fm_req_payload))
                report_error("fm_req_valid dropped or fm_req payload changed before the request was accepted");
            if (previous_so_valid && !previous_so_ready
                    && (so_valid !== 1'b1 || so_payload !== previous_so_payload))
                report_error($sformatf("so_valid dropped or so_ payload changed before beat %0d was taken", so_index));
            if (previous_re_px_valid && !previous_re_px_ready
                    && (re_px_valid !== 1'b1 || re_payload !== previous_re_px_payload))
                report_error("re_px_valid dropped or re_px_ payload changed before the beat was taken");
        end
        previous_fm_req_valid = fm_req_valid === 1'b1;
        previous_fm_req_ready = fm_req_ready;
        previous_fm_req_payload = fm_payload;
        previous_so_valid = so_valid === 1'b1;
        previous_so_ready = so_ready;
        previous_so_payload = so_payload;
        previous_re_px_valid = re_px_valid === 1'b1;
        previous_re_px_ready = re_px_ready;
        previous_re_px_payload = re_payload;
    endtask

    task automatic drive_decode_inputs();
        bit so_ready_next;
        bit frame_end_pending;
        bit pt_valid_next;
        logic [23:0] pt_address_next;
        logic [255:0] pt_data_next;
        longint index;

        // rst_n
        if (decode_reset_remaining > 0) begin
            decode_reset_remaining--;
            rst_n_next = 1'b0;
        end else begin
            rst_n_next = 1'b1;
        end
        rst_n <= rst_n_next;

        // so_ready, with the frame's last beat held for a frame-end request
        frame_end_pending = request_queue.size() > 0 && request_queue[0].at_frame_end && !request_offered
                            && so_in_frame && so_index == frame_beats - 1;
        if (so_ready_low_remaining > 0) begin
            so_ready_low_remaining--;
            so_ready_next = 1'b0;
        end else begin
            so_ready_next = random_percent(STREAM_SCANOUT, so_ready_percent);
        end
        if (frame_end_pending)
            so_ready_next = so_valid === 1'b1 && !so_ready && !job_outstanding;
        if (readies_high_in_reset && !rst_n_next)
            so_ready_next = 1'b1;
        so_ready <= so_ready_next;

        // re_px_ready
        if (re_px_ready_low_remaining > 0) begin
            re_px_ready_low_remaining--;
            re_px_ready <= 1'b0;
        end else begin
            re_px_ready <= random_percent(STREAM_REENCODER, re_px_ready_percent);
        end
        if (readies_high_in_reset && !rst_n_next)
            re_px_ready <= 1'b1;

        // Re-encoder request, offered only while its port is out of reset
        if (!rst_n_next) begin
            re_req_valid <= 1'b0;
            request_offered = 1'b0;
        end else if (!request_offered && request_queue.size() > 0
                     && (!request_queue[0].at_frame_end || so_ready_next && frame_end_pending)) begin
            offered_request = request_queue.pop_front();
            request_offered = 1'b1;
            offer_cycle = cycle;
            if (offered_request.at_frame_end)
                frame_end_offer_cycle = cycle;
            re_req_valid <= 1'b1;
            re_req_slice_row <= offered_request.row;
            re_req_slice_col <= offered_request.column;
        end else if (!request_offered) begin
            re_req_valid <= 1'b0;
            re_req_slice_row <= 12'(random_word(STREAM_REENCODER));
            re_req_slice_col <= 3'(random_word(STREAM_REENCODER));
        end

        // Pass-through runs in every state. Random traffic is kept off the modelled memory,
        // and the re-encoder's rewrite words take their cycles with random gaps between them.
        pt_valid_next = random_percent(STREAM_PASS_THROUGH, pt_valid_percent);
        pt_address_next = 24'(random_word(STREAM_PASS_THROUGH));
        pt_data_next = {random_word(STREAM_PASS_THROUGH), random_word(STREAM_PASS_THROUGH),
                        random_word(STREAM_PASS_THROUGH), random_word(STREAM_PASS_THROUGH),
                        random_word(STREAM_PASS_THROUGH), random_word(STREAM_PASS_THROUGH),
                        random_word(STREAM_PASS_THROUGH), random_word(STREAM_PASS_THROUGH)};
        if (2 * longint'(pt_address_next) >= image_offset_words && 2 * longint'(pt_address_next) < image_offset_words + MEMORY_WORDS)
            pt_address_next[23] = ~pt_address_next[23];
        if (rst_n_next && rewrites.size() > 0 && rewrites[0].job_done && rewrites[0].written < rewrites[0].words
                && cycle >= longint'(rewrites[0].write_cycle)
                && (rewrites[0].written == 0 || !random_percent(STREAM_REWRITE, rewrite_gap_percent))) begin
            pt_valid_next = 1'b1;
            pt_address_next = rewrites[0].first_address + rewrites[0].written;
            index = 2 * longint'(pt_address_next) - image_offset_words;
            if (index >= 0 && index + 1 < MEMORY_WORDS) begin
                if (rewrites[0].swap && index + 1 < SECOND_WORDS) begin
                    pt_data_next = {second_memory[index + 1], second_memory[index]};
                    second_memory[index] = frame_memory[index];
                    second_memory[index + 1] = frame_memory[index + 1];
                end else begin
                    pt_data_next = {frame_memory[index + 1], frame_memory[index]};
                end
            end
            rewrites[0].written = rewrites[0].written + 24'd1;
        end
        pt_in_valid <= pt_valid_next;
        pt_in_addr <= pt_address_next;
        pt_in_data <= pt_data_next;
    endtask

    // FABRIC DOMAIN MONITOR
    bit fabric_reset_seen = 1'b0;

    always @(posedge hclk) begin
        if (!run_finished) begin
            if (fabric_reset_seen) begin
                if (ahb_hreadyout !== 1'b1)
                    report_error($sformatf("ahb_hreadyout %b, must stay high (hresetn %b)", ahb_hreadyout, hresetn));
                if (ahb_hresp !== 1'b0)
                    report_error($sformatf("ahb_hresp %b, must stay low (OKAY)", ahb_hresp));
            end
            if (hresetn === 1'b0)
                fabric_reset_seen = 1'b1;
        end
    end

    // AHB-LITE MASTER
    // One process owns the bus. A request is a sequence of single transfers, run
    // pipelined with one address phase a cycle. With a reset pulse, hresetn is low
    // at exactly one hclk edge and the first address phase falls in the first cycle
    // after it rises. Inputs change 1 ns after the edge and read data is taken in
    // the middle of the data phase, because assignments from initial processes are
    // blocking in Verilator.
    localparam int MAX_SEQUENCE = 64;
    bit           sequence_write [0:MAX_SEQUENCE-1];
    logic [11:0]  sequence_address [0:MAX_SEQUENCE-1];
    logic [31:0]  sequence_wdata [0:MAX_SEQUENCE-1];
    logic [31:0]  sequence_rdata [0:MAX_SEQUENCE-1];
    longint       sequence_cycle [0:MAX_SEQUENCE-1];   // clk cycle at each read
    int sequence_count = 0;
    bit sequence_reset = 1'b0;
    bit sequence_start = 1'b0;

    task automatic ahb_drive_idle();
        bit selected = random_percent(STREAM_FABRIC, 50);
        ahb_hsel = selected;
        ahb_htrans = selected ? 2'b00 : 2'(random_range(STREAM_FABRIC, 0, 3));
        ahb_hwrite = random_percent(STREAM_FABRIC, 50);
        ahb_haddr = 12'(random_range(STREAM_FABRIC, 0, 9) * 4);
        ahb_hsize = 3'b010;
        ahb_hburst = 3'b000;
    endtask

    initial begin : ahb_master
        // Power-up: one hclk edge with hresetn low
        @(posedge hclk);
        #1.0;
        hresetn = 1'b1;
        forever begin
            wait (sequence_start);
            @(posedge hclk);
            #1.0;
            if (sequence_reset) begin
                hresetn = 1'b0;
                ahb_drive_idle();
                @(posedge hclk);
                #1.0;
                hresetn = 1'b1;
                trace("hresetn pulsed for one hclk cycle");
            end
            for (int step = 0; step <= sequence_count; step++) begin
                if (step < sequence_count) begin
                    ahb_hsel = 1'b1;
                    ahb_htrans = 2'b10;
                    ahb_hwrite = sequence_write[step];
                    ahb_haddr = sequence_address[step];
                    ahb_hsize = sequence_write[step] ? 3'(random_range(STREAM_FABRIC, 0, 2)) : 3'b010;
                    ahb_hburst = 3'b000;
                    ahb_hprot = 4'(random_word(STREAM_FABRIC));
                end else begin
                    ahb_drive_idle();
                end
                if (step >= 1 && sequence_write[step - 1])
                    ahb_hwdata = sequence_wdata[step - 1];
                else
                    ahb_hwdata = random_word(STREAM_FABRIC);
                if (step >= 1) begin
                    #2.0;
                    sequence_rdata[step - 1] = ahb_hrdata;
                    sequence_cycle[step - 1] = cycle;
                end
                @(posedge hclk);
                #1.0;
            end
            sequence_start = 1'b0;
        end
    end

    task automatic ahb_run(input int count, input bit pulse_reset);
        sequence_count = count;
        sequence_reset = pulse_reset;
        sequence_start = 1'b1;
        wait (!sequence_start);
    endtask

    task automatic write_register(input logic [11:0] address, input logic [31:0] value);
        sequence_write[0] = 1'b1;
        sequence_address[0] = address;
        sequence_wdata[0] = value;
        ahb_run(1, 1'b0);
    endtask

    task automatic read_register(input logic [11:0] address, output logic [31:0] value);
        sequence_write[0] = 1'b0;
        sequence_address[0] = address;
        ahb_run(1, 1'b0);
        value = sequence_rdata[0];
    endtask

    task automatic expect_register(input logic [11:0] address, input logic [31:0] expected, input string what);
        logic [31:0] value;
        read_register(address, value);
        if (value !== expected)
            report_error($sformatf("%s: register %03h reads %h, expected %h", what, address, value, expected));
    endtask

    task automatic pulse_fabric_reset();
        ahb_run(0, 1'b1);
    endtask

    task automatic wait_hclk(input int count);
        repeat (count) @(posedge hclk);
    endtask

    // COMMON TEST STEPS
    task automatic wait_clk(input int count);
        repeat (count) @(negedge clk);
    endtask

    task automatic wait_decode_running();
        while (!decode_running_sure)
            @(negedge clk);
    endtask

    // STATUS[1] reads 1 after a decode reset until the domain has taken the registers again
    task automatic wait_registers_taken();
        wait_decode_running();
        while (cycle <= config_deadline)
            @(negedge clk);
        wait_hclk(STATUS_CROSSING_HCLK + 2);
    endtask

    task automatic decode_reset(input int cycles);
        @(negedge clk);
        decode_reset_remaining = cycles;
        @(negedge clk);
    endtask

    task automatic check_reset_values(input string what);
        expect_register(CONTROL, 32'd0, what);
        expect_register(ERRORS, 32'd0, what);
        expect_register(FRAME_COUNT, 32'd0, what);
        expect_register(PANEL_WIDTH, 32'd1440, what);
        expect_register(PANEL_HEIGHT, 32'd3200, what);
        expect_register(SLICE_HEIGHT, 32'd20, what);
        expect_register(BITS_PER_PIXEL, 32'd96, what);
        expect_register(FRAME_BASE, 32'd0, what);
        expect_register(STATUS, 32'd0, what);
        expect_register(12'h024, 32'd0, {what, ", unlisted address"});
        expect_register(12'hFFC, 32'd0, {what, ", unlisted address"});
    endtask

    // The second image's geometry, bits per pixel and base, queued as one run of writes
    task automatic queue_second_config();
        for (int i = 0; i < 5; i++) begin
            sequence_write[i] = 1'b1;
            sequence_address[i] = PANEL_WIDTH + 12'(4 * i);
            sequence_wdata[i] = second_config[i];
        end
    endtask

    task automatic program_case();
        write_register(PANEL_WIDTH, panel_width);
        write_register(PANEL_HEIGHT, panel_height);
        write_register(SLICE_HEIGHT, slice_height);
        write_register(BITS_PER_PIXEL, bits_per_pixel);
        write_register(FRAME_BASE, frame_base);
        check_programmed("programmed geometry");
        // Writes reach the decode domain within 24 hclk cycles and must land before the enable
        wait_hclk(WRITE_CROSSING_HCLK);
    endtask

    task automatic check_programmed(input string what);
        expect_register(PANEL_WIDTH, panel_width, what);
        expect_register(PANEL_HEIGHT, panel_height, what);
        expect_register(SLICE_HEIGHT, slice_height, what);
        expect_register(BITS_PER_PIXEL, bits_per_pixel, what);
        expect_register(FRAME_BASE, frame_base, what);
    endtask

    task automatic start_scanout();
        held_rows.delete();
        scanout_stop_cycle = -1;
        write_register(CONTROL, 32'd1);
        enable_cycle = cycle;
    endtask

    // After the write has crossed, the frame in progress may finish but no other may start
    task automatic stop_scanout();
        write_register(CONTROL, 32'd0);
        @(negedge clk);
        scanout_stop_cycle = cycle + hclk_in_clk(WRITE_CROSSING_HCLK);
        trace($sformatf("CONTROL.enable cleared, no frame may start after a boundary past cycle %0d", scanout_stop_cycle));
    endtask

    // A frame begun before the stop may still show its first beat late. The wait ends
    // after a quiet spell, and the sink judges every frame start.
    task automatic wait_scanout_stopped();
        int quiet = 0;
        while (cycle <= scanout_stop_cycle)
            @(negedge clk);
        while (quiet < 1000) begin
            @(negedge clk);
            if (so_in_frame || so_valid === 1'b1)
                quiet = 0;
            else
                quiet++;
        end
    endtask

    task automatic wait_frames(input longint count);
        longint target = frames_done + count;
        while (frames_done < target)
            @(negedge clk);
    endtask

    task automatic wait_jobs_done();
        while (job_outstanding || request_offered || request_queue.size() > 0 || rewrites.size() > 0)
            @(negedge clk);
    endtask

    // Inside a slice row, between a third and two thirds of it
    task automatic wait_mid_slice_row();
        while (!(so_in_frame && !so_gap_open && so_index % slice_row_beats >= slice_row_beats / 3
                 && so_index % slice_row_beats < 2 * slice_row_beats / 3 + 1))
            @(negedge clk);
    endtask

    // Between a third and two thirds of the given slice row, in this frame or the next
    task automatic wait_mid_slice_row_in(input int row);
        while (!(so_in_frame && !so_gap_open && so_index / slice_row_beats == row
                 && so_index % slice_row_beats >= slice_row_beats / 3
                 && so_index % slice_row_beats < 2 * slice_row_beats / 3 + 1))
            @(negedge clk);
    endtask

    // A random beat of the first two slice rows, in the frame in progress if it has not
    // passed that beat yet, else in the next
    task automatic wait_early_slice_rows();
        int target = random_range(STREAM_TEST, 0, 2 * slice_row_beats - 1);
        while (so_in_frame && so_index > target)
            @(negedge clk);
        while (!(so_in_frame && so_index >= target))
            @(negedge clk);
    endtask

    task automatic queue_request(input int row, input int column, input bit at_frame_end, input bit immediate);
        reencoder_request_t request;
        request.row = 12'(row);
        request.column = 3'(column);
        request.at_frame_end = at_frame_end;
        request.immediate = immediate;
        request_queue.push_back(request);
    endtask

    task automatic run_job(input int row, input int column, input bit immediate);
        @(negedge clk);
        queue_request(row, column, 1'b0, immediate);
        wait_jobs_done();
    endtask

    // A random beat of the frame in progress, or a random cycle between two frames
    task automatic wait_random_frame_point();
        int target = random_range(STREAM_TEST, -1, frame_beats - 1);
        if (target < 0) begin
            wait_frames(1);
            wait_clk(random_range(STREAM_TEST, 0, 16));
        end else begin
            while (!(so_in_frame && so_index >= target))
                @(negedge clk);
        end
    endtask

    // Half the time a random cycle before the job's first beat (in a frame this
    // includes the wait for the slice-row boundary), else a random beat of the job
    task automatic wait_random_job_point();
        bit before_first = random_percent(STREAM_TEST, 50);
        int target = random_range(STREAM_TEST, 0, job_beats - 1);
        int delay = random_range(STREAM_TEST, 0, (so_in_frame ? slice_row_beats : 0) + 2 * PIPELINE_CYCLES);
        while (!job_outstanding)
            @(negedge clk);
        if (before_first) begin
            for (; delay > 0 && !job_first_offered; delay--)
                @(negedge clk);
        end else begin
            while (job_outstanding && job_beat < target)
                @(negedge clk);
        end
    endtask

    // Every ready is held high during the pulse, so an output left active in reset
    // would complete a transfer
    task automatic checked_decode_reset(input int length);
        int checked_before = reset_checked_cycles;
        readies_high_in_reset = 1'b1;
        decode_reset(length);
        while (rst_n !== 1'b1)
            @(negedge clk);
        readies_high_in_reset = 1'b0;
        if (reset_checked_cycles - checked_before != length - RESET_SETTLE + 1)
            report_error($sformatf("bench: %0d cycles judged in reset during a %0d-cycle pulse, %0d expected",
                                   reset_checked_cycles - checked_before, length, length - RESET_SETTLE + 1));
        wait_decode_running();
    endtask

    task automatic random_decode_reset(input string where);
        int length = random_range(STREAM_TEST, SHORTEST_RESET, LONGEST_RANDOM_RESET);
        string scanout_place = "between frames";
        string job_place = "no job";
        if (so_in_frame)
            scanout_place = $sformatf("frame beat %0d", so_index);
        if (job_outstanding)
            job_place = job_first_offered ? $sformatf("job (%0d, %0d) beat %0d", job_row, job_column, job_beat)
                                          : $sformatf("job (%0d, %0d) before its first beat", job_row, job_column);
        note($sformatf("rst_n low for %0d cycles %s: %s, %s", length, where, scanout_place, job_place));
        checked_decode_reset(length);
    endtask

    task automatic expect_status_busy(input bit busy, input string what);
        logic [31:0] value;
        read_register(STATUS, value);
        if (value[0] !== busy || value[31:2] !== '0)
            report_error($sformatf("%s: STATUS %h, busy must be %b", what, value, busy));
    endtask

    task automatic expect_errors(input int mask, input string what);
        expect_register(ERRORS, mask, what);
    endtask

    task automatic expect_frame_count(input string what);
        logic [31:0] value;
        read_register(FRAME_COUNT, value);
        if (value !== 32'(frames_since_reset & 16'hFFFF))
            report_error($sformatf("%s: FRAME_COUNT %0d, %0d frames completed since the decode reset",
                                   what, value, frames_since_reset));
    endtask

    task automatic set_memory(input int ready, input int latency_min, input int latency_max,
                              input int gap, input int inner_gap);
        memory_ready_percent = ready;
        memory_latency_min = latency_min;
        memory_latency_max = latency_max;
        memory_gap_percent = gap;
        memory_inner_gap_percent = inner_gap;
    endtask

    function automatic int random_slice_row();
        return random_range(STREAM_TEST, 0, slice_rows - 1);
    endfunction

    function automatic int frame_cycles_estimate(input int frames);
        return frames * (frame_beats * 100 / (so_ready_percent > 10 ? so_ready_percent : 10) + 4000);
    endfunction

    task automatic extend_watchdog(input longint cycles);
        watchdog_cycles = cycle + cycles;
    endtask

    // TESTS
    task automatic test_modes();
        load_case("modes");
        program_case();
        set_memory(85, 4, 40, 10, 5);
        so_ready_percent = 75;
        re_px_ready_percent = 80;
        extend_watchdog(frame_cycles_estimate(4) + 20000);

        start_scanout();
        while (!so_in_frame)
            @(negedge clk);
        expect_status_busy(1'b1, "during a frame");
        wait_frames(3);
        stop_scanout();
        wait_scanout_stopped();
        expect_status_busy(1'b0, "after scanout stopped");
        expect_errors(0, "clean stream");
        expect_frame_count("after three frames");
    endtask

    task automatic test_geometry();
        string cases [2] = '{"geom_h2", "geom_h20"};
        longint frames_before;
        foreach (cases[i]) begin
            load_case(cases[i]);
            program_case();
            set_memory(90, 4, 30, 5, 0);
            so_ready_percent = 90;
            extend_watchdog(frame_cycles_estimate(3) + 20000);
            start_scanout();
            wait_frames(2);
            stop_scanout();
            wait_scanout_stopped();
            expect_errors(0, {cases[i], " clean stream"});
            check_programmed({cases[i], " geometry kept"});
        end

        // Stuffed flat content at 12 bpp keeps scanout gap-free across slice rows
        load_case("flat");
        program_case();
        set_memory(100, 32, 32, 0, 0);
        so_ready_percent = 100;
        extend_watchdog(frame_cycles_estimate(2) + 20000);
        start_scanout();
        wait_frames(1);
        stop_scanout();
        wait_scanout_stopped();
        expect_errors(0, "flat clean stream");

        // Widest panel, over 4096 mux words a slice, one frame
        load_case("large");
        program_case();
        set_memory(90, 4, 30, 5, 0);
        so_ready_percent = 95;
        extend_watchdog(frame_cycles_estimate(1) + 20000);
        frames_before = frames_done;
        start_scanout();
        while (!so_in_frame)
            @(negedge clk);
        stop_scanout();
        wait_scanout_stopped();
        if (frames_done != frames_before + 1)
            report_error($sformatf("large: %0d frames completed, one expected", frames_done - frames_before));
        expect_errors(0, "large clean stream");
        check_programmed("large geometry kept");
    endtask

    task automatic test_bpp12();
        load_case("bpp12");
        program_case();
        set_memory(70, 2, 80, 0, 0);
        memory_hold_permille = 6;
        memory_hold_min = 30;
        memory_hold_max = 150;
        so_ready_percent = 95;
        extend_watchdog(frame_cycles_estimate(3) + 20000);
        start_scanout();
        wait_frames(2);
        stop_scanout();
        wait_scanout_stopped();
        expect_errors(0, "clean stream");
        note($sformatf("%0d fetch requests, round trip up to %0d cycles, %0d back-to-back 4-beat bursts to one slice",
                       fetch_requests, round_trip_max, back_to_back_bursts));
        if (back_to_back_bursts == 0)
            report_error("no back-to-back 4-beat responses to one slice were produced, the run misses its purpose");
    endtask

    task automatic test_reencoder();
        int row;
        longint jobs_before;
        int holdoff_before;
        int gap_jobs_before;
        longint request_frame;
        string fast_cases [2] = '{"flat", "geom_h20"};
        int fast_jobs [2] = '{6, 2};
        int column;
        int taken_row;
        int stall;
        load_case("modes");
        program_case();
        set_memory(100, 24, 24, 0, 0);
        so_ready_percent = 100;
        re_px_ready_percent = 100;
        extend_watchdog(frame_cycles_estimate(6) + 12 * (job_beats + 2000));

        // Scanout stopped
        row = random_slice_row();
        run_job(row, 1, 1'b1);
        re_px_ready_percent = 40;
        run_job(slice_rows - 1, 6, 1'b1);
        re_px_ready_percent = 100;
        @(negedge clk);
        queue_request(0, 3, 1'b0, 1'b1);
        while (!(job_outstanding && job_first_offered))
            @(negedge clk);
        re_px_ready_low_remaining = 200;
        expect_status_busy(1'b1, "during a re-encoder job");
        wait_jobs_done();

        // Back to back with scanout stopped
        @(negedge clk);
        queue_request(random_slice_row(), 0, 1'b0, 1'b1);
        queue_request(random_slice_row(), 2, 1'b0, 1'b0);
        wait_jobs_done();
        note($sformatf("%0d jobs with scanout stopped", jobs_done));

        // During frames
        start_scanout();
        wait_mid_slice_row();
        queue_request(random_slice_row(), 1, 1'b0, 1'b0);
        while (!job_outstanding)
            @(negedge clk);
        so_ready_low_remaining = 150;
        wait_jobs_done();

        wait_mid_slice_row();
        queue_request(random_slice_row(), 7, 1'b0, 1'b0);
        while (!(job_outstanding && job_first_offered))
            @(negedge clk);
        re_px_ready_low_remaining = 150;
        wait_jobs_done();

        wait_mid_slice_row();
        queue_request(random_slice_row(), 2, 1'b0, 1'b0);
        queue_request(random_slice_row(), 0, 1'b0, 1'b0);
        wait_jobs_done();

        // Request and the frame's last beat in the same cycle
        @(negedge clk);
        queue_request(random_slice_row(), 3, 1'b1, 1'b0);
        wait_jobs_done();
        wait_frames(1);

        stop_scanout();
        wait_scanout_stopped();
        expect_errors(0, "clean stream");
        note($sformatf("%0d jobs, %0d hold-off checks, least margin %0d cycles on the wait and %0d on the hold-off, R up to %0d",
                       jobs_done, holdoff_checks, least_wait_margin, least_holdoff_margin, round_trip_max));
        if (jobs_done != 10)
            report_error($sformatf("%0d re-encoder jobs completed, 10 were requested", jobs_done));

        // Jobs between slice rows inside a frame. A request in the first two of six slice rows
        // can find at most one more row committed ahead of it, so every job must run inside the
        // frame and be held to the hold-off bound.
        load_case("rows");
        program_case();
        set_memory(100, 16, 40, 0, 0);
        so_ready_percent = 100;
        re_px_ready_percent = 100;
        extend_watchdog(frame_cycles_estimate(ROW_JOBS + 2) + ROW_JOBS * (job_beats + 2000) + 20000);
        jobs_before = jobs_done;
        holdoff_before = holdoff_checks;
        least_wait_margin = 1 << 30;
        least_holdoff_margin = 1 << 30;
        start_scanout();
        for (int job = 0; job < ROW_JOBS; job++) begin
            wait_early_slice_rows();
            gap_jobs_before = gap_jobs;
            request_frame = frames_done;
            queue_request(random_slice_row(), random_range(STREAM_TEST, 0, 7), 1'b0, 1'b0);
            if (job == 1) begin
                while (!(job_outstanding && job_first_offered))
                    @(negedge clk);
                re_px_ready_low_remaining = 200;
            end
            wait_jobs_done();
            if (gap_jobs != gap_jobs_before + 1 || frames_done != request_frame)
                report_error($sformatf("rows: job %0d requested in the first two slice rows did not run between two slice rows of that frame",
                                       job));
        end
        stop_scanout();
        wait_scanout_stopped();
        expect_errors(0, "rows clean stream");
        note($sformatf("rows: %0d jobs, %0d hold-off checks, least margin %0d cycles on the wait and %0d on the hold-off, R up to %0d",
                       jobs_done - jobs_before, holdoff_checks - holdoff_before, least_wait_margin,
                       least_holdoff_margin, round_trip_max));
        if (jobs_done != jobs_before + ROW_JOBS)
            report_error($sformatf("rows: %0d re-encoder jobs completed, %0d were requested", jobs_done - jobs_before, ROW_JOBS));
        if (holdoff_checks - holdoff_before < 2)
            report_error($sformatf("rows: the hold-off bound was checked %0d times, at least twice expected",
                                   holdoff_checks - holdoff_before));

        // Back-to-back bursts to one decoder. Each job starts with scanout stopped and its
        // decoder's input buffer empty, and the memory takes every request at once and returns
        // every beat a fixed cycle later without a gap. A 96-beat slice at 12 bpp keeps the
        // fetch at its limit of outstanding beats from the first request on.
        load_case("flat");
        program_case();
        set_memory(100, BURST_LATENCY, BURST_LATENCY, 0, 0);
        memory_hold_permille = 0;
        re_px_ready_percent = 100;
        extend_watchdog(4 * (job_beats * 5 + 2000) + 20000);
        for (column = 0; column < 4; column++) begin
            wait_clk(64);
            if (fetch_queue.size() != 0 || fetch_continuation.size() != 0)
                report_error($sformatf("bench: reads still open before the burst job on column %0d", column));
            jobs_before = jobs_done;
            beat_run_longest = 0;
            row = random_slice_row();
            run_job(row, column, 1'b1);
            note($sformatf("bursts: job (%0d, %0d), longest run of response beats %0d", row, column, beat_run_longest));
            if (jobs_done != jobs_before + 1)
                report_error($sformatf("bursts: the job on column %0d did not complete", column));
            if (beat_run_longest < 8)
                report_error($sformatf("bursts: longest response run %0d beats on column %0d, 8 expected, the step misses its purpose",
                                       beat_run_longest, column));
        end
        expect_errors(0, "clean stream after the burst jobs");

        // Fastest frame memory, jobs back to back with scanout stopped
        foreach (fast_cases[i]) begin
            load_case(fast_cases[i]);
            program_case();
            set_memory(100, 1, 2, 0, 0);
            memory_hold_permille = 0;
            re_px_ready_percent = 100;
            extend_watchdog(fast_jobs[i] * (job_beats * 5 + 2000) + 20000);
            jobs_before = jobs_done;
            least_wait_margin = 1 << 30;
            round_trip_max = 0;
            beat_run_longest = 0;

            // Every column once, then column 3 twice in a row
            @(negedge clk);
            for (int job = 0; job < fast_jobs[i]; job++) begin
                column = job < 4 ? job : job == 4 ? 3 : random_range(STREAM_TEST, 0, 3);
                queue_request(random_slice_row(), column + 4 * random_range(STREAM_TEST, 0, 1), 1'b0, job == 0);
            end
            wait_jobs_done();
            note($sformatf("%s: %0d jobs back to back, least wait margin %0d cycles, R up to %0d, longest beat run %0d",
                           fast_cases[i], jobs_done - jobs_before, least_wait_margin, round_trip_max, beat_run_longest));
            if (jobs_done != jobs_before + fast_jobs[i])
                report_error($sformatf("%s: %0d re-encoder jobs completed, %0d were requested",
                                       fast_cases[i], jobs_done - jobs_before, fast_jobs[i]));
            if (beat_run_longest < 8)
                report_error($sformatf("%s: longest response run %0d beats, no back-to-back 4-beat responses, the phase misses its purpose",
                                       fast_cases[i], beat_run_longest));
        end
        expect_errors(0, "clean stream after the fast jobs");

        // Two-block slices with scanout held back. The fetch commits many short rows ahead of the
        // decoders, and a request taken during the stall must wait behind them and still run
        // between two slice rows of its frame.
        load_case("rows_small");
        program_case();
        set_memory(100, 16, 16, 0, 0);
        so_ready_percent = 100;
        re_px_ready_percent = 100;
        extend_watchdog(frame_cycles_estimate(SMALL_ROW_JOBS + 2) + SMALL_ROW_JOBS * (STALL_MAX + job_beats + 2000) + 20000);
        jobs_before = jobs_done;
        least_wait_margin = 1 << 30;
        least_holdoff_margin = 1 << 30;
        start_scanout();
        wait_frames(1);
        for (int job = 0; job < SMALL_ROW_JOBS; job++) begin
            wait_mid_slice_row_in(random_range(STREAM_TEST, 2, slice_rows / 2));
            request_frame = frames_done;
            gap_jobs_before = gap_jobs;
            stall = random_range(STREAM_TEST, STALL_MIN, STALL_MAX);
            so_ready_low_remaining = stall;
            wait_clk(random_range(STREAM_TEST, STALL_MIN / 4, STALL_MIN / 2));
            queue_request(random_slice_row(), random_range(STREAM_TEST, 0, 7), 1'b0, 1'b1);
            while (!job_outstanding)
                @(negedge clk);
            taken_row = so_index / slice_row_beats;
            if (so_ready_low_remaining == 0)
                report_error($sformatf("rows_small: job %0d was taken after so_ready rose, the step misses its purpose", job));
            while (job_outstanding && !job_first_offered)
                @(negedge clk);
            note($sformatf("rows_small: job (%0d, %0d) taken in slice row %0d during a %0d-cycle so_ready stall, first beat before row %0d",
                           job_row, job_column, taken_row, stall, so_index / slice_row_beats));
            wait_jobs_done();
            if (gap_jobs != gap_jobs_before + 1 || frames_done != request_frame)
                report_error($sformatf("rows_small: job %0d taken during the stall did not run between two slice rows of that frame", job));
        end
        wait_frames(1);
        stop_scanout();
        wait_scanout_stopped();
        expect_errors(0, "rows_small clean stream");
        note($sformatf("rows_small: %0d jobs, least margin %0d cycles on the wait and %0d on the hold-off",
                       jobs_done - jobs_before, least_wait_margin, least_holdoff_margin));
        if (jobs_done != jobs_before + SMALL_ROW_JOBS)
            report_error($sformatf("rows_small: %0d re-encoder jobs completed, %0d were requested",
                                   jobs_done - jobs_before, SMALL_ROW_JOBS));
    endtask

    task automatic test_reset_decode();
        logic [31:0] value;
        longint jobs_before;
        longint rise_cycle;
        int pulses [5] = '{SHORTEST_RESET, SHORTEST_RESET, SHORTEST_RESET, SHORTEST_RESET, 120};
        load_case("modes");
        program_case();
        set_memory(85, 4, 40, 5, 0);
        so_ready_percent = 90;
        extend_watchdog(frame_cycles_estimate(6) + 8 * (job_beats + 2000) + 20000);

        // Long pulse in a frame, with a job waiting for the slice-row boundary
        start_scanout();
        wait_frames(1);
        wait_mid_slice_row();
        queue_request(random_slice_row(), 2, 1'b0, 1'b0);
        while (!job_outstanding)
            @(negedge clk);
        decode_reset(200);
        queue_request(random_slice_row(), 1, 1'b0, 1'b0);
        wait_clk(40);
        read_register(STATUS, value);
        if (value[1] !== 1'b1)
            report_error($sformatf("STATUS %h during the decode reset, bit 1 must be 1", value));
        while (rst_n !== 1'b1)
            @(negedge clk);
        if (!request_offered)
            report_error("bench: re-encoder request not offered in the first cycle after rst_n rose");
        wait_registers_taken();
        read_register(STATUS, value);
        if (value[1] !== 1'b0)
            report_error($sformatf("STATUS %h after the decode reset and the register set's crossing, bit 1 must be 0", value));
        read_register(FRAME_COUNT, value);
        if (value > frames_since_reset)
            report_error($sformatf("FRAME_COUNT %0d after the decode reset, %0d frames completed since", value, frames_since_reset));
        expect_register(CONTROL, 1, "CONTROL kept through the decode reset");
        check_programmed("geometry kept through the decode reset");
        wait_jobs_done();
        wait_frames(2);

        // Shortest pulse during a job with scanout stopped
        stop_scanout();
        wait_scanout_stopped();
        jobs_before = jobs_done;
        @(negedge clk);
        queue_request(random_slice_row(), 3, 1'b0, 1'b1);
        while (!(job_outstanding && job_beat >= 8))
            @(negedge clk);
        decode_reset(SHORTEST_RESET);
        queue_request(random_slice_row(), 0, 1'b0, 1'b0);
        while (rst_n !== 1'b1)
            @(negedge clk);
        if (!request_offered)
            report_error("bench: re-encoder request not offered in the first cycle after rst_n rose");
        wait_jobs_done();
        if (jobs_done != jobs_before + 1)
            report_error("re-encoder job after the shortest decode reset did not complete");
        expect_frame_count("FRAME_COUNT with scanout stopped");

        // Shortest pulse in a frame
        start_scanout();
        wait_mid_slice_row();
        decode_reset(SHORTEST_RESET);
        queue_request(random_slice_row(), 1, 1'b0, 1'b0);
        wait_jobs_done();
        wait_frames(1);
        stop_scanout();
        wait_scanout_stopped();
        expect_frame_count("FRAME_COUNT after the frames");
        expect_errors(0, "clean stream");

        // Random pulses with scanout running, each followed by a whole frame
        extend_watchdog(frame_cycles_estimate(2 * RUNNING_RESETS) + (RUNNING_RESETS + STOPPED_RESETS) * (job_beats + 2000) + 20000);
        start_scanout();
        for (int pulse = 0; pulse < RUNNING_RESETS; pulse++) begin
            if (pulse % 2 == 0) begin
                wait_random_frame_point();
                random_decode_reset("in a frame");
            end else begin
                // Keep so_ready high here. With so_ready low at the end of a row, the job's
                // first beat can come before the row's last so_ beat, which the sink rejects.
                so_ready_percent = 100;
                wait_mid_slice_row();
                queue_request(random_slice_row(), random_range(STREAM_TEST, 0, 7), 1'b0, 1'b0);
                wait_random_job_point();
                random_decode_reset("in a job during scanout");
                so_ready_percent = 90;
            end
            while (frames_since_reset < 1)
                @(negedge clk);
        end
        stop_scanout();
        wait_scanout_stopped();
        expect_frame_count("FRAME_COUNT after the pulses during scanout");

        // Random pulses in jobs with scanout stopped, each followed by a whole job or frame
        for (int pulse = RUNNING_RESETS; pulse < RUNNING_RESETS + STOPPED_RESETS; pulse++) begin
            @(negedge clk);
            queue_request(random_slice_row(), random_range(STREAM_TEST, 0, 7), 1'b0, 1'b1);
            wait_random_job_point();
            random_decode_reset("in a job with scanout stopped");
            if (pulse % 2 == 0) begin
                jobs_before = jobs_done;
                run_job(random_slice_row(), random_range(STREAM_TEST, 0, 7), 1'b1);
                if (jobs_done != jobs_before + 1)
                    report_error($sformatf("re-encoder job after reset pulse %0d did not complete", pulse));
                wait_hclk(STATUS_CROSSING_HCLK + 2);
                expect_frame_count($sformatf("FRAME_COUNT after reset pulse %0d", pulse));
            end else begin
                start_scanout();
                while (!so_in_frame)
                    @(negedge clk);
                stop_scanout();
                wait_scanout_stopped();
                if (frames_since_reset != 1)
                    report_error($sformatf("%0d frames after reset pulse %0d, one expected", frames_since_reset, pulse));
                expect_frame_count($sformatf("FRAME_COUNT after reset pulse %0d", pulse));
            end
        end

        // Shortest pulses at every cycle offset after a frame's last beat, when the next frame is
        // being committed, each followed by a whole frame
        so_ready_percent = 100;
        set_memory(100, 16, 16, 0, 0);
        extend_watchdog(2 * (SWEEP_CYCLES + 1) * (frame_beats + job_beats + 2000) + 20000);
        start_scanout();
        wait_frames(1);
        for (int offset = 0; offset <= SWEEP_CYCLES; offset++) begin
            wait_clk(offset);
            checked_decode_reset(SHORTEST_RESET);
            while (frames_since_reset < 1)
                @(negedge clk);
        end
        stop_scanout();
        wait_scanout_stopped();
        expect_frame_count("FRAME_COUNT after the pulses swept over a frame start");
        jobs_before = jobs_done;
        run_job(random_slice_row(), random_range(STREAM_TEST, 0, 7), 1'b1);
        if (jobs_done != jobs_before + 1)
            report_error("re-encoder job after the pulses swept over a frame start did not complete");

        // The same after a job's acceptance with scanout stopped, each followed by a whole job
        for (int offset = 0; offset <= SWEEP_CYCLES; offset++) begin
            @(negedge clk);
            queue_request(random_slice_row(), random_range(STREAM_TEST, 0, 7), 1'b0, 1'b1);
            while (!job_outstanding)
                @(negedge clk);
            wait_clk(offset);
            checked_decode_reset(SHORTEST_RESET);
            jobs_before = jobs_done;
            run_job(random_slice_row(), random_range(STREAM_TEST, 0, 7), 1'b1);
            if (jobs_done != jobs_before + 1)
                report_error($sformatf("re-encoder job after a pulse %0d cycles after a job's acceptance did not complete", offset));
        end
        start_scanout();
        while (!so_in_frame)
            @(negedge clk);
        stop_scanout();
        wait_scanout_stopped();
        if (frames_since_reset != 1)
            report_error($sformatf("%0d frames after the pulses swept over a job's acceptance, one expected", frames_since_reset));
        expect_frame_count("FRAME_COUNT after the pulses swept over a job's acceptance");
        note($sformatf("%0d shortest pulses swept over frame starts and job acceptances", 2 * (SWEEP_CYCLES + 1)));

        read_register(STATUS, value);
        if (value !== 32'd0)
            report_error($sformatf("STATUS %h after the pulses, idle and out of reset expected", value));
        expect_register(CONTROL, 0, "CONTROL kept through the pulses");
        check_programmed("geometry kept through the pulses");
        expect_errors(0, "clean stream after the pulses");

        // rst_n alone with scanout running at the non-default geometry, bits per pixel and base
        // of bpp12, the shortest pulse at four clk phases of hclk and a long one. After each
        // pulse the domain must take the registers again without a write, restart at the top
        // of a frame, and decode a request offered in the first cycle after rst_n rises with
        // the registers' values.
        load_case("bpp12");
        place_second_image("rows_moved");
        program_case();
        set_memory(100, 8, 24, 0, 0);
        so_ready_percent = 100;
        re_px_ready_percent = 100;
        extend_watchdog(frame_cycles_estimate(12) + 6 * (job_beats + 2000) + 20000);
        start_scanout();
        foreach (pulses[i]) begin
            wait_frames(1);
            wait_mid_slice_row();
            @(posedge hclk);
            wait_clk(i % 4);
            jobs_before = jobs_done;
            decode_reset(pulses[i]);
            queue_request(random_slice_row(), random_range(STREAM_TEST, 0, 7), 1'b0, 1'b1);
            if (pulses[i] > SHORTEST_RESET) begin
                wait_clk(RESET_EXIT);
                wait_hclk(STATUS_CROSSING_HCLK + 3);
                read_register(STATUS, value);
                if (value[1] !== 1'b1 || rst_n !== 1'b0)
                    report_error($sformatf("STATUS %h during a %0d-cycle decode reset, bit 1 must be 1", value, pulses[i]));
            end
            while (rst_n !== 1'b1)
                @(negedge clk);
            rise_cycle = cycle;
            if (!request_offered)
                report_error("bench: re-encoder request not offered in the first cycle after rst_n rose");

            // FRAME_COUNT is back to 0 until the first frame after the reset completes
            wait_hclk(STATUS_CROSSING_HCLK + 2);
            read_register(FRAME_COUNT, value);
            if (value !== 32'd0 || frames_since_reset != 0)
                report_error($sformatf("FRAME_COUNT %0d after a %0d-cycle decode reset, %0d frames completed since, 0 expected",
                                       value, pulses[i], frames_since_reset));

            while (!job_outstanding && jobs_done == jobs_before)
                @(negedge clk);
            if (job_accept_cycle > rise_cycle + RESET_EXIT + hclk_in_clk(WRITE_CROSSING_HCLK) + 1)
                report_error($sformatf("request offered as rst_n rose taken %0d cycles later, the registers arrive within %0d",
                                       job_accept_cycle - rise_cycle, RESET_EXIT + hclk_in_clk(WRITE_CROSSING_HCLK)));
            while (!so_in_frame)
                @(negedge clk);
            read_register(STATUS, value);
            if (value[1:0] !== 2'b01)
                report_error($sformatf("STATUS %h in the first frame after a %0d-cycle decode reset, busy and out of reset expected",
                                       value, pulses[i]));
            wait_jobs_done();
            while (frames_since_reset < 2)
                @(negedge clk);
            if (jobs_done != jobs_before + 1)
                report_error($sformatf("the request offered after a %0d-cycle decode reset did not complete", pulses[i]));
            note($sformatf("bpp12: %0d-cycle decode reset, request taken %0d cycles after rst_n rose, %0d frames since",
                           pulses[i], job_accept_cycle - rise_cycle, frames_since_reset));
        end

        // The geometry, bits per pixel and base of rows_moved written while rst_n falls and
        // stays low. The domain must take them once it leaves reset, for the request offered
        // as rst_n rises and for the frames.
        wait_frames(1);
        wait_mid_slice_row();
        jobs_before = jobs_done;
        queue_second_config();
        fork
            ahb_run(5, 1'b0);
            begin
                wait_hclk(2);
                decode_reset(MOVED_RESET);
            end
        join
        if (rst_n !== 1'b0)
            report_error("bench: rst_n rose before the register writes were done");
        queue_request(random_range(STREAM_TEST, 0, int'(second_config[1] / second_config[2]) - 1),
                      random_range(STREAM_TEST, 0, 7), 1'b0, 1'b1);
        while (rst_n !== 1'b1)
            @(negedge clk);
        switch_layout();
        rise_cycle = cycle;
        while (!job_outstanding && jobs_done == jobs_before)
            @(negedge clk);
        if (job_accept_cycle > rise_cycle + RESET_EXIT + hclk_in_clk(WRITE_CROSSING_HCLK) + 1)
            report_error($sformatf("request offered as rst_n rose taken %0d cycles later, the registers arrive within %0d",
                                   job_accept_cycle - rise_cycle, RESET_EXIT + hclk_in_clk(WRITE_CROSSING_HCLK)));
        wait_jobs_done();
        while (frames_since_reset < 2)
            @(negedge clk);
        if (jobs_done != jobs_before + 1)
            report_error("the request offered after the decode reset with register writes in flight did not complete");
        note($sformatf("rows_moved written during a %0d-cycle decode reset, request taken %0d cycles after rst_n rose",
                       MOVED_RESET, job_accept_cycle - rise_cycle));

        stop_scanout();
        wait_scanout_stopped();
        wait_hclk(STATUS_CROSSING_HCLK + 2);
        expect_frame_count("FRAME_COUNT after the decode resets with scanout running");
        expect_status_busy(1'b0, "after the decode resets with scanout running");
        check_programmed("rows_moved registers after the decode reset");
        expect_errors(0, "clean stream after the decode resets with scanout running");
    endtask

    task automatic test_reset_fabric();
        longint request_frame;
        longint jobs_before;
        longint last_cycle;
        int gap_jobs_before;
        int boundary_before;
        int previous_before;
        longint accept_offset;
        load_case("modes");
        extend_watchdog(frame_cycles_estimate(4) + 30000);

        // Register file
        write_register(PANEL_WIDTH, 32'hFFFF_FFFF);
        write_register(PANEL_HEIGHT, 32'hFFFF_FFFF);
        write_register(SLICE_HEIGHT, 32'hFFFF_FFFF);
        write_register(BITS_PER_PIXEL, 32'hFFFF_FFFF);
        write_register(FRAME_BASE, 32'hFFFF_FFFF);
        write_register(CONTROL, 32'hFFFF_FFFE);
        write_register(STATUS, 32'hFFFF_FFFF);
        write_register(FRAME_COUNT, 32'hFFFF_FFFF);
        write_register(12'h024, 32'hFFFF_FFFF);
        expect_register(PANEL_WIDTH, 32'h0000_0FFF, "PANEL_WIDTH width");
        expect_register(PANEL_HEIGHT, 32'h0000_0FFF, "PANEL_HEIGHT width");
        expect_register(SLICE_HEIGHT, 32'h0000_0FFF, "SLICE_HEIGHT width");
        expect_register(BITS_PER_PIXEL, 32'h0000_00FF, "BITS_PER_PIXEL width");
        expect_register(FRAME_BASE, 32'h00FF_FFFF, "FRAME_BASE width");
        expect_register(CONTROL, 32'd0, "CONTROL reserved bits");
        expect_register(STATUS, 32'd0, "STATUS read-only");
        expect_register(FRAME_COUNT, 32'd0, "FRAME_COUNT read-only");
        expect_register(12'h024, 32'd0, "unlisted address");

        // A read right behind a write to the same register returns the new value
        sequence_write[0] = 1'b1; sequence_address[0] = FRAME_BASE; sequence_wdata[0] = 32'h0012_3456;
        sequence_write[1] = 1'b0; sequence_address[1] = FRAME_BASE;
        sequence_write[2] = 1'b1; sequence_address[2] = PANEL_HEIGHT; sequence_wdata[2] = 32'h0000_0A5A;
        sequence_write[3] = 1'b0; sequence_address[3] = PANEL_HEIGHT;
        ahb_run(4, 1'b0);
        if (sequence_rdata[1] !== 32'h0012_3456 || sequence_rdata[3] !== 32'h0000_0A5A)
            report_error($sformatf("read right after a write returned %h and %h, expected 00123456 and 00000a5a",
                                   sequence_rdata[1], sequence_rdata[3]));

        program_case();
        set_memory(90, 4, 30, 5, 0);
        so_ready_percent = 90;
        start_scanout();
        wait_frames(1);
        wait_mid_slice_row();

        // One-cycle pulse in a frame, then a write and a read right after it
        sequence_write[0] = 1'b1; sequence_address[0] = FRAME_BASE; sequence_wdata[0] = 32'h00AB_CDEF;
        sequence_write[1] = 1'b0; sequence_address[1] = PANEL_WIDTH;
        sequence_write[2] = 1'b0; sequence_address[2] = FRAME_BASE;
        ahb_run(3, 1'b1);
        @(negedge clk);
        scanout_stop_cycle = cycle + hclk_in_clk(WRITE_CROSSING_HCLK);
        if (sequence_rdata[1] !== 32'd1440)
            report_error($sformatf("PANEL_WIDTH read right after hresetn: %h, reset value 1440 expected", sequence_rdata[1]));
        if (sequence_rdata[2] !== 32'h00AB_CDEF)
            report_error($sformatf("FRAME_BASE written in the first cycle after hresetn reads %h", sequence_rdata[2]));
        expect_register(CONTROL, 32'd0, "after hresetn");
        expect_register(ERRORS, 32'd0, "after hresetn");
        expect_register(PANEL_WIDTH, 32'd1440, "after hresetn");
        expect_register(PANEL_HEIGHT, 32'd3200, "after hresetn");
        expect_register(SLICE_HEIGHT, 32'd20, "after hresetn");
        expect_register(BITS_PER_PIXEL, 32'd96, "after hresetn");
        if (!so_in_frame && frames_done < 2)
            report_error("the frame in progress did not finish after hresetn");
        wait_scanout_stopped();
        if (frames_done < 2)
            report_error("the frame in progress at hresetn did not complete");
        expect_status_busy(1'b0, "after the frame that hresetn stopped");

        // Second pulse, a read first
        sequence_write[0] = 1'b0; sequence_address[0] = FRAME_BASE;
        sequence_write[1] = 1'b1; sequence_address[1] = PANEL_WIDTH; sequence_wdata[1] = 32'd640;
        ahb_run(2, 1'b1);
        if (sequence_rdata[0] !== 32'd0)
            report_error($sformatf("FRAME_BASE read in the first cycle after hresetn: %h, reset value 0 expected", sequence_rdata[0]));
        expect_register(PANEL_WIDTH, 32'd640, "PANEL_WIDTH written right after hresetn");

        // Recovery
        program_case();
        start_scanout();
        wait_frames(1);
        stop_scanout();
        wait_scanout_stopped();
        expect_errors(0, "clean stream");

        // hresetn alone in a middle slice row of rows_h16, at a non-zero base and 10 bpp. The
        // frame, and a job taken after the pulse, finish with the frame's configuration, and
        // then nothing more comes on so_.
        load_case("rows_h16");
        program_case();
        set_memory(90, 4, 30, 5, 0);
        so_ready_percent = 100;
        re_px_ready_percent = 100;
        extend_watchdog(frame_cycles_estimate(6) + 2 * (job_beats + 2000) + 30000);
        start_scanout();
        wait_frames(1);
        wait_mid_slice_row_in(slice_rows / 2 - 1);
        request_frame = frames_done;
        jobs_before = jobs_done;
        gap_jobs_before = gap_jobs;
        pulse_fabric_reset();
        @(negedge clk);
        scanout_stop_cycle = cycle + hclk_in_clk(WRITE_CROSSING_HCLK);
        queue_request(random_slice_row(), random_range(STREAM_TEST, 0, 7), 1'b0, 1'b1);
        wait_jobs_done();
        while (frames_done == request_frame)
            @(negedge clk);
        last_cycle = cycle;
        while (cycle < last_cycle + 4000) begin
            @(negedge clk);
            if (so_valid === 1'b1) begin
                report_error($sformatf("so_valid high %0d cycles after the last frame that hresetn let finish",
                                       cycle - last_cycle));
                break;
            end
        end
        if (jobs_done != jobs_before + 1 || gap_jobs != gap_jobs_before + 1)
            report_error("the job taken after hresetn did not run between two slice rows of the frame in flight");
        if (frames_done != request_frame + 1)
            report_error($sformatf("%0d frames completed after hresetn, only the one in flight expected", frames_done - request_frame));
        expect_register(PANEL_WIDTH, 32'd1440, "PANEL_WIDTH after hresetn in rows_h16");
        expect_register(FRAME_BASE, 32'd0, "FRAME_BASE after hresetn in rows_h16");
        expect_status_busy(1'b0, "after the frame that hresetn let finish");

        // A new geometry, bits per pixel and base written early in a frame. The frame, and a
        // job taken after the write has crossed, keep the frame's configuration, and the next
        // frames show rows_moved from its own part of memory.
        load_case("rows_h16");
        place_second_image("rows_moved");
        program_case();
        extend_watchdog(frame_cycles_estimate(6) + 2 * (job_beats + 2000) + 30000);
        start_scanout();
        wait_frames(1);
        while (!(so_in_frame && so_index < slice_row_beats / 4))
            @(negedge clk);
        request_frame = frames_done;
        jobs_before = jobs_done;
        gap_jobs_before = gap_jobs;
        layout_switch_armed = 1'b1;
        queue_second_config();
        ahb_run(5, 1'b0);
        wait_hclk(WRITE_CROSSING_HCLK);
        if (!so_in_frame || frames_done != request_frame || so_index >= 2 * slice_row_beats)
            report_error($sformatf("bench: the register write crossed at frame %0d beat %0d, too late for a job in frame %0d",
                                   frames_done, so_index, request_frame));
        queue_request(random_slice_row(), random_range(STREAM_TEST, 0, 7), 1'b0, 1'b1);
        while (!job_outstanding && jobs_done == jobs_before)
            @(negedge clk);
        if (!so_in_frame || frames_done != request_frame)
            report_error("bench: the job after the register write was not taken in the frame of the write");
        wait_jobs_done();
        if (jobs_done != jobs_before + 1 || gap_jobs != gap_jobs_before + 1)
            report_error("the job taken after the register write did not run between two slice rows of the frame in flight");
        while (frames_done < request_frame + 3)
            @(negedge clk);
        stop_scanout();
        wait_scanout_stopped();
        if (layout_switch_armed || frame_base != second_config[4])
            report_error("bench: scanout did not move to rows_moved");
        check_programmed("rows_moved registers");
        expect_errors(0, "clean stream after the move to rows_moved");

        // Scanout moves between rows_moved and rows_h16 at a frame's last beat, and a job is taken
        // between that beat and the next frame's first. The first request meets the last beat, the
        // others come up to 200 cycles after it. Either frame's configuration may serve the job,
        // but one of them for all of its beats.
        for (int change = 0; change < BOUNDARY_CHANGES; change++) begin
            place_second_image(change % 2 == 0 ? "rows_h16" : "rows_moved");
            extend_watchdog(frame_cycles_estimate(8) + 2 * (job_beats + 2000) + 30000);
            start_scanout();
            wait_frames(1);
            while (!(so_in_frame && so_index < slice_row_beats / 4))
                @(negedge clk);
            request_frame = frames_done;
            jobs_before = jobs_done;
            boundary_before = boundary_jobs;
            previous_before = boundary_previous_jobs;
            layout_switch_armed = 1'b1;
            queue_second_config();
            ahb_run(5, 1'b0);
            wait_hclk(WRITE_CROSSING_HCLK);
            if (change == 0) begin
                queue_request(random_slice_row(), random_range(STREAM_TEST, 0, 7), 1'b1, 1'b0);
            end else begin
                while (frames_done == request_frame)
                    @(negedge clk);
                wait_clk(random_range(STREAM_TEST, 0, BOUNDARY_DELAY_MAX));
                queue_request(random_slice_row(), random_range(STREAM_TEST, 0, 7), 1'b0, 1'b1);
            end
            while (!job_outstanding && jobs_done == jobs_before)
                @(negedge clk);
            accept_offset = job_accept_cycle - last_frame_last_cycle;
            if (so_in_frame || frames_done != request_frame + 1)
                report_error($sformatf("bench: the job of layout change %0d was not taken between frame %0d's last beat and the next frame's first",
                                       change, request_frame));
            wait_jobs_done();
            wait_frames(1);
            stop_scanout();
            wait_scanout_stopped();
            if (layout_switch_armed || frame_base != second_config[4])
                report_error($sformatf("bench: scanout did not move to the second image at layout change %0d", change));
            if (jobs_done != jobs_before + 1 || boundary_jobs != boundary_before + 1)
                report_error($sformatf("layout change %0d: the job taken between the frames did not complete", change));
            note($sformatf("layout change %0d: job (%0d, %0d) taken %0d cycles after frame %0d's last beat used the %s frame's configuration",
                           change, job_row, job_column, accept_offset, request_frame,
                           boundary_previous_jobs != previous_before ? string'("previous") : string'("next")));
        end
        check_programmed("registers after the layout changes");
        expect_errors(0, "clean stream after the layout changes");
    endtask

    task automatic test_frame_count();
        longint target;
        longint previous = 0;
        longint low_cycle;
        longint high_cycle;
        longint low_count;
        longint high_count;
        int reads = 0;
        int window = hclk_in_clk(STATUS_CROSSING_HCLK + 2) + 16;

        load_case("geom_h2");
        program_case();
        set_memory(100, 8, 8, 0, 0);
        so_ready_percent = 100;
        target = 40000 / (frame_beats + 200);
        if (target < 18)
            target = 18;
        if (target > 40)
            target = 40;
        extend_watchdog(frame_cycles_estimate(int'(target) + 2) + 20000);

        start_scanout();
        while (frames_done < target) begin
            for (int i = 0; i < 16; i++) begin
                sequence_write[i] = 1'b0;
                sequence_address[i] = FRAME_COUNT;
            end
            ahb_run(16, 1'b0);
            for (int i = 0; i < 16; i++) begin
                // Old or new count of the read's window, never another value
                high_cycle = sequence_cycle[i];
                low_cycle = high_cycle - hclk_in_clk(2) - window;
                low_count = 0;
                high_count = 0;
                foreach (frame_done_cycle[k]) begin
                    if (frame_done_cycle[k] <= low_cycle)
                        low_count++;
                    if (frame_done_cycle[k] <= high_cycle + 8)
                        high_count++;
                end
                if (sequence_rdata[i] < low_count || sequence_rdata[i] > high_count || sequence_rdata[i] < previous)
                    report_error($sformatf("FRAME_COUNT read %0d while the count went from %0d to %0d (previous read %0d)",
                                           sequence_rdata[i], low_count, high_count, previous));
                previous = sequence_rdata[i];
                reads++;
            end
        end
        stop_scanout();
        wait_scanout_stopped();
        expect_frame_count("FRAME_COUNT after the frames");
        note($sformatf("%0d FRAME_COUNT reads over %0d frames", reads, frames_done));
    endtask

    // The image is moved up four slices, so that FRAME_BASE steps of one slice pair
    // every slice with every decoder. Each decoder must flag the same errors for a
    // slice, and the flags of all slices together must equal the case's.
    task automatic decode_on_every_decoder(input string name);
        int slices = 4 * slice_rows;
        int case_base = frame_base;
        int slice;
        logic [31:0] value;
        logic [2:0] flags [0:63][0:3];
        logic [2:0] union_flags = '0;
        string flagged = "";

        if (slices > 64) begin
            report_error($sformatf("bench: case %s has %0d slices, at most 64 are decoded on every decoder", name, slices));
            return;
        end
        program_case();
        extend_watchdog(4 * slices * (2 * job_beats + 2000) + 20000);
        image_offset_words = 8 * longint'(slice_stride);

        for (int step = 0; step < 4; step++) begin
            frame_base = case_base + step * slice_stride;
            derive_geometry();
            frame_end_word = frame_first_word + 8 * longint'(slice_stride) * (slice_rows + 1);
            job_slice_offset = step - 4;
            write_register(FRAME_BASE, frame_base);
            wait_hclk(WRITE_CROSSING_HCLK);
            for (int row = 0; row <= slice_rows; row++) begin
                for (int column = 0; column < 4; column++) begin
                    slice = 4 * row + column + job_slice_offset;
                    if (slice >= 0 && slice < slices) begin
                        write_register(ERRORS, 32'h7);
                        wait_hclk(CLEAR_CROSSING_HCLK);
                        expect_errors(0, $sformatf("%s before slice %0d on decoder %0d", name, slice, column));
                        run_job(row, column, 1'b1);
                        wait_hclk(STATUS_CROSSING_HCLK + 2);
                        read_register(ERRORS, value);
                        flags[slice][column] = value[2:0];
                        if (value[31:3] !== '0)
                            report_error($sformatf("%s: ERRORS %h, reserved bits set", name, value));
                    end
                end
            end
        end

        image_offset_words = 0;
        job_slice_offset = 0;
        frame_base = case_base;
        derive_geometry();
        write_register(FRAME_BASE, frame_base);
        wait_hclk(WRITE_CROSSING_HCLK);

        for (slice = 0; slice < slices; slice++) begin
            for (int column = 1; column < 4; column++)
                if (flags[slice][column] !== flags[slice][0])
                    report_error($sformatf("%s slice (%0d, %0d): decoder %0d flags ERRORS %b, decoder 0 flags %b",
                                           name, slice / 4, slice % 4, column, flags[slice][column], flags[slice][0]));
            for (int column = 0; column < 4; column++)
                union_flags |= flags[slice][column];
            if (flags[slice][0] != 0)
                flagged = {flagged, $sformatf(" (%0d, %0d) %b", slice / 4, slice % 4, flags[slice][0])};
        end
        note($sformatf("%s: %0d slices decoded on each decoder, flagged:%s", name, slices, flagged == "" ? " none" : flagged));
        if (union_flags !== 3'(expected_error_mask))
            report_error($sformatf("%s: the slices flag ERRORS %b together, the case expects %b", name, union_flags, 3'(expected_error_mask)));
    endtask

    task automatic test_errors();
        string cases [6] = '{"err_mode", "err_width", "err_underflow", "err_header", "err_width_luma", "err_co"};
        logic [2:0] remaining;
        foreach (cases[i]) begin
            load_case(cases[i]);
            program_case();
            set_memory(90, 4, 30, 5, 0);
            so_ready_percent = 90;
            extend_watchdog(frame_cycles_estimate(3) + 4 * (job_beats + 2000) + 20000);
            start_scanout();
            while (!so_in_frame)
                @(negedge clk);
            stop_scanout();
            wait_scanout_stopped();
            wait_hclk(STATUS_CROSSING_HCLK + 2);
            expect_errors(expected_error_mask, {cases[i], " sticky bits"});

            run_job(random_slice_row(), random_range(STREAM_TEST, 0, 3), 1'b1);
            wait_hclk(STATUS_CROSSING_HCLK + 2);
            expect_errors(expected_error_mask, {cases[i], " sticky bits after a job"});

            if (cases[i] == "err_underflow") begin
                pulse_fabric_reset();
                expect_errors(0, "ERRORS right after hresetn");
                wait_hclk(2 * CLEAR_CROSSING_HCLK);
                expect_errors(0, "ERRORS after hresetn");
            end else begin
                write_register(ERRORS, ~expected_error_mask & 7);
                wait_hclk(CLEAR_CROSSING_HCLK);
                expect_errors(expected_error_mask, {cases[i], " after clearing the other bits"});

                // One bit a write, the others must stay
                remaining = 3'(expected_error_mask);
                for (int index = 0; index < 3; index++) begin
                    if (remaining[index]) begin
                        remaining[index] = 1'b0;
                        write_register(ERRORS, 32'd1 << index);
                        wait_hclk(CLEAR_CROSSING_HCLK);
                        expect_errors(remaining, $sformatf("%s after clearing bit %0d", cases[i], index));
                    end
                end
                if (expected_error_mask == 0)
                    report_error($sformatf("case %s: no error bit expected in an error case", cases[i]));
            end

            decode_on_every_decoder(cases[i]);
        end
    endtask

    task automatic test_workload();
        longint cycles;
        real pixels_per_ns;
        load_case("workload");
        program_case();
        set_memory(100, 32, 32, 0, 0);
        so_ready_percent = 100;
        extend_watchdog(frame_cycles_estimate(2) + 20000);
        if (slice_rows < 2)
            report_error("the workload case has fewer than two slice rows");
        start_scanout();
        wait_frames(1);
        stop_scanout();
        cycles = last_frame_last_cycle - last_frame_first_cycle + 1;
        pixels_per_ns = 4.0 * frame_beats / (cycles * clk_period_ns);
        $display("FIGURE gpixel_per_s %0.4f", pixels_per_ns);
        $display("FIGURE cycles %0d", cycles);
        if (pixels_per_ns < 4.0)
            report_error($sformatf("throughput %0.4f Gpixel/s below 4.0 (%0d beats in %0d cycles)", pixels_per_ns, frame_beats, cycles));
        wait_scanout_stopped();
        expect_errors(0, "clean stream");
    endtask

    task automatic test_reset_both();
        load_case("modes");
        program_case();
        set_memory(90, 4, 30, 5, 0);
        so_ready_percent = 90;
        extend_watchdog(frame_cycles_estimate(4) + 30000);
        start_scanout();
        wait_frames(1);
        wait_mid_slice_row();

        scanout_stop_cycle = cycle;
        fork
            decode_reset(SHORTEST_RESET);
            pulse_fabric_reset();
        join
        wait_decode_running();
        wait_clk(hclk_in_clk(2 * WRITE_CROSSING_HCLK));
        if (so_in_frame || frames_since_reset != 0)
            report_error("scanout ran after both resets");
        wait_hclk(STATUS_CROSSING_HCLK + 2);
        check_reset_values("after both resets");

        program_case();
        start_scanout();
        wait_frames(1);
        stop_scanout();
        wait_scanout_stopped();
        expect_errors(0, "clean stream");
    endtask

    // Every rewrite exchanges its slice for the other version, so the bench knows from each
    // job's place in the frame which version every later scanout decode must show
    task automatic rewrite_job_in_frame(input string name, input int request_row, input int slice_row, input int column);
        longint request_frame;
        int gap_jobs_before = gap_jobs;
        wait_mid_slice_row_in(request_row);
        request_frame = frames_done;
        queue_request(slice_row, column, 1'b0, 1'b1);
        wait_jobs_done();
        if (gap_jobs != gap_jobs_before + 1 || frames_done != request_frame)
            report_error($sformatf("%s: the job for slice (%0d, %0d) requested in slice row %0d did not run between two slice rows of that frame",
                                   name, slice_row, column, request_row));
    endtask

    // STATUS.busy read back to back over a job and its rewrite, with scanout stopped. The rewrite
    // starts long after the job's last beat, so only the pending rewrite keeps the block busy then.
    // A read is judged from 4 hclk cycles after the job's first beat, and one more for the read
    // itself, until the cycle in which the slice's last word is on pt_out_.
    task automatic check_busy_while_pending(input string name);
        longint settle = hclk_in_clk(STATUS_CROSSING_HCLK + 1);
        longint rewrites_before = rewrites_done;
        longint read_cycle;
        longint first_failure = -1;
        logic [31:0] failed_value;
        int judged = 0;
        int pending_only = 0;
        int failures = 0;
        int row = random_slice_row();
        int column = random_range(STREAM_TEST, 0, 7);
        int delay_min = rewrite_delay_min;
        int delay_max = rewrite_delay_max;

        rewrite_delay_min = BUSY_REWRITE_DELAY;
        rewrite_delay_max = BUSY_REWRITE_DELAY;
        @(negedge clk);
        queue_request(row, column, 1'b0, 1'b1);
        while (!(job_outstanding && job_first_offered))
            @(negedge clk);
        for (int i = 0; i < 16; i++) begin
            sequence_write[i] = 1'b0;
            sequence_address[i] = STATUS;
        end
        while (rewrites_done == rewrites_before) begin
            ahb_run(16, 1'b0);
            for (int i = 0; i < 16; i++) begin
                read_cycle = sequence_cycle[i];
                if (read_cycle >= job_first_cycle + settle
                        && (rewrites_done == rewrites_before || read_cycle <= rewrite_end_cycle)) begin
                    judged++;
                    if (!job_outstanding && read_cycle > job_end_cycle + settle)
                        pending_only++;
                    if (sequence_rdata[i][0] !== 1'b1) begin
                        failures++;
                        if (first_failure < 0) begin
                            first_failure = read_cycle;
                            failed_value = sequence_rdata[i];
                        end
                    end
                end
            end
        end
        rewrite_delay_min = delay_min;
        rewrite_delay_max = delay_max;

        note($sformatf("%s: STATUS read %0d times over job (%0d, %0d) and its rewrite, %0d of them with only the rewrite pending",
                       name, judged, row, column & 3, pending_only));
        if (failures > 0)
            report_error($sformatf("%s: STATUS.busy read 0 in %0d of %0d reads over job (%0d, %0d) and its rewrite, first STATUS %h at cycle %0d, %0d cycles after the job's last beat and %0d before the slice's last word left on pt_out_",
                                   name, failures, judged, row, column & 3, failed_value, first_failure,
                                   first_failure - job_end_cycle, rewrite_end_cycle - first_failure));
        if (pending_only < BUSY_PENDING_READS)
            report_error($sformatf("%s: %0d STATUS reads fell while only the rewrite was pending, at least %0d expected, the step misses its purpose",
                                   name, pending_only, BUSY_PENDING_READS));
    endtask

    task automatic test_rewrite();
        string cases [2] = '{"rows_h2", "rows_h16"};
        int row;
        int column;
        int first_row;
        int first_column;
        int next_row_before;
        int gap_checks_before;
        int latency_needed_before;
        int early_gaps_before;
        longint rewrites_before;

        foreach (cases[i]) begin
            load_case(cases[i]);
            use_second_versions({cases[i], "_v2"});
            program_case();
            set_memory(100, 16, 40, 0, 0);
            memory_hold_permille = 0;
            so_ready_percent = 100;
            re_px_ready_percent = 100;
            rewrite_delay_min = 0;
            rewrite_delay_max = 300;
            rewrite_gap_percent = 40;
            next_row_before = next_row_rewrites;
            gap_checks_before = rewrite_gap_checks;
            latency_needed_before = start_latency_needed;
            early_gaps_before = early_rewrite_gaps;
            rewrites_before = rewrites_done;
            longest_rewrite_wait = 0;
            least_holdoff_margin = 1 << 30;
            extend_watchdog(frame_cycles_estimate(12) + 8 * (job_beats + slice_row_beats + 2000) + 30000);

            check_busy_while_pending(cases[i]);

            // Scanout stopped. A frame enabled during the job must wait for the rewrite.
            @(negedge clk);
            queue_request(random_slice_row(), random_range(STREAM_TEST, 0, 3), 1'b0, 1'b1);
            while (!job_first_offered || !job_outstanding)
                @(negedge clk);
            start_scanout();
            wait_jobs_done();
            wait_frames(1);

            // In frames, requested in a slice row g with two more rows after it. A job runs after
            // row g, or after row g + 1 where that row was already committed, so slices in rows
            // g + 1 and g + 2 each fall in the row right after the job for one of the two, and in
            // a later row or a row already scanned for the other. Row g + 3 is always later, row
            // g or above always scanned. The first slice is rewritten twice, which swaps it back.
            first_row = random_range(STREAM_TEST, 1, slice_rows - 2);
            first_column = random_range(STREAM_TEST, 0, 3);
            rewrite_job_in_frame(cases[i], first_row - 1, first_row, first_column);
            row = random_range(STREAM_TEST, 0, slice_rows - 3);
            rewrite_job_in_frame(cases[i], row, row + 2, random_range(STREAM_TEST, 0, 7));
            rewrite_job_in_frame(cases[i], 0, slice_rows - 1, random_range(STREAM_TEST, 0, 3));
            row = random_range(STREAM_TEST, 1, slice_rows - 3);
            rewrite_job_in_frame(cases[i], row, random_range(STREAM_TEST, 0, row), random_range(STREAM_TEST, 0, 3));
            rewrite_job_in_frame(cases[i], first_row > 1 ? first_row - 2 : 0, first_row, first_column + 4);

            // A rewrite that outlasts a whole slice row, so that a gap before the slice's row
            // waits for its last word
            rewrite_delay_min = slice_row_beats + 100;
            rewrite_delay_max = slice_row_beats + 100;
            rewrite_job_in_frame(cases[i], 0, 2, random_range(STREAM_TEST, 0, 3));

            // One that passes shortly before the end of the row after the job, so that the
            // slice's row may start up to L after the last word
            rewrite_delay_min = slice_row_beats - 100;
            rewrite_delay_max = slice_row_beats - 100;
            rewrite_job_in_frame(cases[i], 0, 2, random_range(STREAM_TEST, 0, 3));
            rewrite_delay_min = 0;
            rewrite_delay_max = 300;
            wait_frames(2);

            stop_scanout();
            wait_scanout_stopped();
            expect_errors(0, {cases[i], " clean stream"});
            note($sformatf("%s: %0d rewrites, %0d jobs just before their slice's row, %0d gaps before a row held for a rewrite (%0d within L of the rewrite only, %0d opened within L after it had passed), longest wait for a rewrite %0d cycles, least hold-off margin %0d",
                           cases[i], rewrites_done - rewrites_before, next_row_rewrites - next_row_before,
                           rewrite_gap_checks - gap_checks_before, start_latency_needed - latency_needed_before,
                           early_rewrite_gaps - early_gaps_before,
                           longest_rewrite_wait, least_holdoff_margin));
            if (next_row_rewrites - next_row_before < 1)
                report_error($sformatf("%s: no job ran just before its own slice's row, the run misses its purpose", cases[i]));
            if (start_latency_needed - latency_needed_before < 1)
                report_error($sformatf("%s: no slice-row gap needed the start latency after a rewrite, the run misses its purpose", cases[i]));
            if (rewrite_gap_checks - gap_checks_before < 1)
                report_error($sformatf("%s: no slice-row gap came before a row held for a rewrite, the run misses its purpose", cases[i]));
        end
        swap_rewrites = 1'b0;
    endtask

    // RUN
    initial begin
        for (int i = 0; i < 2; i++) begin
            pt_history_valid[i] = 1'b0;
            pt_history_addr[i] = '0;
            pt_history_data[i] = '0;
        end
        if (!$value$plusargs("test=%s", test_name))
            test_name = "modes";
        if (!$value$plusargs("seed=%d", seed))
            seed = 1;
        void'($value$plusargs("case_dir=%s", case_dir));
        void'($value$plusargs("max_printed=%d", max_printed_errors));
        verbose = $test$plusargs("verbose");
        seed_streams(seed);
        $display("test %s, seed %0d, clk period %0.3f ns", test_name, seed, clk_period_ns);

        // Power-up: the shortest legal rst_n pulse and one hclk cycle of hresetn
        wait_registers_taken();
        check_reset_values("after power-up");

        case (test_name)
            "modes":        test_modes();
            "geometry":     test_geometry();
            "bpp12":        test_bpp12();
            "reencoder":    test_reencoder();
            "reset_decode": test_reset_decode();
            "reset_fabric": test_reset_fabric();
            "frame_count":  test_frame_count();
            "errors":       test_errors();
            "workload":     test_workload();
            "reset_both":   test_reset_both();
            "rewrite":      test_rewrite();
            default:        report_error($sformatf("unknown test %s", test_name));
        endcase

        note($sformatf("%0d frames, %0d re-encoder jobs, %0d fetch requests, %0d pass-through cycles checked, %0d clk cycles",
                       frames_done, jobs_done, fetch_requests, pt_checked, cycle));
        note($sformatf("most beats outstanding by decoder: %0d %0d %0d %0d",
                       outstanding_peak[0], outstanding_peak[1], outstanding_peak[2], outstanding_peak[3]));
        note($sformatf("start latency: %0d gaps before a row held for a rewrite, %0d of them idle with no job, %0d within L of the rewrite only, %0d opened within L after the rewrite had passed, %0d frame gaps within L + 16 (least margin %0d), %0d frames started during a boundary job's rewrite",
                       rewrite_gap_checks, held_gaps_without_job, start_latency_needed, early_rewrite_gaps, frame_gap_checks,
                       frame_gap_checks > 0 ? least_frame_gap_margin : 0, boundary_frame_starts));
        finish_run();
    end

endmodule
