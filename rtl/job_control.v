// Scanout frames and re-encoder slice jobs for the slice decoders.
module job_control #(
    parameter NUM_DECODERS = 4
) (
    input  wire                    clk,
    input  wire                    rst_n,

    // CONFIGURATION
    input  wire                    config_enable,
    input  wire [11:0]             config_panel_width,
    input  wire [11:0]             config_panel_height,
    input  wire [11:0]             config_slice_height,
    input  wire [7:0]              config_bits_per_pixel,
    input  wire [23:0]             config_frame_base,
    input  wire                    config_update,

    // RE-ENCODER REQUESTS
    input  wire                    re_req_valid,
    output reg                     re_req_ready,
    input  wire [11:0]             re_req_slice_row,
    input  wire [2:0]              re_req_slice_col,

    // SLICE JOBS
    output reg  [NUM_DECODERS-1:0] job_valid,
    input  wire [NUM_DECODERS-1:0] job_ready,
    output wire [6:0]              job_width_blocks,
    output wire [10:0]             job_block_rows,
    output wire [7:0]              job_bpp,
    output wire [18:0]             job_mux_words,

    // FETCH JOBS
    output reg                     fetch_job_valid,
    output reg  [1:0]              fetch_job_decoder,
    output reg  [24:0]             fetch_job_address,
    output reg  [17:0]             fetch_job_beats,
    input  wire [NUM_DECODERS-1:0] fetch_job_space,

    // OUTPUT JOBS
    output reg                     output_job_valid,
    input  wire                    output_job_ready,
    input  wire                    output_idle,
    output wire                    output_job_reencode,
    output wire [1:0]              output_job_decoder,
    output wire [6:0]              output_job_width_blocks,
    output wire [10:0]             output_job_block_rows,
    output wire                    output_job_first_row,
    output wire                    output_job_last_row,
    output wire                    output_job_resync,    // a row that waited for a rewrite starts like a frame

    // REWRITES LEAVING ON THE PASS-THROUGH
    input  wire                    pass_out_valid,
    input  wire [23:0]             pass_out_addr,

    // PROGRESS
    input  wire                    frame_done,
    input  wire                    reencode_finishing,   // last beat of the re-encoder job taken now
    input  wire                    decoders_idle,
    output reg                     busy
);

    localparam [1:0] PLAN_IDLE     = 2'd0;
    localparam [1:0] PLAN_ROW      = 2'd1;
    localparam [1:0] PLAN_REENCODE = 2'd2;

    localparam integer LAST_DECODER_INDEX = NUM_DECODERS - 1;
    localparam [1:0]   LAST_DECODER       = LAST_DECODER_INDEX[1:0];

    // Cycles from a configuration change to settled geometry, and from a change of the job's
    // inputs (request, configuration, frame start or end) to a settled slice address
    localparam [3:0] SETTLE_CONFIG   = 4'd15;
    localparam [4:0] SETTLE_ADDRESS  = 5'd24;
    localparam [4:0] SETTLE_REQUEST  = 5'd10;

    // GEOMETRY OF THE LATEST CONFIGURATION
    // Recomputed every cycle from the held configuration. Products take a multiple of 0 to 3 of the
    // wide operand for each two bits of the narrow one, with the triple computed a stage ahead,
    // so that every stage is a mux and a short sum.
    reg  [6:0]  geometry_width_blocks_q;
    reg  [10:0] geometry_block_rows_q;
    reg  [7:0]  geometry_bpp_q;
    reg  [14:0] geometry_blocks_low_q;
    reg  [13:0] geometry_blocks_high_q;
    reg  [17:0] geometry_blocks_q;
    reg  [19:0] geometry_blocks_triple_q;
    reg  [21:0] geometry_bits_low_q;
    reg  [21:0] geometry_bits_high_q;
    reg  [25:0] geometry_bits_q;
    reg  [17:0] geometry_stride_q;       // S, 256-bit words a slice
    reg  [19:0] geometry_stride_triple_q;

    // Multiple 0 to 3 of a value whose triple is given
    function [21:0] multiple;
        input [1:0]  digit;
        input [19:0] single;
        input [19:0] triple;
        begin
            case (digit)
                2'd0:    multiple = 22'd0;
                2'd1:    multiple = {2'd0, single};
                2'd2:    multiple = {1'd0, single, 1'b0};
                default: multiple = {2'd0, triple};
            endcase
        end
    endfunction

    wire [19:0] blocks_wide = {2'd0, geometry_blocks_q};
    wire [19:0] stride_wide = {2'd0, geometry_stride_q};
    wire [21:0] bits_part_0 = multiple(geometry_bpp_q[1:0], blocks_wide, geometry_blocks_triple_q);
    wire [21:0] bits_part_1 = multiple(geometry_bpp_q[3:2], blocks_wide, geometry_blocks_triple_q);
    wire [21:0] bits_part_2 = multiple(geometry_bpp_q[5:4], blocks_wide, geometry_blocks_triple_q);
    wire [21:0] bits_part_3 = multiple(geometry_bpp_q[7:6], blocks_wide, geometry_blocks_triple_q);

    always @(posedge clk) begin
        geometry_width_blocks_q  <= config_panel_width[11:5];
        geometry_block_rows_q    <= config_slice_height[11:1];
        geometry_bpp_q           <= config_bits_per_pixel;
        geometry_blocks_low_q    <= {11'd0, geometry_width_blocks_q[3:0]} * {4'd0, geometry_block_rows_q};
        geometry_blocks_high_q   <= {11'd0, geometry_width_blocks_q[6:4]} * {3'd0, geometry_block_rows_q};
        geometry_blocks_q        <= {3'd0, geometry_blocks_low_q} + {geometry_blocks_high_q, 4'd0};
        geometry_blocks_triple_q <= blocks_wide + {blocks_wide[18:0], 1'b0};
        geometry_bits_low_q      <= bits_part_0 + {bits_part_1[19:0], 2'd0};
        geometry_bits_high_q     <= bits_part_2 + {bits_part_3[19:0], 2'd0};
        geometry_bits_q          <= {4'd0, geometry_bits_low_q} + {geometry_bits_high_q, 4'd0};
        geometry_stride_q        <= geometry_bits_q[25:8] + {17'd0, |geometry_bits_q[7:0]};
        geometry_stride_triple_q <= stride_wide + {stride_wide[18:0], 1'b0};
    end

    // CONFIGURATION OF A RE-ENCODER JOB
    // A job inside a frame uses the frame's copy, and one between frames the latest geometry
    reg  [6:0]  frame_width_blocks_q;
    reg  [10:0] frame_block_rows_q;
    reg  [7:0]  frame_bpp_q;
    reg  [17:0] frame_stride_q;
    reg  [19:0] frame_stride_triple_q;
    reg  [23:0] frame_base_q;
    reg  [11:0] frame_panel_height_q;
    reg  [11:0] frame_slice_height_q;
    reg  [1:0]  frames_in_flight_q;      // a frame being planned or scanned out
    reg  [1:0]  plan_state_q;

    wire        in_frame = (frames_in_flight_q != 2'd0);

    reg  [6:0]  job_width_blocks_q;
    reg  [10:0] job_block_rows_q;
    reg  [7:0]  job_bpp_q;
    reg  [17:0] job_stride_q;
    reg  [19:0] job_stride_triple_q;
    reg  [17:0] job_stride_less_q;       // S - 1
    reg  [23:0] job_base_q;

    // Held while a started job waits for its decoder, so the job keeps the configuration it started with
    always @(posedge clk) begin
        if (plan_state_q != PLAN_REENCODE) begin
            if (in_frame) begin
                job_width_blocks_q  <= frame_width_blocks_q;
                job_block_rows_q    <= frame_block_rows_q;
                job_bpp_q           <= frame_bpp_q;
                job_stride_q        <= frame_stride_q;
                job_stride_triple_q <= frame_stride_triple_q;
                job_stride_less_q   <= frame_stride_q - 18'd1;
                job_base_q          <= frame_base_q;
            end else begin
                job_width_blocks_q  <= geometry_width_blocks_q;
                job_block_rows_q    <= geometry_block_rows_q;
                job_bpp_q           <= geometry_bpp_q;
                job_stride_q        <= geometry_stride_q;
                job_stride_triple_q <= geometry_stride_triple_q;
                job_stride_less_q   <= geometry_stride_q - 18'd1;
                job_base_q          <= config_frame_base;
            end
        end
    end

    // RE-ENCODER SLICE ADDRESS
    reg  [11:0] reencode_row_q;
    reg  [1:0]  reencode_column_q;
    reg  [23:0] reencode_pair_0_q;       // slice index bits 3:0 times S
    reg  [19:0] reencode_pair_1_q;       // bits 7:4
    reg  [15:0] reencode_pair_2_q;       // bits 11:8
    reg  [11:0] reencode_pair_3_q;       // bits 13:12
    reg  [23:0] reencode_sum_low_q;
    reg  [15:0] reencode_sum_high_q;
    reg  [23:0] reencode_offset_q;
    reg  [12:0] reencode_word_low_q;
    reg  [24:0] reencode_address_q;
    reg  [12:0] reencode_last_low_q;
    reg  [23:0] reencode_last_q;         // 256-bit word that ends the slice

    // Slice index r * 4 + c
    wire [13:0] reencode_slice  = {reencode_row_q, reencode_column_q};
    wire [19:0] job_stride_wide = {2'd0, job_stride_q};
    wire [21:0] offset_part_0   = multiple(reencode_slice[1:0], job_stride_wide, job_stride_triple_q);
    wire [21:0] offset_part_1   = multiple(reencode_slice[3:2], job_stride_wide, job_stride_triple_q);
    wire [21:0] offset_part_2   = multiple(reencode_slice[5:4], job_stride_wide, job_stride_triple_q);
    wire [21:0] offset_part_3   = multiple(reencode_slice[7:6], job_stride_wide, job_stride_triple_q);
    wire [21:0] offset_part_4   = multiple(reencode_slice[9:8], job_stride_wide, job_stride_triple_q);
    wire [21:0] offset_part_5   = multiple(reencode_slice[11:10], job_stride_wide, job_stride_triple_q);
    wire [21:0] offset_part_6   = multiple(reencode_slice[13:12], job_stride_wide, job_stride_triple_q);
    // Frame base plus offset in two halves, since a 24-bit ripple missed the period
    wire [11:0] reencode_word_high = job_base_q[23:12] + reencode_offset_q[23:12] + {11'd0, reencode_word_low_q[12]};
    wire [11:0] reencode_last_high = reencode_address_q[24:13] + {6'd0, job_stride_less_q[17:12]} + {11'd0, reencode_last_low_q[12]};

    always @(posedge clk) begin
        reencode_pair_0_q    <= {2'd0, offset_part_0} + {offset_part_1, 2'd0};
        reencode_pair_1_q    <= offset_part_2[19:0] + {offset_part_3[17:0], 2'd0};
        reencode_pair_2_q    <= offset_part_4[15:0] + {offset_part_5[13:0], 2'd0};
        reencode_pair_3_q    <= offset_part_6[11:0];
        reencode_sum_low_q   <= reencode_pair_0_q + {reencode_pair_1_q, 4'd0};
        reencode_sum_high_q  <= reencode_pair_2_q + {reencode_pair_3_q, 4'd0};
        reencode_offset_q    <= reencode_sum_low_q + {reencode_sum_high_q, 8'd0};
        reencode_word_low_q  <= {1'b0, job_base_q[11:0]} + {1'b0, reencode_offset_q[11:0]};
        reencode_address_q   <= {reencode_word_high, reencode_word_low_q[11:0], 1'b0};
        reencode_last_low_q  <= {1'b0, reencode_address_q[12:1]} + {1'b0, job_stride_less_q[11:0]};
        reencode_last_q      <= {reencode_last_high, reencode_last_low_q[11:0]};
    end

    // RE-ENCODER REQUESTS
    reg  [1:0]  plan_step_q;             // decoder whose fetch job goes next
    reg         reencode_pending_q;
    reg         reencode_running_q;
    reg         rewrite_pending_q;       // the last job's slice is not yet written back
    reg  [11:0] rewrite_row_q;
    reg  [23:0] rewrite_last_q;
    reg         rewrite_done_q;
    reg         configured_q;            // the registers have crossed since the reset
    reg  [3:0]  settle_q;
    reg  [4:0]  address_settle_q;
    wire        plan_issue;

    wire reencode_accept = re_req_valid & re_req_ready;
    wire geometry_ready  = (settle_q == 4'd0) & ~config_update & configured_q;
    wire address_ready   = (address_settle_q == 5'd0);
    wire reencode_commit = plan_issue & (plan_state_q == PLAN_REENCODE);

    wire reencode_pending_next = (reencode_pending_q | reencode_accept) & ~reencode_commit;
    wire reencode_running_next = (reencode_running_q | reencode_commit) & ~reencode_finishing;
    wire rewrite_pending_next  = (rewrite_pending_q & ~rewrite_done_q) | reencode_commit;

    always @(posedge clk) begin
        if (!rst_n) begin
            reencode_pending_q <= 1'b0;
            reencode_running_q <= 1'b0;
            rewrite_pending_q  <= 1'b0;
            configured_q       <= 1'b0;
            re_req_ready       <= 1'b0;
        end else begin
            reencode_pending_q <= reencode_pending_next;
            reencode_running_q <= reencode_running_next;
            rewrite_pending_q  <= rewrite_pending_next;
            configured_q       <= configured_q | config_update;
            re_req_ready       <= ~reencode_pending_next & ~reencode_running_next & ~rewrite_pending_next
                                & (configured_q | config_update);
        end
    end

    // The rewrite ends when the slice's last word leaves on pt_out_. The scanout row that holds the
    // slice waits for it, so that a decode never reads old and new words of one slice. The whole row
    // waits, because a decoder that started late would stall the row on so_.
    always @(posedge clk) begin
        if (reencode_commit) begin
            rewrite_row_q  <= reencode_row_q;
            rewrite_last_q <= reencode_last_q;
        end
    end

    always @(posedge clk) begin
        if (!rst_n)
            rewrite_done_q <= 1'b0;
        else
            rewrite_done_q <= rewrite_pending_q & ~reencode_commit & pass_out_valid & (pass_out_addr == rewrite_last_q);
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            reencode_row_q    <= 12'd0;
            reencode_column_q <= 2'd0;
        end else if (reencode_accept) begin
            reencode_row_q    <= re_req_slice_row;
            reencode_column_q <= re_req_slice_col[1:0];
        end
    end

    always @(posedge clk) begin
        if (!rst_n)
            settle_q <= SETTLE_CONFIG;
        else if (config_update)
            settle_q <= SETTLE_CONFIG;
        else if (settle_q != 4'd0)
            settle_q <= settle_q - 4'd1;
    end

    // PLANNED JOBS
    // Rows and re-encoder jobs whose fetch jobs are out, in order, waiting for the decoders
    wire        planned_empty;
    wire        planned_full;
    wire [48:0] planned_head;
    reg  [48:0] planned_entry;
    wire        planned_pop;

    register_fifo #(
        .WIDTH      (49),
        .INDEX_BITS (2)
    ) u_planned_fifo (
        .clk       (clk),
        .rst_n     (rst_n),
        .push      (plan_issue & (plan_state_q == PLAN_REENCODE | plan_step_q == LAST_DECODER)),
        .push_data (planned_entry),
        .pop       (planned_pop),
        .head      (planned_head),
        .empty     (planned_empty),
        .full      (planned_full)
    );

    wire        head_resync        = planned_head[48];
    wire        head_reencode      = planned_head[47];
    wire [1:0]  head_decoder       = planned_head[46:45];
    wire        head_first_row     = planned_head[44];
    wire        head_last_row      = planned_head[43];
    wire [6:0]  head_width_blocks  = planned_head[42:36];
    wire [10:0] head_block_rows    = planned_head[35:25];
    wire [7:0]  head_bpp           = planned_head[24:17];
    wire [16:0] head_stride        = planned_head[16:0];

    // PLANNER
    // A row is committed when the fetch unit is about to run dry. The fetch then never waits for
    // work, and the commit, which fixes the order of the coded data, comes as late as it can.
    reg         plan_in_frame_q;         // a re-encoder job goes back to the frame's rows
    reg         first_row_q;
    reg  [12:0] row_end_line_q;          // lines covered once the current slice row is done
    reg  [24:0] slice_address_q;         // first 128-bit word of the next scanout slice
    reg  [11:0] plan_row_q;              // slice row of the next scanout fetch job
    reg         row_waited_q;            // the row being planned waited for a rewrite

    wire [1:0]  plan_target   = (plan_state_q == PLAN_REENCODE) ? reencode_column_q : plan_step_q;
    wire        lane_free     = fetch_job_space[plan_target]
                              & ~(fetch_job_valid & (fetch_job_decoder == plan_target));
    wire        row_held      = rewrite_pending_q & (plan_row_q == rewrite_row_q);
    wire        last_row      = (row_end_line_q >= {1'b0, frame_panel_height_q})
                              | (frame_slice_height_q == 12'd0);
    wire        row_boundary  = ((plan_state_q == PLAN_ROW) & (plan_step_q == 2'd0)) | (plan_state_q == PLAN_IDLE);
    wire        start_reencode = row_boundary & reencode_pending_q & geometry_ready & address_ready & ~planned_full;
    // A frame starts only once the previous one has left on so_, so that clearing the enable
    // during a frame makes that frame the last
    wire        start_frame   = (plan_state_q == PLAN_IDLE) & ~reencode_pending_q & config_enable
                              & geometry_ready & ~planned_full & lane_free & ~in_frame & ~rewrite_pending_q;

    assign plan_issue = lane_free & (((plan_state_q == PLAN_ROW) & ~start_reencode & ~row_held
                                      & ~((plan_step_q == 2'd0) & (planned_full | reencode_pending_q)))
                                     | (plan_state_q == PLAN_REENCODE));

    // The job's address settles after a request, a configuration, or a frame start or end
    always @(posedge clk) begin
        if (!rst_n)
            address_settle_q <= SETTLE_ADDRESS;
        else if (config_update)
            address_settle_q <= SETTLE_ADDRESS;
        else if ((reencode_accept || start_frame || frame_done) && address_settle_q < SETTLE_REQUEST)
            address_settle_q <= SETTLE_REQUEST;
        else if (address_settle_q != 5'd0)
            address_settle_q <= address_settle_q - 5'd1;
    end

    always @(*) begin
        if (plan_state_q == PLAN_REENCODE)
            planned_entry = {1'b0, 1'b1, reencode_column_q, 1'b0, 1'b0, job_width_blocks_q, job_block_rows_q,
                             job_bpp_q, job_stride_q[16:0]};
        else
            planned_entry = {row_waited_q, 1'b0, 2'd0, first_row_q, last_row, frame_width_blocks_q, frame_block_rows_q,
                             frame_bpp_q, frame_stride_q[16:0]};
    end

    always @(posedge clk) begin
        if (start_frame) begin
            frame_width_blocks_q  <= geometry_width_blocks_q;
            frame_block_rows_q    <= geometry_block_rows_q;
            frame_bpp_q           <= geometry_bpp_q;
            frame_stride_q        <= geometry_stride_q;
            frame_stride_triple_q <= geometry_stride_triple_q;
            frame_base_q          <= config_frame_base;
            frame_panel_height_q  <= config_panel_height;
            frame_slice_height_q  <= config_slice_height;
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            plan_state_q      <= PLAN_IDLE;
            plan_step_q       <= 2'd0;
            plan_in_frame_q   <= 1'b0;
            plan_row_q        <= 12'd0;
            row_waited_q      <= 1'b0;
            first_row_q       <= 1'b0;
            row_end_line_q    <= 13'd0;
            slice_address_q   <= 25'd0;
            fetch_job_valid   <= 1'b0;
            fetch_job_decoder <= 2'd0;
            fetch_job_address <= 25'd0;
            fetch_job_beats   <= 18'd0;
        end else begin
            fetch_job_valid <= plan_issue;
            if (plan_issue) begin
                fetch_job_decoder <= plan_target;
                if (plan_state_q == PLAN_REENCODE) begin
                    fetch_job_address <= reencode_address_q;
                    fetch_job_beats   <= {job_stride_q[16:0], 1'b0};
                end else begin
                    fetch_job_address <= slice_address_q;
                    fetch_job_beats   <= {frame_stride_q[16:0], 1'b0};
                end
            end

            case (plan_state_q)
                PLAN_IDLE: begin
                    if (start_reencode) begin
                        plan_in_frame_q <= 1'b0;
                        plan_state_q    <= PLAN_REENCODE;
                    end else if (start_frame) begin
                        plan_step_q     <= 2'd0;
                        plan_row_q      <= 12'd0;
                        first_row_q     <= 1'b1;
                        row_end_line_q  <= {1'b0, config_slice_height};
                        slice_address_q <= {config_frame_base, 1'b0};
                        plan_state_q    <= PLAN_ROW;
                    end
                end

                // At the slice-row boundary, before its first fetch job is out, a row yields to a waiting re-encoder job
                PLAN_ROW: begin
                    if (row_held)
                        row_waited_q <= 1'b1;
                    if (start_reencode) begin
                        plan_in_frame_q <= 1'b1;
                        plan_state_q    <= PLAN_REENCODE;
                    end else if (plan_issue) begin
                        slice_address_q <= slice_address_q + {6'd0, frame_stride_q, 1'b0};
                        plan_step_q     <= plan_step_q + 2'd1;
                        if (plan_step_q == LAST_DECODER) begin
                            plan_row_q     <= plan_row_q + 12'd1;
                            row_waited_q   <= 1'b0;
                            first_row_q    <= 1'b0;
                            row_end_line_q <= row_end_line_q + {1'b0, frame_slice_height_q};
                            if (last_row)
                                plan_state_q <= PLAN_IDLE;
                        end
                    end
                end

                PLAN_REENCODE: begin
                    if (plan_issue)
                        plan_state_q <= plan_in_frame_q ? PLAN_ROW : PLAN_IDLE;
                end

                default: begin
                    plan_state_q <= PLAN_IDLE;
                end
            endcase
        end
    end

    // DISPATCHER
    // The head entry's slice jobs are offered to its decoders at once, each decoder taking its own
    // when it has room, so that no decoder waits behind another. Then its output job goes out.
    reg  [NUM_DECODERS-1:0] given_q;

    wire [NUM_DECODERS-1:0] entry_targets = head_reencode ? ({{(NUM_DECODERS-1){1'b0}}, 1'b1} << head_decoder)
                                                          : {NUM_DECODERS{1'b1}};
    wire [NUM_DECODERS-1:0] given_next    = given_q | (job_valid & job_ready);
    wire                    entry_given   = ((given_next & entry_targets) == entry_targets);
    wire                    output_fire   = output_job_valid & output_job_ready;

    // A row that waited for a rewrite has its coded data late, so its slices go to the decoders only
    // once the row before has left on so_. A decoder given its next slice in the last block slot of
    // the current one fetches that slice's first words in the slot, and would stall the row.
    wire                    dispatch_open = ~head_resync | output_idle;

    assign planned_pop = output_fire;

    always @(posedge clk) begin
        if (!rst_n) begin
            given_q          <= {NUM_DECODERS{1'b0}};
            job_valid        <= {NUM_DECODERS{1'b0}};
            output_job_valid <= 1'b0;
        end else if (output_fire) begin
            given_q          <= {NUM_DECODERS{1'b0}};
            output_job_valid <= 1'b0;
        end else if (!output_job_valid && !planned_empty && dispatch_open) begin
            given_q          <= given_next;
            job_valid        <= entry_given ? {NUM_DECODERS{1'b0}} : (entry_targets & ~given_next);
            output_job_valid <= entry_given;
        end
    end

    // SLICE AND OUTPUT JOB FIELDS
    assign job_width_blocks        = head_width_blocks;
    assign job_block_rows          = head_block_rows;
    assign job_bpp                 = head_bpp;
    assign job_mux_words           = {head_stride, 2'b00};

    assign output_job_reencode     = head_reencode;
    assign output_job_decoder      = head_decoder;
    assign output_job_width_blocks = head_width_blocks;
    assign output_job_block_rows   = head_block_rows;
    assign output_job_first_row    = head_first_row;
    assign output_job_last_row     = head_last_row;
    assign output_job_resync       = head_resync;

    // Panel width is a multiple of 32, columns 4 to 7 alias 0 to 3, and legal strides fit 17 bits.
    // The partial products' top bits are zero or lie above the 24-bit word address.
    wire unused_bits = &{1'b0, config_panel_width[4:0], re_req_slice_col[2], frame_stride_q[17], job_stride_q[17],
                         bits_part_1[21:20], bits_part_3[21:20], offset_part_2[21:20], offset_part_3[21:18],
                         offset_part_4[21:16], offset_part_5[21:14], offset_part_6[21:12]};

    // STATUS
    // Busy also covers a pending rewrite, because it holds scanout back
    always @(posedge clk) begin
        if (!rst_n)
            frames_in_flight_q <= 2'd0;
        else if (start_frame && !frame_done)
            frames_in_flight_q <= frames_in_flight_q + 2'd1;
        else if (frame_done && !start_frame)
            frames_in_flight_q <= frames_in_flight_q - 2'd1;
    end

    always @(posedge clk) begin
        if (!rst_n)
            busy <= 1'b0;
        else
            busy <= (plan_state_q != PLAN_IDLE) | ~planned_empty | (frames_in_flight_q != 2'd0)
                  | reencode_pending_q | reencode_running_q | rewrite_pending_q | ~decoders_idle;
    end

endmodule
