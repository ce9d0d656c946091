// VDC-M scanout decoder with its fetch, scanout, re-encoder, pass-through and register interfaces.
module vdcm_decoder #(
    parameter NUM_DECODERS = 4
) (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         hclk,
    input  wire         hresetn,

    // FRAME-MEMORY READ
    output wire         fm_req_valid,
    input  wire         fm_req_ready,
    output wire [24:0]  fm_req_addr,
    output wire [7:0]   fm_req_beats,
    input  wire         fm_rsp_valid,
    output wire         fm_rsp_ready,
    input  wire [127:0] fm_rsp_data,
    input  wire         fm_rsp_last,

    // SCANOUT
    output wire         so_valid,
    input  wire         so_ready,
    output wire [95:0]  so_data,
    output wire         so_frame_start,
    output wire         so_row_end,

    // RE-ENCODER
    input  wire         re_req_valid,
    output wire         re_req_ready,
    input  wire [11:0]  re_req_slice_row,
    input  wire [2:0]   re_req_slice_col,
    output wire         re_px_valid,
    input  wire         re_px_ready,
    output wire [95:0]  re_px_data,
    output wire         re_px_last,

    // PASS-THROUGH
    input  wire         pt_in_valid,
    input  wire [23:0]  pt_in_addr,
    input  wire [255:0] pt_in_data,
    output wire         pt_out_valid,
    output wire [23:0]  pt_out_addr,
    output wire [255:0] pt_out_data,

    // AHB-LITE SLAVE
    input  wire         ahb_hsel,
    input  wire [11:0]  ahb_haddr,
    input  wire [1:0]   ahb_htrans,
    input  wire         ahb_hwrite,
    input  wire [2:0]   ahb_hsize,
    input  wire [2:0]   ahb_hburst,
    input  wire [3:0]   ahb_hprot,
    input  wire [31:0]  ahb_hwdata,
    input  wire         ahb_hready,
    output wire [31:0]  ahb_hrdata,
    output wire         ahb_hreadyout,
    output wire         ahb_hresp,

    // SCAN
    input  wire         scan_en,
    input  wire [15:0]  scan_in,
    output wire [15:0]  scan_out
);

    // The block needs neither the transfer attributes nor the response's last flag.
    // Scan chains are stitched in the layout, so the scan ports stay open here.
    wire unused_inputs = &{1'b0, ahb_hsize, ahb_hburst, ahb_hprot, fm_rsp_last, scan_in};

    assign scan_out      = 16'd0;
    assign ahb_hreadyout = 1'b1;
    assign ahb_hresp     = 1'b0;

    // DECODE-DOMAIN RESET
    wire decode_rst_n;
    reg  shared_rst_n_q;                 // fan-out stage for the shared units

    reset_synchronizer u_reset_synchronizer (
        .clk       (clk),
        .rst_n_in  (rst_n),
        .rst_n_out (decode_rst_n)
    );

    always @(posedge clk) begin
        shared_rst_n_q <= decode_rst_n;
    end

    // REGISTERS AND CROSSINGS
    wire        control_enable;
    wire [11:0] panel_width;
    wire [11:0] panel_height;
    wire [11:0] slice_height;
    wire [7:0]  bits_per_pixel;
    wire [23:0] frame_base;
    wire        config_written;
    wire [2:0]  errors_clear;
    wire        status_busy;
    wire        status_decode_reset;
    wire [2:0]  status_errors;
    wire [15:0] status_frame_count;

    wire        config_enable;
    wire [11:0] config_panel_width;
    wire [11:0] config_panel_height;
    wire [11:0] config_slice_height;
    wire [7:0]  config_bits_per_pixel;
    wire [23:0] config_frame_base;
    wire        config_update;
    wire        busy;
    wire        frame_done;
    wire        reencode_finishing;
    reg  [2:0]  error_any;

    ahb_registers u_ahb_registers (
        .hclk                (hclk),
        .hresetn             (hresetn),
        .ahb_hsel            (ahb_hsel),
        .ahb_haddr           (ahb_haddr),
        .ahb_htrans          (ahb_htrans),
        .ahb_hwrite          (ahb_hwrite),
        .ahb_hwdata          (ahb_hwdata),
        .ahb_hready          (ahb_hready),
        .ahb_hrdata          (ahb_hrdata),
        .control_enable      (control_enable),
        .panel_width         (panel_width),
        .panel_height        (panel_height),
        .slice_height        (slice_height),
        .bits_per_pixel      (bits_per_pixel),
        .frame_base          (frame_base),
        .config_written      (config_written),
        .errors_clear        (errors_clear),
        .status_busy         (status_busy),
        .status_decode_reset (status_decode_reset),
        .status_errors       (status_errors),
        .status_frame_count  (status_frame_count)
    );

    config_sync u_config_sync (
        .hclk                  (hclk),
        .hresetn               (hresetn),
        .control_enable        (control_enable),
        .panel_width           (panel_width),
        .panel_height          (panel_height),
        .slice_height          (slice_height),
        .bits_per_pixel        (bits_per_pixel),
        .frame_base            (frame_base),
        .config_written        (config_written),
        .errors_clear          (errors_clear),
        .status_busy           (status_busy),
        .status_decode_reset   (status_decode_reset),
        .status_errors         (status_errors),
        .status_frame_count    (status_frame_count),
        .clk                   (clk),
        .rst_n                 (shared_rst_n_q),
        .busy                  (busy),
        .error_pulse           (error_any),
        .frame_done            (frame_done),
        .config_enable         (config_enable),
        .config_panel_width    (config_panel_width),
        .config_panel_height   (config_panel_height),
        .config_slice_height   (config_slice_height),
        .config_bits_per_pixel (config_bits_per_pixel),
        .config_frame_base     (config_frame_base),
        .config_update         (config_update)
    );

    // JOBS
    wire [NUM_DECODERS-1:0]    job_valid;
    wire [NUM_DECODERS-1:0]    job_ready;
    wire [6:0]                 job_width_blocks;
    wire [10:0]                job_block_rows;
    wire [7:0]                 job_bpp;
    wire [18:0]                job_mux_words;
    wire                       fetch_job_valid;
    wire [1:0]                 fetch_job_decoder;
    wire [24:0]                fetch_job_address;
    wire [17:0]                fetch_job_beats;
    wire [NUM_DECODERS-1:0]    fetch_job_space;
    wire                       output_job_valid;
    wire                       output_job_ready;
    wire                       output_idle;
    wire                       output_job_reencode;
    wire [1:0]                 output_job_decoder;
    wire [6:0]                 output_job_width_blocks;
    wire [10:0]                output_job_block_rows;
    wire                       output_job_first_row;
    wire                       output_job_resync;
    wire                       output_job_last_row;
    wire [NUM_DECODERS-1:0]    decoder_idle;

    job_control #(
        .NUM_DECODERS (NUM_DECODERS)
    ) u_job_control (
        .clk                     (clk),
        .rst_n                   (shared_rst_n_q),
        .config_enable           (config_enable),
        .config_panel_width      (config_panel_width),
        .config_panel_height     (config_panel_height),
        .config_slice_height     (config_slice_height),
        .config_bits_per_pixel   (config_bits_per_pixel),
        .config_frame_base       (config_frame_base),
        .config_update           (config_update),
        .re_req_valid            (re_req_valid),
        .re_req_ready            (re_req_ready),
        .re_req_slice_row        (re_req_slice_row),
        .re_req_slice_col        (re_req_slice_col),
        .job_valid               (job_valid),
        .job_ready               (job_ready),
        .job_width_blocks        (job_width_blocks),
        .job_block_rows          (job_block_rows),
        .job_bpp                 (job_bpp),
        .job_mux_words           (job_mux_words),
        .fetch_job_valid         (fetch_job_valid),
        .fetch_job_decoder       (fetch_job_decoder),
        .fetch_job_address       (fetch_job_address),
        .fetch_job_beats         (fetch_job_beats),
        .fetch_job_space         (fetch_job_space),
        .output_job_valid        (output_job_valid),
        .output_job_ready        (output_job_ready),
        .output_idle             (output_idle),
        .output_job_reencode     (output_job_reencode),
        .output_job_decoder      (output_job_decoder),
        .output_job_width_blocks (output_job_width_blocks),
        .output_job_block_rows   (output_job_block_rows),
        .output_job_first_row    (output_job_first_row),
        .output_job_last_row     (output_job_last_row),
        .output_job_resync       (output_job_resync),
        .pass_out_valid          (pt_out_valid),
        .pass_out_addr           (pt_out_addr),
        .frame_done              (frame_done),
        .reencode_finishing      (reencode_finishing),
        .decoders_idle           (&decoder_idle),
        .busy                    (busy)
    );

    // FRAME-MEMORY READS
    wire [NUM_DECODERS-1:0] wr_valid;
    wire [127:0]            wr_data;
    wire [NUM_DECODERS-1:0] wr_release;
    wire [NUM_DECODERS-1:0] wr_drain;
    wire                    buffers_filled;

    fetch_unit #(
        .NUM_DECODERS (NUM_DECODERS)
    ) u_fetch_unit (
        .clk          (clk),
        .rst_n        (shared_rst_n_q),
        .job_valid    (fetch_job_valid),
        .job_decoder  (fetch_job_decoder),
        .job_address  (fetch_job_address),
        .job_beats    (fetch_job_beats),
        .job_space    (fetch_job_space),
        .buffers_filled (buffers_filled),
        .fm_req_valid (fm_req_valid),
        .fm_req_ready (fm_req_ready),
        .fm_req_addr  (fm_req_addr),
        .fm_req_beats (fm_req_beats),
        .fm_rsp_valid (fm_rsp_valid),
        .fm_rsp_ready (fm_rsp_ready),
        .fm_rsp_data  (fm_rsp_data),
        .wr_valid     (wr_valid),
        .wr_data      (wr_data),
        .wr_release   (wr_release),
        .wr_drain     (wr_drain)
    );

    // SLICE DECODERS
    wire [NUM_DECODERS-1:0]    px_valid;
    wire [NUM_DECODERS-1:0]    px_ready;
    wire [96*NUM_DECODERS-1:0] px_data;
    wire [3*NUM_DECODERS-1:0]  error_pulse;

    genvar decoder;
    generate
        for (decoder = 0; decoder < NUM_DECODERS; decoder = decoder + 1) begin : slice
            // Each decoder gates its own clock while idle, so only the reset is local here
            reg rst_n_q;

            always @(posedge clk) begin
                rst_n_q <= decode_rst_n;
            end

            slice_decoder u_slice_decoder (
                .clk              (clk),
                .rst_n            (rst_n_q),
                .scan_en          (scan_en),
                .job_valid        (job_valid[decoder]),
                .job_ready        (job_ready[decoder]),
                .job_width_blocks (job_width_blocks),
                .job_block_rows   (job_block_rows),
                .job_bpp          (job_bpp),
                .job_mux_words    (job_mux_words),
                .wr_valid         (wr_valid[decoder]),
                .wr_data          (wr_data),
                .wr_release       (wr_release[decoder]),
                .wr_drain         (wr_drain[decoder]),
                .px_valid         (px_valid[decoder]),
                .px_ready         (px_ready[decoder]),
                .px_data          (px_data[96*decoder +: 96]),
                .error_pulse      (error_pulse[3*decoder +: 3]),
                .idle             (decoder_idle[decoder])
            );
        end
    endgenerate

    integer index;

    always @(*) begin
        error_any = 3'b000;
        for (index = 0; index < NUM_DECODERS; index = index + 1)
            error_any = error_any | error_pulse[3*index +: 3];
    end

    // PIXEL OUTPUT
    pixel_output #(
        .NUM_DECODERS (NUM_DECODERS)
    ) u_pixel_output (
        .clk              (clk),
        .rst_n            (shared_rst_n_q),
        .scan_en          (scan_en),
        .job_valid        (output_job_valid),
        .job_ready        (output_job_ready),
        .job_reencode     (output_job_reencode),
        .job_decoder      (output_job_decoder),
        .job_width_blocks (output_job_width_blocks),
        .job_block_rows   (output_job_block_rows),
        .job_first_row    (output_job_first_row),
        .job_resync       (output_job_resync),
        .job_last_row     (output_job_last_row),
        .px_valid         (px_valid),
        .px_ready         (px_ready),
        .px_data          (px_data),
        .buffers_filled   (buffers_filled),
        .so_valid         (so_valid),
        .so_ready         (so_ready),
        .so_data          (so_data),
        .so_frame_start   (so_frame_start),
        .so_row_end       (so_row_end),
        .re_px_valid      (re_px_valid),
        .re_px_ready      (re_px_ready),
        .re_px_data       (re_px_data),
        .re_px_last       (re_px_last),
        .frame_done         (frame_done),
        .reencode_finishing (reencode_finishing),
        .idle               (output_idle)
    );

    // PASS-THROUGH
    pass_through u_pass_through (
        .clk       (clk),
        .in_valid  (pt_in_valid),
        .in_addr   (pt_in_addr),
        .in_data   (pt_in_data),
        .out_valid (pt_out_valid),
        .out_addr  (pt_out_addr),
        .out_data  (pt_out_data)
    );

endmodule
