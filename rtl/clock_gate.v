// Integrated clock gate for the decode and fabric domains.
module clock_gate (
    input  wire clk,
    input  wire enable,
    input  wire rst_n,
    input  wire scan_en,
    output wire gated_clk
);

    // Reset opens the gate so that a synchronous reset reaches the flops behind it
    wire gate_open = enable | ~rst_n;

    ICGx2_ASAP7_75t_L u_icg (
        .CLK  (clk),
        .ENA  (gate_open),
        .SE   (scan_en),
        .GCLK (gated_clk)
    );

endmodule
