// Multi-stage synchronizer for a single level signal.
module synchronizer #(
    parameter STAGES = 3
) (
    input  wire clk,
    input  wire rst_n,
    input  wire data_in,
    output wire data_out
);

    reg [STAGES-1:0] sync_q;

    always @(posedge clk) begin
        if (!rst_n)
            sync_q <= {STAGES{1'b0}};
        else
            sync_q <= {sync_q[STAGES-2:0], data_in};
    end

    assign data_out = sync_q[STAGES-1];

endmodule
