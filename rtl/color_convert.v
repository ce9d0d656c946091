// YCoCg-R to RGB888 for the two pixels of one column, registered.
module color_convert (
    input  wire        clk,
    input  wire [51:0] ycocg,    // line 0 pixel at [25:0], line 1 at [51:26], {Y, Co, Cg} each
    output reg  [47:0] rgb_q     // line 0 pixel at [23:0], line 1 at [47:24], {R, G, B} each
);

    integer line;
    reg [47:0] rgb;
    reg [10:0] luma;
    reg [10:0] co_half;                 // Co >>> 1
    reg [10:0] cg_half;                 // Cg >>> 1
    reg [10:0] co_odd;
    reg [10:0] cg_odd;
    reg [10:0] green;
    reg [10:0] blue;
    reg [10:0] red;

    // t = Y - (Cg >>> 1), G = Cg + t, B = t - (Co >>> 1) and R = B + Co, folded so each output is one adder
    always @(*) begin
        for (line = 0; line < 2; line = line + 1) begin
            luma    = {3'd0, ycocg[26*line+18 +: 8]};
            co_half = {{3{ycocg[26*line+17]}}, ycocg[26*line+10 +: 8]};
            cg_half = {{3{ycocg[26*line+8]}}, ycocg[26*line+1 +: 8]};
            co_odd  = {10'd0, ycocg[26*line+9]};
            cg_odd  = {10'd0, ycocg[26*line]};

            green = luma + cg_half + cg_odd;
            blue  = luma - cg_half - co_half;
            red   = luma - cg_half + co_half + co_odd;

            rgb[24*line+16 +: 8] = clip(red);
            rgb[24*line+8 +: 8]  = clip(green);
            rgb[24*line +: 8]    = clip(blue);
        end
    end

    // The pixels fan out to every block-buffer column, so they leave from a register
    always @(posedge clk) begin
        rgb_q <= rgb;
    end

    function [7:0] clip;
        input [10:0] value;             // two's complement
        begin
            if (value[10])
                clip = 8'd0;
            else if (value[9:8] != 2'd0)
                clip = 8'd255;
            else
                clip = value[7:0];
        end
    endfunction

endmodule
