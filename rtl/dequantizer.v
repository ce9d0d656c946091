// Dequantizer stage that scales one band of four levels a cycle or expands MPP samples.
module dequantizer (
    input  wire        clk,
    input  wire        load,            // record accepted, take the lane copies
    input  wire [1:0]  record_mode,
    input  wire [3:0]  record_qp,
    input  wire [35:0] band_levels,     // four 9-bit levels, lane n at [9*n +: 9]
    input  wire        band_chroma,     // band belongs to Co or Cg
    output reg  [51:0] coefficient_q    // four 13-bit signed values, lane n at [13*n +: 13]
);

    localparam MODE_MPP = 2'd3;

    // LANE COPIES OF QP AND MODE
    reg [15:0] qp_lane_q;
    reg [3:0]  mode_lane_q;             // one MPP flag a lane

    always @(posedge clk) begin
        if (load) begin
            qp_lane_q   <= {4{record_qp}};
            mode_lane_q <= {4{record_mode == MODE_MPP}};
        end
    end

    // LANES
    reg [51:0] coefficient;

    integer lane;
    reg signed [8:0]  level;
    reg        [3:0]  qp;
    reg signed [11:0] level_x4;
    reg signed [11:0] level_x8;
    reg signed [11:0] addend;
    reg signed [11:0] scaled;
    reg signed [12:0] shifted;
    reg        [8:0]  sample;
    reg        [8:0]  expanded;
    reg        [2:0]  mpp_shift;
    reg        [12:0] mpp_value;

    always @(*) begin
        coefficient = 52'd0;
        for (lane = 0; lane < 4; lane = lane + 1) begin
            level = band_levels[9*lane +: 9];
            qp = qp_lane_q[4*lane +: 4];

            // level * (4 + (qp & 3)), with 7x taken as 8x minus 1x
            level_x4 = {level[8], level, 2'b00};
            level_x8 = {level, 3'b000};
            case (qp[1:0])
                2'd0: addend = 12'sd0;
                2'd1: addend = {{3{level[8]}}, level};
                2'd2: addend = {{2{level[8]}}, level, 1'b0};
                default: addend = {{3{level[8]}}, level};
            endcase
            if (qp[1:0] == 2'd3)
                scaled = level_x8 - addend;
            else
                scaled = level_x4 + addend;

            // << (qp >> 2), then >>> 2
            case (qp[3:2])
                2'd0: shifted = {{3{scaled[11]}}, scaled[11:2]};
                2'd1: shifted = {{2{scaled[11]}}, scaled[11:1]};
                2'd2: shifted = {scaled[11], scaled};
                default: shifted = {scaled, 1'b0};
            endcase

            // MPP sample << m plus half a step, less 256 for chroma
            sample = band_levels[9*lane +: 9];
            mpp_shift = qp[3:1];
            expanded = sample << mpp_shift;
            if (mpp_shift != 3'd0)
                expanded = expanded | (9'd1 << (mpp_shift - 3'd1));
            if (band_chroma)
                mpp_value = {{4{~expanded[8]}}, ~expanded[8], expanded[7:0]};
            else
                mpp_value = {4'd0, expanded};

            if (mode_lane_q[lane])
                coefficient[13*lane +: 13] = mpp_value;
            else
                coefficient[13*lane +: 13] = shifted;
        end
    end

    always @(posedge clk) begin
        coefficient_q <= coefficient;
    end

endmodule
