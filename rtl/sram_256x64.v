// Single-port 256x64 SRAM with its clock gated by the chip enable.
module sram_256x64 (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        enable,
    input  wire        write_enable,
    input  wire [7:0]  address,
    input  wire [63:0] write_data,
    output wire [63:0] read_data
);

    // The macro charges energy on every clock edge, so it is clocked only when accessed
    wire macro_clk;

    clock_gate u_clock_gate (
        .clk       (clk),
        .enable    (enable),
        .rst_n     (rst_n),
        .scan_en   (scan_en),
        .gated_clk (macro_clk)
    );

    fakeram_256x64 u_macro (
        .clk     (macro_clk),
        .ce_in   (enable),
        .we_in   (write_enable),
        .addr_in (address),
        .wd_in   (write_data),
        .rd_out  (read_data)
    );

endmodule
