// Input buffer of one slice decoder and the hand-out of its mux words to the four funnels.
module substream_demux (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,

    input  wire         wr_valid,
    input  wire [127:0] wr_data,
    output reg          wr_release,
    output reg          wr_drain,             // one beat has left the staging FIFO

    output wire         sram_enable,
    output wire         sram_write_enable,
    output wire [6:0]   sram_address,
    output wire [63:0]  sram_write_data,

    input  wire         topup_start,          // block slot with top-ups begins
    input  wire [8:0]   header_fill,
    input  wire [8:0]   luma_fill,
    input  wire [8:0]   co_fill,
    input  wire [8:0]   cg_fill,
    input  wire         first_fill_start,
    input  wire [18:0]  slice_words,          // mux words of the slice being first filled
    input  wire         skip_enable,          // the current slice takes no more words

    output wire [3:0]   deliver,              // a word is read for substream k
    output reg  [3:0]   word_write,           // its data is on the buffer output
    output wire         header_ready,         // header words of this task are in place
    output wire         task_done,
    output wire         skip_done,
    output wire         quiet
);

    // STAGING FIFO

    // Each entry loads through its own clock gate and needs no write mux
    reg  [2:0]   stage_head_q;
    reg  [2:0]   stage_tail_q;
    reg  [3:0]   stage_count_q;
    reg          stage_half_q;                // high word of the head beat is next
    wire [127:0] stage_beat [0:7];

    genvar entry;
    generate
        for (entry = 0; entry < 8; entry = entry + 1) begin : staging
            wire        entry_clk;
            reg [127:0] beat_q;

            clock_gate u_entry_gate (
                .clk       (clk),
                .enable    (wr_valid && stage_tail_q == entry),
                .rst_n     (rst_n),
                .scan_en   (scan_en),
                .gated_clk (entry_clk)
            );

            always @(posedge entry_clk) begin
                beat_q <= wr_data;
            end

            assign stage_beat[entry] = beat_q;
        end
    endgenerate

    wire [127:0] head_beat = stage_beat[stage_head_q];
    wire         stage_empty = stage_count_q == 4'd0;

    // BUFFER POINTERS

    // The read count runs modulo 256 to tell 64 beats still to release from none
    reg  [6:0]  write_count_q;
    reg  [7:0]  read_count_q;
    reg  [7:0]  available_q;                  // words written and not yet read or skipped
    reg  [6:0]  release_count_q;
    reg  [18:0] words_left_q;

    wire        has_data = available_q != 8'd0;
    wire        has_words = words_left_q != 19'd0;

    // REQUESTS

    reg  [2:0]  header_request_q;
    reg  [2:0]  luma_request_q;
    reg  [2:0]  co_request_q;
    reg  [2:0]  cg_request_q;
    reg         task_q;

    // Words to bring a funnel to 2 * MAXB bits: ceil((46 - f) / 64) and ceil((320 - f) / 64)
    function [2:0] component_words;
        input [8:0] fill;
        begin
            if (fill >= 9'd320)
                component_words = 3'd0;
            else if (fill >= 9'd256)
                component_words = 3'd1;
            else if (fill >= 9'd192)
                component_words = 3'd2;
            else if (fill >= 9'd128)
                component_words = 3'd3;
            else if (fill >= 9'd64)
                component_words = 3'd4;
            else
                component_words = 3'd5;
        end
    endfunction

    wire [2:0]  header_words = {2'b00, header_fill < 9'd46};
    wire [2:0]  luma_words = component_words(luma_fill);
    wire [2:0]  co_words = component_words(co_fill);
    wire [2:0]  cg_words = component_words(cg_fill);

    wire [3:0]  pending;
    assign pending[0] = header_request_q != 3'd0;
    assign pending[1] = luma_request_q != 3'd0;
    assign pending[2] = co_request_q != 3'd0;
    assign pending[3] = cg_request_q != 3'd0;

    // Substreams take their words in order 0 to 3
    wire [3:0]  target;
    assign target[0] = pending[0];
    assign target[1] = !pending[0] && pending[1];
    assign target[2] = !pending[0] && !pending[1] && pending[2];
    assign target[3] = !pending[0] && !pending[1] && !pending[2];

    // Reads go first. The fetch unit counts a beat as outstanding until it leaves
    // the staging FIFO, so the FIFO cannot overflow while the demux keeps its slot.
    wire        wants_read = task_q && pending != 4'd0 && has_words;
    wire        read_now = wants_read && has_data;
    wire        write_now = !read_now && !stage_empty;

    assign deliver = read_now ? target : 4'd0;
    assign header_ready = !(task_q && pending[0] && has_words) && !word_write[0];
    assign task_done = !wants_read && word_write == 4'd0;
    assign skip_done = !has_words;

    // SKIP

    // Padding and the rest of a failed slice are dropped a run of stored words at a time
    wire        skip_now = skip_enable && !task_q && has_words && has_data;
    wire        skip_all = words_left_q < {11'd0, available_q};
    wire [7:0]  skip_count = skip_all ? words_left_q[7:0] : available_q;

    // BUFFER PORT

    assign sram_enable = read_now || write_now;
    assign sram_write_enable = !read_now;
    assign sram_address = read_now ? read_count_q[6:0] : write_count_q;
    assign sram_write_data = stage_half_q ? head_beat[127:64] : head_beat[63:0];

    // CONTROL

    wire [6:0]  release_pending = read_count_q[7:1] - release_count_q;

    always @(posedge clk) begin
        if (!rst_n) begin
            stage_head_q <= 3'd0;
            stage_tail_q <= 3'd0;
            stage_count_q <= 4'd0;
            stage_half_q <= 1'b0;
            write_count_q <= 7'd0;
            read_count_q <= 8'd0;
            available_q <= 8'd0;
            release_count_q <= 7'd0;
            words_left_q <= 19'd0;
            header_request_q <= 3'd0;
            luma_request_q <= 3'd0;
            co_request_q <= 3'd0;
            cg_request_q <= 3'd0;
            task_q <= 1'b0;
            word_write <= 4'd0;
            wr_release <= 1'b0;
            wr_drain <= 1'b0;
        end else begin
            if (wr_valid)
                stage_tail_q <= stage_tail_q + 3'd1;

            if (write_now)
                stage_half_q <= !stage_half_q;

            if (write_now && stage_half_q)
                stage_head_q <= stage_head_q + 3'd1;

            if (wr_valid && !(write_now && stage_half_q))
                stage_count_q <= stage_count_q + 4'd1;
            else if (!wr_valid && write_now && stage_half_q)
                stage_count_q <= stage_count_q - 4'd1;

            if (write_now)
                write_count_q <= write_count_q + 7'd1;

            if (read_now)
                read_count_q <= read_count_q + 8'd1;
            else if (skip_now)
                read_count_q <= read_count_q + skip_count;

            if (read_now)
                available_q <= available_q - 8'd1;
            else if (skip_now && write_now)
                available_q <= available_q - skip_count + 8'd1;
            else if (skip_now)
                available_q <= available_q - skip_count;
            else if (write_now)
                available_q <= available_q + 8'd1;

            if (first_fill_start)
                words_left_q <= slice_words;
            else if (read_now)
                words_left_q <= words_left_q - 19'd1;
            else if (skip_now)
                words_left_q <= words_left_q - {11'd0, skip_count};

            if (topup_start) begin
                header_request_q <= header_words;
                luma_request_q <= luma_words;
                co_request_q <= co_words;
                cg_request_q <= cg_words;
            end else if (first_fill_start) begin
                header_request_q <= 3'd1;
                luma_request_q <= 3'd3;
                co_request_q <= 3'd3;
                cg_request_q <= 3'd3;
            end else if (task_q && !has_words) begin
                header_request_q <= 3'd0;
                luma_request_q <= 3'd0;
                co_request_q <= 3'd0;
                cg_request_q <= 3'd0;
            end else if (read_now) begin
                if (target[0])
                    header_request_q <= header_request_q - 3'd1;
                if (target[1])
                    luma_request_q <= luma_request_q - 3'd1;
                if (target[2])
                    co_request_q <= co_request_q - 3'd1;
                if (target[3])
                    cg_request_q <= cg_request_q - 3'd1;
            end

            if (topup_start || first_fill_start)
                task_q <= 1'b1;
            else if (!wants_read)
                task_q <= 1'b0;

            word_write <= deliver;

            wr_drain <= write_now && stage_half_q;

            wr_release <= release_pending != 7'd0;
            if (release_pending != 7'd0)
                release_count_q <= release_count_q + 7'd1;
        end
    end

    assign quiet = stage_empty && !task_q && word_write == 4'd0 && release_pending == 7'd0 && !wr_release && !wr_drain && !has_words;

endmodule
