// Configuration crossing from hclk to clk and status crossings back.
module config_sync (
    // FABRIC SIDE
    input  wire        hclk,
    input  wire        hresetn,
    input  wire        control_enable,
    input  wire [11:0] panel_width,
    input  wire [11:0] panel_height,
    input  wire [11:0] slice_height,
    input  wire [7:0]  bits_per_pixel,
    input  wire [23:0] frame_base,
    input  wire        config_written,
    input  wire [2:0]  errors_clear,
    output wire        status_busy,
    output wire        status_decode_reset,
    output wire [2:0]  status_errors,
    output wire [15:0] status_frame_count,

    // DECODE SIDE
    input  wire        clk,
    input  wire        rst_n,
    input  wire        busy,
    input  wire [2:0]  error_pulse,
    input  wire        frame_done,
    output reg         config_enable,
    output reg  [11:0] config_panel_width,
    output reg  [11:0] config_panel_height,
    output reg  [11:0] config_slice_height,
    output reg  [7:0]  config_bits_per_pixel,
    output reg  [23:0] config_frame_base,
    output reg         config_update       // one-cycle pulse when a new configuration is taken
);

    // HANDSHAKE, FABRIC SIDE
    reg         request_q;
    reg         pending_q;
    reg  [2:0]  clear_pending_q;
    reg  [2:0]  clear_in_flight_q;
    wire        acknowledge_sync;
    wire        decode_reset_sync;

    wire link_idle = ~request_q & ~acknowledge_sync;
    wire send      = link_idle & pending_q;

    // A decode-domain reset loses the configuration, so it is sent again while that reset is seen
    always @(posedge hclk) begin
        if (!hresetn) begin
            request_q       <= 1'b0;
            pending_q       <= 1'b1;
            clear_pending_q <= 3'b111;
        end else begin
            if (send)
                request_q <= 1'b1;
            else if (acknowledge_sync)
                request_q <= 1'b0;
            pending_q       <= (pending_q & ~send) | config_written | decode_reset_sync;
            clear_pending_q <= (send ? 3'b000 : clear_pending_q) | errors_clear;
        end
    end

    // Error bits whose clear has not yet come back through the status synchronizers read as 0,
    // so that a read right after hresetn or a clear does not show the old sticky bits. A clear
    // is back once its handshake has completed, which takes longer than the status crossing.
    always @(posedge hclk) begin
        if (!hresetn)
            clear_in_flight_q <= 3'b000;
        else if (send)
            clear_in_flight_q <= clear_pending_q;
        else if (link_idle)
            clear_in_flight_q <= 3'b000;
    end

    // The held data is written only when a request starts and read by clk only once the request
    // is seen, so it carries no reset
    reg         hold_enable_q;
    reg  [11:0] hold_panel_width_q;
    reg  [11:0] hold_panel_height_q;
    reg  [11:0] hold_slice_height_q;
    reg  [7:0]  hold_bits_per_pixel_q;
    reg  [23:0] hold_frame_base_q;
    reg  [2:0]  hold_errors_clear_q;

    always @(posedge hclk) begin
        if (send) begin
            hold_enable_q         <= control_enable;
            hold_panel_width_q    <= panel_width;
            hold_panel_height_q   <= panel_height;
            hold_slice_height_q   <= slice_height;
            hold_bits_per_pixel_q <= bits_per_pixel;
            hold_frame_base_q     <= frame_base;
            hold_errors_clear_q   <= clear_pending_q;
        end
    end

    // HANDSHAKE, DECODE SIDE
    wire       request_sync;
    reg        acknowledge_q;
    reg  [1:0] sync_fill_q;              // synchronizer stages not yet refilled after reset
    reg        request_low_seen_q;

    synchronizer #(.STAGES(3)) u_request_sync (
        .clk      (clk),
        .rst_n    (rst_n),
        .data_in  (request_q),
        .data_out (request_sync)
    );

    // A request already high when the synchronizer has refilled after a reset may carry data from
    // before register writes made during that reset. It is acknowledged without taking its data, and
    // only a request that rises after that is taken.
    wire sync_filled = (sync_fill_q == 2'd0);
    wire capture     = sync_filled & request_sync & ~acknowledge_q & request_low_seen_q;

    always @(posedge clk) begin
        if (!rst_n) begin
            sync_fill_q        <= 2'd3;
            request_low_seen_q <= 1'b0;
            acknowledge_q      <= 1'b0;
        end else begin
            if (!sync_filled)
                sync_fill_q <= sync_fill_q - 2'd1;
            request_low_seen_q <= request_low_seen_q | (sync_filled & ~request_sync);
            acknowledge_q      <= sync_filled & request_sync;
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            config_enable         <= 1'b0;
            config_panel_width    <= 12'd1440;
            config_panel_height   <= 12'd3200;
            config_slice_height   <= 12'd20;
            config_bits_per_pixel <= 8'd96;
            config_frame_base     <= 24'd0;
            config_update         <= 1'b0;
        end else begin
            config_update <= capture;
            if (capture) begin
                config_enable         <= hold_enable_q;
                config_panel_width    <= hold_panel_width_q;
                config_panel_height   <= hold_panel_height_q;
                config_slice_height   <= hold_slice_height_q;
                config_bits_per_pixel <= hold_bits_per_pixel_q;
                config_frame_base     <= hold_frame_base_q;
            end
        end
    end

    // STATUS, DECODE SIDE
    reg         decode_reset_q;
    reg  [2:0]  errors_q;
    reg  [15:0] frame_count_q;
    reg  [15:0] frame_gray_q;

    wire [2:0]  errors_cleared    = capture ? hold_errors_clear_q : 3'b000;
    wire [15:0] frame_count_next  = frame_count_q + 16'd1;

    // Shown as in reset until the registers have arrived again, so the fabric side keeps sending them
    always @(posedge clk) begin
        if (!rst_n)
            decode_reset_q <= 1'b1;
        else if (capture)
            decode_reset_q <= 1'b0;
    end

    // An error in the cycle of a clear stays set
    always @(posedge clk) begin
        if (!rst_n)
            errors_q <= 3'b000;
        else
            errors_q <= (errors_q & ~errors_cleared) | error_pulse;
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            frame_count_q <= 16'd0;
            frame_gray_q  <= 16'd0;
        end else if (frame_done) begin
            frame_count_q <= frame_count_next;
            frame_gray_q  <= frame_count_next ^ (frame_count_next >> 1);
        end
    end

    // STATUS CROSSINGS
    wire [15:0] frame_gray_sync;
    wire [2:0]  errors_sync;

    synchronizer #(.STAGES(2)) u_acknowledge_sync (
        .clk      (hclk),
        .rst_n    (hresetn),
        .data_in  (acknowledge_q),
        .data_out (acknowledge_sync)
    );

    synchronizer #(.STAGES(2)) u_busy_sync (
        .clk      (hclk),
        .rst_n    (hresetn),
        .data_in  (busy),
        .data_out (status_busy)
    );

    synchronizer #(.STAGES(2)) u_decode_reset_sync (
        .clk      (hclk),
        .rst_n    (hresetn),
        .data_in  (decode_reset_q),
        .data_out (decode_reset_sync)
    );

    genvar bit_index;
    generate
        for (bit_index = 0; bit_index < 3; bit_index = bit_index + 1) begin : errors_crossing
            synchronizer #(.STAGES(2)) u_sync (
                .clk      (hclk),
                .rst_n    (hresetn),
                .data_in  (errors_q[bit_index]),
                .data_out (errors_sync[bit_index])
            );
        end

        for (bit_index = 0; bit_index < 16; bit_index = bit_index + 1) begin : frame_count_crossing
            synchronizer #(.STAGES(2)) u_sync (
                .clk      (hclk),
                .rst_n    (hresetn),
                .data_in  (frame_gray_q[bit_index]),
                .data_out (frame_gray_sync[bit_index])
            );

            // Gray to binary
            assign status_frame_count[bit_index] = ^frame_gray_sync[15:bit_index];
        end
    endgenerate

    assign status_decode_reset = decode_reset_sync;
    assign status_errors       = errors_sync & ~(clear_pending_q | clear_in_flight_q);

endmodule
