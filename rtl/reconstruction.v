// Residual store and reconstruction of one column a cycle, with clip, MPP and mid-grey error blocks.
module reconstruction (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,

    // residual writes, one band group (one component, one half, one line) at a time
    input  wire         load,               // record accepted, take the write-side mode copies
    input  wire [1:0]   record_mode,
    input  wire [39:0]  line0_residual,     // from the inverse transform
    input  wire [39:0]  line1_residual,
    input  wire [51:0]  coefficient,        // from the dequantizer, BP residuals and MPP samples
    input  wire [11:0]  group_write,        // group 2*unit+line, units Y, Co, Cg of the left half, then the right

    // column reconstruction
    input  wire         mode_load,          // block enters the column stages, take the add-side copies
    input  wire [1:0]   block_mode,
    input  wire         block_error,
    input  wire [7:0]   column_select,      // one-hot column of this cycle's add
    input  wire [51:0]  prediction,         // BP prediction of both lines, {Y, Co, Cg} a pixel
    input  wire [25:0]  dc,                 // transform prediction of the current half

    output reg  [51:0]  reconstructed_q,
    output reg  [51:0]  color_input_q       // copy of reconstructed_q for the color conversion
);

    localparam MODE_TRANSFORM = 2'd0;
    localparam MODE_SKIP      = 2'd2;
    localparam MODE_MPP       = 2'd3;
    localparam [25:0] NEUTRAL = {8'd128, 9'd0, 9'd0};

    // WRITE-SIDE MODE COPIES
    reg [1:0] write_mode_lane_q;            // transform flag for each line's write lanes
    reg [1:0] write_skip_lane_q;            // BP-skip flag for the same lanes

    always @(posedge clk) begin
        if (load) begin
            write_mode_lane_q <= {2{record_mode == MODE_TRANSFORM}};
            write_skip_lane_q <= {2{record_mode == MODE_SKIP}};
        end
    end

    // WRITE LANES
    integer lane;
    reg [39:0] coefficient_saturated;
    reg signed [12:0] value;

    always @(*) begin
        for (lane = 0; lane < 4; lane = lane + 1) begin
            value = coefficient[13*lane +: 13];
            if (value > 13'sd511)
                coefficient_saturated[10*lane +: 10] = 10'h1ff;
            else if (value < -13'sd512)
                coefficient_saturated[10*lane +: 10] = 10'h200;
            else
                coefficient_saturated[10*lane +: 10] = value[9:0];
        end
    end

    // BP-skip has no residual whatever levels the record carries
    wire [39:0] line0_bp    = write_skip_lane_q[0] ? 40'd0 : coefficient_saturated;
    wire [39:0] line1_bp    = write_skip_lane_q[1] ? 40'd0 : coefficient_saturated;
    wire [39:0] line0_lanes = write_mode_lane_q[0] ? line0_residual : line0_bp;
    wire [39:0] line1_lanes = write_mode_lane_q[1] ? line1_residual : line1_bp;

    // RESIDUAL STORE
    // Entry 16*component + 8*line + column of 10 bits, four entries a group
    wire [479:0] residual;

    genvar group;
    generate
        for (group = 0; group < 12; group = group + 1) begin : residual_group
            localparam integer BASE = 16 * ((group / 2) % 3) + 4 * (group / 6) + 8 * (group % 2);

            wire       group_clk;
            reg [39:0] residual_q;

            clock_gate u_clock_gate (
                .clk       (clk),
                .enable    (group_write[group]),
                .rst_n     (rst_n),
                .scan_en   (scan_en),
                .gated_clk (group_clk)
            );

            always @(posedge group_clk) begin
                residual_q <= (group % 2 == 0) ? line0_lanes : line1_lanes;
            end

            assign residual[10*BASE +: 40] = residual_q;
        end
    endgenerate

    // ADD-SIDE MODE COPIES
    reg [1:0] transform_lane_q;
    reg [1:0] mpp_lane_q;
    reg [1:0] error_lane_q;

    always @(posedge clk) begin
        if (mode_load) begin
            transform_lane_q <= {2{block_mode == MODE_TRANSFORM}};
            mpp_lane_q       <= {2{block_mode == MODE_MPP}};
            error_lane_q     <= {2{block_error}};
        end
    end

    // COLUMN READ
    reg [59:0] column_residual;             // {line 1, line 0}, {Y, Co, Cg} each, 10 bits
    integer index;
    integer component;
    integer line;

    always @(*) begin
        column_residual = 60'd0;
        for (index = 0; index < 8; index = index + 1) begin
            if (column_select[index]) begin
                for (line = 0; line < 2; line = line + 1) begin
                    for (component = 0; component < 3; component = component + 1) begin
                        column_residual[30*line + 10*(2-component) +: 10] =
                            column_residual[30*line + 10*(2-component) +: 10]
                            | residual[10*(16*component + 8*line + index) +: 10];
                    end
                end
            end
        end
    end

    // ADD AND CLIP
    reg [51:0] reconstructed;
    reg [25:0] base;
    reg signed [10:0] base_luma;
    reg signed [10:0] base_co;
    reg signed [10:0] base_cg;
    reg signed [10:0] sum_luma;
    reg signed [10:0] sum_co;
    reg signed [10:0] sum_cg;
    reg [7:0] luma;
    reg [8:0] co;
    reg [8:0] cg;

    always @(*) begin
        for (line = 0; line < 2; line = line + 1) begin
            if (transform_lane_q[line])
                base = dc;
            else
                base = prediction[26*line +: 26];

            if (mpp_lane_q[line]) begin
                base_luma = 11'sd0;
                base_co   = 11'sd0;
                base_cg   = 11'sd0;
            end else begin
                base_luma = {3'd0, base[25:18]};
                base_co   = {{2{base[17]}}, base[17:9]};
                base_cg   = {{2{base[8]}}, base[8:0]};
            end

            sum_luma = base_luma + {column_residual[30*line+29], column_residual[30*line+20 +: 10]};
            sum_co   = base_co   + {column_residual[30*line+19], column_residual[30*line+10 +: 10]};
            sum_cg   = base_cg   + {column_residual[30*line+9], column_residual[30*line +: 10]};

            if (sum_luma < 11'sd0)
                luma = 8'd0;
            else if (sum_luma > 11'sd255)
                luma = 8'd255;
            else
                luma = sum_luma[7:0];

            if (sum_co < -11'sd256)
                co = 9'h100;
            else if (sum_co > 11'sd255)
                co = 9'h0ff;
            else
                co = sum_co[8:0];

            if (sum_cg < -11'sd256)
                cg = 9'h100;
            else if (sum_cg > 11'sd255)
                cg = 9'h0ff;
            else
                cg = sum_cg[8:0];

            if (error_lane_q[line])
                reconstructed[26*line +: 26] = NEUTRAL;
            else
                reconstructed[26*line +: 26] = {luma, co, cg};
        end
    end

    // The windows load reconstructed_q in every entry, so the color path has its own copy
    always @(posedge clk) begin
        reconstructed_q <= reconstructed;
        color_input_q   <= reconstructed;
    end

endmodule
