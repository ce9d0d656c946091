// Two flop stages carrying the re-encoder's compressed write bus across the die.
module pass_through (
    input  wire         clk,

    input  wire         in_valid,
    input  wire [23:0]  in_addr,
    input  wire [255:0] in_data,

    output wire         out_valid,
    output wire [23:0]  out_addr,
    output wire [255:0] out_data
);

    // No reset, valid included, so the output follows the input by two cycles in every state
    reg         stage_a_valid_q;
    reg [23:0]  stage_a_addr_q;
    reg [255:0] stage_a_data_q;
    reg         stage_b_valid_q;
    reg [23:0]  stage_b_addr_q;
    reg [255:0] stage_b_data_q;

    always @(posedge clk) begin
        stage_a_valid_q <= in_valid;
        stage_a_addr_q  <= in_addr;
        stage_a_data_q  <= in_data;
        stage_b_valid_q <= stage_a_valid_q;
        stage_b_addr_q  <= stage_a_addr_q;
        stage_b_data_q  <= stage_a_data_q;
    end

    assign out_valid = stage_b_valid_q;
    assign out_addr  = stage_b_addr_q;
    assign out_data  = stage_b_data_q;

endmodule
