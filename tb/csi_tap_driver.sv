// IEEE 1149.1 TAP driver with its own controller model and TDO check
`timescale 1ns/1ps

module csi_tap_driver (
    input  logic tck,
    input  logic trst_n,
    output logic tms,
    output logic tdi,
    input  logic tdo
);

    typedef enum int {
        TEST_LOGIC_RESET, RUN_TEST_IDLE,
        SELECT_DR, CAPTURE_DR, SHIFT_DR, EXIT1_DR, PAUSE_DR, EXIT2_DR, UPDATE_DR,
        SELECT_IR, CAPTURE_IR, SHIFT_IR, EXIT1_IR, PAUSE_IR, EXIT2_IR, UPDATE_IR
    } tap_state_t;

    tap_state_t state = TEST_LOGIC_RESET;
    tap_state_t state_at_fall = TEST_LOGIC_RESET;
    int         errors = 0;
    bit         check_on = 1'b0;
    realtime    update_dr_time = 0.0;
    int         update_dr_count = 0;
    logic [3:0] instruction = 4'b0001;

    initial begin
        tms = 1'b1;
        tdi = 1'b0;
    end

    function automatic tap_state_t next_state(tap_state_t present, logic mode);
        case (present)
            TEST_LOGIC_RESET: return mode ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
            RUN_TEST_IDLE:    return mode ? SELECT_DR : RUN_TEST_IDLE;
            SELECT_DR:        return mode ? SELECT_IR : CAPTURE_DR;
            CAPTURE_DR:       return mode ? EXIT1_DR : SHIFT_DR;
            SHIFT_DR:         return mode ? EXIT1_DR : SHIFT_DR;
            EXIT1_DR:         return mode ? UPDATE_DR : PAUSE_DR;
            PAUSE_DR:         return mode ? EXIT2_DR : PAUSE_DR;
            EXIT2_DR:         return mode ? UPDATE_DR : SHIFT_DR;
            UPDATE_DR:        return mode ? SELECT_DR : RUN_TEST_IDLE;
            SELECT_IR:        return mode ? TEST_LOGIC_RESET : CAPTURE_IR;
            CAPTURE_IR:       return mode ? EXIT1_IR : SHIFT_IR;
            SHIFT_IR:         return mode ? EXIT1_IR : SHIFT_IR;
            EXIT1_IR:         return mode ? UPDATE_IR : PAUSE_IR;
            PAUSE_IR:         return mode ? EXIT2_IR : PAUSE_IR;
            EXIT2_IR:         return mode ? UPDATE_IR : SHIFT_IR;
            UPDATE_IR:        return mode ? SELECT_DR : RUN_TEST_IDLE;
            default:          return TEST_LOGIC_RESET;
        endcase
    endfunction

    // controller model
    always @(posedge tck or negedge trst_n) begin
        if (!trst_n) begin
            state <= TEST_LOGIC_RESET;
        end
        else begin
            if (check_on && state_at_fall != SHIFT_DR && state_at_fall != SHIFT_IR && tdo !== 1'b0) begin
                errors++;
                $display("BENCH FAIL tap: tdo is %b outside Shift-IR and Shift-DR (state %s) at %0t", tdo, state_at_fall.name(), $realtime);
            end
            if (next_state(state, tms) == UPDATE_DR) begin
                update_dr_time = $realtime;
                update_dr_count++;
            end
            state <= next_state(state, tms);
        end
    end

    always @(negedge tck) begin
        state_at_fall <= state;
    end

    // One tck cycle: drive at the falling edge, sample at the rising edge
    // A scan that meets trst_n is abandoned, since the controller has left it.
    bit aborted = 1'b0;

    task automatic step(input logic mode, input logic data, output logic sampled);
        sampled = 1'b0;
        if (!trst_n) aborted = 1'b1;
        if (aborted) return;
        @(negedge tck);
        tms = mode;
        tdi = data;
        @(posedge tck);
        sampled = tdo;
        if (!trst_n) aborted = 1'b1;
    endtask

    task automatic do_idle(input int cycles);
        logic unused;
        for (int i = 0; i < cycles; i++) step(1'b0, 1'b0, unused);
    endtask

    task automatic reset_by_tms();
        logic unused;
        for (int i = 0; i < 5; i++) step(1'b1, 1'b0, unused);
        step(1'b0, 1'b0, unused);
    endtask

    // From Run-Test/Idle through Shift-IR back to Run-Test/Idle
    task automatic do_scan_ir(input logic [3:0] code, output logic [3:0] captured);
        logic sampled;
        if (state == TEST_LOGIC_RESET) step(1'b0, 1'b0, sampled);
        step(1'b1, 1'b0, sampled);
        step(1'b1, 1'b0, sampled);
        step(1'b0, 1'b0, sampled);
        step(1'b0, 1'b0, sampled);
        for (int i = 0; i < 4; i++) begin
            step(i == 3, code[i], sampled);
            captured[i] = sampled;
        end
        step(1'b1, 1'b0, sampled);
        step(1'b0, 1'b0, sampled);
        instruction = code;
    endtask

    // From Run-Test/Idle through Shift-DR back to Run-Test/Idle, LSB first
    task automatic do_scan_dr(input int width, input logic [255:0] data_in, output logic [255:0] data_out);
        logic sampled;
        data_out = '0;
        if (state == TEST_LOGIC_RESET) step(1'b0, 1'b0, sampled);
        step(1'b1, 1'b0, sampled);
        step(1'b0, 1'b0, sampled);
        step(1'b0, 1'b0, sampled);
        for (int i = 0; i < width; i++) begin
            step(i == width - 1, data_in[i], sampled);
            data_out[i] = sampled;
        end
        step(1'b1, 1'b0, sampled);
        step(1'b0, 1'b0, sampled);
    endtask

    // scan server
    // Scans run in this one process, so their code exists once.
    bit           request = 1'b0;
    bit           served = 1'b0;
    int           request_kind = 0;
    int           request_width = 0;
    logic [255:0] request_data = '0;
    logic [255:0] result_data = '0;

    initial begin
        forever begin
            logic [3:0] captured;
            wait (request);
            aborted = 1'b0;
            case (request_kind)
                0: begin
                    do_scan_ir(request_data[3:0], captured);
                    result_data = 256'(captured);
                end
                1: do_scan_dr(request_width, request_data, result_data);
                default: do_idle(request_width);
            endcase
            request = 1'b0;
            served = 1'b1;
        end
    end

    task automatic serve(int kind, int width, logic [255:0] data);
        request_kind = kind;
        request_width = width;
        request_data = data;
        served = 1'b0;
        request = 1'b1;
        wait (served);
        served = 1'b0;
    endtask

    task automatic scan_ir(input logic [3:0] code, output logic [3:0] captured);
        serve(0, 4, 256'(code));
        captured = result_data[3:0];
    endtask

    task automatic scan_dr(input int width, input logic [255:0] data_in, output logic [255:0] data_out);
        serve(1, width, data_in);
        data_out = result_data;
    endtask

    task automatic idle(input int cycles);
        serve(2, cycles, '0);
    endtask

endmodule
