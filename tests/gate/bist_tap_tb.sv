// Memory BIST through the TAP on the gate-level netlists of the tracker and its partitions
`timescale 1ns / 1ps

module bist_tap_tb;

    localparam logic [31:0] IDCODE_VALUE = 32'h1C5A_0001;
    localparam logic [3:0] IR_IDCODE = 4'b0001;
    localparam logic [3:0] IR_BIST_CTRL = 4'b1000;
    localparam logic [3:0] IR_BIST_STATUS = 4'b1001;
    localparam logic [3:0] IR_BIST_DIAG = 4'b1010;
    localparam int MEMORIES = 14;
    localparam int POLLS = 60;

    // clocks and resets
    // aclk toggles on every clk rising edge, so its rising edges fall on every
    // second clk rising edge. tck runs from an odd offset to stay asynchronous.
    logic clk = 1'b0;
    logic aclk = 1'b0;
    logic tck = 1'b0;
    logic rst_n = 1'b0;
    logic aresetn = 1'b0;
    logic trst_n = 1'b0;
    int   cycle = 0;

    initial begin
        forever begin
            #0.588;
            clk = 1'b1;
            aclk = ~aclk;
            #0.588;
            clk = 1'b0;
        end
    end

    initial begin
        #7.3;
        forever begin
            #10.0 tck = 1'b1;
            #10.0 tck = 1'b0;
        end
    end

    always @(posedge clk) cycle <= cycle + 1;

    // device
    logic        tms;
    logic        tdi;
    logic        tdo;
    logic [3:0]  ingest_ready;
    logic        report_valid;
    logic [63:0] report_data;
    logic        report_last;
    logic        s_axi_awready;
    logic        s_axi_wready;
    logic        s_axi_bvalid;
    logic [1:0]  s_axi_bresp;
    logic        s_axi_arready;
    logic        s_axi_rvalid;
    logic [31:0] s_axi_rdata;
    logic [1:0]  s_axi_rresp;
    logic [31:0] scan_out;

    csi_tracker dut (
        .clk           (clk),
        .rst_n         (rst_n),
        .aclk          (aclk),
        .aresetn       (aresetn),
        .tck           (tck),
        .tms           (tms),
        .tdi           (tdi),
        .tdo           (tdo),
        .trst_n        (trst_n),
        .ingest0_valid (1'b0),
        .ingest0_ready (ingest_ready[0]),
        .ingest0_data  (64'd0),
        .ingest0_last  (1'b0),
        .ingest1_valid (1'b0),
        .ingest1_ready (ingest_ready[1]),
        .ingest1_data  (64'd0),
        .ingest1_last  (1'b0),
        .ingest2_valid (1'b0),
        .ingest2_ready (ingest_ready[2]),
        .ingest2_data  (64'd0),
        .ingest2_last  (1'b0),
        .ingest3_valid (1'b0),
        .ingest3_ready (ingest_ready[3]),
        .ingest3_data  (64'd0),
        .ingest3_last  (1'b0),
        .report_valid  (report_valid),
        .report_ready  (1'b1),
        .report_data   (report_data),
        .report_last   (report_last),
        .s_axi_awvalid (1'b0),
        .s_axi_awready (s_axi_awready),
        .s_axi_awaddr  (12'd0),
        .s_axi_wvalid  (1'b0),
        .s_axi_wready  (s_axi_wready),
        .s_axi_wdata   (32'd0),
        .s_axi_wstrb   (4'd0),
        .s_axi_bvalid  (s_axi_bvalid),
        .s_axi_bready  (1'b1),
        .s_axi_bresp   (s_axi_bresp),
        .s_axi_arvalid (1'b0),
        .s_axi_arready (s_axi_arready),
        .s_axi_araddr  (12'd0),
        .s_axi_rvalid  (s_axi_rvalid),
        .s_axi_rready  (1'b1),
        .s_axi_rdata   (s_axi_rdata),
        .s_axi_rresp   (s_axi_rresp),
        .scan_in       (32'd0),
        .scan_out      (scan_out),
        .scan_en       (1'b0),
        .test_mode     (1'b0)
    );

    csi_tap_driver u_tap (
        .tck    (tck),
        .trst_n (trst_n),
        .tms    (tms),
        .tdi    (tdi),
        .tdo    (tdo)
    );

    // expected faults
    // +expectK=MEM,ADDR,BIT,VALUE (K = 0 to 7) names a stuck bit that the run
    // must find. It is read apart from the models' +memfaultK, so that a fault
    // can be expected without being injected. +case=DIR replaces them with
    // runs at SKIP 0, 1 and 9 checked against DIR's status.hex and
    // diag_skipN.hex.
    int          errors = 0;
    bit          faulty [MEMORIES];
    int          fault_address [MEMORIES];
    int          fault_bit [MEMORIES];
    int          fault_value [MEMORIES];
    int          diag_memory = 7;
    string       case_dir = "";

    task automatic fail(string message);
        errors++;
        $display("ERROR at %0.1f ns: %s", $realtime, message);
    endtask

    task automatic read_expectations();
        string arg;
        int    memory;
        int    address;
        int    bit_index;
        int    value;
        for (int m = 0; m < MEMORIES; m++) faulty[m] = 1'b0;
        for (int k = 0; k < 8; k++) begin
            if (!$value$plusargs($sformatf("expect%0d=%%s", k), arg)) continue;
            if ($sscanf(arg, "%d,%d,%d,%d", memory, address, bit_index, value) != 4
                || memory < 0 || memory >= MEMORIES || address < 0 || address >= depth(memory)
                || bit_index < 0 || bit_index > 63 || value < 0 || value > 1) begin
                $fatal(1, "+expect%0d=%s is not MEM,ADDR,BIT,VALUE within the memory", k, arg);
            end
            if (faulty[memory]) $fatal(1, "more than one expected fault in memory %0d", memory);
            faulty[memory] = 1'b1;
            fault_address[memory] = address;
            fault_bit[memory] = bit_index;
            fault_value[memory] = value;
        end
        void'($value$plusargs("diag_memory=%d", diag_memory));
        void'($value$plusargs("case=%s", case_dir));
    endtask

    function automatic int depth(int memory);
        return (memory < 12 && memory % 3 == 0) ? 128 : 256;
    endfunction

    // March C- on one stuck bit
    // Elements 1, 3 and 5 read "0", elements 2 and 4 read "1". The solid "0"
    // has no bit set, the checkerboard "0" has bit i set where i and the
    // address are both even or both odd.
    function automatic logic [149:0] expected_diag(int memory);
        logic [149:0] diag;
        int           count;
        int           zero_bit;
        diag = '0;
        if (!faulty[memory]) return diag;
        count = 0;
        for (int background = 0; background < 2; background++) begin
            zero_bit = background == 0 ? 0 : int'(fault_address[memory] % 2 == fault_bit[memory] % 2);
            count += (zero_bit != fault_value[memory]) ? 3 : 2;
        end
        diag[0] = 1'b1;
        diag[8:1] = 8'(count);
        diag[9 + fault_bit[memory]] = 1'b1;

        // first failing read, always in the solid background
        diag[80:73] = 8'(fault_address[memory]);
        diag[83:81] = fault_value[memory] == 1 ? 3'd1 : 3'd2;
        diag[84] = 1'b0;
        diag[85 + fault_bit[memory]] = 1'b1;
        diag[149] = 1'b1;
        return diag;
    endfunction

    // TAP scan trace
    // Each scan from Run-Test/Idle back to Run-Test/Idle is printed with the
    // idle cycles before it, its length and the tdi and tdo bits of its shift
    // states in shift order, as seen at the pins on the rising tck edge.
    bit    trace_on = 1'b0;
    bit    in_scan = 1'b0;
    string scan_label = "";
    string trace_label;
    string trace_tdi;
    string trace_tdo;
    int    trace_idle = 0;
    int    trace_tck;

    function automatic string bit_text(logic value);
        return value === 1'b1 ? "1" : value === 1'b0 ? "0" : "x";
    endfunction

    always @(posedge tck) begin
        string state;
        state = u_tap.state.name();
        if (!trace_on || !trst_n) begin
            in_scan = 1'b0;
            trace_idle = 0;
        end
        else if (!in_scan && state == "RUN_TEST_IDLE") begin
            if (!tms) begin
                trace_idle++;
            end
            else begin
                in_scan = 1'b1;
                trace_label = scan_label;
                trace_tck = 0;
                trace_tdi = "";
                trace_tdo = "";
            end
        end
        if (in_scan) begin
            trace_tck++;
            if (state == "SHIFT_DR" || state == "SHIFT_IR") begin
                trace_tdi = {trace_tdi, bit_text(tdi)};
                trace_tdo = {trace_tdo, bit_text(tdo)};
            end
            if ((state == "UPDATE_DR" || state == "UPDATE_IR") && !tms) begin
                $display("TAP scan %s: idle %0d, %0d tck, tdi %s, tdo %s", trace_label, trace_idle, trace_tck, trace_tdi, trace_tdo);
                in_scan = 1'b0;
                trace_idle = 0;
            end
        end
    end

    // The scan tasks return on the scan's last rising edge, which may come
    // before the trace has printed it.
    task automatic trace_wait();
        wait (!in_scan);
    endtask

    // TAP access
    task automatic tap_ir(logic [3:0] code, string name);
        logic [3:0] captured;
        scan_label = {"IR ", name};
        u_tap.scan_ir(code, captured);
        trace_wait();
        if (captured !== 4'b0101) fail($sformatf("instruction register captured %b, expected 0101", captured));
    endtask

    task automatic tap_bist_ctrl(bit run, int memory, int skip);
        logic [255:0] data_out;
        if (u_tap.instruction != IR_BIST_CTRL) tap_ir(IR_BIST_CTRL, "BIST_CTRL");
        scan_label = $sformatf("BIST_CTRL RUN %0d MEMORY %0d SKIP %0d", run, memory, skip);
        u_tap.scan_dr(13, 256'({8'(skip), 4'(memory), run}), data_out);
        trace_wait();
    endtask

    task automatic tap_status(output logic [31:0] status);
        logic [255:0] data_out;
        if (u_tap.instruction != IR_BIST_STATUS) tap_ir(IR_BIST_STATUS, "BIST_STATUS");
        scan_label = "BIST_STATUS";
        u_tap.scan_dr(32, '0, data_out);
        trace_wait();
        status = data_out[31:0];
    endtask

    task automatic tap_diag(output logic [154:0] diag);
        logic [255:0] data_out;
        if (u_tap.instruction != IR_BIST_DIAG) tap_ir(IR_BIST_DIAG, "BIST_DIAG");
        scan_label = "BIST_DIAG";
        u_tap.scan_dr(155, '0, data_out);
        trace_wait();
        diag = data_out[154:0];
    endtask

    // launch and poll
    // The IR scan comes ahead of the first wait, so that every poll is the
    // same 20 idle cycles and status scan.
    task automatic launch_and_poll(int skip, output logic [31:0] status);
        int polls;
        tap_bist_ctrl(1'b0, 0, skip);
        tap_bist_ctrl(1'b1, 0, skip);
        if (u_tap.instruction != IR_BIST_STATUS) tap_ir(IR_BIST_STATUS, "BIST_STATUS");
        polls = 0;
        do begin
            u_tap.idle(20);
            tap_status(status);
            polls++;
        end while (status[0] !== 1'b1 && polls < POLLS);
        $display("BIST_STATUS 0x%08h after %0d polls, skip %0d: done %b, fail %b, memories %014b, cycles %0d",
                 status, polls, skip, status[0], status[1], status[15:2], status[31:16]);
        if (status[0] !== 1'b1) begin
            fail($sformatf("BIST not done after %0d status reads", polls));
        end
        else begin
            $display("BIST cycles %0d", status[31:16]);
            if (status[31:16] < 16'd5120 || status[31:16] === 16'hffff) fail($sformatf("BIST cycles %0d, expected at least the 5,120 operations of March C- and no saturation", status[31:16]));
        end
    endtask

    // diagnosis of one memory
    task automatic read_diag(int memory, int skip, logic [149:0] expected);
        logic [154:0] diag;
        tap_bist_ctrl(1'b1, memory, skip);
        u_tap.idle(40);
        tap_diag(diag);
        $display("BIST_DIAG memory %0d: valid %b, fail %b, reads %0d, bits 0x%016h, address %0d, element %0d, background %0d, recorded %b",
                 diag[153:150], diag[154], diag[0], diag[8:1], diag[72:9], diag[80:73], diag[83:81], diag[84], diag[149]);
        $display("BIST_DIAG word memory %0d skip %0d: %038h", diag[153:150], skip, diag[149:0]);
        if (diag[154] !== 1'b1) fail($sformatf("BIST_DIAG of memory %0d not valid 40 tck cycles after the BIST_CTRL update", memory));
        if (diag[153:150] !== 4'(memory)) fail($sformatf("BIST_DIAG shows memory %0d, selected %0d", diag[153:150], memory));
        if ($isunknown(expected)) fail($sformatf("no expected diagnosis of memory %0d with SKIP %0d", memory, skip));
        else if (diag[149:0] !== expected) fail($sformatf("BIST_DIAG of memory %0d with SKIP %0d is 0x%038h, expected 0x%038h", memory, skip, diag[149:0], expected));
    endtask

    // one run with SKIP 0 against the stuck bits of +expectK
    task automatic run_expected();
        logic [31:0] status;
        logic [13:0] expected_flags;
        int          faults;
        expected_flags = '0;
        for (int m = 0; m < MEMORIES; m++) expected_flags[m] = faulty[m];
        faults = $countones(expected_flags);
        launch_and_poll(0, status);
        if (status[0] !== 1'b1) return;
        if (status[1] !== (faults != 0)) fail($sformatf("FAIL is %b with %0d faults expected", status[1], faults));
        for (int m = 0; m < MEMORIES; m++) begin
            if (status[2 + m] !== expected_flags[m]) fail($sformatf("memory %0d fail flag %b, expected %b", m, status[2 + m], expected_flags[m]));
        end
        if (faults == 0) begin
            read_diag(diag_memory, 0, '0);
        end
        else begin
            for (int m = 0; m < MEMORIES; m++) begin
                if (faulty[m]) read_diag(m, 0, expected_diag(m));
            end
        end
        $display("BIST through the TAP: %0d faults expected, %0d found", faults, $countones(status[15:2]));
    endtask

    // runs with SKIP 0, 1 and 9 against a case directory's diagnoses
    // As in the RTL bench, the SKIP 9 run reads the failing memories only.
    task automatic run_case();
        logic [31:0]  status;
        logic [31:0]  expected_status [1];
        logic [149:0] expected [MEMORIES];
        int           skips [3] = '{0, 1, 9};
        int           handle;
        foreach (skips[pass]) begin
            handle = $fopen($sformatf("%s/diag_skip%0d.hex", case_dir, skips[pass]), "r");
            if (handle == 0) $fatal(1, "no diag_skip%0d.hex in %s", skips[pass], case_dir);
            $fclose(handle);
        end
        handle = $fopen({case_dir, "/status.hex"}, "r");
        if (handle == 0) $fatal(1, "no status.hex in %s", case_dir);
        $fclose(handle);
        expected_status[0] = 'x;
        $readmemh({case_dir, "/status.hex"}, expected_status);
        if ($isunknown(expected_status[0][15:0])) $fatal(1, "%s/status.hex holds no status", case_dir);

        foreach (skips[pass]) begin
            for (int m = 0; m < MEMORIES; m++) expected[m] = 'x;
            $readmemh($sformatf("%s/diag_skip%0d.hex", case_dir, skips[pass]), expected);
            launch_and_poll(skips[pass], status);
            if (status[0] !== 1'b1) return;
            if (status[15:0] !== expected_status[0][15:0]) fail($sformatf("BIST_STATUS 0x%08h with SKIP %0d, expected bits 15:0 0x%04h", status, skips[pass], expected_status[0][15:0]));
            for (int m = 0; m < MEMORIES; m++) begin
                if (skips[pass] == 9 && expected_status[0][2 + m] !== 1'b1) continue;
                read_diag(m, skips[pass], expected[m]);
            end
        end
    endtask

    // run
    initial begin
        logic [255:0] data_out;

        read_expectations();

        // resets
        #100.0;
        @(negedge clk);
        rst_n = 1'b1;
        aresetn = 1'b1;
        trst_n = 1'b1;
        u_tap.check_on = 1'b1;

        // IDCODE from Test-Logic-Reset, then by instruction
        u_tap.step(1'b0, 1'b0, data_out[0]);
        u_tap.scan_dr(32, '0, data_out);
        $display("IDCODE 0x%08h after trst_n", data_out[31:0]);
        if (data_out[31:0] !== IDCODE_VALUE) fail($sformatf("IDCODE after trst_n 0x%08h, expected 0x%08h", data_out[31:0], IDCODE_VALUE));
        tap_ir(IR_IDCODE, "IDCODE");
        u_tap.scan_dr(32, '0, data_out);
        $display("IDCODE 0x%08h by instruction", data_out[31:0]);
        if (data_out[31:0] !== IDCODE_VALUE) fail($sformatf("IDCODE by instruction 0x%08h, expected 0x%08h", data_out[31:0], IDCODE_VALUE));

        // BIST, every scan traced
        trace_on = 1'b1;
        if (case_dir != "") run_case();
        else run_expected();

        if (u_tap.errors != 0) fail($sformatf("%0d TAP protocol errors", u_tap.errors));
        if (errors == 0) begin
            $display("BIST through the TAP: PASS");
            $finish;
        end
        else begin
            $display("BIST through the TAP: FAIL (%0d errors)", errors);
            $fatal(1, "BIST through the TAP failed");
        end
    end

    // watchdog
    initial begin
        int limit_us = 200;
        void'($value$plusargs("limit_us=%d", limit_us));
        repeat (limit_us) #1000.0;
        $display("BIST through the TAP: FAIL (time-out at %0.1f ns, clk cycle %0d)", $realtime, cycle);
        $fatal(1, "time-out");
    end

endmodule
