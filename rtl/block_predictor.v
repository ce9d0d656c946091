// BP search windows, vector mux and transform DC prediction of one column a cycle.
module block_predictor (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,

    // reconstructed column, line 0 pixel at [25:0] and line 1 at [51:26], pixel {Y, Co, Cg}
    input  wire [51:0] reconstructed,
    input  wire        column_write,        // store the reconstructed column in the left window
    input  wire [2:0]  write_column,

    // line above, from the line buffer
    input  wire        above_slide,         // move the above window on by one column
    input  wire        slide_from_memory,   // new column is the low pixel of the word read
    input  wire [51:0] line_read,

    // block and column predicted next cycle
    input  wire        select_load,
    input  wire [4:0]  vector,
    input  wire [2:0]  column,
    input  wire [5:0]  block_col,
    input  wire [1:0]  block_bank,          // block_col modulo 3
    input  wire        block_row_zero,
    input  wire        last_column,
    input  wire        dc_load,

    output wire [51:0] line_write_data,     // line 1 of the last two columns as one line-buffer word
    output reg  [51:0] prediction_q,
    output reg  [25:0] dc_q
);

    localparam [25:0] NEUTRAL = {8'd128, 9'd0, 9'd0};

    // LEFT WINDOW
    // Column x of the current block row sits in entry x mod 24. That keeps the 17 columns left
    // of the block being predicted while the same block's own columns are written.
    wire [1247:0] left_window;
    wire [4:0]    write_entry = {block_bank, 3'd0} + {2'd0, write_column};

    genvar entry;
    generate
        for (entry = 0; entry < 24; entry = entry + 1) begin : left_entry
            wire       entry_clk;
            reg [51:0] column_q;

            clock_gate u_clock_gate (
                .clk       (clk),
                .enable    (column_write && write_entry == entry),
                .rst_n     (rst_n),
                .scan_en   (scan_en),
                .gated_clk (entry_clk)
            );

            always @(posedge entry_clk) begin
                column_q <= reconstructed;
            end

            assign left_window[52*entry +: 52] = column_q;
        end
    endgenerate

    // LINE-BUFFER WORD
    wire       pair_clk;
    reg [25:0] pair_q;                      // line 1 of the previous column

    clock_gate u_pair_clock_gate (
        .clk       (clk),
        .enable    (column_write),
        .rst_n     (rst_n),
        .scan_en   (scan_en),
        .gated_clk (pair_clk)
    );

    always @(posedge pair_clk) begin
        pair_q <= reconstructed[51:26];
    end

    assign line_write_data = {reconstructed[51:26], pair_q};

    // ABOVE WINDOW
    // Entry (pointer + i) mod 16 holds above(x0 + c - 8 + i) while column c is predicted.
    // Every block slides it 8 or 16 times, so the pointer is 0 or 8 when a block starts.
    wire [415:0] above_window;
    reg  [3:0]   above_pointer_q;
    reg  [25:0]  above_staging_q;           // high pixel of the last word read

    wire [25:0] above_new = slide_from_memory ? line_read[25:0] : above_staging_q;

    generate
        for (entry = 0; entry < 16; entry = entry + 1) begin : above_entry
            wire       entry_clk;
            reg [25:0] pixel_q;

            clock_gate u_clock_gate (
                .clk       (clk),
                .enable    (above_slide && above_pointer_q == entry),
                .rst_n     (rst_n),
                .scan_en   (scan_en),
                .gated_clk (entry_clk)
            );

            always @(posedge entry_clk) begin
                pixel_q <= above_new;
            end

            assign above_window[26*entry +: 26] = pixel_q;
        end
    endgenerate

    wire staging_clk;

    clock_gate u_staging_clock_gate (
        .clk       (clk),
        .enable    (above_slide && slide_from_memory),
        .rst_n     (rst_n),
        .scan_en   (scan_en),
        .gated_clk (staging_clk)
    );

    always @(posedge staging_clk) begin
        above_staging_q <= line_read[51:26];
    end

    always @(posedge clk) begin
        if (!rst_n)
            above_pointer_q <= 4'd0;
        else if (above_slide)
            above_pointer_q <= above_pointer_q + 4'd1;
    end

    // SELECTS
    reg       use_left_q;
    reg [4:0] left_entry_q;
    reg       left_valid_q;
    reg [3:0] above_entry_q;
    reg       above_valid_q;

    // entry of x0 - 2 - v + j
    wire [5:0] left_place = {1'b0, block_bank, 3'd0} + 6'd22 - {2'd0, vector[3:0]} + {5'd0, column[0]};
    wire [4:0] left_wrap  = (left_place > 6'd23) ? left_place[4:0] - 5'd24 : left_place[4:0];
    wire [4:0] left_reach = {block_col[1:0], 3'd0} + {4'd0, column[0]};
    wire [4:0] left_need  = 5'd2 + {1'b0, vector[3:0]};

    // entry of above(x0 + c + v - 24), after this cycle's slide
    wire [3:0] above_place  = above_pointer_q + {3'd0, above_slide} + vector[3:0];
    wire [5:0] above_offset = {3'd0, column} + {1'b0, vector};

    always @(posedge clk) begin
        if (select_load) begin
            use_left_q    <= ~vector[4];
            left_entry_q  <= left_wrap;
            left_valid_q  <= (block_col > 6'd2) || (left_reach >= left_need);
            above_entry_q <= above_place;
            above_valid_q <= ~block_row_zero
                             && (block_col != 6'd0 || above_offset >= 6'd24)
                             && (~last_column || above_offset < 6'd32);
        end
    end

    // VECTOR MUX
    reg [51:0] left_column;
    integer    place;

    always @(*) begin
        left_column = 52'd0;
        for (place = 0; place < 24; place = place + 1) begin
            if (left_entry_q == place[4:0])
                left_column = left_column | left_window[52*place +: 52];
        end
    end

    wire [25:0] above_pixel = above_window[26*above_entry_q +: 26];

    reg [51:0] prediction;

    always @(*) begin
        if (use_left_q) begin
            if (left_valid_q)
                prediction = left_column;
            else
                prediction = {NEUTRAL, NEUTRAL};
        end else begin
            if (above_valid_q)
                prediction = {above_pixel, above_pixel};
            else
                prediction = {NEUTRAL, NEUTRAL};
        end
    end

    always @(posedge clk) begin
        prediction_q <= prediction;
    end

    // DC PREDICTION
    // Below the first block row the four operands are above(x0+4h) to above(x0+4h+3), at entries
    // pointer+8 to pointer+11. In the first row they are rec(0, x0-1) twice and rec(1, x0-1) twice,
    // so the same rounding gives (rec(0, x0-1) + rec(1, x0-1) + 1) >>> 1.
    reg [103:0] above_quad;
    reg [51:0]  left_last;
    reg [103:0] dc_operands;

    always @(*) begin
        case (above_pointer_q[3:2])
            2'd0: above_quad = above_window[311:208];
            2'd1: above_quad = above_window[415:312];
            2'd2: above_quad = above_window[103:0];
            default: above_quad = above_window[207:104];
        endcase

        case (block_bank)
            2'd0: left_last = left_window[1247:1196];
            2'd1: left_last = left_window[415:364];
            default: left_last = left_window[831:780];
        endcase

        if (~block_row_zero)
            dc_operands = above_quad;
        else if (block_col != 6'd0)
            dc_operands = {left_last[51:26], left_last[51:26], left_last[25:0], left_last[25:0]};
        else
            dc_operands = {NEUTRAL, NEUTRAL, NEUTRAL, NEUTRAL};
    end

    wire [9:0] luma_sum = {2'd0, dc_operands[25:18]} + {2'd0, dc_operands[51:44]}
                        + {2'd0, dc_operands[77:70]} + {2'd0, dc_operands[103:96]} + 10'd2;

    wire [10:0] co_sum = {{2{dc_operands[17]}}, dc_operands[17:9]} + {{2{dc_operands[43]}}, dc_operands[43:35]}
                       + {{2{dc_operands[69]}}, dc_operands[69:61]} + {{2{dc_operands[95]}}, dc_operands[95:87]}
                       + 11'd2;

    wire [10:0] cg_sum = {{2{dc_operands[8]}}, dc_operands[8:0]} + {{2{dc_operands[34]}}, dc_operands[34:26]}
                       + {{2{dc_operands[60]}}, dc_operands[60:52]} + {{2{dc_operands[86]}}, dc_operands[86:78]}
                       + 11'd2;

    wire unused_rounding_bits = &{1'b0, luma_sum[1:0], co_sum[1:0], cg_sum[1:0]};

    wire dc_clk;

    clock_gate u_dc_clock_gate (
        .clk       (clk),
        .enable    (dc_load),
        .rst_n     (rst_n),
        .scan_en   (scan_en),
        .gated_clk (dc_clk)
    );

    always @(posedge dc_clk) begin
        dc_q <= {luma_sum[9:2], co_sum[10:2], cg_sum[10:2]};
    end

endmodule
