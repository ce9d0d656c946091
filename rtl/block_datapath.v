// Back end of the slice decoder, which turns each block record into four RGB pixel beats.
module block_datapath (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,
    input  wire         record_valid,
    output wire         record_ready,
    input  wire [1:0]   record_mode,
    input  wire [3:0]   record_qp,
    input  wire [19:0]  record_vectors,
    input  wire         record_error,
    input  wire [431:0] record_levels,
    input  wire [5:0]   record_block_col,
    input  wire [10:0]  record_block_row,
    input  wire [6:0]   record_width_blocks,
    input  wire         record_last,
    output wire         px_valid,
    input  wire         px_ready,
    output wire [95:0]  px_data,
    output wire         idle
);

    localparam MODE_TRANSFORM = 2'd0;

    // DATAPATH CLOCK
    reg  [24:0] slot_q;                     // bit s set while a block is s cycles past its acceptance
    wire        buffer_empty;
    wire        datapath_clk;

    clock_gate u_clock_gate (
        .clk       (clk),
        .enable    (record_valid | (|slot_q) | ~buffer_empty),
        .rst_n     (rst_n),
        .scan_en   (scan_en),
        .gated_clk (datapath_clk)
    );

    // SLOT SEQUENCE
    // A record is taken when the band stages are free (s >= 15) and a block-buffer slot is left,
    // so blocks start at least 16 cycles apart and at most two are in flight.
    wire buffer_space;
    wire accept = record_valid & record_ready;

    assign record_ready = ~(|slot_q[14:0]) & buffer_space;
    assign idle         = ~(|slot_q) & buffer_empty;

    always @(posedge datapath_clk) begin
        if (!rst_n)
            slot_q <= 25'd0;
        else
            slot_q <= {slot_q[23:0], accept};
    end

    // RECORD
    wire record_clk;

    clock_gate u_record_clock_gate (
        .clk       (datapath_clk),
        .enable    (accept),
        .rst_n     (rst_n),
        .scan_en   (scan_en),
        .gated_clk (record_clk)
    );

    reg [431:0] level_q;
    reg [1:0]   record_mode_q;
    reg         record_error_q;
    reg [19:0]  record_vectors_q;
    reg [5:0]   record_col_q;
    reg [1:0]   record_bank_q;              // block column modulo 3
    reg         record_row_zero_q;
    reg         record_last_column_q;
    reg         record_last_q;

    always @(posedge record_clk) begin
        level_q              <= record_levels;
        record_mode_q        <= record_mode;
        record_error_q       <= record_error;
        record_vectors_q     <= record_vectors;
        record_col_q         <= record_block_col;
        record_bank_q        <= modulo3(record_block_col);
        record_row_zero_q    <= (record_block_row == 11'd0);
        record_last_column_q <= ({1'b0, record_block_col} == record_width_blocks - 7'd1);
        record_last_q        <= record_last;
    end

    // BAND STAGES (s = 0 to 13)
    // Band b belongs to unit b/2 (Y, Co and Cg of the left half, then of the right half) and line b%2.
    // The low-band coefficients of a half sit in the raster places of its line 0 and the high band
    // in those of line 1, so BP levels and MPP samples are read in the same bands.
    reg [35:0] band_levels;
    reg        band_chroma;
    integer    band;
    integer    lane;

    always @(*) begin
        band_levels = 36'd0;
        band_chroma = 1'b0;
        for (band = 0; band < 12; band = band + 1) begin
            if (slot_q[band]) begin
                for (lane = 0; lane < 4; lane = lane + 1) begin
                    band_levels[9*lane +: 9] = band_levels[9*lane +: 9]
                        | level_q[9*(16*((band/2)%3) + 8*(band%2) + 4*(band/6) + lane) +: 9];
                end
                if ((band/2) % 3 != 0)
                    band_chroma = 1'b1;
            end
        end
    end

    wire [51:0] coefficient_q;

    dequantizer u_dequantizer (
        .clk           (datapath_clk),
        .load          (accept),
        .record_mode   (record_mode),
        .record_qp     (record_qp),
        .band_levels   (band_levels),
        .band_chroma   (band_chroma),
        .coefficient_q (coefficient_q)
    );

    reg transform_gate_q;                   // mode copy for the transform section's clock gate

    always @(posedge datapath_clk) begin
        if (!rst_n)
            transform_gate_q <= 1'b0;
        else if (accept)
            transform_gate_q <= (record_mode == MODE_TRANSFORM);
    end

    wire [39:0] line0_residual;
    wire [39:0] line1_residual;

    inverse_transform u_inverse_transform (
        .clk            (datapath_clk),
        .rst_n          (rst_n),
        .scan_en        (scan_en),
        .enable         (transform_gate_q & (|slot_q[12:1])),
        .low_band       (slot_q[1] | slot_q[3] | slot_q[5] | slot_q[7] | slot_q[9] | slot_q[11]),
        .coefficient    (coefficient_q),
        .line0_residual (line0_residual),
        .line1_residual (line1_residual)
    );

    // BP and MPP bands are stored a cycle after the dequantizer, transform units once the
    // S-transform has both of their bands (s = 2*unit + 3).
    reg [11:0] group_write;
    integer    group;

    always @(*) begin
        for (group = 0; group < 12; group = group + 1) begin
            if (record_mode_q == MODE_TRANSFORM)
                group_write[group] = slot_q[2*(group/2) + 3];
            else
                group_write[group] = slot_q[group + 1];
        end
    end

    // COLUMN STAGES (s = 6 to 24)
    wire block_clk;

    clock_gate u_block_clock_gate (
        .clk       (datapath_clk),
        .enable    (slot_q[6]),
        .rst_n     (rst_n),
        .scan_en   (scan_en),
        .gated_clk (block_clk)
    );

    reg [19:0] block_vectors_q;
    reg [5:0]  block_col_q;
    reg [1:0]  block_bank_q;
    reg        block_row_zero_q;
    reg        block_last_column_q;
    reg        block_last_q;
    reg        row_start_q;                 // the next block starts a block row of this slice

    always @(posedge block_clk) begin
        block_vectors_q     <= record_vectors_q;
        block_col_q         <= record_col_q;
        block_bank_q        <= record_bank_q;
        block_row_zero_q    <= record_row_zero_q;
        block_last_column_q <= record_last_column_q;
        block_last_q        <= record_last_q;
    end

    always @(posedge datapath_clk) begin
        if (!rst_n)
            row_start_q <= 1'b0;
        else if (slot_q[15])
            row_start_q <= block_last_column_q & ~block_last_q;
    end

    // Column c is selected at s = 8+c, predicted at 9+c, reconstructed at 10+c
    reg [2:0] select_column;
    integer   step;

    always @(*) begin
        select_column = 3'd0;
        for (step = 0; step < 8; step = step + 1) begin
            if (slot_q[8 + step])
                select_column = select_column | step[2:0];
        end
    end

    wire [4:0] select_vector = block_vectors_q[5*select_column[2:1] +: 5];

    wire        above_slide = (|slot_q[16:9]) | ((|slot_q[24:17]) & row_start_q);
    wire        slide_from_memory = slot_q[9] | slot_q[11] | slot_q[13] | slot_q[15]
                                  | slot_q[17] | slot_q[19] | slot_q[21] | slot_q[23];
    wire [51:0] reconstructed_q;
    wire [51:0] color_input_q;
    wire [51:0] prediction_q;
    wire [25:0] dc_q;
    wire [51:0] line_write_data;
    wire [63:0] line_read;
    wire        unused_line_bits = &{1'b0, line_read[63:52]};

    // column c leaves reconstruction at s = 11+c
    wire [7:0] write_column_select = slot_q[18:11];
    reg  [2:0] write_column;

    always @(*) begin
        write_column = 3'd0;
        for (step = 0; step < 8; step = step + 1) begin
            if (write_column_select[step])
                write_column = write_column | step[2:0];
        end
    end

    block_predictor u_block_predictor (
        .clk               (datapath_clk),
        .rst_n             (rst_n),
        .scan_en           (scan_en),
        .reconstructed     (reconstructed_q),
        .column_write      (|write_column_select),
        .write_column      (write_column),
        .above_slide       (above_slide),
        .slide_from_memory (slide_from_memory),
        .line_read         (line_read[51:0]),
        .select_load       (|slot_q[15:8]),
        .vector            (select_vector),
        .column            (select_column),
        .block_col         (block_col_q),
        .block_bank        (block_bank_q),
        .block_row_zero    (block_row_zero_q),
        .last_column       (block_last_column_q),
        .dc_load           (slot_q[9] | slot_q[13]),
        .line_write_data   (line_write_data),
        .prediction_q      (prediction_q),
        .dc_q              (dc_q)
    );

    reconstruction u_reconstruction (
        .clk             (datapath_clk),
        .rst_n           (rst_n),
        .scan_en         (scan_en),
        .load            (accept),
        .record_mode     (record_mode),
        .line0_residual  (line0_residual),
        .line1_residual  (line1_residual),
        .coefficient     (coefficient_q),
        .group_write     (group_write),
        .mode_load       (slot_q[6]),
        .block_mode      (record_mode_q),
        .block_error     (record_error_q),
        .column_select   (slot_q[17:10]),
        .prediction      (prediction_q),
        .dc              (dc_q),
        .reconstructed_q (reconstructed_q),
        .color_input_q   (color_input_q)
    );

    // PIXELS
    // column c is converted at s = 11+c and stored at 12+c
    wire [47:0] rgb_q;

    color_convert u_color_convert (
        .clk   (datapath_clk),
        .ycocg (color_input_q),
        .rgb_q (rgb_q)
    );

    block_buffer u_block_buffer (
        .clk          (datapath_clk),
        .rst_n        (rst_n),
        .scan_en      (scan_en),
        .reserve      (accept),
        .space        (buffer_space),
        .empty        (buffer_empty),
        .write_column (slot_q[19:12]),
        .write_done   (slot_q[19]),
        .pixels       (rgb_q),
        .px_valid     (px_valid),
        .px_ready     (px_ready),
        .px_data      (px_data)
    );

    // LINE BUFFER
    // Line 1 of the previous block row, two pixels a word with the even pixel at [25:0].
    // Accesses follow a fixed schedule and are set up a cycle ahead:
    //   s = 8, 10, 12, 14   read words 4*(bx+1)+k for this block's above-window slides
    //   s = 13, 15, 17, 19  write words 4*bx+k, line 1 of this block
    //   s = 16, 18, 20, 22  read words 0 to 3 when the next block starts a block row
    // A slice one block wide reads back this block's own words at the row start, so each of
    // those reads is placed after the write of the same word.
    reg        memory_enable_q;
    reg        memory_write_q;
    reg [7:0]  memory_address_q;
    reg [51:0] memory_data_q;

    wire write_setup = slot_q[12] | slot_q[14] | slot_q[16] | slot_q[18];
    wire word_clk;

    clock_gate u_word_clock_gate (
        .clk       (datapath_clk),
        .enable    (write_setup),
        .rst_n     (rst_n),
        .scan_en   (scan_en),
        .gated_clk (word_clk)
    );

    always @(posedge word_clk) begin
        memory_data_q <= line_write_data;
    end

    always @(posedge datapath_clk) begin
        if (!rst_n) begin
            memory_enable_q <= 1'b0;
            memory_write_q  <= 1'b0;
        end else begin
            memory_enable_q <= 1'b0;
            memory_write_q  <= 1'b0;
            if (slot_q[7] | slot_q[9] | slot_q[11] | slot_q[13])
                memory_enable_q <= ~block_row_zero_q & ~block_last_column_q;
            if (write_setup) begin
                memory_enable_q <= 1'b1;
                memory_write_q  <= 1'b1;
            end
            if (slot_q[15] | slot_q[17] | slot_q[19] | slot_q[21])
                memory_enable_q <= block_last_column_q & ~block_last_q;
        end
    end

    always @(posedge datapath_clk) begin
        if (slot_q[7] | slot_q[9] | slot_q[11] | slot_q[13])
            memory_address_q <= {block_col_q + 6'd1, slot_q[11] | slot_q[13], slot_q[9] | slot_q[13]};
        if (write_setup)
            memory_address_q <= {block_col_q, slot_q[16] | slot_q[18], slot_q[14] | slot_q[18]};
        if (slot_q[15] | slot_q[17] | slot_q[19] | slot_q[21])
            memory_address_q <= {6'd0, slot_q[19] | slot_q[21], slot_q[17] | slot_q[21]};
    end

    sram_256x64 u_line_buffer (
        .clk          (clk),
        .rst_n        (rst_n),
        .scan_en      (scan_en),
        .enable       (memory_enable_q),
        .write_enable (memory_write_q),
        .address      (memory_address_q),
        .write_data   ({12'd0, memory_data_q}),
        .read_data    (line_read)
    );

    // MODULO 3
    function [1:0] modulo3;
        input [5:0] value;
        reg   [3:0] folded;
        begin
            folded = {2'd0, value[5:4]} + {2'd0, value[3:2]} + {2'd0, value[1:0]};
            folded = {2'd0, folded[3:2]} + {2'd0, folded[1:0]};
            if (folded >= 4'd3)
                folded = folded - 4'd3;
            modulo3 = folded[1:0];
        end
    endfunction

endmodule
