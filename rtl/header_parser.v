// Funnel and parser of the header substream: mode code and BP vectors of one block a slot.
module header_parser (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,

    input  wire         deliver,              // a word is read for this substream
    input  wire         word_write,           // its data is on word_data
    input  wire [63:0]  word_data,
    input  wire         restart,              // slot that first fills the next slice begins
    input  wire         parse_start,          // parse the next block's header

    output wire         parse_done,           // the header of parse_start is in the outputs
    output wire [8:0]   fill,                 // bits held for the slot rule
    output wire [7:0]   used,                 // bits of the last header parsed
    output reg  [2:0]   mode,
    output reg          mode_valid,           // the code was present
    output reg          invalid,
    output reg          underflow,
    output reg  [19:0]  vectors               // subblock s at [5*s +: 5]
);

    // FUNNEL

    // Three words hold the 109 bits of a full funnel at any bit offset. Word 0 is at the top of
    // the storage vector and bit positions count down from it.
    wire [191:0] storage;
    reg  [1:0]   write_index_q;
    reg  [1:0]   position_word_q;
    reg  [5:0]   position_bit_q;

    genvar word;
    generate
        for (word = 0; word < 3; word = word + 1) begin : funnel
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

            assign storage[64*(2-word) +: 64] = word_q;
        end
    endgenerate

    // The window repeats the top of word 0 after word 2 for fields that wrap, and is padded to
    // the reach of an 8-bit position
    wire [277:0] window = {storage, storage[191:170], 64'd0};
    wire [7:0]   position = {position_word_q, position_bit_q};
    wire [22:0]  field = window[9'd277 - {1'b0, position} -: 23];

    // PARSE

    // The field is registered in the first cycle and decoded in the second
    reg  [22:0]  field_q;
    reg          decode_q;
    reg  [7:0]   bits_q;                      // unread bits in the funnel
    reg  [4:0]   used_q;

    wire        has_mode = bits_q >= 8'd3;
    wire        has_vectors = bits_q >= 8'd23;
    wire [2:0]  code = field_q[22:20];
    wire        block_prediction = code == 3'd1 || code == 3'd2;
    wire        takes_vectors = has_mode && block_prediction && has_vectors;
    wire [4:0]  consumed = takes_vectors ? 5'd23 : has_mode ? 5'd3 : 5'd0;
    wire [7:0]  delivered = deliver ? 8'd64 : 8'd0;
    wire [6:0]  bit_sum = {1'b0, position_bit_q} + {2'd0, consumed};
    wire [1:0]  word_next = position_word_q == 2'd2 ? 2'd0 : position_word_q + 2'd1;

    always @(posedge clk) begin
        if (parse_start)
            field_q <= field;
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            write_index_q <= 2'd0;
            position_word_q <= 2'd0;
            position_bit_q <= 6'd0;
            decode_q <= 1'b0;
            bits_q <= 8'd0;
            used_q <= 5'd0;
            mode <= 3'd0;
            mode_valid <= 1'b0;
            invalid <= 1'b0;
            underflow <= 1'b0;
            vectors <= 20'd0;
        end else begin
            if (word_write && write_index_q == 2'd2)
                write_index_q <= 2'd0;
            else if (word_write)
                write_index_q <= write_index_q + 2'd1;

            decode_q <= parse_start;

            // The previous slice's header bits are dropped, and its next word starts the new one
            if (restart) begin
                position_word_q <= write_index_q;
                position_bit_q <= 6'd0;
                bits_q <= 8'd0;
                used_q <= 5'd0;
            end else if (decode_q) begin
                position_word_q <= bit_sum[6] ? word_next : position_word_q;
                position_bit_q <= bit_sum[5:0];
                bits_q <= bits_q + delivered - {3'd0, consumed};
                used_q <= consumed;
            end else begin
                bits_q <= bits_q + delivered;
            end

            if (decode_q) begin
                mode <= has_mode ? code : 3'd0;
                mode_valid <= has_mode;
                invalid <= has_mode && code[2];
                underflow <= !has_mode || (block_prediction && !has_vectors);
            end

            // Subblock 0 is coded first and goes to the low bits
            if (decode_q && takes_vectors)
                vectors <= {field_q[4:0], field_q[9:5], field_q[14:10], field_q[19:15]};
            else if (decode_q)
                vectors <= 20'd0;
        end
    end

    assign parse_done = decode_q;
    assign fill = {1'b0, bits_q} + {4'd0, used_q};
    assign used = {3'd0, used_q};

endmodule
