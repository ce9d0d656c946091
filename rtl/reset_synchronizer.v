// Three-stage synchronizer for the decode-domain reset.
module reset_synchronizer (
    input  wire clk,
    input  wire rst_n_in,
    output wire rst_n_out
);

    // Both edges pass through the chain, because no scan flop has an asynchronous reset
    reg [2:0] sync_q;

    always @(posedge clk) begin
        sync_q <= {sync_q[1:0], rst_n_in};
    end

    assign rst_n_out = sync_q[2];

endmodule
