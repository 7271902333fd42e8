// BIST controller, clk side of the TAP's BIST registers.
// A launch, taken only when the request was seen low since reset or the last
// launch, stops the trackers, shifts the skip count into every engine, waits
// until the report unit has no record under way, starts the engines and
// counts cycles until the last one is done. One turn of every diagnosis chain
// then collects the fail flags. A diagnosis fetch also turns the chains once
// and keeps the selected memory's 150 bits, and one asked for during a run is
// served by the turn at its end.
module csi_bist_ctrl #(
    // register stages added by the top on each direction of every engine link
    parameter int LINK_STAGES = 0
) (
    input  logic         clk,
    input  logic         rst_n,

    input  logic         bist_request,
    input  logic [7:0]   bist_skip,
    input  logic [3:0]   bist_memory,
    input  logic         diag_request,
    output logic         bist_done,
    output logic         diag_ack,
    output logic [31:1]  bist_status,
    output logic [149:0] diag_word,

    input  logic         quiet,
    output logic         stop,

    output logic [3:0]   part_bist_start,
    output logic [3:0]   part_bist_skip_in,
    output logic [3:0]   part_bist_skip_shift,
    input  logic [3:0]   part_bist_done,
    input  logic [3:0]   part_bist_fail,
    output logic [3:0]   part_bist_diag_shift,
    input  logic [3:0]   part_bist_diag_out,

    output logic         metric_bist_start,
    output logic         metric_bist_skip_in,
    output logic         metric_bist_skip_shift,
    input  logic         metric_bist_done,
    input  logic         metric_bist_fail,
    output logic         metric_bist_diag_shift,
    input  logic         metric_bist_diag_out
);

    // Chain bit k reaches us k + 3 cycles after the first shift leaves our
    // flop: the engine's input flop, the rotation and its output flop. Every
    // rotation turns each chain exactly once, so the chains stay in place.
    localparam int RETURN = 3 + 2 * LINK_STAGES;

    // synchronizers
    logic request_sync;
    logic diag_request_sync;

    csi_sync #(
        .WIDTH (2)
    ) u_sync_request (
        .clk   (clk),
        .rst_n (rst_n),
        .d     ({diag_request, bist_request}),
        .q     ({diag_request_sync, request_sync})
    );

    // The synchronizer reads low for two cycles after reset whatever the
    // request is, so the launch rule ignores it until then.
    logic [1:0] settle;
    logic       request_seen_low;
    logic       synced;

    assign synced = settle[1];

    // engine links
    logic [4:0] done;
    logic [4:0] fail;
    logic [4:0] diag_out;
    logic       start;
    logic       skip_in;
    logic       skip_shift;
    logic [4:0] diag_shift;

    assign done = {metric_bist_done, part_bist_done};
    assign fail = {metric_bist_fail, part_bist_fail};
    assign diag_out = {metric_bist_diag_out, part_bist_diag_out};

    assign part_bist_start = {4{start}};
    assign part_bist_skip_in = {4{skip_in}};
    assign part_bist_skip_shift = {4{skip_shift}};
    assign part_bist_diag_shift = diag_shift[3:0];
    assign metric_bist_start = start;
    assign metric_bist_skip_in = skip_in;
    assign metric_bist_skip_shift = skip_shift;
    assign metric_bist_diag_shift = diag_shift[4];

    // fetch selection
    logic [2:0] fetch_engine;
    logic [8:0] fetch_offset;
    logic       fetch_none;

    always_comb begin
        fetch_none = 1'b0;
        fetch_engine = 3'd4;
        fetch_offset = 9'd0;
        if (bist_memory <= 4'd11) begin
            fetch_engine = 3'(bist_memory / 4'd3);
            fetch_offset = 9'd150 * 9'(bist_memory % 4'd3);
        end
        else if (bist_memory <= 4'd13) begin
            fetch_offset = 9'd150 * 9'(bist_memory - 4'd12);
        end
        else begin
            fetch_none = 1'b1;
        end
    end

    // control state
    typedef enum logic [2:0] {
        IDLE,
        SKIP,
        START,
        RUN,
        ROTATE
    } state_t;

    state_t      state;
    logic [8:0]  step;
    logic [7:0]  skip_bits;
    logic [15:0] cycles;
    logic [4:0]  engine_busy_seen;
    logic [13:0] memory_fail;
    logic        sweeping;
    logic        fetching;
    logic [2:0]  engine;
    logic [8:0]  offset;
    logic        launch;
    logic        fetch_waiting;

    assign launch = state == IDLE && synced && request_seen_low && request_sync;
    assign fetch_waiting = synced && diag_request_sync && !diag_ack;
    assign stop = state == SKIP || state == START;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            settle <= 2'b00;
            request_seen_low <= 1'b0;
            state <= IDLE;
            step <= '0;
            skip_bits <= '0;
            cycles <= '0;
            engine_busy_seen <= '0;
            memory_fail <= '0;
            sweeping <= 1'b0;
            fetching <= 1'b0;
            engine <= '0;
            offset <= '0;
            start <= 1'b0;
            skip_in <= 1'b0;
            skip_shift <= 1'b0;
            diag_shift <= '0;
            bist_done <= 1'b0;
            bist_status <= '0;
            diag_ack <= 1'b0;
            diag_word <= '0;
        end
        else begin
            settle <= {settle[0], 1'b1};
            start <= 1'b0;
            skip_shift <= 1'b0;
            diag_shift <= '0;

            if (launch) begin
                request_seen_low <= 1'b0;
            end
            else if (synced && !request_sync) begin
                request_seen_low <= 1'b1;
            end

            // The wait for a record under way is not counted
            if ((state == SKIP || (state == START && quiet) || state == RUN) && cycles != 16'hffff) begin
                cycles <= cycles + 16'd1;
            end

            if (diag_ack && !diag_request_sync) begin
                diag_ack <= 1'b0;
            end

            case (state)
                IDLE: begin
                    step <= '0;
                    if (launch) begin
                        state <= SKIP;
                        skip_bits <= bist_skip;
                        cycles <= 16'd1;
                        bist_done <= 1'b0;
                    end
                    else if (fetch_waiting && fetch_none) begin
                        diag_word <= '0;
                        diag_ack <= 1'b1;
                    end
                    else if (fetch_waiting) begin
                        state <= ROTATE;
                        sweeping <= 1'b0;
                        fetching <= 1'b1;
                        engine <= fetch_engine;
                        offset <= fetch_offset;
                    end
                end

                // skip count, least significant bit first
                SKIP: begin
                    skip_shift <= 1'b1;
                    skip_in <= skip_bits[0];
                    skip_bits <= {1'b0, skip_bits[7:1]};
                    step <= step + 9'd1;
                    if (step == 9'd7) begin
                        state <= START;
                    end
                end

                START: begin
                    if (quiet) begin
                        start <= 1'b1;
                        engine_busy_seen <= '0;
                        state <= RUN;
                    end
                end

                // An engine counts as done only after its done was seen low.
                RUN: begin
                    engine_busy_seen <= engine_busy_seen | ~done;
                    if (&(engine_busy_seen & done)) begin
                        bist_status[31:16] <= cycles;
                        bist_status[1] <= |fail;
                        step <= '0;
                        state <= ROTATE;
                        sweeping <= 1'b1;
                        fetching <= fetch_waiting && !fetch_none;
                        if (fetch_waiting) begin
                            engine <= fetch_engine;
                            offset <= fetch_offset;
                        end
                    end
                end

                // Every chain turns once. Fail flags sit at chain bits 0, 150 and 300.
                ROTATE: begin
                    diag_shift <= {step < 9'd300, {4{step < 9'd450}}};
                    step <= step + 9'd1;
                    if (sweeping) begin
                        for (int p = 0; p < 4; p++) begin
                            for (int m = 0; m < 3; m++) begin
                                if (step == 9'(RETURN + 150 * m)) begin
                                    memory_fail[3 * p + m] <= diag_out[p];
                                end
                            end
                        end
                        for (int m = 0; m < 2; m++) begin
                            if (step == 9'(RETURN + 150 * m)) begin
                                memory_fail[12 + m] <= diag_out[4];
                            end
                        end
                    end
                    if (fetching && step >= 9'(RETURN) + offset && step < 9'(RETURN + 150) + offset) begin
                        diag_word <= {diag_out[engine], diag_word[149:1]};
                    end
                    if (step == 9'(RETURN + 450)) begin
                        if (sweeping) begin
                            bist_status[15:2] <= memory_fail;
                            bist_done <= 1'b1;
                        end
                        if (fetching) begin
                            diag_ack <= 1'b1;
                        end
                        state <= IDLE;
                    end
                end

                default: begin
                    state <= IDLE;
                end
            endcase
        end
    end

endmodule
