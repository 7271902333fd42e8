// TAP, BIST controller and all five engines, driven through the TAP
module csi_tap_tb;

    import bist_reference::*;

    // clocks in ps
    logic clk = 1'b0;
    logic tck = 1'b0;
    logic rst_n = 1'b0;
    logic trst_n = 1'b0;

    always #588 clk = ~clk;
    always #10000 tck = ~tck;

    logic tms = 1'b1;
    logic tdi = 1'b0;
    logic tdo;

    // TAP and controller
    logic         bist_request;
    logic [7:0]   bist_skip;
    logic [3:0]   bist_memory;
    logic         diag_request;
    logic         bist_done;
    logic         diag_ack;
    logic [31:1]  bist_status;
    logic [149:0] diag_word;

    csi_tap u_tap (
        .tck          (tck),
        .trst_n       (trst_n),
        .tms          (tms),
        .tdi          (tdi),
        .tdo          (tdo),
        .bist_request (bist_request),
        .bist_skip    (bist_skip),
        .bist_memory  (bist_memory),
        .diag_request (diag_request),
        .bist_done    (bist_done),
        .diag_ack     (diag_ack),
        .bist_status  (bist_status),
        .diag_word    (diag_word)
    );

    logic [3:0] part_start;
    logic [3:0] part_skip_in;
    logic [3:0] part_skip_shift;
    logic [3:0] part_done;
    logic [3:0] part_fail;
    logic [3:0] part_diag_shift;
    logic [3:0] part_diag_out;
    logic [3:0] part_active;
    logic       metric_start;
    logic       metric_skip_in;
    logic       metric_skip_shift;
    logic       metric_done;
    logic       metric_fail;
    logic       metric_diag_shift;
    logic       metric_diag_out;
    logic       metric_active;

    csi_bist_ctrl u_bist_ctrl (
        .clk                    (clk),
        .rst_n                  (rst_n),
        .bist_request           (bist_request),
        .bist_skip              (bist_skip),
        .bist_memory            (bist_memory),
        .diag_request           (diag_request),
        .bist_done              (bist_done),
        .diag_ack               (diag_ack),
        .bist_status            (bist_status),
        .diag_word              (diag_word),
        .quiet                  (1'b1),
        .stop                   (),
        .part_bist_start        (part_start),
        .part_bist_skip_in      (part_skip_in),
        .part_bist_skip_shift   (part_skip_shift),
        .part_bist_done         (part_done),
        .part_bist_fail         (part_fail),
        .part_bist_diag_shift   (part_diag_shift),
        .part_bist_diag_out     (part_diag_out),
        .metric_bist_start      (metric_start),
        .metric_bist_skip_in    (metric_skip_in),
        .metric_bist_skip_shift (metric_skip_shift),
        .metric_bist_done       (metric_done),
        .metric_bist_fail       (metric_fail),
        .metric_bist_diag_shift (metric_diag_shift),
        .metric_bist_diag_out   (metric_diag_out)
    );

    // engines and memories
    bist_partition_harness u_part0 (
        .clk (clk), .rst_n (rst_n),
        .bist_start (part_start[0]), .bist_skip_in (part_skip_in[0]), .bist_skip_shift (part_skip_shift[0]),
        .bist_done (part_done[0]), .bist_fail (part_fail[0]), .bist_diag_shift (part_diag_shift[0]),
        .bist_diag_out (part_diag_out[0]), .bist_active (part_active[0])
    );

    bist_partition_harness u_part1 (
        .clk (clk), .rst_n (rst_n),
        .bist_start (part_start[1]), .bist_skip_in (part_skip_in[1]), .bist_skip_shift (part_skip_shift[1]),
        .bist_done (part_done[1]), .bist_fail (part_fail[1]), .bist_diag_shift (part_diag_shift[1]),
        .bist_diag_out (part_diag_out[1]), .bist_active (part_active[1])
    );

    bist_partition_harness u_part2 (
        .clk (clk), .rst_n (rst_n),
        .bist_start (part_start[2]), .bist_skip_in (part_skip_in[2]), .bist_skip_shift (part_skip_shift[2]),
        .bist_done (part_done[2]), .bist_fail (part_fail[2]), .bist_diag_shift (part_diag_shift[2]),
        .bist_diag_out (part_diag_out[2]), .bist_active (part_active[2])
    );

    bist_partition_harness u_part3 (
        .clk (clk), .rst_n (rst_n),
        .bist_start (part_start[3]), .bist_skip_in (part_skip_in[3]), .bist_skip_shift (part_skip_shift[3]),
        .bist_done (part_done[3]), .bist_fail (part_fail[3]), .bist_diag_shift (part_diag_shift[3]),
        .bist_diag_out (part_diag_out[3]), .bist_active (part_active[3])
    );

    logic        metric0_sel;
    logic        metric0_ce;
    logic        metric0_we;
    logic [7:0]  metric0_addr;
    logic [63:0] metric0_wdata;
    logic [63:0] metric0_rdata;
    logic        metric1_sel;
    logic        metric1_ce;
    logic        metric1_we;
    logic [7:0]  metric1_addr;
    logic [63:0] metric1_wdata;
    logic [63:0] metric1_rdata;

    csi_metric_bist u_metric_bist (
        .clk                (clk),
        .rst_n              (rst_n),
        .bist_start         (metric_start),
        .bist_skip_in       (metric_skip_in),
        .bist_skip_shift    (metric_skip_shift),
        .bist_done          (metric_done),
        .bist_fail          (metric_fail),
        .bist_diag_shift    (metric_diag_shift),
        .bist_diag_out      (metric_diag_out),
        .bist_active        (metric_active),
        .metric0_bist_sel   (metric0_sel),
        .metric0_bist_ce    (metric0_ce),
        .metric0_bist_we    (metric0_we),
        .metric0_bist_addr  (metric0_addr),
        .metric0_bist_wdata (metric0_wdata),
        .metric0_bist_rdata (metric0_rdata),
        .metric1_bist_sel   (metric1_sel),
        .metric1_bist_ce    (metric1_ce),
        .metric1_bist_we    (metric1_we),
        .metric1_bist_addr  (metric1_addr),
        .metric1_bist_wdata (metric1_wdata),
        .metric1_bist_rdata (metric1_rdata)
    );

    csi_sram_256x64 u_metric0 (
        .clk (clk), .ce (1'b0), .we (1'b0), .addr (8'd0), .wdata (64'd0), .rdata (metric0_rdata),
        .bist_sel (metric0_sel), .bist_ce (metric0_ce), .bist_we (metric0_we),
        .bist_addr (metric0_addr), .bist_wdata (metric0_wdata)
    );

    csi_sram_256x64 u_metric1 (
        .clk (clk), .ce (1'b0), .we (1'b0), .addr (8'd0), .wdata (64'd0), .rdata (metric1_rdata),
        .bist_sel (metric1_sel), .bist_ce (metric1_ce), .bist_we (metric1_we),
        .bist_addr (metric1_addr), .bist_wdata (metric1_wdata)
    );

    fault_t faults [$];
    int     failures = 0;

    // Launches, and the fetch time from Update-DR of BIST_CTRL or from DONE to
    // VALID. A fetch asked for by a launching write waits for the run to end,
    // and one asked for while another is under way waits for it, so only
    // fetches that start with the handshake idle are held to 40 tck cycles.
    int launches = 0;
    int fetch_tck = -1;
    int fetch_tck_max = 0;
    int fetches = 0;
    int queued_tck = -1;
    int queued_tck_max = 0;

    always @(posedge clk) begin
        if (u_bist_ctrl.launch) begin
            launches++;
            fetch_tck = -1;
        end
    end

    always @(posedge tck) begin
        if (u_tap.fetch_trigger) begin
            if (u_tap.diag_request || u_tap.ack_sync || u_tap.fetch_pending) begin
                queued_tck = 0;
                fetch_tck = -1;
            end
            else begin
                fetch_tck = 0;
                queued_tck = -1;
            end
        end
        else if (u_tap.diag_valid) begin
            if (fetch_tck > fetch_tck_max) begin
                fetch_tck_max = fetch_tck;
            end
            if (queued_tck > queued_tck_max) begin
                queued_tck_max = queued_tck;
            end
            fetches += int'(fetch_tck >= 0);
            fetch_tck = -1;
            queued_tck = -1;
        end
        else begin
            fetch_tck += int'(fetch_tck >= 0);
            queued_tck += int'(queued_tck >= 0);
        end
    end

    // TAP driver: tms and tdi change on the falling edge, tdo is sampled on the rising edge
    task automatic clock_tap(logic tms_value, logic tdi_value, output logic tdo_value);
        @(negedge tck);
        tms = tms_value;
        tdi = tdi_value;
        @(posedge tck);
        tdo_value = tdo;
    endtask

    task automatic tap_reset();
        logic unused;
        for (int i = 0; i < 5; i++) begin
            clock_tap(1'b1, 1'b0, unused);
        end
        clock_tap(1'b0, 1'b0, unused);
    endtask

    task automatic shift_ir(logic [3:0] value, output logic [3:0] captured);
        logic unused;
        clock_tap(1'b1, 1'b0, unused);
        clock_tap(1'b1, 1'b0, unused);
        clock_tap(1'b0, 1'b0, unused);
        clock_tap(1'b0, 1'b0, unused);
        for (int i = 0; i < 4; i++) begin
            clock_tap(i == 3, value[i], captured[i]);
        end
        clock_tap(1'b1, 1'b0, unused);
        clock_tap(1'b0, 1'b0, unused);
    endtask

    task automatic shift_dr(int length, logic [159:0] value, output logic [159:0] captured);
        logic unused;
        captured = '0;
        clock_tap(1'b1, 1'b0, unused);
        clock_tap(1'b0, 1'b0, unused);
        clock_tap(1'b0, 1'b0, unused);
        for (int i = 0; i < length; i++) begin
            clock_tap(i == length - 1, value[i], captured[i]);
        end
        clock_tap(1'b1, 1'b0, unused);
        clock_tap(1'b0, 1'b0, unused);
    endtask

    task automatic check(bit condition, string what);
        if (!condition) begin
            $display("FAIL %s at %0t", what, $time);
            failures++;
        end
    endtask

    task automatic write_ctrl(logic run_bit, int memory, int skip);
        logic [3:0]   ir;
        logic [159:0] out;
        shift_ir(4'b1000, ir);
        shift_dr(13, 160'({8'(skip), 4'(memory), run_bit}), out);
    endtask

    task automatic read_status(output logic [31:0] status);
        logic [3:0]   ir;
        logic [159:0] out;
        shift_ir(4'b1001, ir);
        shift_dr(32, '0, out);
        status = out[31:0];
    endtask

    task automatic wait_done(output logic [31:0] status);
        int polls;
        polls = 0;
        read_status(status);
        while (!status[0] && polls < 100) begin
            repeat (20) @(posedge tck);
            read_status(status);
            polls++;
        end
        check(status[0], "DONE");
    endtask

    task automatic check_diag(int memory, int skip);
        logic [3:0]   ir;
        logic [159:0] out;
        logic [149:0] expected;
        int           polls;
        shift_ir(4'b1010, ir);
        polls = 0;
        shift_dr(155, '0, out);
        while (!out[154] && polls < 20) begin
            shift_dr(155, '0, out);
            polls++;
        end
        expected = diagnosis(memory, memory < 12 && memory % 3 == 0 ? 128 : 256, skip, faults);
        check(out[154] && out[153:150] == 4'(memory) && out[149:0] == expected,
            $sformatf("BIST_DIAG of memory %0d skip %0d: %h", memory, skip, out[154:0]));
    endtask

    initial begin
        logic [3:0]   ir;
        logic [159:0] out;
        logic [31:0]  status;
        logic [13:0]  flags;
        read_faults(faults);
        repeat (3) @(posedge tck);
        trst_n = 1'b1;
        repeat (10) @(posedge clk);
        rst_n = 1'b1;
        @(negedge tck);
        check(tdo === 1'b0, "tdo low after reset");

        // IDCODE is selected after reset, and again by its code
        tap_reset();
        shift_dr(32, '0, out);
        check(out[31:0] == 32'h1C5A_0001, $sformatf("IDCODE after reset %h", out[31:0]));
        shift_ir(4'b0001, ir);
        check(ir == 4'b0101, $sformatf("IR capture %b", ir));
        shift_dr(32, '0, out);
        check(out[31:0] == 32'h1C5A_0001, "IDCODE");

        // BYPASS, also for an unused code
        shift_ir(4'b1111, ir);
        shift_dr(9, 160'h1AD, out);
        check(out[8:0] == 9'h15A, $sformatf("BYPASS %h", out[8:0]));
        shift_ir(4'b0110, ir);
        shift_dr(9, 160'h0F3, out);
        check(out[8:0] == 9'h1E6, $sformatf("BYPASS by an unused code %h", out[8:0]));

        // BIST_CTRL write and read back, without a launch
        write_ctrl(1'b0, 9, 8'hA5);
        shift_dr(13, 160'({8'hA5, 4'd9, 1'b0}), out);
        check(out[12:0] == {8'hA5, 4'd9, 1'b0}, $sformatf("BIST_CTRL read back %h", out[12:0]));
        read_status(status);
        check(status == 32'd0, "status not done after reset");

        // launch with SKIP 0
        write_ctrl(1'b1, 7, 0);
        wait_done(status);
        $display("measured bist_cycles %0d", status[31:16]);
        check(status[31:16] > 16'd5120 && status[31:16] <= 16'd10000, "cycle count");
        for (int m = 0; m < 14; m++) begin
            flags[m] = diagnosis(m, m < 12 && m % 3 == 0 ? 128 : 256, 0, faults) != 150'd0;
        end
        check(status[15:2] == flags && status[1] == |flags, $sformatf("status %h", status));
        check_diag(7, 0);

        // every memory, with RUN left high so that nothing is launched
        for (int m = 0; m < 14; m++) begin
            write_ctrl(1'b1, m, 0);
            check_diag(m, 0);
        end
        check(launches == 1, "no launch while RUN stays high");

        // rerun with SKIP 1
        write_ctrl(1'b0, 7, 1);
        write_ctrl(1'b1, 7, 1);
        wait_done(status);
        check_diag(7, 1);
        write_ctrl(1'b1, 0, 1);
        check_diag(0, 1);
        write_ctrl(1'b1, 13, 1);
        check_diag(13, 1);
        check(launches == 2, "one launch per rising RUN");

        // rst_n alone with RUN high launches nothing
        @(negedge clk);
        rst_n = 1'b0;
        repeat (8) @(negedge clk);
        rst_n = 1'b1;
        repeat (200) @(posedge tck);
        read_status(status);
        check(launches == 2 && status[0] == 1'b0, "no launch after rst_n alone");

        // trst_n alone withdraws the request and launches nothing
        @(negedge tck);
        trst_n = 1'b0;
        repeat (2) @(negedge tck);
        trst_n = 1'b1;
        repeat (200) @(posedge tck);
        check(launches == 2 && !bist_request, "no launch after trst_n alone");

        // a request seen low since reset launches
        tap_reset();
        write_ctrl(1'b1, 13, 0);
        wait_done(status);
        check(launches == 3, "launch after both resets");
        check_diag(13, 0);

        $display("measured diag_fetch_tck %0d (longest of %0d fetches), %0d behind another fetch", fetch_tck_max, fetches, queued_tck_max);
        check(fetch_tck_max <= 40, "fetch within 40 tck cycles");
        if (failures == 0) begin
            $display("PASS csi_tap, %0d faults", faults.size());
        end
        else begin
            $display("FAIL csi_tap, %0d failures", failures);
        end
        $finish;
    end

    initial begin
        #100ms;
        $display("FAIL csi_tap timeout");
        $finish;
    end

endmodule
