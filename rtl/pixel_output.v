// Scanout and re-encoder pixel streams from the decoders' block buffers.
module pixel_output #(
    parameter NUM_DECODERS = 4
) (
    input  wire                       clk,
    input  wire                       rst_n,
    input  wire                       scan_en,

    // OUTPUT JOBS
    input  wire                       job_valid,
    output wire                       job_ready,
    input  wire                       job_reencode,
    input  wire [1:0]                 job_decoder,
    input  wire [6:0]                 job_width_blocks,
    input  wire [10:0]                job_block_rows,
    input  wire                       job_first_row,
    input  wire                       job_last_row,
    input  wire                       job_resync,

    // DECODER PIXELS
    input  wire [NUM_DECODERS-1:0]    px_valid,
    output wire [NUM_DECODERS-1:0]    px_ready,
    input  wire [96*NUM_DECODERS-1:0] px_data,
    input  wire                       buffers_filled,   // from the fetch unit

    // SCANOUT
    output reg                        so_valid,
    input  wire                       so_ready,
    output reg  [95:0]                so_data,
    output reg                        so_frame_start,
    output reg                        so_row_end,

    // RE-ENCODER
    output reg                        re_px_valid,
    input  wire                       re_px_ready,
    output reg  [95:0]                re_px_data,
    output reg                        re_px_last,

    // EVENTS
    output reg                        frame_done,          // last beat of a frame taken
    output wire                       reencode_finishing,  // last beat of a re-encoder job taken now
    output wire                       idle                 // no job queued or in progress
);

    localparam integer LAST_DECODER_INDEX = NUM_DECODERS - 1;
    localparam [1:0]   LAST_DECODER       = LAST_DECODER_INDEX[1:0];

    // JOB QUEUE
    wire        queue_empty;
    wire        queue_full;
    wire [23:0] queue_head;

    wire        head_resync       = queue_head[23];
    wire        head_reencode     = queue_head[22];
    wire [1:0]  head_decoder      = queue_head[21:20];
    wire [6:0]  head_width_blocks = queue_head[19:13];
    wire [10:0] head_block_rows   = queue_head[12:2];
    wire        head_first_row    = queue_head[1];
    wire        head_last_row     = queue_head[0];

    reg         current_valid_q;
    reg         current_reencode_q;
    reg         current_first_row_q;
    reg         current_last_row_q;
    reg         current_sync_q;          // wait for every decoder's first block
    reg         previous_reencode_q;
    reg  [6:0]  last_column_q;
    reg  [10:0] last_block_row_q;

    // POSITION IN THE JOB
    reg  [1:0]  beat_q;
    reg  [1:0]  source_q;
    reg  [6:0]  column_q;
    reg  [10:0] block_row_q;
    reg         at_start_q;

    reg         so_skid_valid_q;
    reg         re_skid_valid_q;

    wire path_ready    = current_reencode_q ? ~re_skid_valid_q : ~so_skid_valid_q;

    // A frame, the first row after a re-encoder job, and a row that waited for a rewrite start once
    // every decoder has its first block and its input buffer is as full as the fetch can make it.
    // No decoder then runs dry before its next response arrives.
    wire start_allowed = ~(at_start_q & current_sync_q) | ((&px_valid) & buffers_filled);
    wire take          = current_valid_q & path_ready & start_allowed;
    wire transfer      = take & px_valid[source_q];

    wire [95:0] source_data = px_data[96*source_q +: 96];

    wire last_beat      = (beat_q == 2'd3);
    wire last_source    = current_reencode_q | (source_q == LAST_DECODER);
    wire last_column    = (column_q == last_column_q);
    wire last_block_row = (block_row_q == last_block_row_q);
    wire block_end      = last_beat & last_source;
    wire row_end        = block_end & last_column;
    wire job_end        = row_end & last_block_row;

    wire frame_start_flag = at_start_q & current_first_row_q;
    wire frame_last_flag  = job_end & current_last_row_q;
    wire job_done         = transfer & job_end;
    wire load             = (~current_valid_q | job_done) & ~queue_empty;
    wire previous_was_reencode = current_valid_q ? current_reencode_q : previous_reencode_q;

    genvar decoder;
    generate
        for (decoder = 0; decoder < NUM_DECODERS; decoder = decoder + 1) begin : ready_select
            localparam [1:0] DECODER_INDEX = decoder;

            assign px_ready[decoder] = take & (source_q == DECODER_INDEX);
        end
    endgenerate

    register_fifo #(
        .WIDTH      (24),
        .INDEX_BITS (2)
    ) u_job_fifo (
        .clk       (clk),
        .rst_n     (rst_n),
        .push      (job_valid & ~queue_full),
        .push_data ({job_resync, job_reencode, job_decoder, job_width_blocks, job_block_rows, job_first_row, job_last_row}),
        .pop       (load),
        .head      (queue_head),
        .empty     (queue_empty),
        .full      (queue_full)
    );

    assign job_ready = ~queue_full;
    assign idle      = ~current_valid_q & queue_empty;

    // CURRENT JOB
    always @(posedge clk) begin
        if (!rst_n) begin
            current_valid_q     <= 1'b0;
            current_reencode_q  <= 1'b0;
            current_first_row_q <= 1'b0;
            current_last_row_q  <= 1'b0;
            current_sync_q      <= 1'b0;
            previous_reencode_q <= 1'b0;
            last_column_q       <= 7'd0;
            last_block_row_q    <= 11'd0;
        end else begin
            if (job_done)
                previous_reencode_q <= current_reencode_q;
            if (load) begin
                current_valid_q     <= 1'b1;
                current_reencode_q  <= head_reencode;
                current_first_row_q <= head_first_row & ~head_reencode;
                current_last_row_q  <= head_last_row & ~head_reencode;
                current_sync_q      <= ~head_reencode & (head_first_row | previous_was_reencode | head_resync);
                last_column_q       <= head_width_blocks - 7'd1;
                last_block_row_q    <= head_block_rows - 11'd1;
            end else if (job_done) begin
                current_valid_q     <= 1'b0;
            end
        end
    end

    // Block order is beats, then decoders 0 to 3 (scanout only), then block columns, then block rows
    always @(posedge clk) begin
        if (!rst_n) begin
            beat_q      <= 2'd0;
            source_q    <= 2'd0;
            column_q    <= 7'd0;
            block_row_q <= 11'd0;
            at_start_q  <= 1'b0;
        end else if (load) begin
            beat_q      <= 2'd0;
            source_q    <= head_reencode ? head_decoder : 2'd0;
            column_q    <= 7'd0;
            block_row_q <= 11'd0;
            at_start_q  <= 1'b1;
        end else if (transfer) begin
            beat_q     <= beat_q + 2'd1;
            at_start_q <= 1'b0;
            if (last_beat && !current_reencode_q)
                source_q <= source_q + 2'd1;
            if (block_end)
                column_q <= last_column ? 7'd0 : column_q + 7'd1;
            if (row_end)
                block_row_q <= block_row_q + 11'd1;
        end
    end

    // SCANOUT OUTPUT REGISTER AND SKID
    wire scan_push     = transfer & ~current_reencode_q;
    wire scan_out_free = ~so_valid | so_ready;
    reg  so_frame_last_q;
    reg  so_skid_frame_start_q;
    reg  so_skid_row_end_q;
    reg  so_skid_frame_last_q;

    always @(posedge clk) begin
        if (!rst_n) begin
            so_valid              <= 1'b0;
            so_frame_start        <= 1'b0;
            so_row_end            <= 1'b0;
            so_frame_last_q       <= 1'b0;
            so_skid_valid_q       <= 1'b0;
            so_skid_frame_start_q <= 1'b0;
            so_skid_row_end_q     <= 1'b0;
            so_skid_frame_last_q  <= 1'b0;
        end else if (scan_out_free) begin
            if (so_skid_valid_q) begin
                so_valid        <= 1'b1;
                so_frame_start  <= so_skid_frame_start_q;
                so_row_end      <= so_skid_row_end_q;
                so_frame_last_q <= so_skid_frame_last_q;
                so_skid_valid_q <= 1'b0;
            end else if (scan_push) begin
                so_valid        <= 1'b1;
                so_frame_start  <= frame_start_flag;
                so_row_end      <= row_end;
                so_frame_last_q <= frame_last_flag;
            end else begin
                so_valid        <= 1'b0;
            end
        end else if (scan_push) begin
            so_skid_valid_q       <= 1'b1;
            so_skid_frame_start_q <= frame_start_flag;
            so_skid_row_end_q     <= row_end;
            so_skid_frame_last_q  <= frame_last_flag;
        end
    end

    // Each pixel register has its own clock gate, opened only in a cycle in which it loads. So
    // so_ready reaches one gate enable instead of a mux select on every bit.
    wire        so_load = scan_out_free & (so_skid_valid_q | scan_push);
    wire        so_skid_clock;
    wire        so_data_clock;
    reg  [95:0] so_skid_data_q;

    clock_gate u_so_skid_gate (
        .clk       (clk),
        .enable    (scan_push),
        .rst_n     (rst_n),
        .scan_en   (scan_en),
        .gated_clk (so_skid_clock)
    );

    clock_gate u_so_data_gate (
        .clk       (clk),
        .enable    (so_load),
        .rst_n     (rst_n),
        .scan_en   (scan_en),
        .gated_clk (so_data_clock)
    );

    // The skid takes every beat pushed. Its copy counts only while its valid is set, and nothing
    // is pushed while it is full.
    always @(posedge so_skid_clock) begin
        so_skid_data_q <= source_data;
    end

    always @(posedge so_data_clock) begin
        so_data <= so_skid_valid_q ? so_skid_data_q : source_data;
    end

    // RE-ENCODER OUTPUT REGISTER AND SKID
    wire reencode_push     = transfer & current_reencode_q;
    wire reencode_out_free = ~re_px_valid | re_px_ready;
    reg  re_skid_last_q;

    always @(posedge clk) begin
        if (!rst_n) begin
            re_px_valid     <= 1'b0;
            re_px_last      <= 1'b0;
            re_skid_valid_q <= 1'b0;
            re_skid_last_q  <= 1'b0;
        end else if (reencode_out_free) begin
            if (re_skid_valid_q) begin
                re_px_valid     <= 1'b1;
                re_px_last      <= re_skid_last_q;
                re_skid_valid_q <= 1'b0;
            end else if (reencode_push) begin
                re_px_valid     <= 1'b1;
                re_px_last      <= job_end;
            end else begin
                re_px_valid     <= 1'b0;
            end
        end else if (reencode_push) begin
            re_skid_valid_q <= 1'b1;
            re_skid_last_q  <= job_end;
        end
    end

    wire        re_load = reencode_out_free & (re_skid_valid_q | reencode_push);
    wire        re_skid_clock;
    wire        re_data_clock;
    reg  [95:0] re_skid_data_q;

    clock_gate u_re_skid_gate (
        .clk       (clk),
        .enable    (reencode_push),
        .rst_n     (rst_n),
        .scan_en   (scan_en),
        .gated_clk (re_skid_clock)
    );

    clock_gate u_re_data_gate (
        .clk       (clk),
        .enable    (re_load),
        .rst_n     (rst_n),
        .scan_en   (scan_en),
        .gated_clk (re_data_clock)
    );

    always @(posedge re_skid_clock) begin
        re_skid_data_q <= source_data;
    end

    always @(posedge re_data_clock) begin
        re_px_data <= re_skid_valid_q ? re_skid_data_q : source_data;
    end

    // EVENTS
    always @(posedge clk) begin
        if (!rst_n)
            frame_done <= 1'b0;
        else
            frame_done <= so_valid & so_ready & so_frame_last_q;
    end

    // Unregistered, so that re_req_ready can rise in the cycle after the job's last beat
    assign reencode_finishing = re_px_valid & re_px_ready & re_px_last;

endmodule
