// Funnel and parser of one component substream: levels in groups, or MPP samples.
module substream_parser #(
    parameter CHROMA = 0                      // 1 for Co and Cg, whose MPP samples are one bit wider
) (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,

    input  wire         deliver,              // a word is read for this substream
    input  wire         word_write,           // its data is on word_data
    input  wire [63:0]  word_data,
    input  wire         restart,              // slot that first fills the next slice begins
    input  wire         slot_end,
    input  wire         new_slice,            // with slot_end: continue in the first-filled slice

    input  wire         parse_start,          // block slot begins
    input  wire         parse_window,         // the 16 step cycles of a block slot
    input  wire         parse_enable,         // the block has levels or samples
    input  wire         parse_mpp,
    input  wire [2:0]   mpp_shift,            // m, from QP
    input  wire         stall,                // the previous record is still held

    output wire [8:0]   fill,                 // bits held for the slot rule
    output wire [7:0]   used,                 // bits of the last block parsed
    output wire         overflow,
    output wire         underflow,
    output reg  [143:0] levels                // index i at [9*i +: 9]
);

    // FUNNEL

    // Seven words hold the 383 bits of a full funnel at any bit offset. Word 0 is at the top of
    // the storage vector and bit positions count down from it.
    wire [447:0] storage;
    wire [3:0]   word_top [0:7];
    reg  [2:0]   write_index_q;
    reg  [2:0]   position_word_q;
    reg  [5:0]   position_bit_q;

    genvar word;
    generate
        for (word = 0; word < 7; word = word + 1) begin : funnel
            wire       word_clk;
            reg [63:0] word_q;

            clock_gate u_word_gate (
                .clk       (clk),
                .enable    (word_write && write_index_q == word),
                .rst_n     (rst_n),
                .scan_en   (scan_en),
                .gated_clk (word_clk)
            );

            always @(posedge word_clk) begin
                word_q <= word_data;
            end

            assign storage[64*(6-word) +: 64] = word_q;
            assign word_top[word] = word_q[63:60];
        end
    endgenerate

    assign word_top[7] = 4'd0;

    // The window repeats the top of word 0 after word 6 for fields that wrap, and is padded to
    // the reach of a 9-bit position
    wire [523:0] window = {storage, storage[447:436], 64'd0};
    wire [8:0]   position = {position_word_q, position_bit_q};
    wire [12:0]  field = window[10'd523 - {1'b0, position} -: 13];

    // STEP STAGE

    // A step takes the value at the position, checks it against the budget and moves on.
    // Its field is registered, and the level is formed from it in the cycle after.
    reg          active_q;                    // steps 1 to 15 still to come
    reg  [3:0]   step_q;
    reg          mpp_q;
    reg  [3:0]   sample_width_q;
    reg  [3:0]   group_width_q;
    reg          stopped_q;
    reg          overflow_q;
    reg          underflow_q;
    reg  [8:0]   budget_q;                    // bits of f(n) not yet used
    reg  [2:0]   topup_q;                     // words delivered in this slot
    reg  [7:0]   used_q;
    reg  [2:0]   next_start_q;                // first word of the next slice
    reg  [3:0]   first_width_q;               // width field of that word
    reg          first_q;                     // the position is at that word

    // LEVEL STAGE
    reg  [12:0]  field_q;
    reg          level_step_q;
    reg  [3:0]   level_width_q;
    reg          level_group_start_q;
    reg          level_mpp_q;
    reg          level_window_q;

    wire [3:0]   mpp_width = (CHROMA ? 4'd9 : 4'd8) - {1'b0, mpp_shift};

    // A group's width field arrives with the field of the previous group's last value and is
    // not read in its own step. Between blocks it is read at the position.
    reg  [3:0]   ahead;

    always @(*) begin
        case (level_step_q ? level_width_q : 4'd0)
            4'd1:    ahead = field_q[11:8];
            4'd2:    ahead = field_q[10:7];
            4'd3:    ahead = field_q[9:6];
            4'd4:    ahead = field_q[8:5];
            4'd5:    ahead = field_q[7:4];
            4'd6:    ahead = field_q[6:3];
            4'd7:    ahead = field_q[5:2];
            4'd8:    ahead = field_q[4:1];
            4'd9:    ahead = field_q[3:0];
            default: ahead = field_q[12:9];
        endcase
    end

    wire [3:0]   next_width = first_q ? first_width_q : ahead;

    wire         step_now = !stall && (parse_start ? parse_enable : active_q);
    wire [1:0]   phase = parse_start ? 2'd0 : step_q[1:0];
    wire         mpp = parse_start ? parse_mpp : mpp_q;
    wire [3:0]   sample_width = parse_start ? mpp_width : sample_width_q;
    wire         stopped = parse_start ? 1'b0 : stopped_q;

    wire         group_start = !mpp && phase == 2'd0;
    wire [3:0]   width = mpp ? sample_width : group_start ? next_width : group_width_q;
    wire [4:0]   need = group_start ? {1'b0, next_width} + 5'd4 : {1'b0, width};

    // ERRORS

    // A step that fails, and every later step of the block, takes no bits. Nothing past the
    // delivered data then reaches the position, the counts or the levels.
    wire         width_missing = group_start && budget_q < 9'd4;
    wire         too_wide = group_start && !width_missing && next_width >= 4'd10;
    wire         short = width_missing || budget_q < {4'd0, need};
    wire         checked = step_now && !stopped;
    wire         overflow_now = checked && too_wide;
    wire         underflow_now = checked && !too_wide && short;
    wire         good_step = checked && !too_wide && !short;

    // POSITION

    wire [6:0]   bit_sum = {1'b0, position_bit_q} + {2'd0, need};
    wire [2:0]   word_next = position_word_q == 3'd6 ? 3'd0 : position_word_q + 3'd1;
    wire [2:0]   next_slice_word = position_word_q >= 3'd3 ? position_word_q - 3'd3 : position_word_q + 3'd4;
    wire [8:0]   step_used = good_step ? {4'd0, need} : 9'd0;
    wire [8:0]   topup_bits = {topup_q, 6'd0};

    always @(posedge clk) begin
        if (!rst_n) begin
            write_index_q <= 3'd0;
            position_word_q <= 3'd0;
            position_bit_q <= 6'd0;
            active_q <= 1'b0;
            step_q <= 4'd0;
            mpp_q <= 1'b0;
            sample_width_q <= 4'd0;
            group_width_q <= 4'd0;
            stopped_q <= 1'b0;
            overflow_q <= 1'b0;
            underflow_q <= 1'b0;
            budget_q <= 9'd0;
            topup_q <= 3'd0;
            used_q <= 8'd0;
            next_start_q <= 3'd0;
            first_width_q <= 4'd0;
            first_q <= 1'b0;
            level_step_q <= 1'b0;
            level_width_q <= 4'd0;
            level_group_start_q <= 1'b0;
            level_mpp_q <= 1'b0;
            level_window_q <= 1'b0;
        end else begin

            // The next slice's first fill goes four words past the position, beyond the last
            // word that the running block can read
            if (restart)
                write_index_q <= next_slice_word;
            else if (word_write && write_index_q == 3'd6)
                write_index_q <= 3'd0;
            else if (word_write)
                write_index_q <= write_index_q + 3'd1;

            if (restart)
                next_start_q <= next_slice_word;

            if (slot_end && new_slice) begin
                position_word_q <= next_start_q;
                position_bit_q <= 6'd0;
            end else if (good_step) begin
                position_word_q <= bit_sum[6] ? word_next : position_word_q;
                position_bit_q <= bit_sum[5:0];
            end

            if (slot_end && new_slice)
                first_width_q <= word_top[next_start_q];

            if (slot_end && new_slice)
                first_q <= 1'b1;
            else if (!stall)
                first_q <= 1'b0;

            if (parse_start && !stall) begin
                active_q <= parse_enable;
                step_q <= 4'd1;
                mpp_q <= parse_mpp;
                sample_width_q <= mpp_width;
            end else if (active_q && !stall) begin
                active_q <= step_q != 4'd15;
                step_q <= step_q + 4'd1;
            end

            if (good_step && group_start)
                group_width_q <= next_width;

            if (parse_start && !stall)
                stopped_q <= overflow_now || underflow_now;
            else if (overflow_now || underflow_now)
                stopped_q <= 1'b1;

            if (parse_start && !stall)
                overflow_q <= overflow_now;
            else if (overflow_now)
                overflow_q <= 1'b1;

            if (parse_start && !stall)
                underflow_q <= underflow_now;
            else if (underflow_now)
                underflow_q <= 1'b1;

            if (slot_end && new_slice)
                budget_q <= topup_bits;
            else if (slot_end)
                budget_q <= budget_q - step_used + topup_bits;
            else
                budget_q <= budget_q - step_used;

            if (slot_end)
                topup_q <= 3'd0;
            else if (deliver)
                topup_q <= topup_q + 3'd1;

            if (parse_start && !stall)
                used_q <= step_used[7:0];
            else
                used_q <= used_q + step_used[7:0];

            if (!stall) begin
                level_step_q <= good_step;
                level_width_q <= width;
                level_group_start_q <= group_start;
                level_mpp_q <= mpp;
                level_window_q <= parse_window;
            end
        end
    end

    always @(posedge clk) begin
        if (!stall)
            field_q <= field;
    end

    // LEVEL

    wire [8:0]   raw = level_group_start_q ? field_q[8:0] : field_q[12:4];
    wire         sign = raw[8] && !level_mpp_q;
    reg  [8:0]   value;

    always @(*) begin
        case (level_width_q)
            4'd1:    value = {{8{sign}}, raw[8]};
            4'd2:    value = {{7{sign}}, raw[8:7]};
            4'd3:    value = {{6{sign}}, raw[8:6]};
            4'd4:    value = {{5{sign}}, raw[8:5]};
            4'd5:    value = {{4{sign}}, raw[8:4]};
            4'd6:    value = {{3{sign}}, raw[8:3]};
            4'd7:    value = {{2{sign}}, raw[8:2]};
            4'd8:    value = {sign, raw[8:1]};
            4'd9:    value = raw;
            default: value = 9'd0;
        endcase
    end

    wire [8:0]   level = level_step_q ? value : 9'd0;

    // RECORD LEVELS

    // The levels shift behind their own clock gate instead of a hold mux
    wire levels_clk;

    clock_gate u_levels_gate (
        .clk       (clk),
        .enable    (level_window_q && !stall),
        .rst_n     (rst_n),
        .scan_en   (scan_en),
        .gated_clk (levels_clk)
    );

    always @(posedge levels_clk) begin
        levels <= {level, levels[143:9]};
    end

    assign fill = budget_q;
    assign used = used_q;
    assign overflow = overflow_q || overflow_now;
    assign underflow = underflow_q || underflow_now;

endmodule
