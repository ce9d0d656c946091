// Frame-memory reads for the slice decoders' input buffers.
module fetch_unit #(
    parameter NUM_DECODERS = 4
) (
    input  wire                    clk,
    input  wire                    rst_n,

    // FETCH JOBS
    input  wire                    job_valid,
    input  wire [1:0]              job_decoder,
    input  wire [24:0]             job_address,
    input  wire [17:0]             job_beats,
    output wire [NUM_DECODERS-1:0] job_space,        // a lane can take its next job
    output reg                     buffers_filled,   // no decoder can take more coded data now

    // FRAME-MEMORY READ PORT
    output reg                     fm_req_valid,
    input  wire                    fm_req_ready,
    output reg  [24:0]             fm_req_addr,
    output reg  [7:0]              fm_req_beats,
    input  wire                    fm_rsp_valid,
    output reg                     fm_rsp_ready,
    input  wire [127:0]            fm_rsp_data,

    // WRITE BUS TO THE DECODERS
    output reg  [NUM_DECODERS-1:0] wr_valid,
    output reg  [127:0]            wr_data,
    input  wire [NUM_DECODERS-1:0] wr_release,
    input  wire [NUM_DECODERS-1:0] wr_drain
);

    localparam [6:0] CREDIT_BEATS      = 7'd64;    // input buffer of one decoder
    localparam [4:0] OUTSTANDING_BEATS = 5'd8;     // what a decoder's staging absorbs
    localparam [2:0] BURST_BEATS       = 3'd4;

    // A lane asks for its next job only near the end of the current one, and only while at most
    // 24 beats of its buffer are claimed. Slice rows are then committed late, which keeps re-encoder
    // jobs waiting briefly, but still well over a frame-memory round trip ahead of the decoders.
    localparam [17:0] LOW_WATER_BEATS   = 18'd8;
    localparam [6:0]  COMMIT_LEAD_BEATS = 7'd24;

    // ROUTING OF RESPONSES
    wire       route_empty;
    wire       route_full;
    wire [4:0] route_head;
    wire [1:0] head_decoder = route_head[4:3];
    wire [2:0] head_beats   = route_head[2:0];
    reg  [2:0] beat_count_q;

    wire       response_beat = fm_rsp_valid & fm_rsp_ready & ~route_empty;
    wire       last_beat     = (beat_count_q + 3'd1 == head_beats);
    wire       route_pop     = response_beat & last_beat;

    // PER-DECODER STATE
    wire [NUM_DECODERS-1:0]    eligible;
    wire [NUM_DECODERS-1:0]    filled;
    wire [25*NUM_DECODERS-1:0] lane_address;
    wire [3*NUM_DECODERS-1:0]  lane_size;
    reg  [1:0]                 last_grant_q;
    reg  [1:0]                 grant_index;
    reg                        grant_found;
    reg                        grant_valid_q;
    reg  [1:0]                 grant_index_q;

    // A grant is chosen in one cycle and carried out in the next, so the lane updates start
    // from flops. A request can then leave every third cycle, more than four decoders need
    // even with one-block slices (one two-beat request every four cycles).
    wire select = grant_found & ~grant_valid_q & ~fm_req_valid & ~route_full;
    wire issue  = grant_valid_q;

    genvar lane;
    generate
        for (lane = 0; lane < NUM_DECODERS; lane = lane + 1) begin : decoder_lane
            localparam [1:0] LANE_INDEX = lane;

            reg        active_q;
            reg [24:0] address_q;
            reg [17:0] remaining_q;          // beats of the slice not yet requested
            reg        next_valid_q;
            reg [24:0] next_address_q;
            reg [17:0] next_beats_q;
            reg [6:0]  credit_q;
            reg [3:0]  outstanding_q;        // beats requested and not yet out of the decoder's staging FIFO

            reg        eligible_q;
            reg [2:0]  size_q;
            reg        last_request_q;       // the next request ends the slice

            // Four-beat requests, the last one of a slice shorter
            wire [2:0] size        = (remaining_q >= {15'd0, BURST_BEATS}) ? BURST_BEATS : remaining_q[2:0];
            wire       has_credit  = ({4'd0, size} <= credit_q);
            wire       has_room    = ({1'b0, outstanding_q} + {2'd0, size} <= OUTSTANDING_BEATS);
            wire       granted     = issue & (grant_index_q == LANE_INDEX);
            wire       finishing   = granted & last_request_q;
            wire       promote     = (~active_q | finishing) & next_valid_q;
            wire       job_write   = job_valid & (job_decoder == LANE_INDEX);
            wire       delivered   = wr_drain[lane];
            wire [2:0] taken       = granted ? size_q : 3'd0;

            // Eligibility is registered. A lane is masked in the cycle after its grant is carried
            // out, and any other change of its state only makes it wait.
            always @(posedge clk) begin
                if (!rst_n) begin
                    eligible_q     <= 1'b0;
                    size_q         <= 3'd0;
                    last_request_q <= 1'b0;
                end else begin
                    eligible_q     <= active_q & has_credit & has_room & ~granted;
                    size_q         <= size;
                    last_request_q <= (remaining_q <= {15'd0, BURST_BEATS});
                end
            end

            assign eligible[lane]                 = eligible_q;
            assign filled[lane]                   = (outstanding_q == 4'd0) & (active_q ? ~has_credit : ~next_valid_q);
            assign lane_address[25*lane +: 25]    = address_q;
            assign lane_size[3*lane +: 3]         = size_q;
            assign job_space[lane]                = ~next_valid_q & (~active_q | (remaining_q <= LOW_WATER_BEATS))
                                                  & (CREDIT_BEATS - credit_q <= COMMIT_LEAD_BEATS);

            // One job fetching and one waiting
            always @(posedge clk) begin
                if (!rst_n) begin
                    next_valid_q <= 1'b0;
                end else if (job_write) begin
                    next_valid_q <= 1'b1;
                end else if (promote) begin
                    next_valid_q <= 1'b0;
                end
            end

            always @(posedge clk) begin
                if (job_write) begin
                    next_address_q <= job_address;
                    next_beats_q   <= job_beats;
                end
            end

            always @(posedge clk) begin
                if (!rst_n) begin
                    active_q    <= 1'b0;
                    address_q   <= 25'd0;
                    remaining_q <= 18'd0;
                end else if (promote) begin
                    active_q    <= (next_beats_q != 18'd0);
                    address_q   <= next_address_q;
                    remaining_q <= next_beats_q;
                end else if (granted) begin
                    active_q    <= ~finishing;
                    address_q   <= address_q + {22'd0, size_q};
                    remaining_q <= remaining_q - {15'd0, size_q};
                end
            end

            // Credit counts the free beats of the decoder's input buffer not yet claimed by a request
            always @(posedge clk) begin
                if (!rst_n) begin
                    credit_q      <= CREDIT_BEATS;
                    outstanding_q <= 4'd0;
                end else begin
                    credit_q      <= credit_q - {4'd0, taken} + {6'd0, wr_release[lane]};
                    outstanding_q <= outstanding_q + {1'b0, taken} - {3'd0, delivered};
                end
            end
        end
    endgenerate

    // ROUND-ROBIN ARBITER
    // A lane may be granted twice in a row, so that a decoder with room takes two four-beat
    // bursts back to back and fills its eight outstanding beats in one round trip
    integer   step;
    reg [1:0] candidate;
    reg       pair_open_q;               // the last grant may be repeated once

    always @(*) begin
        grant_found = 1'b0;
        grant_index = last_grant_q;
        candidate   = last_grant_q;
        if (pair_open_q && eligible[last_grant_q]) begin
            grant_found = 1'b1;
        end else begin
            for (step = 1; step <= NUM_DECODERS; step = step + 1) begin
                candidate = last_grant_q + step[1:0];
                if (!grant_found && eligible[candidate]) begin
                    grant_found = 1'b1;
                    grant_index = candidate;
                end
            end
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            last_grant_q  <= 2'd0;
            grant_valid_q <= 1'b0;
            grant_index_q <= 2'd0;
            pair_open_q   <= 1'b0;
        end else begin
            grant_valid_q <= select;
            if (select) begin
                last_grant_q  <= grant_index;
                grant_index_q <= grant_index;
                pair_open_q   <= ~(pair_open_q & (grant_index == last_grant_q));
            end
        end
    end

    // REQUESTS
    // A new request is chosen only once the previous one has left, so fm_req_ready drives one flop
    always @(posedge clk) begin
        if (!rst_n) begin
            fm_req_valid <= 1'b0;
            fm_req_addr  <= 25'd0;
            fm_req_beats <= 8'd0;
        end else if (issue) begin
            fm_req_valid <= 1'b1;
            fm_req_addr  <= lane_address[25*grant_index_q +: 25];
            fm_req_beats <= {5'd0, lane_size[3*grant_index_q +: 3]};
        end else if (fm_req_ready) begin
            fm_req_valid <= 1'b0;
        end
    end

    register_fifo #(
        .WIDTH      (5),
        .INDEX_BITS (4)
    ) u_route_fifo (
        .clk       (clk),
        .rst_n     (rst_n),
        .push      (issue),
        .push_data ({grant_index_q, lane_size[3*grant_index_q +: 3]}),
        .pop       (route_pop),
        .head      (route_head),
        .empty     (route_empty),
        .full      (route_full)
    );

    // RESPONSES
    always @(posedge clk) begin
        if (!rst_n)
            beat_count_q <= 3'd0;
        else if (route_pop)
            beat_count_q <= 3'd0;
        else if (response_beat)
            beat_count_q <= beat_count_q + 3'd1;
    end

    // The write bus is loaded every cycle straight from the port, and a beat leaves its decoder's
    // outstanding count one cycle later from wr_valid, so fm_rsp_valid drives only a few gates
    always @(posedge clk) begin
        if (!rst_n) begin
            fm_rsp_ready <= 1'b0;
            wr_valid     <= {NUM_DECODERS{1'b0}};
        end else begin
            fm_rsp_ready <= 1'b1;
            wr_valid     <= {NUM_DECODERS{1'b0}};
            if (response_beat)
                wr_valid[head_decoder] <= 1'b1;
        end
    end

    always @(posedge clk) begin
        wr_data <= fm_rsp_data;
    end

    // Every input buffer as full as its credit allows, or holding the rest of its slices
    always @(posedge clk) begin
        if (!rst_n)
            buffers_filled <= 1'b0;
        else
            buffers_filled <= &filled;
    end

endmodule
