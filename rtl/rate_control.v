// Rate-buffer fullness of the running slice and the QP that follows from it.
module rate_control (
    input  wire        clk,
    input  wire        rst_n,

    input  wire        slice_start,           // fullness returns to 0
    input  wire        block_done,            // the used inputs hold the previous block's bits
    input  wire [7:0]  header_used,
    input  wire [7:0]  luma_used,
    input  wire [7:0]  co_used,
    input  wire [7:0]  cg_used,
    input  wire [7:0]  block_bits,            // B

    output wire [3:0]  qp
);

    reg  [8:0]  used_q;
    reg         update_q;
    reg  [15:0] fullness_q;

    // The sum is registered first, and the fullness follows a cycle later
    wire [8:0]  used_sum = {1'b0, header_used} + {1'b0, luma_used} + {1'b0, co_used} + {1'b0, cg_used};

    wire signed [17:0] next_full = $signed({{2{fullness_q[15]}}, fullness_q}) + $signed({9'd0, used_q}) - $signed({10'd0, block_bits});
    wire        above = next_full > 18'sd32767;
    wire        below = next_full < -18'sd32768;

    always @(posedge clk) begin
        if (!rst_n) begin
            used_q <= 9'd0;
            update_q <= 1'b0;
            fullness_q <= 16'd0;
        end else begin
            if (block_done)
                used_q <= used_sum;

            update_q <= block_done;

            if (slice_start)
                fullness_q <= 16'd0;
            else if (update_q && above)
                fullness_q <= 16'h7fff;
            else if (update_q && below)
                fullness_q <= 16'h8000;
            else if (update_q)
                fullness_q <= next_full[15:0];
        end
    end

    // QP = clamp(4 + (F >>> 5), 0, 15)
    wire signed [11:0] qp_raw = $signed(fullness_q[15:5]) + 12'sd4;

    assign qp = qp_raw < 12'sd0 ? 4'd0 : qp_raw > 12'sd15 ? 4'd15 : qp_raw[3:0];

endmodule
