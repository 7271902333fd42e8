// IEEE 1149.1 TAP with the BIST registers.
// Every data register shares one shift register, least significant bit first.
// BIST_CTRL drives the request level to the clk side, and each Update-DR of it,
// or a rise of DONE, fetches the selected memory's diagnosis by a four-phase
// handshake. Words from the clk side are captured only while their
// synchronized qualifier says they are stable.
module csi_tap (
    input  logic         tck,
    input  logic         trst_n,
    input  logic         tms,
    input  logic         tdi,
    output logic         tdo,

    output logic         bist_request,
    output logic [7:0]   bist_skip,
    output logic [3:0]   bist_memory,
    output logic         diag_request,
    input  logic         bist_done,
    input  logic         diag_ack,
    input  logic [31:1]  bist_status,
    input  logic [149:0] diag_word
);

    localparam logic [31:0] IDCODE_VALUE = 32'h1C5A_0001;

    localparam logic [3:0] IDCODE = 4'b0001;
    localparam logic [3:0] BIST_CTRL = 4'b1000;
    localparam logic [3:0] BIST_STATUS = 4'b1001;
    localparam logic [3:0] BIST_DIAG = 4'b1010;

    typedef enum logic [3:0] {
        TEST_LOGIC_RESET,
        RUN_TEST_IDLE,
        SELECT_DR,
        CAPTURE_DR,
        SHIFT_DR,
        EXIT1_DR,
        PAUSE_DR,
        EXIT2_DR,
        UPDATE_DR,
        SELECT_IR,
        CAPTURE_IR,
        SHIFT_IR,
        EXIT1_IR,
        PAUSE_IR,
        EXIT2_IR,
        UPDATE_IR
    } tap_state_t;

    tap_state_t state;
    tap_state_t next_state;

    // controller
    always_comb begin
        case (state)
            TEST_LOGIC_RESET: begin
                if (tms) begin
                    next_state = TEST_LOGIC_RESET;
                end
                else begin
                    next_state = RUN_TEST_IDLE;
                end
            end
            RUN_TEST_IDLE: begin
                if (tms) begin
                    next_state = SELECT_DR;
                end
                else begin
                    next_state = RUN_TEST_IDLE;
                end
            end
            SELECT_DR: begin
                if (tms) begin
                    next_state = SELECT_IR;
                end
                else begin
                    next_state = CAPTURE_DR;
                end
            end
            CAPTURE_DR: begin
                if (tms) begin
                    next_state = EXIT1_DR;
                end
                else begin
                    next_state = SHIFT_DR;
                end
            end
            SHIFT_DR: begin
                if (tms) begin
                    next_state = EXIT1_DR;
                end
                else begin
                    next_state = SHIFT_DR;
                end
            end
            EXIT1_DR: begin
                if (tms) begin
                    next_state = UPDATE_DR;
                end
                else begin
                    next_state = PAUSE_DR;
                end
            end
            PAUSE_DR: begin
                if (tms) begin
                    next_state = EXIT2_DR;
                end
                else begin
                    next_state = PAUSE_DR;
                end
            end
            EXIT2_DR: begin
                if (tms) begin
                    next_state = UPDATE_DR;
                end
                else begin
                    next_state = SHIFT_DR;
                end
            end
            UPDATE_DR: begin
                if (tms) begin
                    next_state = SELECT_DR;
                end
                else begin
                    next_state = RUN_TEST_IDLE;
                end
            end
            SELECT_IR: begin
                if (tms) begin
                    next_state = TEST_LOGIC_RESET;
                end
                else begin
                    next_state = CAPTURE_IR;
                end
            end
            CAPTURE_IR: begin
                if (tms) begin
                    next_state = EXIT1_IR;
                end
                else begin
                    next_state = SHIFT_IR;
                end
            end
            SHIFT_IR: begin
                if (tms) begin
                    next_state = EXIT1_IR;
                end
                else begin
                    next_state = SHIFT_IR;
                end
            end
            EXIT1_IR: begin
                if (tms) begin
                    next_state = UPDATE_IR;
                end
                else begin
                    next_state = PAUSE_IR;
                end
            end
            PAUSE_IR: begin
                if (tms) begin
                    next_state = EXIT2_IR;
                end
                else begin
                    next_state = PAUSE_IR;
                end
            end
            EXIT2_IR: begin
                if (tms) begin
                    next_state = UPDATE_IR;
                end
                else begin
                    next_state = SHIFT_IR;
                end
            end
            UPDATE_IR: begin
                if (tms) begin
                    next_state = SELECT_DR;
                end
                else begin
                    next_state = RUN_TEST_IDLE;
                end
            end
            default: begin
                next_state = TEST_LOGIC_RESET;
            end
        endcase
    end

    always_ff @(posedge tck or negedge trst_n) begin
        if (!trst_n) begin
            state <= TEST_LOGIC_RESET;
        end
        else begin
            state <= next_state;
        end
    end

    // instruction register
    logic [3:0] ir_shift;
    logic [3:0] instruction;

    // The shift registers are always loaded in a capture state before they
    // reach tdo, so they need no reset.
    always_ff @(posedge tck) begin
        if (state == CAPTURE_IR) begin
            ir_shift <= 4'b0101;
        end
        else if (state == SHIFT_IR) begin
            ir_shift <= {tdi, ir_shift[3:1]};
        end
    end

    // Parallel outputs change on the falling edge in Update-IR and Update-DR
    always_ff @(negedge tck or negedge trst_n) begin
        if (!trst_n) begin
            instruction <= IDCODE;
        end
        else if (state == TEST_LOGIC_RESET) begin
            instruction <= IDCODE;
        end
        else if (state == UPDATE_IR) begin
            instruction <= ir_shift;
        end
    end

    // clk side qualifiers
    // The synchronizer flops reset synchronously, so they get a tck-domain
    // copy of trst_n that is released two tck cycles after trst_n rises.
    logic tck_rst_n;
    logic done_sync;
    logic ack_sync;

    csi_reset_sync u_reset_sync (
        .clk       (tck),
        .rst_n_in  (trst_n),
        .test_mode (1'b0),
        .rst_n_out (tck_rst_n)
    );

    csi_sync #(
        .WIDTH (2)
    ) u_sync_done (
        .clk   (tck),
        .rst_n (tck_rst_n),
        .d     ({diag_ack, bist_done}),
        .q     ({ack_sync, done_sync})
    );

    // BIST_STATUS is taken into the tck domain once, as the synchronized done
    // flag rises, and DONE is read from done_seen, which rises on the same
    // edge. rst_n clears the status on the clk side two tck edges before the
    // flag falls here, and the flag alone would pair DONE with the copy from
    // before the run in the cycle it rises.
    logic [31:1] status_held;
    logic        done_seen;

    always_ff @(posedge tck or negedge trst_n) begin
        if (!trst_n) begin
            status_held <= '0;
        end
        else if (done_sync && !done_seen) begin
            status_held <= bist_status;
        end
    end

    // The diagnosis word is taken the same way, as VALID is set, since rst_n
    // clears it on the clk side while VALID stays.
    logic [149:0] diag_held;
    logic         fetch_trigger;
    logic         fetch_pending;

    always_ff @(posedge tck) begin
        if (!fetch_trigger && diag_request && ack_sync && !fetch_pending) begin
            diag_held <= diag_word;
        end
    end

    // data registers
    logic [154:0] dr;
    logic [12:0]  control;
    logic         diag_valid;
    logic         control_update;

    assign control_update = state == UPDATE_DR && instruction == BIST_CTRL;

    always_ff @(posedge tck) begin
        if (state == CAPTURE_DR) begin
            case (instruction)
                IDCODE:      dr[31:0] <= IDCODE_VALUE;
                BIST_CTRL:   dr[12:0] <= control;
                BIST_STATUS: dr[31:0] <= {done_seen ? status_held : 31'd0, done_seen};
                BIST_DIAG:   dr <= {diag_valid, bist_memory, diag_valid ? diag_held : 150'd0};
                default:     dr[0] <= 1'b0;
            endcase
        end
        else if (state == SHIFT_DR) begin
            case (instruction)
                IDCODE:      dr[31:0] <= {tdi, dr[31:1]};
                BIST_CTRL:   dr[12:0] <= {tdi, dr[12:1]};
                BIST_STATUS: dr[31:0] <= {tdi, dr[31:1]};
                BIST_DIAG:   dr <= {tdi, dr[154:1]};
                default:     dr[0] <= tdi;
            endcase
        end
    end

    // BIST_CTRL
    // SKIP is passed on only while RUN is low, so that it is stable whenever
    // the request is high and takes the value written with the rising RUN.
    always_ff @(negedge tck or negedge trst_n) begin
        if (!trst_n) begin
            control <= '0;
            bist_skip <= '0;
        end
        else if (control_update) begin
            control <= dr[12:0];
            if (!control[0]) begin
                bist_skip <= dr[12:5];
            end
        end
    end

    assign bist_request = control[0];

    // diagnosis fetch

    assign fetch_trigger = control_update || (done_sync && !done_seen);

    always_ff @(posedge tck or negedge trst_n) begin
        if (!trst_n) begin
            done_seen <= 1'b0;
            fetch_pending <= 1'b0;
            diag_request <= 1'b0;
            diag_valid <= 1'b0;
            bist_memory <= '0;
        end
        else begin
            done_seen <= done_sync;
            if (fetch_trigger) begin
                fetch_pending <= 1'b1;
                diag_valid <= 1'b0;
            end
            else if (diag_request && ack_sync && !fetch_pending) begin
                diag_valid <= 1'b1;
            end

            if (!diag_request && !ack_sync && fetch_pending && !fetch_trigger) begin
                fetch_pending <= 1'b0;
                diag_request <= 1'b1;
                bist_memory <= control[4:1];
            end
            else if (diag_request && ack_sync) begin
                diag_request <= 1'b0;
            end
        end
    end

    // test data out, on the falling edge
    always_ff @(negedge tck or negedge trst_n) begin
        if (!trst_n) begin
            tdo <= 1'b0;
        end
        else if (state == SHIFT_IR) begin
            tdo <= ir_shift[0];
        end
        else if (state == SHIFT_DR) begin
            tdo <= dr[0];
        end
        else begin
            tdo <= 1'b0;
        end
    end

endmodule
