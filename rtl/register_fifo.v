// Small first-in first-out queue built from flops.
module register_fifo #(
    parameter WIDTH      = 8,
    parameter INDEX_BITS = 2     // depth is 2**INDEX_BITS
) (
    input  wire             clk,
    input  wire             rst_n,

    input  wire             push,
    input  wire [WIDTH-1:0] push_data,
    input  wire             pop,

    output wire [WIDTH-1:0] head,
    output wire             empty,
    output wire             full
);

    localparam DEPTH = 1 << INDEX_BITS;

    reg [WIDTH-1:0]      entries_q [0:DEPTH-1];
    reg [INDEX_BITS-1:0] write_index_q;
    reg [INDEX_BITS-1:0] read_index_q;
    reg [INDEX_BITS:0]   count_q;

    // POINTERS
    always @(posedge clk) begin
        if (!rst_n) begin
            write_index_q <= {INDEX_BITS{1'b0}};
            read_index_q  <= {INDEX_BITS{1'b0}};
            count_q       <= {(INDEX_BITS + 1){1'b0}};
        end else begin
            if (push)
                write_index_q <= write_index_q + 1'b1;
            if (pop)
                read_index_q <= read_index_q + 1'b1;
            if (push && !pop)
                count_q <= count_q + 1'b1;
            else if (pop && !push)
                count_q <= count_q - 1'b1;
        end
    end

    // STORAGE
    always @(posedge clk) begin
        if (push)
            entries_q[write_index_q] <= push_data;
    end

    assign head  = entries_q[read_index_q];
    assign empty = (count_q == {(INDEX_BITS + 1){1'b0}});
    assign full  = count_q[INDEX_BITS];

endmodule
