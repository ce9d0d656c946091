// AHB-Lite slave and register file of the fabric domain.
module ahb_registers (
    input  wire        hclk,
    input  wire        hresetn,            // synchronous, released in step with hclk

    // AHB-LITE SLAVE
    input  wire        ahb_hsel,
    input  wire [11:0] ahb_haddr,
    input  wire [1:0]  ahb_htrans,
    input  wire        ahb_hwrite,
    input  wire [31:0] ahb_hwdata,
    input  wire        ahb_hready,
    output reg  [31:0] ahb_hrdata,

    // REGISTER FIELDS
    output reg         control_enable,
    output reg  [11:0] panel_width,
    output reg  [11:0] panel_height,
    output reg  [11:0] slice_height,
    output reg  [7:0]  bits_per_pixel,
    output reg  [23:0] frame_base,
    output reg         config_written,     // pulse after a write to a writable register
    output reg  [2:0]  errors_clear,       // pulse, ones written to ERRORS

    // STATUS FROM THE DECODE DOMAIN
    input  wire        status_busy,
    input  wire        status_decode_reset,
    input  wire [2:0]  status_errors,
    input  wire [15:0] status_frame_count
);

    localparam [9:0] INDEX_CONTROL        = 10'h000;
    localparam [9:0] INDEX_STATUS         = 10'h001;
    localparam [9:0] INDEX_ERRORS         = 10'h002;
    localparam [9:0] INDEX_FRAME_COUNT    = 10'h003;
    localparam [9:0] INDEX_PANEL_WIDTH    = 10'h004;
    localparam [9:0] INDEX_PANEL_HEIGHT   = 10'h005;
    localparam [9:0] INDEX_SLICE_HEIGHT   = 10'h006;
    localparam [9:0] INDEX_BITS_PER_PIXEL = 10'h007;
    localparam [9:0] INDEX_FRAME_BASE     = 10'h008;

    // ADDRESS PHASE
    // Byte lanes and sizes are ignored because every access reads or writes the whole word
    wire       access    = ahb_hsel & ahb_hready & ahb_htrans[1];
    wire [9:0] index     = ahb_haddr[11:2];
    wire       unused_bits = &{1'b0, ahb_haddr[1:0], ahb_htrans[0], ahb_hwdata[31:24]};

    reg        write_pending_q;
    reg [9:0]  write_index_q;

    always @(posedge hclk) begin
        if (!hresetn) begin
            write_pending_q <= 1'b0;
            write_index_q   <= 10'd0;
        end else begin
            write_pending_q <= access & ahb_hwrite;
            if (access & ahb_hwrite)
                write_index_q <= index;
        end
    end

    // DATA PHASE WRITES
    wire write_control        = write_pending_q & (write_index_q == INDEX_CONTROL);
    wire write_errors         = write_pending_q & (write_index_q == INDEX_ERRORS);
    wire write_panel_width    = write_pending_q & (write_index_q == INDEX_PANEL_WIDTH);
    wire write_panel_height   = write_pending_q & (write_index_q == INDEX_PANEL_HEIGHT);
    wire write_slice_height   = write_pending_q & (write_index_q == INDEX_SLICE_HEIGHT);
    wire write_bits_per_pixel = write_pending_q & (write_index_q == INDEX_BITS_PER_PIXEL);
    wire write_frame_base     = write_pending_q & (write_index_q == INDEX_FRAME_BASE);

    wire write_any = write_control | write_errors | write_panel_width | write_panel_height
                   | write_slice_height | write_bits_per_pixel | write_frame_base;

    // Values after this cycle's write, so that a read right behind a write sees it
    wire        control_enable_next = write_control        ? ahb_hwdata[0]     : control_enable;
    wire [11:0] panel_width_next    = write_panel_width    ? ahb_hwdata[11:0]  : panel_width;
    wire [11:0] panel_height_next   = write_panel_height   ? ahb_hwdata[11:0]  : panel_height;
    wire [11:0] slice_height_next   = write_slice_height   ? ahb_hwdata[11:0]  : slice_height;
    wire [7:0]  bits_per_pixel_next = write_bits_per_pixel ? ahb_hwdata[7:0]   : bits_per_pixel;
    wire [23:0] frame_base_next     = write_frame_base     ? ahb_hwdata[23:0]  : frame_base;

    always @(posedge hclk) begin
        if (!hresetn) begin
            control_enable <= 1'b0;
            panel_width    <= 12'd1440;
            panel_height   <= 12'd3200;
            slice_height   <= 12'd20;
            bits_per_pixel <= 8'd96;
            frame_base     <= 24'd0;
            config_written <= 1'b0;
            errors_clear   <= 3'b000;
        end else begin
            control_enable <= control_enable_next;
            panel_width    <= panel_width_next;
            panel_height   <= panel_height_next;
            slice_height   <= slice_height_next;
            bits_per_pixel <= bits_per_pixel_next;
            frame_base     <= frame_base_next;
            config_written <= write_any;
            errors_clear   <= write_errors ? ahb_hwdata[2:0] : 3'b000;
        end
    end

    // READS
    reg [31:0] read_value;

    always @(*) begin
        read_value = 32'd0;
        case (index)
            INDEX_CONTROL:        read_value[0]     = control_enable_next;
            INDEX_STATUS:         read_value[1:0]   = {status_decode_reset, status_busy};
            INDEX_ERRORS:         read_value[2:0]   = status_errors;
            INDEX_FRAME_COUNT:    read_value[15:0]  = status_frame_count;
            INDEX_PANEL_WIDTH:    read_value[11:0]  = panel_width_next;
            INDEX_PANEL_HEIGHT:   read_value[11:0]  = panel_height_next;
            INDEX_SLICE_HEIGHT:   read_value[11:0]  = slice_height_next;
            INDEX_BITS_PER_PIXEL: read_value[7:0]   = bits_per_pixel_next;
            INDEX_FRAME_BASE:     read_value[23:0]  = frame_base_next;
            default:              read_value        = 32'd0;
        endcase
    end

    // Read data is loaded at the end of the address phase and held through the data phase
    always @(posedge hclk) begin
        if (!hresetn)
            ahb_hrdata <= 32'd0;
        else if (access & ~ahb_hwrite)
            ahb_hrdata <= read_value;
    end

endmodule
