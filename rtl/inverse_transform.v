// Inverse transform with the horizontal 4-point inverse of one band a cycle and the vertical S-transform.
module inverse_transform (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        enable,          // a transform block is in the band stages
    input  wire        low_band,        // the coefficients are a low band
    input  wire [51:0] coefficient,     // four 13-bit coefficients a, b, c, d of one band
    output reg  [39:0] line0_residual,  // four 10-bit saturated residuals of line 0
    output reg  [39:0] line1_residual   // the same for line 1
);

    // SECTION CLOCKS
    wire section_clk;
    wire low_band_clk;

    clock_gate u_clock_gate (
        .clk       (clk),
        .enable    (enable),
        .rst_n     (rst_n),
        .scan_en   (scan_en),
        .gated_clk (section_clk)
    );

    clock_gate u_low_band_clock_gate (
        .clk       (clk),
        .enable    (enable & low_band),
        .rst_n     (rst_n),
        .scan_en   (scan_en),
        .gated_clk (low_band_clk)
    );

    // HORIZONTAL STAGE
    wire [13:0] a      = {coefficient[12], coefficient[12:0]};
    wire [13:0] b      = {coefficient[25], coefficient[25:13]};
    wire [13:0] c      = {coefficient[38], coefficient[38:26]};
    wire [13:0] d      = {coefficient[51], coefficient[51:39]};
    wire [13:0] b_half = {{2{coefficient[25]}}, coefficient[25:14]};
    wire [13:0] d_half = {{2{coefficient[51]}}, coefficient[51:40]};

    wire [13:0] even_sum        = a + c;
    wire [13:0] even_difference = a - c;
    wire [13:0] odd_difference  = b_half - d;
    wire [13:0] odd_sum         = b + d_half;

    wire [14:0] output0 = {even_sum[13], even_sum} + {odd_sum[13], odd_sum};
    wire [14:0] output1 = {even_difference[13], even_difference} + {odd_difference[13], odd_difference};
    wire [14:0] output2 = {even_difference[13], even_difference} - {odd_difference[13], odd_difference};
    wire [14:0] output3 = {even_sum[13], even_sum} - {odd_sum[13], odd_sum};

    reg [59:0] butterfly_q;             // outputs 0 to 3 of the latest band, 15 bits each
    reg [59:0] low_band_q;              // outputs of the latest low band

    always @(posedge section_clk) begin
        butterfly_q <= {output3, output2, output1, output0};
    end

    always @(posedge low_band_clk) begin
        low_band_q <= {output3, output2, output1, output0};
    end

    // VERTICAL STAGE
    integer lane;
    reg [15:0] low;
    reg [15:0] high_half;               // high >>> 1
    reg [15:0] high_odd;
    reg [15:0] line0;
    reg [15:0] line1;

    always @(*) begin
        line0_residual = 40'd0;
        line1_residual = 40'd0;
        for (lane = 0; lane < 4; lane = lane + 1) begin
            low       = {low_band_q[15*lane+14], low_band_q[15*lane +: 15]};
            high_half = {{2{butterfly_q[15*lane+14]}}, butterfly_q[15*lane+1 +: 14]};
            high_odd  = {15'd0, butterfly_q[15*lane]};

            // line0 = low + ((high + 1) >>> 1), line1 = line0 - high = low - (high >>> 1)
            line0 = low + high_half + high_odd;
            line1 = low - high_half;

            line0_residual[10*lane +: 10] = saturate(line0);
            line1_residual[10*lane +: 10] = saturate(line1);
        end
    end

    // Residuals beyond -512..511 clip to the same sample for every prediction, so ten bits are kept
    function [9:0] saturate;
        input [15:0] value;             // two's complement
        begin
            if (!value[15] && value[14:9] != 6'd0)
                saturate = 10'h1ff;
            else if (value[15] && value[14:9] != 6'h3f)
                saturate = 10'h200;
            else
                saturate = value[9:0];
        end
    endfunction

endmodule
