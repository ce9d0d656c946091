// Block buffer for two RGB blocks, written a column at a time and read as four pixel beats each.
module block_buffer (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        reserve,         // a block has been taken into the datapath
    output wire        space,           // fewer than two blocks taken and not yet read out
    output wire        empty,
    input  wire [7:0]  write_column,    // one-hot column of this cycle's pixels
    input  wire        write_done,      // last column of the block
    input  wire [47:0] pixels,          // line 0 pixel at [23:0], line 1 at [47:24]
    output wire        px_valid,
    input  wire        px_ready,
    output wire [95:0] px_data
);

    // STORAGE
    // Slot s, column c at [384*s + 48*c +: 48], line 0 pixel in the low half
    wire [767:0] pixels_stored;
    reg          write_slot_q;

    genvar column;
    generate
        for (column = 0; column < 16; column = column + 1) begin : store
            wire       column_clk;
            reg [47:0] column_q;

            clock_gate u_clock_gate (
                .clk       (clk),
                .enable    (write_column[column % 8] && ((column < 8) ? !write_slot_q : write_slot_q)),
                .rst_n     (rst_n),
                .scan_en   (scan_en),
                .gated_clk (column_clk)
            );

            always @(posedge column_clk) begin
                column_q <= pixels;
            end

            assign pixels_stored[48*column +: 48] = column_q;
        end
    endgenerate

    // SLOT STATE
    reg [1:0] full_q;
    reg       read_slot_q;
    reg [1:0] beat_q;
    reg [1:0] reserved_q;

    wire pop          = px_valid && px_ready;
    wire release_slot = pop && (beat_q == 2'd3);

    always @(posedge clk) begin
        if (!rst_n) begin
            full_q       <= 2'b00;
            write_slot_q <= 1'b0;
            read_slot_q  <= 1'b0;
            beat_q       <= 2'd0;
            reserved_q   <= 2'd0;
        end else begin
            if (write_done) begin
                full_q[write_slot_q] <= 1'b1;
                write_slot_q <= ~write_slot_q;
            end
            if (pop)
                beat_q <= beat_q + 2'd1;
            if (release_slot) begin
                full_q[read_slot_q] <= 1'b0;
                read_slot_q <= ~read_slot_q;
            end
            if (reserve && !release_slot)
                reserved_q <= reserved_q + 2'd1;
            else if (!reserve && release_slot)
                reserved_q <= reserved_q - 2'd1;
        end
    end

    assign space    = !reserved_q[1];
    assign empty    = (reserved_q == 2'd0);
    assign px_valid = full_q[read_slot_q];

    // beats are line 0 pixels 0-3 and 4-7, then line 1 pixels 0-3 and 4-7
    reg [95:0] beat_pixels;
    integer    pixel;

    always @(*) begin
        for (pixel = 0; pixel < 4; pixel = pixel + 1) begin
            beat_pixels[24*pixel +: 24] =
                pixels_stored[384*read_slot_q + 48*(4*beat_q[0] + pixel) + 24*beat_q[1] +: 24];
        end
    end

    assign px_data = beat_pixels;

endmodule
