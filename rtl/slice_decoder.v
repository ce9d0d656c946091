// One slice decoder: coded beats in, one block of pixels every 16 cycles out.
module slice_decoder (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,

    input  wire         job_valid,
    output wire         job_ready,
    input  wire [6:0]   job_width_blocks,
    input  wire [10:0]  job_block_rows,
    input  wire [7:0]   job_bpp,
    input  wire [18:0]  job_mux_words,

    input  wire         wr_valid,
    input  wire [127:0] wr_data,
    output wire         wr_release,
    output wire         wr_drain,           // pulse: one beat has left the staging FIFO

    output wire         px_valid,
    input  wire         px_ready,
    output wire [95:0]  px_data,

    output wire [2:0]   error_pulse,
    output wire         idle
);

    // DECODER CLOCK

    wire decoder_clk;
    wire front_idle;
    wire datapath_idle;
    wire decoder_busy = !front_idle || !datapath_idle || wr_valid || job_valid;

    clock_gate u_decoder_gate (
        .clk       (clk),
        .enable    (decoder_busy),
        .rst_n     (rst_n),
        .scan_en   (scan_en),
        .gated_clk (decoder_clk)
    );

    // UNIT OUTPUTS

    wire [3:0]   deliver;
    wire [3:0]   word_write;
    wire         header_ready;
    wire         task_done;
    wire         skip_done;
    wire         demux_quiet;
    wire         sram_enable;
    wire         sram_write_enable;
    wire [6:0]   sram_address;
    wire [63:0]  sram_write_data;
    wire [63:0]  sram_read_data;

    wire         header_parsed;
    wire [8:0]   header_fill;
    wire [7:0]   header_used;
    wire         header_invalid;
    wire         header_underflow;
    wire [2:0]   header_mode;
    wire         header_mode_valid;
    wire [19:0]  header_vectors;

    wire [8:0]   luma_fill;
    wire [7:0]   luma_used;
    wire         luma_overflow;
    wire         luma_underflow;
    wire [143:0] luma_levels;

    wire [8:0]   co_fill;
    wire [7:0]   co_used;
    wire         co_overflow;
    wire         co_underflow;
    wire [143:0] co_levels;

    wire [8:0]   cg_fill;
    wire [7:0]   cg_used;
    wire         cg_overflow;
    wire         cg_underflow;
    wire [143:0] cg_levels;

    wire [3:0]   qp;
    wire         record_ready;

    // JOB QUEUE

    reg          next_valid_q;
    reg  [6:0]   next_width_q;
    reg  [10:0]  next_rows_q;
    reg  [7:0]   next_bpp_q;
    reg  [18:0]  next_words_q;

    assign job_ready = !next_valid_q;
    wire job_take = job_valid && !next_valid_q;

    // SLOT STATE

    reg          slice_valid_q;               // the running slice has blocks left
    reg  [6:0]   width_q;
    reg  [10:0]  rows_q;
    reg  [7:0]   bpp_q;
    reg          first_block_q;               // the next block slot is block 0
    reg          failed_q;                    // the running slice had a decode error

    reg          slot_q;
    reg          block_slot_q;                // 0 for the first fill of an idle decoder
    reg  [4:0]   cycle_q;
    reg          last_q;                      // the block is the last of its slice
    reg          filling_q;                   // next slice's first fill has begun
    reg          header_wanted_q;
    reg          header_started_q;
    reg          header_done_q;

    // BLOCK IN THE STEP STAGE

    reg  [1:0]   mode_q;
    reg  [3:0]   qp_q;
    reg  [19:0]  vectors_q;
    reg  [5:0]   column_q;
    reg  [10:0]  row_q;
    reg          header_invalid_q;
    reg          header_underflow_q;
    reg  [7:0]   header_used_q;

    // RECORD

    // The last levels of a block enter the record in the first cycle of the next slot. The record
    // is offered a cycle after its slot ends and keeps its own copy of the block's fields.
    reg          record_due_q;
    reg          record_valid_q;
    reg  [1:0]   record_mode_q;
    reg  [3:0]   record_qp_q;
    reg  [19:0]  record_vectors_q;
    reg          record_error_q;
    reg  [5:0]   record_column_q;
    reg  [10:0]  record_row_q;
    reg  [6:0]   record_width_q;
    reg          record_last_q;
    reg  [2:0]   error_pulse_q;

    // BLOCK ORDER

    wire         stall = record_valid_q && !record_ready;
    wire         start_block = !slot_q && slice_valid_q && !record_valid_q;
    wire         start_prologue = !slot_q && !slice_valid_q && next_valid_q;

    wire         last_column = {1'b0, column_q} == width_q - 7'd1;
    wire [5:0]   next_column = first_block_q || last_column ? 6'd0 : column_q + 6'd1;
    wire [10:0]  next_row = first_block_q ? 11'd0 : last_column ? row_q + 11'd1 : row_q;
    wire         next_last = {1'b0, next_column} == width_q - 7'd1 && next_row == rows_q - 11'd1;

    // A block is parsed when its mode code was read, is valid and carries component bits
    wire         parse_enable = !failed_q && header_mode_valid && !header_invalid && header_mode != 3'd2;
    wire         parse_mpp = header_mode[1:0] == 2'd3;

    // SLOT SEQUENCE

    wire         boundary = !block_slot_q || last_q;
    wire         first_fill_go = slot_q && boundary && !filling_q && next_valid_q && skip_done;
    wire         header_go = slot_q && header_wanted_q && !header_started_q && header_ready;

    wire         header_finished = header_done_q || !header_wanted_q;
    wire         fill_finished = filling_q ? task_done && header_done_q : block_slot_q && !next_valid_q;
    wire         slot_finished = boundary ? fill_finished : task_done && header_finished;
    wire         end_block = slot_q && block_slot_q && cycle_q >= 5'd15 && slot_finished && !stall;
    wire         end_prologue = slot_q && !block_slot_q && slot_finished;
    wire         slot_end = end_block || end_prologue;
    wire         new_slice = slot_end && filling_q;

    wire         restart = start_prologue || (start_block && next_last);
    wire         topup_start = start_block && !failed_q && !next_last;
    wire         skip_enable = (failed_q || !slice_valid_q || (slot_q && block_slot_q && last_q)) && !filling_q;
    wire         parse_window = start_block || (slot_q && block_slot_q && cycle_q <= 5'd15);

    // ERRORS

    wire         component_overflow = luma_overflow || co_overflow || cg_overflow;
    wire         component_underflow = luma_underflow || co_underflow || cg_underflow;
    wire         block_underflow = header_underflow_q || component_underflow;
    wire         block_error = header_invalid_q || component_overflow || block_underflow;

    always @(posedge decoder_clk) begin
        if (!rst_n) begin
            next_valid_q <= 1'b0;
            next_width_q <= 7'd0;
            next_rows_q <= 11'd0;
            next_bpp_q <= 8'd0;
            next_words_q <= 19'd0;
            slice_valid_q <= 1'b0;
            width_q <= 7'd0;
            rows_q <= 11'd0;
            bpp_q <= 8'd0;
            first_block_q <= 1'b0;
            failed_q <= 1'b0;
            slot_q <= 1'b0;
            block_slot_q <= 1'b0;
            cycle_q <= 5'd0;
            last_q <= 1'b0;
            filling_q <= 1'b0;
            header_wanted_q <= 1'b0;
            header_started_q <= 1'b0;
            header_done_q <= 1'b0;
            mode_q <= 2'd0;
            qp_q <= 4'd0;
            vectors_q <= 20'd0;
            column_q <= 6'd0;
            row_q <= 11'd0;
            header_invalid_q <= 1'b0;
            header_underflow_q <= 1'b0;
            header_used_q <= 8'd0;
            record_due_q <= 1'b0;
            record_valid_q <= 1'b0;
            record_mode_q <= 2'd0;
            record_qp_q <= 4'd0;
            record_vectors_q <= 20'd0;
            record_error_q <= 1'b0;
            record_column_q <= 6'd0;
            record_row_q <= 11'd0;
            record_width_q <= 7'd0;
            record_last_q <= 1'b0;
            error_pulse_q <= 3'd0;
        end else begin

            // Job queue
            if (job_take) begin
                next_valid_q <= 1'b1;
                next_width_q <= job_width_blocks;
                next_rows_q <= job_block_rows;
                next_bpp_q <= job_bpp;
                next_words_q <= job_mux_words;
            end else if (new_slice) begin
                next_valid_q <= 1'b0;
            end

            // Running slice
            if (new_slice) begin
                slice_valid_q <= 1'b1;
                width_q <= next_width_q;
                rows_q <= next_rows_q;
                bpp_q <= next_bpp_q;
            end else if (end_block && last_q) begin
                slice_valid_q <= 1'b0;
            end

            if (new_slice)
                first_block_q <= 1'b1;
            else if (start_block)
                first_block_q <= 1'b0;

            if (end_block && last_q)
                failed_q <= 1'b0;
            else if (end_block && block_error)
                failed_q <= 1'b1;

            // Slot
            if (start_block || start_prologue)
                slot_q <= 1'b1;
            else if (slot_end)
                slot_q <= 1'b0;

            if (start_block)
                block_slot_q <= 1'b1;
            else if (start_prologue)
                block_slot_q <= 1'b0;

            if (start_block || start_prologue)
                cycle_q <= 5'd1;
            else if (slot_q && !stall && cycle_q != 5'd16)
                cycle_q <= cycle_q + 5'd1;

            if (start_block)
                last_q <= next_last;

            if (first_fill_go)
                filling_q <= 1'b1;
            else if (slot_end)
                filling_q <= 1'b0;

            if (start_block)
                header_wanted_q <= !failed_q && !next_last;
            else if (start_prologue)
                header_wanted_q <= 1'b0;
            else if (first_fill_go)
                header_wanted_q <= 1'b1;

            if (start_block || start_prologue)
                header_started_q <= 1'b0;
            else if (header_go)
                header_started_q <= 1'b1;

            if (start_block || start_prologue)
                header_done_q <= 1'b0;
            else if (header_parsed)
                header_done_q <= 1'b1;

            // Block in the step stage
            if (start_block) begin
                mode_q <= header_mode[1:0];
                qp_q <= qp;
                vectors_q <= header_vectors;
                column_q <= next_column;
                row_q <= next_row;
                header_invalid_q <= header_invalid;
                header_underflow_q <= header_underflow;
                header_used_q <= header_used;
            end

            // Record
            record_due_q <= end_block;

            if (record_due_q)
                record_valid_q <= 1'b1;
            else if (record_ready)
                record_valid_q <= 1'b0;

            if (end_block) begin
                record_mode_q <= mode_q;
                record_qp_q <= qp_q;
                record_vectors_q <= vectors_q;
                record_error_q <= failed_q || block_error;
                record_column_q <= column_q;
                record_row_q <= row_q;
                record_width_q <= width_q;
                record_last_q <= last_q;
            end

            if (end_block && !failed_q)
                error_pulse_q <= {block_underflow, component_overflow, header_invalid_q};
            else
                error_pulse_q <= 3'd0;
        end
    end

    assign error_pulse = error_pulse_q;
    assign front_idle = !slot_q && !slice_valid_q && !next_valid_q && !record_due_q && !record_valid_q && demux_quiet && error_pulse_q == 3'd0;
    assign idle = front_idle && datapath_idle;

    // INPUT BUFFER

    substream_demux u_demux (
        .clk               (decoder_clk),
        .rst_n             (rst_n),
        .scan_en           (scan_en),
        .wr_valid          (wr_valid),
        .wr_data           (wr_data),
        .wr_release        (wr_release),
        .wr_drain          (wr_drain),
        .sram_enable       (sram_enable),
        .sram_write_enable (sram_write_enable),
        .sram_address      (sram_address),
        .sram_write_data   (sram_write_data),
        .topup_start       (topup_start),
        .header_fill       (header_fill),
        .luma_fill         (luma_fill),
        .co_fill           (co_fill),
        .cg_fill           (cg_fill),
        .first_fill_start  (first_fill_go),
        .slice_words       (next_words_q),
        .skip_enable       (skip_enable),
        .deliver           (deliver),
        .word_write        (word_write),
        .header_ready      (header_ready),
        .task_done         (task_done),
        .skip_done         (skip_done),
        .quiet             (demux_quiet)
    );

    sram_128x64 u_input_buffer (
        .clk          (decoder_clk),
        .rst_n        (rst_n),
        .scan_en      (scan_en),
        .enable       (sram_enable),
        .write_enable (sram_write_enable),
        .address      (sram_address),
        .write_data   (sram_write_data),
        .read_data    (sram_read_data)
    );

    // SUBSTREAM PARSERS

    header_parser u_header (
        .clk         (decoder_clk),
        .rst_n       (rst_n),
        .scan_en     (scan_en),
        .deliver     (deliver[0]),
        .word_write  (word_write[0]),
        .word_data   (sram_read_data),
        .restart     (restart),
        .parse_start (header_go),
        .parse_done  (header_parsed),
        .fill        (header_fill),
        .used        (header_used),
        .mode        (header_mode),
        .mode_valid  (header_mode_valid),
        .invalid     (header_invalid),
        .underflow   (header_underflow),
        .vectors     (header_vectors)
    );

    substream_parser #(
        .CHROMA (0)
    ) u_luma (
        .clk          (decoder_clk),
        .rst_n        (rst_n),
        .scan_en      (scan_en),
        .deliver      (deliver[1]),
        .word_write   (word_write[1]),
        .word_data    (sram_read_data),
        .restart      (restart),
        .slot_end     (slot_end),
        .new_slice    (new_slice),
        .parse_start  (start_block),
        .parse_window (parse_window),
        .parse_enable (parse_enable),
        .parse_mpp    (parse_mpp),
        .mpp_shift    (qp[3:1]),
        .stall        (stall),
        .fill         (luma_fill),
        .used         (luma_used),
        .overflow     (luma_overflow),
        .underflow    (luma_underflow),
        .levels       (luma_levels)
    );

    substream_parser #(
        .CHROMA (1)
    ) u_co (
        .clk          (decoder_clk),
        .rst_n        (rst_n),
        .scan_en      (scan_en),
        .deliver      (deliver[2]),
        .word_write   (word_write[2]),
        .word_data    (sram_read_data),
        .restart      (restart),
        .slot_end     (slot_end),
        .new_slice    (new_slice),
        .parse_start  (start_block),
        .parse_window (parse_window),
        .parse_enable (parse_enable),
        .parse_mpp    (parse_mpp),
        .mpp_shift    (qp[3:1]),
        .stall        (stall),
        .fill         (co_fill),
        .used         (co_used),
        .overflow     (co_overflow),
        .underflow    (co_underflow),
        .levels       (co_levels)
    );

    substream_parser #(
        .CHROMA (1)
    ) u_cg (
        .clk          (decoder_clk),
        .rst_n        (rst_n),
        .scan_en      (scan_en),
        .deliver      (deliver[3]),
        .word_write   (word_write[3]),
        .word_data    (sram_read_data),
        .restart      (restart),
        .slot_end     (slot_end),
        .new_slice    (new_slice),
        .parse_start  (start_block),
        .parse_window (parse_window),
        .parse_enable (parse_enable),
        .parse_mpp    (parse_mpp),
        .mpp_shift    (qp[3:1]),
        .stall        (stall),
        .fill         (cg_fill),
        .used         (cg_used),
        .overflow     (cg_overflow),
        .underflow    (cg_underflow),
        .levels       (cg_levels)
    );

    // RATE CONTROL

    rate_control u_rate (
        .clk         (decoder_clk),
        .rst_n       (rst_n),
        .slice_start (new_slice),
        .block_done  (start_block && !first_block_q),
        .header_used (header_used_q),
        .luma_used   (luma_used),
        .co_used     (co_used),
        .cg_used     (cg_used),
        .block_bits  (bpp_q),
        .qp          (qp)
    );

    // BLOCK DATAPATH

    // A failed block keeps the levels parsed before its error, which record_error overrides
    wire [431:0] record_levels = {cg_levels, co_levels, luma_levels};

    block_datapath u_datapath (
        .clk                 (decoder_clk),
        .rst_n               (rst_n),
        .scan_en             (scan_en),
        .record_valid        (record_valid_q),
        .record_ready        (record_ready),
        .record_mode         (record_mode_q),
        .record_qp           (record_qp_q),
        .record_vectors      (record_vectors_q),
        .record_error        (record_error_q),
        .record_levels       (record_levels),
        .record_block_col    (record_column_q),
        .record_block_row    (record_row_q),
        .record_width_blocks (record_width_q),
        .record_last         (record_last_q),
        .px_valid            (px_valid),
        .px_ready            (px_ready),
        .px_data             (px_data),
        .idle                (datapath_idle)
    );

endmodule
