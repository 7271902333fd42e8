// Self-checking top-level testbench of the CSI tracker
`timescale 1ns/1ps

module csi_tracker_tb;

    localparam int STREAM_DEPTH = 32768;
    localparam int REPORT_DEPTH = 4096;
    localparam int SLOT_DEPTH = 1024;
    localparam int EVENT_DEPTH = 64;
    localparam int CFG_WAIT = 20;

    localparam logic [11:0] ADDR_ID = 12'h000;
    localparam logic [11:0] ADDR_HYSTERESIS = 12'h004;
    localparam logic [31:0] ID_VALUE = 32'h4353_0100;
    localparam logic [31:0] IDCODE_VALUE = 32'h1C5A_0001;
    localparam logic [31:0] CFG_MASK = 32'h01FF_03FF;
    localparam logic [31:0] HYSTERESIS_MASK = 32'h00FF_FFFF;

    localparam logic [3:0] IR_IDCODE = 4'b0001;
    localparam logic [3:0] IR_BIST_CTRL = 4'b1000;
    localparam logic [3:0] IR_BIST_STATUS = 4'b1001;
    localparam logic [3:0] IR_BIST_DIAG = 4'b1010;
    localparam logic [3:0] IR_BYPASS = 4'b1111;

    function automatic logic [11:0] cfg_address(int carrier);
        return 12'h010 + 12'(32 * carrier);
    endfunction

    function automatic logic [11:0] status_address(int carrier);
        return 12'h014 + 12'(32 * carrier);
    endfunction

    function automatic logic [11:0] perf_address(int carrier);
        return 12'h018 + 12'(32 * carrier);
    endfunction

    function automatic logic [11:0] slots_address(int carrier);
        return 12'h01C + 12'(32 * carrier);
    endfunction

    // clocks and resets
    real    period_ns = 1.176;
    logic   clk = 1'b0;
    logic   aclk = 1'b0;
    logic   tck = 1'b0;
    logic   rst_n = 1'b0;
    logic   aresetn = 1'b0;
    logic   trst_n = 1'b0;
    longint cycle = 0;

    // ports
    logic [3:0]  ingest_valid = '0;
    logic [3:0]  ingest_ready;
    logic [3:0]  ingest_last = '0;
    logic [63:0] ingest_data [4];
    logic        report_valid;
    logic        report_ready = 1'b0;
    logic [63:0] report_data;
    logic        report_last;
    logic        s_axi_awvalid;
    logic        s_axi_awready;
    logic [11:0] s_axi_awaddr;
    logic        s_axi_wvalid;
    logic        s_axi_wready;
    logic [31:0] s_axi_wdata;
    logic [3:0]  s_axi_wstrb;
    logic        s_axi_bvalid;
    logic        s_axi_bready;
    logic [1:0]  s_axi_bresp;
    logic        s_axi_arvalid;
    logic        s_axi_arready;
    logic [11:0] s_axi_araddr;
    logic        s_axi_rvalid;
    logic        s_axi_rready;
    logic [31:0] s_axi_rdata;
    logic [1:0]  s_axi_rresp;
    logic        tms;
    logic        tdi;
    logic        tdo;
    logic [31:0] scan_in = '0;
    logic [31:0] scan_out;
    logic        scan_en = 1'b0;
    logic        test_mode = 1'b0;

    initial begin
        for (int n = 0; n < carriers; n++) ingest_data[n] = '0;
    end

    csi_tracker dut (
        .clk            (clk),
        .rst_n          (rst_n),
        .aclk           (aclk),
        .aresetn        (aresetn),
        .tck            (tck),
        .tms            (tms),
        .tdi            (tdi),
        .tdo            (tdo),
        .trst_n         (trst_n),
        .ingest0_valid  (ingest_valid[0]),
        .ingest0_ready  (ingest_ready[0]),
        .ingest0_data   (ingest_data[0]),
        .ingest0_last   (ingest_last[0]),
        .ingest1_valid  (ingest_valid[1]),
        .ingest1_ready  (ingest_ready[1]),
        .ingest1_data   (ingest_data[1]),
        .ingest1_last   (ingest_last[1]),
        .ingest2_valid  (ingest_valid[2]),
        .ingest2_ready  (ingest_ready[2]),
        .ingest2_data   (ingest_data[2]),
        .ingest2_last   (ingest_last[2]),
        .ingest3_valid  (ingest_valid[3]),
        .ingest3_ready  (ingest_ready[3]),
        .ingest3_data   (ingest_data[3]),
        .ingest3_last   (ingest_last[3]),
        .report_valid   (report_valid),
        .report_ready   (report_ready),
        .report_data    (report_data),
        .report_last    (report_last),
        .s_axi_awvalid  (s_axi_awvalid),
        .s_axi_awready  (s_axi_awready),
        .s_axi_awaddr   (s_axi_awaddr),
        .s_axi_wvalid   (s_axi_wvalid),
        .s_axi_wready   (s_axi_wready),
        .s_axi_wdata    (s_axi_wdata),
        .s_axi_wstrb    (s_axi_wstrb),
        .s_axi_bvalid   (s_axi_bvalid),
        .s_axi_bready   (s_axi_bready),
        .s_axi_bresp    (s_axi_bresp),
        .s_axi_arvalid  (s_axi_arvalid),
        .s_axi_arready  (s_axi_arready),
        .s_axi_araddr   (s_axi_araddr),
        .s_axi_rvalid   (s_axi_rvalid),
        .s_axi_rready   (s_axi_rready),
        .s_axi_rdata    (s_axi_rdata),
        .s_axi_rresp    (s_axi_rresp),
        .scan_in        (scan_in),
        .scan_out       (scan_out),
        .scan_en        (scan_en),
        .test_mode      (test_mode)
    );

    csi_axi_master u_axi (
        .clk     (clk),
        .aclk    (aclk),
        .aresetn (aresetn),
        .awvalid (s_axi_awvalid),
        .awready (s_axi_awready),
        .awaddr  (s_axi_awaddr),
        .wvalid  (s_axi_wvalid),
        .wready  (s_axi_wready),
        .wdata   (s_axi_wdata),
        .wstrb   (s_axi_wstrb),
        .bvalid  (s_axi_bvalid),
        .bready  (s_axi_bready),
        .bresp   (s_axi_bresp),
        .arvalid (s_axi_arvalid),
        .arready (s_axi_arready),
        .araddr  (s_axi_araddr),
        .rvalid  (s_axi_rvalid),
        .rready  (s_axi_rready),
        .rdata   (s_axi_rdata),
        .rresp   (s_axi_rresp)
    );

    csi_tap_driver u_tap (
        .tck    (tck),
        .trst_n (trst_n),
        .tms    (tms),
        .tdi    (tdi),
        .tdo    (tdo)
    );

    // clock generation
    // aclk toggles on every clk rising edge, so its rising edges fall on every
    // second clk rising edge. aclk_stop holds it low from its next falling
    // edge, and it rises again at the first clk rising edge after the stop is
    // withdrawn. tck runs from an odd offset to stay asynchronous.
    bit aclk_stop = 1'b0;

    initial begin
        string text;
        if ($value$plusargs("period_ns=%s", text)) period_ns = text.atoreal();
        forever begin
            #(period_ns / 2.0);
            clk = 1'b1;
            if (aclk || !aclk_stop) aclk = ~aclk;
            #(period_ns / 2.0);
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

    // bench state
    string  test_name = "";
    string  case_name = "";
    string  case_root = "tests/cases";
    int     errors = 0;
    int     fail_lines = 40;
    int     notes = 0;
    longint seed_state = 64'h2545_f491_4f6c_dd1d;
    bit     structure_on = 1'b0;

    // Loop bounds held in variables keep the loops that wait from being unrolled
    int     carriers = 4;
    int     memories = 14;
    int     probe_count = 24;
    int     unmapped_count = 7;
    int     passes = 3;
    int     trst_steps = 8;
    int     stall_passes = 4;

    function automatic int random_below(int limit);
        seed_state ^= seed_state << 13;
        seed_state ^= seed_state >> 7;
        seed_state ^= seed_state << 17;
        return int'((seed_state >> 8) % longint'(limit));
    endfunction

    task automatic fail(string text);
        errors++;
        if (errors <= fail_lines) $display("BENCH FAIL %s (at %0t ns, clk cycle %0d)", text, $realtime, cycle);
    endtask

    task automatic wait_cycles(int count);
        repeat (count) @(negedge clk);
    endtask

    // case data
    logic [67:0]  stream_mem [4 * STREAM_DEPTH];
    logic [67:0]  report_mem [4 * REPORT_DEPTH];
    logic [31:0]  slot_mem [4 * SLOT_DEPTH];
    logic [135:0] event_mem [EVENT_DEPTH];
    logic [31:0]  count_mem [13];
    logic [31:0]  hysteresis_mem [1];
    int           beats_total [4];
    int           slots_total [4];
    int           words_total [4];
    int           event_total = 0;
    int           slot_beats [4 * SLOT_DEPTH];
    bit           slot_length_error [4 * SLOT_DEPTH];
    bit           slot_config_error [4 * SLOT_DEPTH];

    initial begin
        for (int n = 0; n < carriers; n++) begin
            beats_total[n] = 0;
            slots_total[n] = 0;
            words_total[n] = 0;
        end
    end

    function automatic bit file_exists(string path);
        int handle;
        handle = $fopen(path, "r");
        if (handle == 0) return 1'b0;
        $fclose(handle);
        return 1'b1;
    endfunction

    task automatic load_file_check(string path);
        if (!file_exists(path)) fail($sformatf("case file %s is missing", path));
    endtask

    task automatic do_load_case(string name);
        string directory;
        int    slot;
        int    beats;
        directory = {case_root, "/", name, "/"};
        case_name = name;
        load_file_check({directory, "counts.hex"});
        if (errors != 0) return;
        for (int i = 0; i < 13; i++) count_mem[i] = 'x;
        $readmemh({directory, "counts.hex"}, count_mem);
        for (int n = 0; n < carriers; n++) begin
            beats_total[n] = int'(count_mem[n]);
            slots_total[n] = int'(count_mem[4 + n]);
            words_total[n] = int'(count_mem[8 + n]);
            if ($isunknown(count_mem[n]) || $isunknown(count_mem[4 + n]) || $isunknown(count_mem[8 + n])) begin
                fail($sformatf("counts.hex of case %s is incomplete", name));
                return;
            end
            if (beats_total[n] > STREAM_DEPTH || slots_total[n] > SLOT_DEPTH || words_total[n] > REPORT_DEPTH) begin
                fail($sformatf("case %s is larger than the bench's memories", name));
                return;
            end
        end
        event_total = int'(count_mem[12]);
        for (int n = 0; n < carriers; n++) begin
            load_file_check($sformatf("%sstream%0d.hex", directory, n));
            load_file_check($sformatf("%sslots%0d.hex", directory, n));
            load_file_check($sformatf("%sreport%0d.hex", directory, n));
        end
        load_file_check({directory, "hysteresis.hex"});
        load_file_check({directory, "events.hex"});
        if (errors != 0) return;
        for (int i = 0; i < 4 * STREAM_DEPTH; i++) stream_mem[i] = 'x;
        for (int i = 0; i < 4 * REPORT_DEPTH; i++) report_mem[i] = 'x;
        for (int i = 0; i < 4 * SLOT_DEPTH; i++) slot_mem[i] = 'x;
        for (int i = 0; i < EVENT_DEPTH; i++) event_mem[i] = 'x;
        hysteresis_mem[0] = 'x;
        for (int n = 0; n < carriers; n++) begin
            if (beats_total[n] > 0) $readmemh($sformatf("%sstream%0d.hex", directory, n), stream_mem, n * STREAM_DEPTH, n * STREAM_DEPTH + beats_total[n] - 1);
            if (slots_total[n] > 0) $readmemh($sformatf("%sslots%0d.hex", directory, n), slot_mem, n * SLOT_DEPTH, n * SLOT_DEPTH + slots_total[n] - 1);
            if (words_total[n] > 0) $readmemh($sformatf("%sreport%0d.hex", directory, n), report_mem, n * REPORT_DEPTH, n * REPORT_DEPTH + words_total[n] - 1);
        end
        $readmemh({directory, "hysteresis.hex"}, hysteresis_mem);
        if (event_total > 0) $readmemh({directory, "events.hex"}, event_mem, 0, event_total - 1);

        // completeness and slot classes
        for (int n = 0; n < carriers; n++) begin
            for (int i = 0; i < beats_total[n]; i++) begin
                if ($isunknown(stream_mem[n * STREAM_DEPTH + i])) begin
                    fail($sformatf("stream%0d.hex of case %s is short", n, name));
                    return;
                end
            end
            for (int i = 0; i < words_total[n]; i++) begin
                if ($isunknown(report_mem[n * REPORT_DEPTH + i])) begin
                    fail($sformatf("report%0d.hex of case %s is short", n, name));
                    return;
                end
            end
            slot = 0;
            beats = 0;
            for (int i = 0; i < beats_total[n]; i++) begin
                beats++;
                if (stream_mem[n * STREAM_DEPTH + i][64]) begin
                    if (slot < SLOT_DEPTH) slot_beats[n * SLOT_DEPTH + slot] = beats;
                    slot++;
                    beats = 0;
                end
            end
            if (slot != slots_total[n] || beats != 0) begin
                fail($sformatf("stream%0d.hex of case %s has %0d slots and %0d trailing beats, counts.hex says %0d slots", n, name, slot, beats, slots_total[n]));
                return;
            end
            for (int s = 0; s < slots_total[n]; s++) begin
                logic [31:0] value;
                int          size;
                int          offset;
                value = slot_mem[n * SLOT_DEPTH + s];
                if ($isunknown(value)) begin
                    fail($sformatf("slots%0d.hex of case %s is short", n, name));
                    return;
                end
                size = int'(value[24:16]);
                offset = int'(value[9:6]);
                slot_config_error[n * SLOT_DEPTH + s] = value[0] && (size == 0 || offset + size > 304);
                slot_length_error[n * SLOT_DEPTH + s] = value[0] && !(size == 0 || offset + size > 304) && slot_beats[n * SLOT_DEPTH + s] != 12 * size;
            end
        end
        if ($isunknown(hysteresis_mem[0])) fail($sformatf("hysteresis.hex of case %s is empty", name));
        for (int e = 0; e < event_total; e++) begin
            if ($isunknown(event_mem[e])) fail($sformatf("events.hex of case %s is short", name));
        end
        $display("case %s: beats %0d %0d %0d %0d, slots %0d %0d %0d %0d, report words %0d %0d %0d %0d, events %0d", name,
                 beats_total[0], beats_total[1], beats_total[2], beats_total[3],
                 slots_total[0], slots_total[1], slots_total[2], slots_total[3],
                 words_total[0], words_total[1], words_total[2], words_total[3], event_total);
    endtask

    // register access
    bit axi_drop_allowed = 1'b0;

    task automatic register_write(logic [11:0] address, logic [31:0] data, logic [3:0] strobe = 4'hf, logic [1:0] expected = 2'b00);
        logic [1:0] response;
        bit         ok;
        u_axi.write(address, data, strobe, response, ok);
        if (!ok) begin
            if (!axi_drop_allowed) fail($sformatf("write to 0x%03h dropped", address));
        end
        else if (response !== expected) begin
            fail($sformatf("write to 0x%03h gave response %b, expected %b", address, response, expected));
        end
    endtask

    task automatic register_read(logic [11:0] address, output logic [31:0] data, input logic [1:0] expected = 2'b00);
        logic [1:0] response;
        bit         ok;
        u_axi.read(address, data, response, ok);
        if (!ok) begin
            if (!axi_drop_allowed) fail($sformatf("read of 0x%03h dropped", address));
        end
        else if (response !== expected) begin
            fail($sformatf("read of 0x%03h gave response %b, expected %b", address, response, expected));
        end
        else if ($isunknown(data)) begin
            fail($sformatf("read of 0x%03h returned %h", address, data));
        end
    endtask

    task automatic register_expect(logic [11:0] address, logic [31:0] mask, logic [31:0] expected, string what);
        logic [31:0] data;
        register_read(address, data);
        if ((data & mask) !== (expected & mask)) begin
            fail($sformatf("%s: register 0x%03h reads 0x%08h, expected 0x%08h under mask 0x%08h", what, address, data, expected, mask));
        end
    endtask

    // ingest streams
    int      beat_pointer [4];
    int      slot_pointer [4];
    int      beat_limit [4];
    bit      at_slot_start [4];
    bit      slot_prepared [4];
    bit      first_offered [4];
    bit      preparing [4];
    bit      mid_write_pending [4];
    logic [24:0] cfg_effect [4];
    longint  cfg_time [4];
    longint  beats_accepted [4];
    longint  last_accept_cycle [4];
    bit      streams_run = 1'b0;
    int      register_epoch = 0;
    int      prepared_epoch [4];
    int      valid_percent = 100;
    int      stream_epoch = 0;
    bit      stream_status_checks = 1'b0;
    bit      stream_use_case = 1'b1;
    logic [67:0] own_beats [4][$];

    initial begin
        for (int n = 0; n < carriers; n++) begin
            beat_pointer[n] = 0;
            slot_pointer[n] = 0;
            beat_limit[n] = 0;
            at_slot_start[n] = 1'b1;
            slot_prepared[n] = 1'b0;
            first_offered[n] = 1'b0;
            preparing[n] = 1'b0;
            mid_write_pending[n] = 1'b0;
            cfg_effect[n] = '0;
            cfg_time[n] = -1000;
            prepared_epoch[n] = 0;
            beats_accepted[n] = 0;
            last_accept_cycle[n] = 0;
        end
    end

    task automatic streams_restart();
        stream_epoch++;
        for (int n = 0; n < carriers; n++) begin
            beat_pointer[n] = 0;
            slot_pointer[n] = 0;
            at_slot_start[n] = 1'b1;
            slot_prepared[n] = 1'b0;
            first_offered[n] = 1'b0;
            ingest_valid[n] = 1'b0;
        end
    endtask

    task automatic write_cfg(int n, logic [24:0] value);
        logic [1:0] response;
        bit         ok;
        forever begin
            u_axi.write(cfg_address(n), 32'(value), 4'hf, response, ok);
            if (ok) break;
            wait_cycles(4);
        end
        if (response !== 2'b00) fail($sformatf("CFG write of carrier %0d gave response %b", n, response));
        cfg_effect[n] = value;
        cfg_time[n] = cycle;
    endtask

    // The configuration of the next slot goes in about 500 cycles after this
    // slot's first beat (the mid-slot rank write).
    task automatic mid_slot_write(int n, int slot);
        wait_cycles(500);
        if (slot + 1 < slots_total[n]) begin
            logic [24:0] value;
            value = slot_mem[n * SLOT_DEPTH + slot + 1][24:0];
            if (cfg_effect[n] !== value) write_cfg(n, value);
        end
        mid_write_pending[n] = 1'b0;
    endtask

    task automatic prepare_slot(int n);
        logic [24:0] value;
        int          epoch;
        epoch = stream_epoch;
        preparing[n] = 1'b1;
        while (mid_write_pending[n]) @(negedge clk);
        value = slot_mem[n * SLOT_DEPTH + slot_pointer[n]][24:0];
        while (!aresetn) @(negedge clk);
        prepared_epoch[n] = register_epoch;
        if (cfg_effect[n] !== value) write_cfg(n, value);
        while (cycle < cfg_time[n] + CFG_WAIT) @(negedge clk);
        if (epoch == stream_epoch && prepared_epoch[n] == register_epoch) slot_prepared[n] = 1'b1;
        preparing[n] = 1'b0;
    endtask

    task automatic check_status_after_slot(int n, int slot);
        logic [31:0] data;
        wait_cycles(64);
        register_read(status_address(n), data);
        if (slot_length_error[n * SLOT_DEPTH + slot] && data[0] !== 1'b1) fail($sformatf("carrier %0d slot %0d: LENGTH_ERROR not set (STATUS 0x%08h)", n, slot, data));
        if (slot_config_error[n * SLOT_DEPTH + slot] && data[1] !== 1'b1) fail($sformatf("carrier %0d slot %0d: CONFIG_ERROR not set (STATUS 0x%08h)", n, slot, data));
    endtask

    function automatic logic [67:0] next_beat(int n);
        if (stream_use_case) return stream_mem[n * STREAM_DEPTH + beat_pointer[n]];
        return own_beats[n][beat_pointer[n]];
    endfunction

    task automatic beat_accepted(int n);
        logic [67:0] beat;
        int          slot;
        beat = next_beat(n);
        slot = slot_pointer[n];
        if (at_slot_start[n]) begin
            at_slot_start[n] = 1'b0;
            first_offered[n] = 1'b0;
            if (stream_use_case && slot_mem[n * SLOT_DEPTH + slot][31]) begin
                mid_write_pending[n] = 1'b1;
                fork
                    mid_slot_write(n, slot);
                join_none
            end
        end
        beat_pointer[n]++;
        beats_accepted[n]++;
        last_accept_cycle[n] = cycle + 1;
        if (beat[64]) begin
            at_slot_start[n] = 1'b1;
            slot_prepared[n] = 1'b0;
            slot_pointer[n]++;
            if (stream_use_case && stream_status_checks && (slot_length_error[n * SLOT_DEPTH + slot] || slot_config_error[n * SLOT_DEPTH + slot])) begin
                fork
                    check_status_after_slot(n, slot);
                join_none
            end
        end
    endtask

    // One process per stream. Data is driven at the clk falling edge and a
    // beat counts as accepted when ready is high there, since ready is a flop
    // output that holds until the next rising edge.
    task automatic stream_driver(int n);
        bit offering;
        int epoch;
        offering = 1'b0;
        epoch = stream_epoch;
        forever begin
            @(negedge clk);
            if (epoch != stream_epoch) begin
                offering = 1'b0;
                epoch = stream_epoch;
            end
            if (!offering && streams_run && beat_pointer[n] < beat_limit[n]) begin
                if (stream_use_case && at_slot_start[n] && !slot_prepared[n]) begin
                    ingest_valid[n] = 1'b0;
                    if (!preparing[n]) begin
                        fork
                            prepare_slot(n);
                        join_none
                    end
                end
                else if (valid_percent >= 100 || random_below(100) < valid_percent) begin
                    offering = 1'b1;
                end
            end
            if (offering && stream_use_case && at_slot_start[n] && prepared_epoch[n] != register_epoch) begin
                // aresetn took the configuration before the first beat went in
                offering = 1'b0;
                slot_prepared[n] = 1'b0;
                first_offered[n] = 1'b0;
            end
            if (offering) begin
                logic [67:0] beat;
                beat = next_beat(n);
                ingest_valid[n] = 1'b1;
                ingest_data[n] = beat[63:0];
                ingest_last[n] = beat[64];
                if (at_slot_start[n]) first_offered[n] = 1'b1;
                if (ingest_ready[n] === 1'b1) begin
                    beat_accepted(n);
                    offering = 1'b0;
                end
            end
            else begin
                ingest_valid[n] = 1'b0;
                ingest_data[n] = 64'(random_below(1 << 30));
                ingest_last[n] = 1'b0;
            end
        end
    endtask

    // The handshakes counted at the rising edges must match the driver's count
    longint edge_handshakes [4];
    bit     debug = 1'b0;

    initial begin
        for (int n = 0; n < 4; n++) edge_handshakes[n] = 0;
    end

    always @(posedge clk) begin
        for (int n = 0; n < 4; n++) begin
            if (ingest_valid[n] === 1'b1 && ingest_ready[n] === 1'b1) begin
                edge_handshakes[n]++;
                if (debug && n == 0) $display("debug: beat %0d of stream 0 taken at cycle %0d, data %h last %b", edge_handshakes[n] - 1, cycle + 1, ingest_data[n], ingest_last[n]);
            end
        end
    end

    // report monitor
    int     ready_percent = 100;
    bit     report_hold = 1'b0;
    int     report_pointer [4];
    int     records_seen [4];
    bit     compare_on [4];
    int     expected_slot_count [4];
    bit     in_record = 1'b0;
    int     record_carrier = 0;
    int     record_index = 0;
    int     record_subbands = 0;
    int     record_rank = 0;
    int     mismatches = 0;
    int     reset_low_cycles = 0;
    int     reset_high_cycles = 100;
    bit     ready_seen_high [4];
    bit     bist_quiet = 1'b0;

    initial begin
        for (int n = 0; n < carriers; n++) begin
            report_pointer[n] = 0;
            records_seen[n] = 0;
            compare_on[n] = 1'b1;
            expected_slot_count[n] = 0;
            ready_seen_high[n] = 1'b0;
        end
    end

    task automatic monitor_restart();
        in_record = 1'b0;
        for (int n = 0; n < carriers; n++) begin
            report_pointer[n] = 0;
            records_seen[n] = 0;
        end
    endtask

    task automatic slot_counts_cleared();
        in_record = 1'b0;
        for (int n = 0; n < carriers; n++) expected_slot_count[n] = 0;
    endtask

    task automatic check_word(logic [64:0] word);
        int n;
        if (!in_record) begin
            in_record = 1'b1;
            record_carrier = int'(word[1:0]);
            record_index = 0;
            record_subbands = int'(word[30:26]);
            record_rank = int'(word[19:18]) + 1;
            if (word[63:32] !== 32'h0) fail($sformatf("header 0x%016h has bits 63:32 set", word[63:0]));
            if (record_subbands < 1 || record_subbands > 19) fail($sformatf("header 0x%016h has subband count %0d", word[63:0], record_subbands));
            if (record_rank == 1 && word[25:24] != 2'd0) fail($sformatf("header 0x%016h: i1,3 not zero at rank 1", word[63:0]));
            if (record_rank >= 3 && word[25:24] == 2'd3) fail($sformatf("header 0x%016h: i1,3 of 3 at rank %0d", word[63:0], record_rank));
            if (int'(word[17:2]) != (expected_slot_count[record_carrier] & 16'hffff)) begin
                fail($sformatf("header 0x%016h of carrier %0d: slot count %0d, expected %0d", word[63:0], record_carrier, int'(word[17:2]), expected_slot_count[record_carrier]));
            end
            expected_slot_count[record_carrier]++;
        end
        else begin
            record_index++;
            if (record_index == 1) begin
                if (record_subbands < 32 && (word[63:0] >> (2 * record_subbands)) != 64'h0) fail($sformatf("i2 word 0x%016h has bits above subband %0d", word[63:0], record_subbands));
                if (record_rank == 4 && word[63:0] != 64'h0) fail($sformatf("i2 word 0x%016h not zero at rank 4", word[63:0]));
            end
            else begin
                for (int j = record_rank; j < 4; j++) begin
                    if (word[16 * j +: 16] != 16'h0) fail($sformatf("eigenvalue word 0x%016h has layer %0d set at rank %0d", word[63:0], j, record_rank));
                end
            end
        end
        if (word[64] !== (record_index == record_subbands + 1)) begin
            fail($sformatf("report_last %b on word %0d of a record of %0d subbands", word[64], record_index, record_subbands));
        end
        n = record_carrier;
        if (compare_on[n] && structure_on) begin
            if (report_pointer[n] >= words_total[n]) begin
                fail($sformatf("carrier %0d: extra report word 0x%016h (last %b)", n, word[63:0], word[64]));
            end
            else if ({3'b000, word} !== report_mem[n * REPORT_DEPTH + report_pointer[n]]) begin
                mismatches++;
                fail($sformatf("carrier %0d report word %0d: got 0x%016h last %b, expected 0x%016h last %b",
                               n, report_pointer[n], word[63:0], word[64],
                               report_mem[n * REPORT_DEPTH + report_pointer[n]][63:0], report_mem[n * REPORT_DEPTH + report_pointer[n]][64]));
            end
        end
        report_pointer[n]++;
        if (word[64]) begin
            in_record = 1'b0;
            records_seen[n]++;
        end
    endtask

    initial begin
        bit          stalled_before;
        logic [64:0] word_before;
        stalled_before = 1'b0;
        word_before = '0;
        forever begin
            @(negedge clk);
            if (!rst_n) begin
                reset_high_cycles = 0;
                in_record = 1'b0;
                        stalled_before = 1'b0;
                for (int n = 0; n < carriers; n++) ready_seen_high[n] = 1'b0;
                if (structure_on && reset_low_cycles >= 3) begin
                    if (report_valid !== 1'b0) fail("report_valid high while rst_n is low");
                    if (ingest_ready !== 4'b0000) fail($sformatf("ingest ready %b while rst_n is low", ingest_ready));
                end
                report_ready = !report_hold && ((ready_percent >= 100) ? 1'b1 : (random_below(100) < ready_percent));
                continue;
            end
            reset_high_cycles++;

            // ingest ready after reset
            if (structure_on && reset_high_cycles == 1 && ingest_ready !== 4'b0000) fail($sformatf("ingest ready %b in the first clk cycle after rst_n rose", ingest_ready));
            for (int n = 0; n < carriers; n++) begin
                if (ingest_ready[n] === 1'b1) ready_seen_high[n] = 1'b1;
                if (structure_on && reset_high_cycles == 20 && !ready_seen_high[n]) fail($sformatf("ingest%0d_ready not high within 20 clk cycles after rst_n rose", n));
            end
            if (structure_on && ($isunknown(report_valid) || $isunknown(ingest_ready))) fail($sformatf("report_valid %b or ingest ready %b unknown", report_valid, ingest_ready));
            if (structure_on && scan_out !== 32'h0) fail($sformatf("scan_out 0x%08h in functional use", scan_out));

            // report handshake
            if (structure_on && stalled_before && reset_high_cycles > 4 && (report_valid !== 1'b1 || {report_last, report_data} !== word_before)) begin
                fail("report word withdrawn or changed before it was accepted");
            end
            report_ready = !report_hold && ((ready_percent >= 100) ? 1'b1 : (random_below(100) < ready_percent));
                stalled_before = 1'b0;
            if (report_valid === 1'b1) begin
                if ($isunknown({report_last, report_data})) fail($sformatf("report word unknown: %b %h", report_last, report_data));
                if (report_ready) begin
                    if (reset_high_cycles > 1) check_word({report_last, report_data});
                end
                else begin
                    stalled_before = 1'b1;
                    word_before = {report_last, report_data};
                end
            end
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            if (clk) reset_low_cycles <= reset_low_cycles + 1;
            else reset_low_cycles <= reset_low_cycles;
        end
        else begin
            reset_low_cycles <= 0;
        end
    end

    // resets
    // Each pulse starts at a random point of the cycle, away from the rising
    // edges, and lasts exactly its minimum length.
    task automatic pulse_rst_n(int cycles = 8, bit restart = 1'b0);
        real offset;
        @(negedge clk);
        offset = period_ns * (0.05 + 0.35 * real'(random_below(1000)) / 1000.0);
        #(offset);
        rst_n = 1'b0;
        if (restart) begin
            // The streams restart from the case's first beat, offered before
            // rst_n rises so that a beat waits in the first cycle after it.
            streams_run = 1'b0;
            streams_restart();
            #(period_ns * (cycles - 3));
            streams_run = 1'b1;
            #(period_ns * 3);
        end
        else begin
            #(period_ns * cycles);
        end
        rst_n = 1'b1;
        slot_counts_cleared();
        if (restart) monitor_restart();
    endtask

    task automatic pulse_aresetn(int cycles = 4);
        real offset;
        u_axi.tick();
        offset = period_ns * (0.05 + 0.35 * real'(random_below(1000)) / 1000.0);
        #(offset);
        aresetn = 1'b0;
        register_epoch++;
        for (int n = 0; n < carriers; n++) cfg_effect[n] = '0;
        #(2.0 * period_ns * cycles);
        aresetn = 1'b1;
    endtask

    task automatic pulse_trst_n(int cycles = 2);
        real offset;
        @(negedge tck);
        offset = 1.0 + real'(random_below(6000)) / 1000.0;
        #(offset);
        trst_n = 1'b0;
        #(20.0 * cycles);
        u_tap.tms = 1'b0;
        trst_n = 1'b1;
    endtask

    // All three resets together at their minimum lengths
    task automatic initial_reset();
        rst_n = 1'b0;
        aresetn = 1'b0;
        trst_n = 1'b0;
        #(20.0 * 2 + 3.1);
        @(negedge clk);
        aresetn = 1'b1;
        rst_n = 1'b1;
        trst_n = 1'b1;
        u_tap.check_on = 1'b1;
        u_axi.monitor_on = 1'b1;
        structure_on = 1'b1;
    endtask

    // TAP access
    task automatic tap_ir(logic [3:0] code);
        logic [3:0] captured;
        u_tap.scan_ir(code, captured);
        if (captured !== 4'b0101) fail($sformatf("instruction register captured %b, expected 0101", captured));
    endtask

    task automatic tap_bist_ctrl(bit run, int memory, int skip, output logic [12:0] previous);
        logic [255:0] data_out;
        if (u_tap.instruction != IR_BIST_CTRL) tap_ir(IR_BIST_CTRL);
        u_tap.scan_dr(13, 256'({8'(skip), 4'(memory), run}), data_out);
        previous = data_out[12:0];
    endtask

    task automatic tap_status(output logic [31:0] status);
        logic [255:0] data_out;
        if (u_tap.instruction != IR_BIST_STATUS) tap_ir(IR_BIST_STATUS);
        u_tap.scan_dr(32, '0, data_out);
        status = data_out[31:0];
    endtask

    task automatic tap_diag(output logic [154:0] diag);
        logic [255:0] data_out;
        if (u_tap.instruction != IR_BIST_DIAG) tap_ir(IR_BIST_DIAG);
        u_tap.scan_dr(155, '0, data_out);
        diag = data_out[154:0];
    endtask

    task automatic tap_idcode_check(string when);
        logic [255:0] data_out;
        tap_ir(IR_IDCODE);
        u_tap.scan_dr(32, '0, data_out);
        if (data_out[31:0] !== IDCODE_VALUE) fail($sformatf("%s: IDCODE 0x%08h, expected 0x%08h", when, data_out[31:0], IDCODE_VALUE));
    endtask

    // ingest ready and report_valid must stay low through the engines' run
    // The launch may wait for a diagnosis fetch already under way, so the
    // check starts when every ingest ready has fallen.
    task automatic check_bist_quiet();
        longint first;
        longint last;
        longint start;
        int     count;
        logic [4:0] seen;
        start = cycle;
        while (ingest_ready !== 4'b0000 && cycle < start + 1500) @(negedge clk);
        if (ingest_ready !== 4'b0000) begin
            fail("ingest ready still high 1,500 cycles after the BIST launch was written");
            return;
        end
        first = -1;
        last = -1;
        count = 0;
        seen = '0;
        bist_quiet = 1'b1;
        repeat (5000) begin
            @(negedge clk);
            if (report_valid !== 1'b0 || ingest_ready !== 4'b0000) begin
                if (first < 0) first = cycle;
                last = cycle;
                count++;
                seen |= {report_valid, ingest_ready};
            end
        end
        bist_quiet = 1'b0;
        if (count != 0) fail($sformatf("report_valid or ingest ready high (%b) in %0d cycles of a BIST run, from cycle %0d to %0d", seen, count, first, last));
    endtask

    // Launch BIST through the TAP and wait for DONE. A rerun writes RUN low first.
    task automatic do_bist_run(int skip, output logic [31:0] status, input bit check_quiet);
        logic [12:0] previous;
        int          polls;
        tap_bist_ctrl(1'b0, 0, skip, previous);
        tap_bist_ctrl(1'b1, 0, skip, previous);
        for (int n = 0; n < carriers; n++) expected_slot_count[n] = 0;
        if (check_quiet) begin
            fork
                check_bist_quiet();
            join_none
        end
        polls = 0;
        do begin
            u_tap.idle(20);
            tap_status(status);
            polls++;
        end while (status[0] !== 1'b1 && polls < 60);
        if (status[0] !== 1'b1) fail($sformatf("BIST not done after %0d status reads (BIST_STATUS 0x%08h)", polls, status));
        for (int n = 0; n < carriers; n++) expected_slot_count[n] = 0;
    endtask

    // job server
    // Long procedures run in this one process, so their code exists once.
    bit          job_request = 1'b0;
    bit          job_served = 1'b0;
    int          job_kind = 0;
    string       job_text = "";
    int          job_first = 0;
    int          job_second = 0;
    logic [31:0] job_result = '0;
    int          job_relative = 0;
    bit          job_bit = 1'b0;

    initial begin
        forever begin
            wait (job_request);
            case (job_kind)
                0: do_load_case(job_text);
                1: do_wait_case_done(job_first, job_text);
                2: do_check_final_status(job_first != 0);
                3: do_status_probe(job_first != 0, job_second, job_relative, job_bit);
                default: do_bist_run(job_first, job_result, job_second != 0);
            endcase
            job_request = 1'b0;
            job_served = 1'b1;
        end
    end

    task automatic job(int kind, string text, int first, int second);
        job_kind = kind;
        job_text = text;
        job_first = first;
        job_second = second;
        job_served = 1'b0;
        job_request = 1'b1;
        wait (job_served);
        job_served = 1'b0;
    endtask

    task automatic load_case(string name);
        job(0, name, 0, 0);
    endtask

    task automatic wait_case_done(int limit_cycles, string what);
        job(1, what, limit_cycles, 0);
    endtask

    task automatic check_final_status(bit check_errors);
        job(2, "", int'(check_errors), 0);
    endtask

    task automatic status_probe(bit write_probe, int delay, output int relative, output bit result);
        job(3, "", int'(write_probe), delay);
        relative = job_relative;
        result = job_bit;
    endtask

    task automatic bist_run(int skip, output logic [31:0] status, input bit check_quiet = 1'b1);
        job(4, "", skip, int'(check_quiet));
        status = job_result;
    endtask

    // case traffic
    task automatic start_case(string name);
        load_case(name);
        register_write(ADDR_HYSTERESIS, hysteresis_mem[0]);
        stream_use_case = 1'b1;
        streams_restart();
        monitor_restart();
        for (int n = 0; n < carriers; n++) beat_limit[n] = beats_total[n];
        streams_run = 1'b1;
    endtask

    function automatic bit all_received();
        for (int n = 0; n < carriers; n++) begin
            if (report_pointer[n] < words_total[n]) return 1'b0;
        end
        return 1'b1;
    endfunction

    function automatic bit all_sent();
        for (int n = 0; n < carriers; n++) begin
            if (beat_pointer[n] < beat_limit[n]) return 1'b0;
        end
        return 1'b1;
    endfunction

    task automatic do_wait_case_done(int limit_cycles, string what);
        longint start;
        start = cycle;
        while (!(all_received() && all_sent()) && cycle < start + limit_cycles) @(negedge clk);
        if (!(all_received() && all_sent())) begin
            fail($sformatf("%s: traffic incomplete after %0d cycles: beats %0d/%0d %0d/%0d %0d/%0d %0d/%0d, report words %0d/%0d %0d/%0d %0d/%0d %0d/%0d", what, limit_cycles,
                           beat_pointer[0], beat_limit[0], beat_pointer[1], beat_limit[1], beat_pointer[2], beat_limit[2], beat_pointer[3], beat_limit[3],
                           report_pointer[0], words_total[0], report_pointer[1], words_total[1], report_pointer[2], words_total[2], report_pointer[3], words_total[3]));
        end
        wait_cycles(400);
        for (int n = 0; n < carriers; n++) begin
            if (edge_handshakes[n] != beats_accepted[n]) fail($sformatf("%s: stream %0d had %0d handshakes, the driver counted %0d", what, n, edge_handshakes[n], beats_accepted[n]));
            if (report_pointer[n] > words_total[n]) fail($sformatf("%s: carrier %0d sent %0d report words, expected %0d", what, n, report_pointer[n], words_total[n]));
        end
    endtask

    task automatic do_check_final_status(bit check_errors);
        logic [31:0] data;
        for (int n = 0; n < carriers; n++) begin
            bit length_error;
            bit config_error;
            length_error = 1'b0;
            config_error = 1'b0;
            for (int s = 0; s < slots_total[n]; s++) begin
                length_error |= slot_length_error[n * SLOT_DEPTH + s];
                config_error |= slot_config_error[n * SLOT_DEPTH + s];
            end
            register_read(status_address(n), data);
            if (data[8] !== 1'b0) fail($sformatf("carrier %0d: IN_SLOT set after the last slot (STATUS 0x%08h)", n, data));
            if (check_errors && data[1:0] !== {config_error, length_error}) begin
                fail($sformatf("carrier %0d: STATUS 0x%08h, expected CONFIG_ERROR %b LENGTH_ERROR %b", n, data, config_error, length_error));
            end
        end
    endtask

    task automatic run_case(string name, int limit_cycles);
        start_case(name);
        if (errors != 0) return;
        wait_case_done(limit_cycles, name);
    endtask

    // workload
    task automatic test_workload();
        logic [31:0] data;
        int          subband_cycles;
        int          ortho_cycles;
        run_case("workload", 150000);
        check_final_status(1'b1);
        subband_cycles = 0;
        ortho_cycles = 0;
        for (int n = 0; n < carriers; n++) begin
            register_read(perf_address(n), data);
            if (int'(data[11:0]) > subband_cycles) subband_cycles = int'(data[11:0]);
            if (int'(data[23:16]) > ortho_cycles) ortho_cycles = int'(data[23:16]);
            if (data[11:0] == 12'h0 || data[23:16] == 8'h0) fail($sformatf("carrier %0d: PERF 0x%08h has an empty field after the workload", n, data));
            register_expect(slots_address(n), 32'hffff, 32'(slots_total[n]), $sformatf("SLOTS of carrier %0d", n));
        end
        $display("FIGURE subband_cycles %0d", subband_cycles);
        $display("FIGURE ortho_cycles %0d", ortho_cycles);
    endtask

    task automatic test_case_run(string name, int limit_cycles);
        stream_status_checks = 1'b1;
        run_case(name, limit_cycles);
        check_final_status(1'b1);
    endtask

    task automatic test_backpressure();
        valid_percent = 40 + random_below(40);
        ready_percent = 20 + random_below(50);
        $display("backpressure: ingest valid %0d%%, report_ready %0d%%", valid_percent, ready_percent);
        stream_status_checks = 1'b1;
        run_case(case_name == "" ? "ranks" : case_name, 400000);
        check_final_status(1'b1);
    endtask

    // errors: the sticky bits and their clear
    task automatic test_errors();
        logic [31:0] data;
        test_case_run("errors", 200000);
        for (int n = 0; n < carriers; n++) begin
            register_read(status_address(n), data);
            register_write(status_address(n), 32'h0000_0000);
            register_expect(status_address(n), 32'h0000_0103, data, $sformatf("carrier %0d STATUS after writing zero", n));
            register_write(status_address(n), 32'h0000_0001, 4'b0001);
            register_expect(status_address(n), 32'h0000_0103, data & 32'hffff_fffe, $sformatf("carrier %0d STATUS after clearing LENGTH_ERROR", n));
            register_write(status_address(n), 32'hffff_fffe);
            register_expect(status_address(n), 32'h0000_0103, 32'h0, $sformatf("carrier %0d STATUS after clearing CONFIG_ERROR", n));
        end
    endtask

    // events from the case file
    task automatic test_events();
        logic [31:0] status;
        start_case("events");
        if (errors != 0) return;
        for (int e = 0; e < event_total; e++) begin
            logic [135:0] entry;
            int           code;
            int           beats [4];
            int           records [4];
            longint       start;
            entry = event_mem[e];
            code = int'(entry[135:132]);
            for (int n = 0; n < carriers; n++) begin
                beats[n] = int'(entry[127 - 24 * n -: 24]);
                records[n] = int'(entry[31 - 8 * n -: 8]);
                beat_limit[n] = beats[n];
            end
            start = cycle;
            while (cycle < start + 100000) begin
                bit ready;
                ready = 1'b1;
                for (int n = 0; n < carriers; n++) begin
                    if (beat_pointer[n] < beats[n] || records_seen[n] < records[n]) ready = 1'b0;
                end
                if (ready) break;
                @(negedge clk);
            end
            if (cycle >= start + 100000) begin
                fail($sformatf("event %0d: streams or records did not reach the event point", e));
                return;
            end
            wait_cycles(200);
            $display("event %0d: code %0d at clk cycle %0d", e, code, cycle);
            case (code)
                1: pulse_rst_n(8);
                2: begin
                    bist_run(0, status);
                    if (status[15:1] !== 15'h0) fail($sformatf("BIST without faults reports BIST_STATUS 0x%08h", status));
                end
                3: begin
                    logic [24:0] saved [4];
                    for (int n = 0; n < carriers; n++) saved[n] = cfg_effect[n];
                    pulse_aresetn(4);
                    register_write(ADDR_HYSTERESIS, hysteresis_mem[0]);
                    for (int n = 0; n < carriers; n++) write_cfg(n, saved[n]);
                end
                default: fail($sformatf("event %0d has unknown code %0d", e, code));
            endcase
            for (int n = 0; n < carriers; n++) beat_limit[n] = beats_total[n];
        end
        wait_case_done(400000, "events");
    endtask

    // AXI register tests
    task automatic own_slot(int n, int beats);
        own_beats[n].delete();
        beat_pointer[n] = 0;
        beat_limit[n] = 0;
        for (int i = 0; i < beats; i++) begin
            logic [63:0] data;
            data = {32'(random_below(1 << 30)), 32'(random_below(1 << 30))};
            own_beats[n].push_back({3'b000, (i == beats - 1), data});
        end
    endtask

    task automatic send_own(int n, int count);
        beat_limit[n] = beat_pointer[n] + count;
        while (beat_pointer[n] < beat_limit[n]) @(negedge clk);
    endtask

    // One-PRB slots at rank 4 go in while report_ready is held low, until the
    // PMI search stops taking results and the fifth slot's subband waits in
    // the result port. The orthonormalization of a sixth slot then waits for
    // that port until report_ready rises. Each pass starts from rst_n with the
    // same beats and sends the sixth slot one cycle later, which must take
    // exactly one cycle off ORTHO_CYCLES. report_ready rises about 60 cycles
    // after the sixth slot's update ends, well short of the field's
    // saturation at 255. A latency change that removes the wait or saturates
    // the field fails this check, and STALL_RELEASE must then be set again.
    localparam int STALL_SLOTS = 5;
    localparam int STALL_PROBE = 2500;
    localparam int STALL_RELEASE = 2582;

    task automatic ortho_stall_sweep(int n);
        logic [31:0] data;
        int          first;
        longint      start;
        register_write(cfg_address(n), 32'h0001_0007);
        wait_cycles(CFG_WAIT);
        own_beats[n].delete();
        for (int i = 0; i < 12 * (STALL_SLOTS + 1); i++) begin
            logic [63:0] beat;
            beat = {32'(random_below(1 << 30)), 32'(random_below(1 << 30))};
            own_beats[n].push_back({3'b000, (i % 12 == 11), beat});
        end
        first = 0;
        for (int pass = 0; pass < stall_passes; pass++) begin
            pulse_rst_n();
            monitor_restart();
            wait_cycles(40);
            report_hold = 1'b1;
            streams_restart();
            start = cycle;
            beat_limit[n] = 12 * STALL_SLOTS;
            while (cycle < start + STALL_PROBE + pass) @(negedge clk);
            beat_limit[n] = 12 * (STALL_SLOTS + 1);
            while (cycle < start + STALL_RELEASE) @(negedge clk);
            report_hold = 1'b0;
            wait_cycles(3000);
            if (records_seen[n] != STALL_SLOTS + 1 || beat_pointer[n] != beat_limit[n]) begin
                fail($sformatf("carrier %0d: %0d records and %0d beats after the stalled slots", n, records_seen[n], beat_pointer[n]));
            end
            register_read(perf_address(n), data);
            if (pass == 0) first = int'(data[23:16]);
            else if (int'(data[23:16]) != first - pass) begin
                fail($sformatf("carrier %0d: ORTHO_CYCLES %0d with the last slot %0d cycles late, %0d with it on time", n, data[23:16], pass, first));
            end
        end
        $display("axi: carrier %0d ORTHO_CYCLES %0d with the result port stalled", n, first);
        register_write(cfg_address(n), 32'h0);
    endtask

    // One status probe after a short slot, or with probe_config after a
    // one-beat slot of size zero. The beat that shows the error is held back
    // and offered 8 ticks before to 15 ticks after the access, and the clk
    // cycle of its acceptance is the reference for the access.
    bit probe_config = 1'b0;

    task automatic do_status_probe(bit write_probe, int delay, output int relative, output bit result);
        logic [31:0] data;
        logic [1:0]  response;
        bit          ok;
        longint      accepted;
        int          beats;
        int          lead;
        beats = probe_config ? 1 : 6;
        lead = delay - 8;
        pulse_rst_n(8);
        wait_cycles(30);
        streams_restart();
        own_slot(0, beats);
        beat_limit[0] = beats - 1;
        while (beat_pointer[0] < beats - 1) @(negedge clk);
        wait_cycles(4);
        u_axi.lock();
        u_axi.tick();
        if (lead >= 0) begin
            beat_limit[0] = beats;
            for (int i = 0; i < lead; i++) u_axi.tick();
        end
        fork
            begin
                if (write_probe) u_axi.write_raw(status_address(0), probe_config ? 32'h2 : 32'h1, 4'b0001, 1'b1, response, ok, accepted);
                else u_axi.read_raw(status_address(0), 1'b1, data, response, ok, accepted);
            end
            begin
                if (lead < 0) begin
                    for (int i = 0; i < -lead; i++) u_axi.tick();
                    beat_limit[0] = beats;
                end
            end
        join
        u_axi.unlock();
        while (beat_pointer[0] < beats) @(negedge clk);
        relative = int'(accepted - last_accept_cycle[0]);
        if (write_probe) begin
            wait_cycles(20);
            register_read(status_address(0), data);
        end
        result = probe_config ? data[1] : data[0];
        wait_cycles(10);
    endtask

    // Reads fix the tick at which the bit is set (the last read that returns
    // zero is taken at that tick), and each write of one then clears the bit
    // only if taken after it.
    task automatic status_set_probes(string field);
        int read_relative [24];
        bit read_result [24];
        int write_relative [24];
        bit write_result [24];
        int set_edge;
        bit collision_seen;
        for (int i = 0; i < probe_count; i++) status_probe(1'b0, i, read_relative[i], read_result[i]);
        for (int i = 0; i < probe_count; i++) status_probe(1'b1, i, write_relative[i], write_result[i]);
        set_edge = -1000;
        for (int i = 0; i < probe_count; i++) begin
            if (!read_result[i] && read_relative[i] > set_edge) set_edge = read_relative[i];
        end
        for (int i = 0; i < probe_count; i++) begin
            if (read_result[i] && read_relative[i] <= set_edge) fail($sformatf("STATUS reads of %s are not monotonic around the set (read at %0d)", field, read_relative[i]));
        end
        if (set_edge == -1000 || !read_result[23]) fail($sformatf("the status probes did not bracket the %s set", field));
        collision_seen = 1'b0;
        for (int i = 0; i < probe_count; i++) begin
            if (write_relative[i] == set_edge) collision_seen = 1'b1;
            if (write_result[i] !== (write_relative[i] <= set_edge)) begin
                fail($sformatf("W1C taken %0d clk cycles after the last beat (set at %0d) leaves %s %b", write_relative[i], set_edge, field, write_result[i]));
            end
        end
        if (!collision_seen) fail($sformatf("no W1C write was taken in the cycle of the %s set", field));
        $display("%s: %s set %0d clk cycles after the last beat", test_name, field, set_edge);
    endtask

    task automatic test_axi();
        logic [31:0] data;
        logic [31:0] read_data;
        longint      write_tick;
        longint      read_tick;
        logic [1:0]  response;
        bit          ok;
        longint      accepted;

        // identifier and reset values
        register_expect(ADDR_ID, 32'hffff_ffff, ID_VALUE, "ID");
        register_expect(ADDR_HYSTERESIS, HYSTERESIS_MASK, 32'h0, "HYSTERESIS reset value");
        for (int n = 0; n < carriers; n++) begin
            register_expect(cfg_address(n), CFG_MASK, 32'h0, $sformatf("CFG %0d reset value", n));
            register_expect(status_address(n), 32'h0000_0103, 32'h0, $sformatf("STATUS %0d reset value", n));
            register_expect(perf_address(n), 32'h00ff_0fff, 32'h0, $sformatf("PERF %0d reset value", n));
            register_expect(slots_address(n), 32'h0000_ffff, 32'h0, $sformatf("SLOTS %0d reset value", n));
        end

        // unmapped addresses and ignored low bits
        register_write(cfg_address(0), 32'h0130_0155);
        for (int i = 0; i < unmapped_count; i++) begin
            logic [11:0] address;
            case (i)
                0: address = 12'h008;
                1: address = 12'h00c;
                2: address = 12'h080;
                3: address = 12'h0fc;
                4: address = 12'h810;
                5: address = 12'h804;
                default: address = 12'hffc;
            endcase
            register_read(address, data, 2'b10);
            if (data !== 32'h0) fail($sformatf("unmapped read of 0x%03h returned 0x%08h", address, data));
            register_write(address, 32'hffff_ffff, 4'hf, 2'b10);
        end
        register_expect(cfg_address(0), CFG_MASK, 32'h0130_0155, "CFG 0 after unmapped writes");
        register_expect(ADDR_HYSTERESIS, HYSTERESIS_MASK, 32'h0, "HYSTERESIS after unmapped writes");
        register_expect(12'h003, 32'hffff_ffff, ID_VALUE, "ID at byte address 3");
        register_write(12'h006, 32'h0012_3456);
        register_expect(ADDR_HYSTERESIS, HYSTERESIS_MASK, 32'h0012_3456, "HYSTERESIS written at byte address 6");
        register_write(ADDR_ID, 32'h0);
        register_expect(ADDR_ID, 32'hffff_ffff, ID_VALUE, "ID after a write");

        // byte strobes
        register_write(ADDR_HYSTERESIS, 32'h00ff_ffff);
        register_write(ADDR_HYSTERESIS, 32'h0000_00a5, 4'b0001);
        register_expect(ADDR_HYSTERESIS, HYSTERESIS_MASK, 32'h00ff_ffa5, "HYSTERESIS after a byte 0 write");
        register_write(ADDR_HYSTERESIS, 32'h0000_3c00, 4'b0010);
        register_expect(ADDR_HYSTERESIS, HYSTERESIS_MASK, 32'h00ff_3ca5, "HYSTERESIS after a byte 1 write");
        register_write(ADDR_HYSTERESIS, 32'h0042_0000, 4'b0100);
        register_expect(ADDR_HYSTERESIS, HYSTERESIS_MASK, 32'h0042_3ca5, "HYSTERESIS after a byte 2 write");
        register_write(ADDR_HYSTERESIS, 32'h1234_5678, 4'b0000);
        register_expect(ADDR_HYSTERESIS, HYSTERESIS_MASK, 32'h0042_3ca5, "HYSTERESIS after a write with no strobe");
        register_write(cfg_address(2), 32'h01ff_03ff);
        register_write(cfg_address(2), 32'h0000_0000, 4'b0100);
        register_expect(cfg_address(2), CFG_MASK, 32'h0100_03ff, "CFG 2 after a byte 2 write");
        register_write(cfg_address(2), 32'h0000_0000, 4'b1001);
        register_expect(cfg_address(2), CFG_MASK, 32'h0000_0300, "CFG 2 after a byte 0 and 3 write");
        register_write(cfg_address(2), 32'h0000_0000);
        for (int n = 0; n < carriers; n++) register_write(perf_address(n), 32'h0);

        // a write and a read of one address offered together
        register_write(ADDR_HYSTERESIS, 32'h0000_1111);
        u_axi.lock();
        u_axi.write_and_read(ADDR_HYSTERESIS, 32'h0000_2222, read_data, write_tick, read_tick);
        u_axi.unlock();
        if (write_tick < 0 || read_tick < 0) fail("write and read to one address were not both accepted");
        else if (read_tick <= write_tick && read_data[23:0] !== 24'h1111) fail($sformatf("read taken with or before the write returned 0x%08h, expected the old value 0x1111", read_data));
        else if (read_tick > write_tick && read_data[23:0] !== 24'h2222) fail($sformatf("read taken after the write returned 0x%08h", read_data));
        if (read_tick != write_tick) begin
            $display("note: the write and the read were taken in different aclk cycles (%0d and %0d)", write_tick, read_tick);
            notes++;
        end
        register_expect(ADDR_HYSTERESIS, HYSTERESIS_MASK, 32'h0000_2222, "HYSTERESIS after the write and read");

        // back-to-back accesses
        u_axi.lock();
        for (int i = 0; i < 8; i++) begin
            u_axi.write_raw(i[0] ? cfg_address(3) : ADDR_HYSTERESIS, 32'(32'h0001_0101 * (i + 1)) & (i[0] ? CFG_MASK : HYSTERESIS_MASK), 4'hf, i != 0, response, ok, accepted);
            if (!ok || response !== 2'b00) fail($sformatf("back-to-back write %0d failed", i));
        end
        for (int i = 0; i < 8; i++) begin
            u_axi.read_raw(i[0] ? cfg_address(3) : ADDR_HYSTERESIS, 1'b1, data, response, ok, accepted);
            if (!ok || response !== 2'b00) fail($sformatf("back-to-back read %0d failed", i));
            else if ((data & (i[0] ? CFG_MASK : HYSTERESIS_MASK)) !== ((i[0] ? 32'h0008_0808 : 32'h0007_0707) & (i[0] ? CFG_MASK : HYSTERESIS_MASK))) fail($sformatf("back-to-back read %0d returned 0x%08h", i, data));
        end
        u_axi.unlock();
        register_write(cfg_address(3), 32'h0);
        register_write(ADDR_HYSTERESIS, 32'h0);

        // sticky status bits from traffic, whose records are checked for structure only
        for (int n = 0; n < carriers; n++) compare_on[n] = 1'b0;
        stream_use_case = 1'b0;
        streams_restart();
        streams_run = 1'b1;
        register_write(cfg_address(0), 32'h0001_0001);
        register_write(cfg_address(1), 32'h0000_0001);
        wait_cycles(CFG_WAIT);
        own_slot(0, 8);
        send_own(0, 4);
        wait_cycles(20);
        register_expect(status_address(0), 32'h0000_0103, 32'h0000_0100, "STATUS 0 in the middle of a slot");
        register_write(status_address(0), 32'h0000_0100);
        register_expect(status_address(0), 32'h0000_0103, 32'h0000_0100, "IN_SLOT after a write of one");
        send_own(0, 4);
        own_slot(1, 12);
        send_own(1, 12);
        wait_cycles(40);
        register_expect(status_address(0), 32'h0000_0103, 32'h0000_0001, "STATUS 0 after a short slot");
        register_expect(status_address(1), 32'h0000_0103, 32'h0000_0002, "STATUS 1 after a slot of size zero");
        register_write(status_address(0), 32'h0000_0000);
        register_expect(status_address(0), 32'h0000_0103, 32'h0000_0001, "STATUS 0 after a write of zero");
        register_write(status_address(0), 32'h0000_0001, 4'b0010);
        register_expect(status_address(0), 32'h0000_0103, 32'h0000_0001, "STATUS 0 after a write of one without its strobe");
        register_write(status_address(0), 32'h0000_0003);
        register_expect(status_address(0), 32'h0000_0103, 32'h0000_0000, "STATUS 0 after clearing");
        register_write(status_address(1), 32'h0000_0001);
        register_expect(status_address(1), 32'h0000_0103, 32'h0000_0002, "STATUS 1 after clearing LENGTH_ERROR");
        register_write(status_address(1), 32'h0000_0002);
        register_expect(status_address(1), 32'h0000_0103, 32'h0000_0000, "STATUS 1 after clearing CONFIG_ERROR");
        register_write(cfg_address(1), 32'h0);
        wait_cycles(3000);

        // PERF and SLOTS from a two-subband slot at rank 4
        register_write(cfg_address(0), 32'h0020_0017);
        wait_cycles(CFG_WAIT);
        streams_restart();
        own_slot(0, 12 * 32);
        send_own(0, 12 * 32);
        wait_cycles(5000);
        register_read(perf_address(0), data);
        if (data[11:0] == 12'h0 || data[23:16] == 8'h0) fail($sformatf("PERF 0x%08h after a two-subband slot", data));
        register_expect(slots_address(0), 32'h0000_ffff, 32'h0000_0002, "SLOTS 0 after two slots");
        register_write(perf_address(0), 32'h0000_0000, 4'b0001);
        register_expect(perf_address(0), 32'h00ff_0fff, 32'h0, "PERF after a write");

        // ORTHO_CYCLES of every carrier against a stalled report stream
        for (int n = 0; n < carriers; n++) ortho_stall_sweep(n);

        // W1C against the hardware set
        register_write(cfg_address(0), 32'h0001_0001);
        status_set_probes("LENGTH_ERROR");
        register_write(cfg_address(0), 32'h0);

        // SLOTS after rst_n
        // Every probe began with an rst_n pulse, so only the last probe's slot is counted.
        wait_cycles(3000);
        for (int n = 0; n < carriers; n++) register_expect(slots_address(n), 32'h0000_ffff, (n == 0) ? 32'h1 : 32'h0, $sformatf("SLOTS %0d after the status probes", n));
    endtask

    // BIST through the TAP with injected faults
    function automatic int bist_skip(int pass);
        return (pass == 0) ? 0 : (pass == 1) ? 1 : 9;
    endfunction

    task automatic test_bist();
        logic [255:0] data_out;
        logic [12:0]  previous;
        logic [31:0]  status;
        logic [31:0]  expected_status [1];
        logic [149:0] expected_diag [14];
        logic [154:0] diag;
        int           first_cycles;

        // IDCODE from Test-Logic-Reset, then by instruction
        u_tap.step(1'b0, 1'b0, data_out[0]);
        u_tap.scan_dr(32, '0, data_out);
        if (data_out[31:0] !== IDCODE_VALUE) fail($sformatf("IDCODE after trst_n 0x%08h", data_out[31:0]));
        tap_idcode_check("IDCODE instruction");

        // BYPASS, by its code and by an unused one
        for (int i = 0; i < 2; i++) begin
            tap_ir(i == 0 ? IR_BYPASS : 4'b0011);
            u_tap.scan_dr(9, 256'h0b5, data_out);
            if (data_out[8:0] !== 9'h16a) fail($sformatf("BYPASS with instruction %b shifted out %b", i == 0 ? IR_BYPASS : 4'b0011, data_out[8:0]));
        end

        // BIST_CTRL reads back
        tap_bist_ctrl(1'b0, 9, 8'ha5, previous);
        tap_bist_ctrl(1'b0, 0, 0, previous);
        if (previous !== {8'ha5, 4'd9, 1'b0}) fail($sformatf("BIST_CTRL captured 0x%04h, expected 0x%04h", previous, {8'ha5, 4'd9, 1'b0}));

        load_file_check({case_root, "/bist/status.hex"});
        for (int pass = 0; pass < passes; pass++) load_file_check($sformatf("%s/bist/diag_skip%0d.hex", case_root, bist_skip(pass)));
        if (errors != 0) return;
        $readmemh({case_root, "/bist/status.hex"}, expected_status);

        // The last rerun uses a SKIP with bit 3 set and checks the failing memories only
        for (int pass = 0; pass < passes; pass++) begin
            int skip;
            skip = bist_skip(pass);
            for (int m = 0; m < memories; m++) expected_diag[m] = 'x;
            $readmemh($sformatf("%s/bist/diag_skip%0d.hex", case_root, skip), expected_diag);
            bist_run(skip, status);
            if (status[15:0] !== expected_status[0][15:0]) fail($sformatf("BIST_STATUS 0x%08h with SKIP %0d, expected bits 15:0 0x%04h", status, skip, expected_status[0][15:0]));
            if (status[31:16] < 16'd5120) fail($sformatf("BIST_STATUS cycles %0d below the 5,120 operations of March C-", status[31:16]));
            if (pass == 0) begin
                first_cycles = int'(status[31:16]);
                $display("FIGURE bist_cycles %0d", first_cycles);
            end
            else if (int'(status[31:16]) != first_cycles) begin
                fail($sformatf("BIST cycles %0d on the rerun with SKIP %0d, %0d on the first run", status[31:16], skip, first_cycles));
            end
            for (int m = 0; m < memories; m++) begin
                if (pass == passes - 1 && expected_status[0][2 + m] !== 1'b1) continue;
                tap_bist_ctrl(1'b1, m, skip, previous);
                u_tap.idle(40);
                tap_diag(diag);
                if (diag[154] !== 1'b1) fail($sformatf("BIST_DIAG of memory %0d not valid 40 tck cycles after the BIST_CTRL update", m));
                if (diag[153:150] !== 4'(m)) fail($sformatf("BIST_DIAG shows memory %0d, selected %0d", diag[153:150], m));
                if ($isunknown(expected_diag[m])) fail($sformatf("diag_skip%0d.hex has no line for memory %0d", skip, m));
                else if (diag[149:0] !== expected_diag[m]) fail($sformatf("BIST_DIAG of memory %0d with SKIP %0d: got 0x%038h, expected 0x%038h", m, skip, diag[149:0], expected_diag[m]));
            end
        end

        // functional slot after BIST: carrier 0 has a stuck bit in its ingest
        // buffer, so only its record structure is checked.
        compare_on[0] = 1'b0;
        run_case("small", 60000);
        if (report_pointer[0] != words_total[0]) fail($sformatf("carrier 0 sent %0d report words after BIST, expected %0d", report_pointer[0], words_total[0]));
    endtask

    // resets alone and together in mid-traffic
    // A background process keeps the AXI slave and the TAP busy so that every
    // reset meets a transfer in progress.
    bit background_on = 1'b0;

    task automatic background_axi();
        logic [31:0] data;
        logic [1:0]  response;
        bit          ok;
        longint      accepted;
        forever begin
            if (background_on && aresetn) begin
                u_axi.lock();
                u_axi.read_raw(ADDR_ID, 1'b0, data, response, ok, accepted);
                u_axi.unlock();
                if (ok && (data !== ID_VALUE || response !== 2'b00)) fail($sformatf("background ID read returned 0x%08h response %b", data, response));
            end
            wait_cycles(2 + random_below(20));
        end
    endtask

    task automatic wait_no_slot_start();
        bit busy;
        do begin
            @(negedge clk);
            busy = 1'b0;
            for (int n = 0; n < carriers; n++) begin
                if (preparing[n] || first_offered[n] || mid_write_pending[n] || (at_slot_start[n] && slot_prepared[n])) busy = 1'b1;
            end
        end while (busy);
    endtask

    // After aresetn the first write and read are offered in the first tick
    // and must be taken within eight aclk cycles.
    task automatic axi_after_reset(string what);
        logic [31:0] data;
        logic [1:0]  response;
        bit          ok;
        longint      accepted;
        longint      release_cycle;
        longint      edges;
        release_cycle = cycle;
        u_axi.write_raw(ADDR_HYSTERESIS, 32'h0000_0000, 4'hf, 1'b1, response, ok, accepted);
        edges = (accepted + 1) / 2 - (release_cycle + 1) / 2;
        if (!ok || edges > 8) fail($sformatf("%s: first write taken at the %0dth aclk edge after aresetn rose", what, edges));
        u_axi.read_raw(cfg_address(0), 1'b1, data, response, ok, accepted);
        if (!ok || (data & CFG_MASK) !== 32'h0) fail($sformatf("%s: CFG 0 reads 0x%08h after aresetn", what, data));
    endtask

    task automatic tap_after_reset(string what);
        logic [255:0] data_out;
        logic         sampled;
        u_tap.step(1'b0, 1'b0, sampled);
        u_tap.scan_dr(32, '0, data_out);
        u_tap.instruction = IR_IDCODE;
        if (data_out[31:0] !== IDCODE_VALUE) fail($sformatf("%s: IDCODE 0x%08h after trst_n, TAP not in Test-Logic-Reset", what, data_out[31:0]));
    endtask

    task automatic reset_scenario(int which);
        longint      start;
        logic [31:0] slots_before [4];
        string       what;
        what = (which == 0) ? "rst_n alone" : (which == 1) ? "aresetn alone" : (which == 2) ? "trst_n alone" : "all resets";
        wait_cycles(100 + random_below(1500));
        $display("resets: %s at clk cycle %0d", what, cycle);
        case (which)
            0: begin
                pulse_rst_n(8, 1'b1);
            end
            1: begin
                wait_no_slot_start();
                axi_drop_allowed = 1'b1;
                u_axi.lock();
                pulse_aresetn(4);
                axi_after_reset(what);
                u_axi.unlock();
                register_write(ADDR_HYSTERESIS, hysteresis_mem[0]);
                axi_drop_allowed = 1'b0;
            end
            2: begin
                fork
                    begin
                        logic [255:0] data_out;
                        tap_ir(IR_IDCODE);
                        u_tap.scan_dr(200, '1, data_out);
                    end
                    begin
                        #(20.0 * (14 + random_below(60)));
                        pulse_trst_n(2);
                    end
                join
                tap_after_reset(what);
            end
            default: begin
                axi_drop_allowed = 1'b1;
                u_axi.lock();
                fork
                    pulse_rst_n(8, 1'b1);
                    begin
                        #(period_ns * random_below(6));
                        pulse_aresetn(4);
                    end
                    begin
                        #(period_ns * random_below(6));
                        pulse_trst_n(2);
                    end
                join
                axi_after_reset(what);
                u_axi.unlock();
                register_write(ADDR_HYSTERESIS, hysteresis_mem[0]);
                axi_drop_allowed = 1'b0;
                tap_after_reset(what);
            end
        endcase
        wait_case_done(60000, what);
    endtask

    task automatic test_resets();
        valid_percent = 50 + random_below(50);
        ready_percent = 30 + random_below(70);
        $display("resets: ingest valid %0d%%, report_ready %0d%%", valid_percent, ready_percent);
        fork
            background_axi();
        join_none
        background_on = 1'b1;
        start_case("small");
        if (errors != 0) return;
        for (int which = 0; which < carriers; which++) begin
            if (which != 0) begin
                // fresh traffic for the next scenario
                wait_cycles(100);
                pulse_rst_n(8, 1'b1);
            end
            reset_scenario(which);
        end
        background_on = 1'b0;
    endtask

    // Each reset alone with BIST_CTRL.RUN high, and resets through the cycles
    // of the request and diagnosis handshakes between tck and clk
    task automatic check_ready_steady(int cycles, string what);
        wait_cycles(24);
        for (int i = 0; i < cycles; i++) begin
            @(negedge clk);
            if (ingest_ready !== 4'b1111) begin
                fail($sformatf("%s: ingest ready %b while idle, %0d cycles on", what, ingest_ready, i));
                return;
            end
        end
    endtask

    // After a reset in the middle of a fetch the clk side may still be
    // rotating the chains of the abandoned one, so the next fetch gets three
    // reads before it counts as lost.
    task automatic diag_fetch_check(int memory, string what, bit run = 1'b1);
        logic [12:0]  previous;
        logic [154:0] diag;
        int           reads;
        tap_bist_ctrl(run, memory, 0, previous);
        u_tap.idle(40);
        reads = 0;
        do begin
            tap_diag(diag);
            reads++;
        end while (!(diag[154] === 1'b1 && diag[153:150] === 4'(memory)) && reads < 3);
        if (diag[154] !== 1'b1 || diag[153:150] !== 4'(memory)) fail($sformatf("%s: BIST_DIAG not valid for memory %0d after %0d reads (bits 154:150 %b)", what, memory, reads, diag[154:150]));
        else if (reads > 1) begin
            $display("note: %s: the next fetch took %0d reads of BIST_DIAG", what, reads);
            notes++;
        end
    endtask

    // rst_n for its minimum length, a given number of clk periods after the
    // tck edge that enters Update-DR
    task automatic reset_after_update(int delay);
        int count;
        count = u_tap.update_dr_count;
        wait (u_tap.update_dr_count != count);
        #(delay * period_ns);
        rst_n = 1'b0;
        #(8.0 * period_ns);
        rst_n = 1'b1;
        slot_counts_cleared();
    endtask

    task automatic test_handshake();
        logic [31:0] status;
        logic [31:0] first_status;
        logic [12:0] previous;
        logic [31:0] data;
        int          launch_span;
        int          diag_steps;
        int          diag_stride;
        int          stride;

        launch_span = 32;
        diag_steps = 80;
        diag_stride = 8;
        stride = 1;
        void'($value$plusargs("launch_span=%d", launch_span));
        void'($value$plusargs("diag_steps=%d", diag_steps));
        void'($value$plusargs("diag_stride=%d", diag_stride));
        void'($value$plusargs("stride=%d", stride));

        bist_run(0, first_status);
        if (first_status[15:1] !== 15'h0) fail($sformatf("BIST without faults reports BIST_STATUS 0x%08h", first_status));
        run_case("small", 60000);

        // aresetn alone with RUN high: SLOTS, DONE and ingest ready must stay
        axi_drop_allowed = 1'b1;
        pulse_aresetn(4);
        axi_drop_allowed = 1'b0;
        check_ready_steady(300, "aresetn with RUN high");
        tap_status(status);
        if (status !== first_status) fail($sformatf("aresetn with RUN high: BIST_STATUS 0x%08h, was 0x%08h", status, first_status));
        for (int n = 0; n < carriers; n++) register_expect(slots_address(n), 32'hffff, 32'h1, $sformatf("SLOTS %0d after aresetn with RUN high", n));

        // trst_n alone with RUN high
        pulse_trst_n(2);
        tap_after_reset("trst_n with RUN high");
        check_ready_steady(300, "trst_n with RUN high");
        tap_bist_ctrl(1'b0, 0, 0, previous);
        if (previous[0] !== 1'b0) fail($sformatf("BIST_CTRL 0x%04h after trst_n, RUN not withdrawn", previous));
        u_tap.idle(40);
        tap_status(status);
        if (status !== first_status) fail($sformatf("trst_n with RUN high: BIST_STATUS 0x%08h, was 0x%08h", status, first_status));
        for (int n = 0; n < carriers; n++) register_expect(slots_address(n), 32'hffff, 32'h1, $sformatf("SLOTS %0d after trst_n with RUN high", n));

        // rst_n alone with RUN high: the run is not repeated, DONE reads low
        bist_run(0, first_status);
        pulse_rst_n(8);
        check_ready_steady(300, "rst_n with RUN high");
        tap_status(status);
        if (status[0] !== 1'b0) fail($sformatf("rst_n with RUN high: BIST_STATUS 0x%08h, DONE not cleared", status));
        run_case("small", 60000);
        tap_status(status);
        if (status[0] !== 1'b0) fail($sformatf("rst_n with RUN high: BIST_STATUS 0x%08h after traffic, a run was launched", status));

        // rst_n through the launch of a request
        for (int d = 0; d < launch_span; d += stride) begin
            tap_bist_ctrl(1'b0, 0, 0, previous);
            fork
                tap_bist_ctrl(1'b1, 0, 0, previous);
                reset_after_update(d);
            join
            check_ready_steady(400, $sformatf("rst_n %0d cycles into a launch", d));
            tap_status(status);
            if (status[0] !== 1'b0) fail($sformatf("rst_n %0d cycles into a launch: BIST_STATUS 0x%08h, a run is done or continued", d, status));
        end

        // rst_n through the diagnosis fetch
        // The offsets step by diag_stride clk periods and move one period
        // further in each group, so every offset class is met across the
        // whole handshake, the chain rotation included.
        for (int i = 0; i < diag_steps; i++) begin
            int d;
            d = diag_stride * i + (i % diag_stride);
            fork
                tap_bist_ctrl(1'b1, i % 14, 0, previous);
                reset_after_update(d);
            join
            if (i % 10 == 9 || i == diag_steps - 1) diag_fetch_check((i + 1) % 14, $sformatf("rst_n %0d cycles into a diagnosis fetch", d));
        end
        check_ready_steady(200, "after the rst_n sweeps");

        // trst_n through the diagnosis fetch, one tck cycle at a time
        // RUN stays low here, since trst_n withdraws the request and a RUN of
        // one after it would launch a run.
        for (int k = 0; k < trst_steps; k++) begin
            tap_bist_ctrl(1'b0, k, 0, previous);
            u_tap.idle(k);
            trst_n = 1'b0;
            #(40.0);
            trst_n = 1'b1;
            tap_after_reset($sformatf("trst_n %0d tck cycles into a diagnosis fetch", k));
            diag_fetch_check(13 - k, $sformatf("trst_n %0d tck cycles into a diagnosis fetch", k), 1'b0);
        end

        // aresetn during a fetch leaves it alone
        tap_bist_ctrl(1'b0, 5, 0, previous);
        axi_drop_allowed = 1'b1;
        pulse_aresetn(4);
        axi_drop_allowed = 1'b0;
        diag_fetch_check(6, "aresetn during a diagnosis fetch", 1'b0);

        // a clean run and traffic afterwards
        bist_run(0, status);
        if (status[15:1] !== 15'h0) fail($sformatf("BIST after the sweeps reports BIST_STATUS 0x%08h", status));
        run_case("small", 60000);
        register_expect(ADDR_ID, 32'hffff_ffff, ID_VALUE, "ID at the end");
    endtask

    // Reset sweeps across the clock crossings
    // A sample starts one transfer, asserts one reset or all three at a set
    // number of clk periods from a fixed point of that transfer, then checks
    // what was kept or cleared, that no BIST run started on its own, and
    // that the next full transfer of the same kind completes.
    localparam int SWEEP_AXI_WRITE = 0;
    localparam int SWEEP_AXI_READ = 1;
    localparam int SWEEP_REQUEST = 2;
    localparam int SWEEP_DONE = 3;
    localparam int SWEEP_FETCH = 4;
    localparam int SWEEP_STATUS = 5;
    localparam int SWEEP_ALL = 3;

    // csi_tap_driver numbers its states in the standard's order
    localparam int TAP_CAPTURE_DR = 3;

    // From the tck rising edge that a DR scan starts after, the driver
    // enters Update-DR of a 13-bit scan on the 17th rising edge, and the
    // TAP loads a 32-bit register on the 3rd.
    localparam real UPDATE_DR_NS = 340.0;
    localparam real CAPTURE_NS = 60.0;

    int      sweep_transfers = 6;
    int      sweep_kinds = 4;
    int      sweep_registers = 18;
    int      sweep_memories = 14;
    bit      sweep_on = 1'b0;
    bit      sweep_full = 1'b0;
    int      sweep_stride = 1;
    int      sweep_scale = 1;
    int      sweep_only_transfer = -1;
    int      sweep_only_kind = -1;
    int      sweep_samples = 0;
    int      sweep_notes = 0;
    int      sweep_list [$];
    realtime sweep_assert_time = 0.0;
    longint  sweep_rst_release = 0;
    longint  sweep_aresetn_release = 0;

    function automatic string transfer_name(int transfer);
        case (transfer)
            SWEEP_AXI_WRITE: return "AXI write";
            SWEEP_AXI_READ:  return "AXI read";
            SWEEP_REQUEST:   return "BIST request";
            SWEEP_DONE:      return "BIST done and fetch";
            SWEEP_FETCH:     return "diagnosis fetch";
            default:         return "BIST_STATUS capture";
        endcase
    endfunction

    function automatic string kind_name(int kind);
        return (kind == 0) ? "rst_n" : (kind == 1) ? "aresetn" : (kind == 2) ? "trst_n" : "all resets";
    endfunction

    // reset 0 is rst_n, 1 aresetn and 2 trst_n
    function automatic bit kind_has(int kind, int reset);
        return kind == reset || kind == SWEEP_ALL;
    endfunction

    // BIST launches seen at the ingest ports
    // With the streams idle, only a launch takes every ingest ready low
    // together, or keeps them low past the 20th cycle after rst_n.
    int      launches_seen = 0;
    longint  launch_seen_cycle = -1;
    longint  engines_done_cycle = -1;
    realtime engines_done_time = 0.0;

    initial begin
        int         since_reset;
        logic [3:0] previous;
        since_reset = 0;
        previous = '0;
        wait (sweep_on);
        forever begin
            @(negedge clk);
            if (rst_n !== 1'b1) begin
                since_reset = 0;
            end
            else begin
                since_reset++;
                if ((since_reset > 24 && previous === 4'b1111 && ingest_ready === 4'b0000) || (since_reset == 24 && ingest_ready === 4'b0000)) begin
                    launches_seen++;
                    launch_seen_cycle = cycle;
                end
                if (since_reset > 24 && previous === 4'b0000 && ingest_ready === 4'b1111) begin
                    engines_done_cycle = cycle;
                    engines_done_time = $realtime;
                end
            end
            previous = ingest_ready;
        end
    end

    // Waits for the given number of clk periods after the reference, then
    // for the next clk falling edge and a random point before the rising
    // edge, clear of the tck edges.
    task automatic sweep_wait_offset(realtime reference, int offset);
        realtime target;
        real     fraction;
        target = reference + period_ns * (real'(offset) - 0.25);
        if (target > $realtime) #(target - $realtime);
        @(negedge clk);
        fraction = 0.2 * period_ns;
        for (int attempt = 0; attempt < 8; attempt++) begin
            real phase;
            fraction = period_ns * (0.05 + 0.35 * real'(random_below(1000)) / 1000.0);

            // tck's edges fall at 7.3 ns plus multiples of 10 ns
            phase = $realtime + fraction - 7.3;
            phase = phase - 10.0 * $floor(phase / 10.0);
            if (phase > 0.15 && phase < 9.85) break;
        end
        #(fraction);
    endtask

    // Every reset of the kind goes low now and stays low for its minimum
    // length. tms is high when trst_n rises, so the TAP stays in
    // Test-Logic-Reset.
    task automatic sweep_reset(int kind);
        sweep_assert_time = $realtime;
        fork
            begin
                if (kind_has(kind, 0)) begin
                    rst_n = 1'b0;
                    #(8.0 * period_ns);
                    rst_n = 1'b1;
                    sweep_rst_release = cycle;
                    slot_counts_cleared();
                end
            end
            begin
                if (kind_has(kind, 1)) begin
                    aresetn = 1'b0;
                    register_epoch++;
                    #(8.0 * period_ns);
                    aresetn = 1'b1;
                    sweep_aresetn_release = cycle;
                end
            end
            begin
                if (kind_has(kind, 2)) begin
                    trst_n = 1'b0;
                    #(40.0);
                    u_tap.tms = 1'b1;
                    trst_n = 1'b1;
                end
            end
        join
    endtask

    // register model
    // Index 0 is ID, 1 HYSTERESIS, then CFG, STATUS, PERF and SLOTS of
    // carriers 0 to 3. STATUS is judged on its two sticky bits, since
    // IN_SLOT follows the traffic.
    logic [31:0] sweep_model [18];
    int          sweep_either_index = -1;
    logic [31:0] sweep_either_value = '0;

    function automatic logic [11:0] sweep_address(int index);
        if (index == 0) return ADDR_ID;
        if (index == 1) return ADDR_HYSTERESIS;
        return 12'h010 + 12'(32 * ((index - 2) % 4)) + 12'(4 * ((index - 2) / 4));
    endfunction

    function automatic logic [31:0] sweep_mask(int index);
        if (index == 0) return 32'hffff_ffff;
        if (index == 1) return HYSTERESIS_MASK;
        if (index < 6) return CFG_MASK;
        if (index < 10) return 32'h0000_0003;
        if (index < 14) return 32'h00ff_0fff;
        return 32'h0000_ffff;
    endfunction

    function automatic logic [31:0] sweep_written(int index, logic [31:0] old, logic [31:0] data);
        if (index >= 1 && index < 6) return data & sweep_mask(index);
        if (index >= 6 && index < 10) return old & ~(data & 32'h3);
        if (index >= 10 && index < 14) return 32'h0;
        return old;
    endfunction

    function automatic bit sweep_cleared_by(int index, int kind);
        return (kind_has(kind, 1) && index >= 1 && index < 6) || (kind_has(kind, 0) && index >= 6);
    endfunction

    task automatic sweep_model_reset(int kind);
        for (int i = 1; i < sweep_registers; i++) begin
            if (sweep_cleared_by(i, kind)) sweep_model[i] = '0;
        end
        if (sweep_either_index >= 0 && sweep_cleared_by(sweep_either_index, kind)) sweep_either_index = -1;
    endtask

    task automatic sweep_check_registers(string what);
        for (int i = 0; i < sweep_registers; i++) begin
            logic [31:0] data;
            logic [31:0] mask;
            register_read(sweep_address(i), data);
            mask = sweep_mask(i);
            if ((data & mask) !== (sweep_model[i] & mask) && !(i == sweep_either_index && (data & mask) === (sweep_either_value & mask))) begin
                if (i == sweep_either_index) fail($sformatf("%s: register 0x%03h reads 0x%08h, expected 0x%08h or 0x%08h", what, sweep_address(i), data & mask, sweep_model[i] & mask, sweep_either_value & mask));
                else fail($sformatf("%s: register 0x%03h reads 0x%08h, expected 0x%08h", what, sweep_address(i), data & mask, sweep_model[i] & mask));
            end
            sweep_model[i] = data & mask;
        end
        sweep_either_index = -1;
    endtask

    task automatic sweep_random_write(int index);
        logic [31:0] value;
        value = {16'(random_below(1 << 16)), 16'(random_below(1 << 16))};
        register_write(sweep_address(index), value);
        sweep_model[index] = sweep_written(index, sweep_model[index], value);
    endtask

    // BIST model
    // With the run's faults injected, every run gives the case's status and
    // diagnoses. Once rst_n has cleared the engines, a diagnosis reads zero.
    logic [31:0]  sweep_status_file [1];
    logic [149:0] sweep_diag_file [42];
    int           sweep_cycles = 0;
    bit           sweep_done_model = 1'b0;
    int           sweep_skip_index = 0;
    int           sweep_skip_other = -1;
    bit           sweep_diag_cleared = 1'b1;

    function automatic logic [31:0] sweep_status_value();
        return {16'(sweep_cycles), sweep_status_file[0][15:1], 1'b1};
    endfunction

    // a status read while DONE may be either level judges only a DONE of 1
    task automatic sweep_status_check(logic [31:0] status, bit done_known, string what);
        if ($isunknown(status)) fail($sformatf("%s: BIST_STATUS 0x%08h", what, status));
        else if (status[0] && status !== sweep_status_value()) fail($sformatf("%s: BIST_STATUS 0x%08h, expected 0x%08h once DONE is set", what, status, sweep_status_value()));
        else if (done_known && status[0] !== sweep_done_model) fail($sformatf("%s: BIST_STATUS 0x%08h, DONE should be %b", what, status, sweep_done_model));
    endtask

    // cleared: 0 exact, 1 zero, 2 either
    task automatic sweep_diag_check(logic [154:0] diag, int memory, int cleared, string what);
        bit exact;
        bit zero;
        exact = diag[149:0] === sweep_diag_file[14 * sweep_skip_index + memory];
        if (sweep_skip_other >= 0 && diag[149:0] === sweep_diag_file[14 * sweep_skip_other + memory]) exact = 1'b1;
        zero = diag[149:0] === 150'h0;
        if (diag[154] !== 1'b1 || diag[153:150] !== 4'(memory)) begin
            fail($sformatf("%s: BIST_DIAG bits 154:150 %b, expected VALID and memory %0d", what, diag[154:150], memory));
        end
        else if ((cleared == 0 && !exact) || (cleared == 1 && !zero) || (cleared == 2 && !exact && !zero)) begin
            fail($sformatf("%s: BIST_DIAG of memory %0d reads 0x%038h, expected 0x%038h%s", what, memory, diag[149:0],
                           (cleared == 1) ? 150'h0 : sweep_diag_file[14 * sweep_skip_index + memory], (cleared == 2) ? " or zero" : ""));
        end
    endtask

    // A fetch after a reset may wait for the clk side to finish turning the
    // chains for one that the reset cut, so it gets three reads.
    task automatic sweep_fetch(int memory, int cleared, string what);
        logic [12:0]  previous;
        logic [154:0] diag;
        int           reads;
        tap_bist_ctrl(1'b0, memory, random_below(256), previous);
        u_tap.idle(40);
        reads = 0;
        do begin
            tap_diag(diag);
            reads++;
        end while (!(diag[154] === 1'b1 && diag[153:150] === 4'(memory)) && reads < 3);
        if (reads > 1) begin
            $display("note: %s: the fetch took %0d reads of BIST_DIAG", what, reads);
            sweep_notes++;
        end
        sweep_diag_check(diag, memory, cleared, what);
    endtask

    task automatic sweep_wait_launch(int launches, string what, output bit launched);
        longint start;
        start = cycle;
        while (launches_seen == launches && cycle < start + 2000) @(negedge clk);
        launched = launches_seen != launches;
        if (!launched) fail($sformatf("%s: no BIST launch", what));
    endtask

    task automatic sweep_wait_engines(string what);
        longint start;
        start = cycle;
        while (engines_done_cycle < launch_seen_cycle && cycle < start + 8000) @(negedge clk);
        if (engines_done_cycle < launch_seen_cycle) fail($sformatf("%s: ingest ready still low 8,000 cycles after the launch", what));
    endtask

    // Waits for the run launched after the given launch count to end, and
    // checks its status. The first run sets the expected cycle count.
    task automatic sweep_wait_run(int launches, string what);
        logic [31:0] status;
        int          polls;
        bit          launched;
        sweep_wait_launch(launches, what, launched);
        if (!launched) return;
        sweep_wait_engines(what);
        wait_cycles(520);
        polls = 0;
        do begin
            tap_status(status);
            polls++;
            if (status[0] !== 1'b1) u_tap.idle(10);
        end while (status[0] !== 1'b1 && polls < 8);
        if (launches_seen != launches + 1) fail($sformatf("%s: %0d BIST launches, expected one", what, launches_seen - launches));
        if (sweep_cycles == 0 && status[0] === 1'b1) begin
            sweep_cycles = int'(status[31:16]);
            if (sweep_cycles < 5120) fail($sformatf("%s: BIST_STATUS cycles %0d below the 5,120 operations of March C-", what, sweep_cycles));
        end
        if (status[0] !== 1'b1) fail($sformatf("%s: BIST not done (BIST_STATUS 0x%08h)", what, status));
        else sweep_status_check(status, 1'b0, what);
        sweep_done_model = 1'b1;
        sweep_diag_cleared = 1'b0;
    endtask

    // DONE and the diagnoses as the reset of the kind left them
    task automatic sweep_status_after(int kind, string what);
        logic [31:0] status;
        if (kind_has(kind, 0)) begin
            sweep_done_model = 1'b0;
            sweep_diag_cleared = 1'b1;
        end
        tap_status(status);
        sweep_status_check(status, 1'b1, what);
    endtask

    // A full run: RUN low, RUN high, DONE with its status, and the
    // diagnosis that DONE fetches
    task automatic sweep_full_run(string what, bit read_diag);
        logic [12:0]  previous;
        logic [154:0] diag;
        int           skip_index;
        int           memory;
        int           launches;
        skip_index = random_below(3);
        memory = random_below(sweep_memories);
        tap_bist_ctrl(1'b0, memory, bist_skip(skip_index), previous);
        u_tap.idle(40);
        launches = launches_seen;
        tap_bist_ctrl(1'b1, memory, bist_skip(skip_index), previous);
        sweep_wait_run(launches, what);
        sweep_skip_index = skip_index;
        sweep_skip_other = -1;
        if (read_diag) begin
            tap_diag(diag);
            sweep_diag_check(diag, memory, 0, $sformatf("%s, fetch at DONE", what));
        end
    endtask

    // A BIST_CTRL write, cut by the resets at an offset from the edge that
    // enters Update-DR
    task automatic sweep_cut_control(bit run, int memory, int skip, int kind, int offset, string what);
        realtime     reference;
        logic [12:0] previous;
        if (u_tap.instruction != IR_BIST_CTRL) tap_ir(IR_BIST_CTRL);
        @(posedge tck);
        reference = $realtime + UPDATE_DR_NS;
        fork
            tap_bist_ctrl(run, memory, skip, previous);
            begin
                sweep_wait_offset(reference, offset);
                sweep_reset(kind);
            end
        join
        if (!(kind_has(kind, 2) && sweep_assert_time < reference) && (u_tap.update_dr_time < reference - 0.001 || u_tap.update_dr_time > reference + 0.001)) begin
            fail($sformatf("%s: Update-DR at %0.3f ns, the sweep's reference is %0.3f ns", what, u_tap.update_dr_time, reference));
        end
        sweep_model_reset(kind);
    endtask

    task automatic sweep_sample(int transfer, int kind, int offset);
        string        what;
        realtime      reference;
        int           launches;
        int           index;
        int           memory;
        int           skip_index;
        int           carrier;
        int           stage;
        logic [31:0]  data;
        logic [31:0]  value;
        logic [31:0]  status;
        logic [12:0]  previous;
        logic [154:0] diag;
        logic [1:0]   response;
        bit           ok;
        longint       accepted;
        longint       edges;
        bit           launched;
        bit           required;
        bit           forbidden;
        bit           need_run;

        what = $sformatf("%s, %s at %0d", transfer_name(transfer), kind_name(kind), offset);
        sweep_samples++;
        need_run = 1'b0;

        // random start state
        wait_cycles(1 + random_below(17));
        sweep_random_write(1);
        sweep_random_write(2 + random_below(4));
        launches = launches_seen;

        // RUN low first, and its fetch done, so that RUN high launches at once
        if (transfer == SWEEP_REQUEST || transfer == SWEEP_DONE) begin
            skip_index = random_below(3);
            memory = random_below(sweep_memories);
            tap_bist_ctrl(1'b0, memory, bist_skip(skip_index), previous);
            u_tap.idle(40);
            launches = launches_seen;
        end

        case (transfer)
            SWEEP_AXI_WRITE, SWEEP_AXI_READ: begin
                // rst_n meets a slot in flight and sticky bits to clear
                if (kind_has(kind, 0)) begin
                    carrier = random_below(4);
                    value = 32'h0010_0001 | 32'(random_below(4) << 1) | 32'(random_below(8) << 3);
                    register_write(cfg_address(carrier), value);
                    sweep_model[2 + carrier] = value;
                    wait_cycles(CFG_WAIT);
                    own_slot(carrier, 2);
                    send_own(carrier, 2);
                    stage = 0;
                    do begin
                        register_read(status_address(carrier), data);
                        stage++;
                    end while (data[0] !== 1'b1 && stage < 20);
                    if (data[0] !== 1'b1) fail($sformatf("%s: LENGTH_ERROR of carrier %0d not set by a short slot", what, carrier));
                    sweep_model[6 + carrier] |= 32'h1;
                end

                index = random_below(sweep_registers);
                value = {16'(random_below(1 << 16)), 16'(random_below(1 << 16))};
                axi_drop_allowed = 1'b1;
                u_axi.lock();
                u_axi.tick();
                reference = $realtime;
                fork
                    begin
                        if (transfer == SWEEP_AXI_WRITE) u_axi.write_raw(sweep_address(index), value, 4'hf, 1'b0, response, ok, accepted);
                        else u_axi.read_raw(sweep_address(index), 1'b0, data, response, ok, accepted);
                    end
                    begin
                        sweep_wait_offset(reference, offset);
                        sweep_reset(kind);
                    end
                join

                // the cut transfer
                if (!ok && !kind_has(kind, 1)) fail($sformatf("%s: access to 0x%03h dropped without aresetn", what, sweep_address(index)));
                if (ok && response !== 2'b00) fail($sformatf("%s: access to 0x%03h gave response %b", what, sweep_address(index), response));
                if (transfer == SWEEP_AXI_READ && ok) begin
                    if ((data & sweep_mask(index)) !== (sweep_model[index] & sweep_mask(index)) && !(sweep_cleared_by(index, kind) && (data & sweep_mask(index)) === 32'h0)) begin
                        fail($sformatf("%s: read of 0x%03h returned 0x%08h, expected 0x%08h", what, sweep_address(index), data & sweep_mask(index), sweep_model[index] & sweep_mask(index)));
                    end
                end
                if (transfer == SWEEP_AXI_WRITE) begin
                    if (ok) begin
                        sweep_model[index] = sweep_written(index, sweep_model[index], value);
                    end
                    else if (accepted >= 0) begin
                        sweep_either_index = index;
                        sweep_either_value = sweep_written(index, sweep_model[index], value);
                    end
                end

                // first access after the resets: a write offered in the first tick
                u_axi.tick();
                value = {16'(random_below(1 << 16)), 16'(random_below(1 << 16))};
                u_axi.write_raw(ADDR_HYSTERESIS, value, 4'hf, 1'b1, response, ok, accepted);
                edges = (accepted + 1) / 2 - (sweep_aresetn_release + 1) / 2;
                if (!ok || response !== 2'b00) fail($sformatf("%s: write after the resets not completed", what));
                else if (kind == 1 && edges > 8) fail($sformatf("%s: first write taken at the %0dth aclk edge after aresetn rose", what, edges));
                u_axi.unlock();
                axi_drop_allowed = 1'b0;
                sweep_model_reset(kind);
                if (ok) sweep_model[1] = sweep_written(1, sweep_model[1], value);
                if (sweep_either_index == 1) sweep_either_index = -1;
                if (kind_has(kind, 2)) tap_after_reset(what);
            end

            SWEEP_REQUEST: begin
                sweep_cut_control(1'b1, memory, bist_skip(skip_index), kind, offset, what);

                // The request rises within Update-DR (up to 17 clk periods
                // after its first edge) and crosses in two flops. A launch
                // must follow a reset that ended well before that, and none
                // may follow a reset that ended after it or withdrew it.
                case (kind)
                    0: begin
                        required = offset <= -6;
                        forbidden = offset >= 10;
                    end
                    1: begin
                        required = 1'b1;
                        forbidden = 1'b0;
                    end
                    2: begin
                        required = offset >= 21;
                        forbidden = offset < 0;
                    end
                    default: begin
                        required = 1'b0;
                        forbidden = 1'b1;
                    end
                endcase

                if (kind_has(kind, 2)) tap_after_reset(what);
                wait_cycles(1000);
                launched = launches_seen > launches && (!kind_has(kind, 0) || launch_seen_cycle > sweep_rst_release);
                if (required && !launched) fail($sformatf("%s: no BIST launch", what));
                if (forbidden && launched) fail($sformatf("%s: BIST launched after the reset", what));
                if (launched) begin
                    sweep_wait_run(launches_seen - 1, what);
                    sweep_skip_index = skip_index;
                    sweep_skip_other = kind_has(kind, 2) ? 0 : -1;
                end
                else begin
                    sweep_status_after(kind, what);
                    need_run = 1'b1;
                end
            end

            SWEEP_DONE: begin
                tap_bist_ctrl(1'b1, memory, bist_skip(skip_index), previous);
                tap_ir(IR_BIST_STATUS);
                sweep_wait_launch(launches, what, launched);
                launches = launches_seen;
                sweep_wait_engines(what);
                reference = engines_done_time;
                sweep_wait_offset(reference, offset);
                sweep_reset(kind);
                sweep_skip_index = skip_index;
                sweep_skip_other = -1;
                sweep_model_reset(kind);

                // first access after the resets
                if (kind_has(kind, 2)) tap_after_reset(what);
                tap_status(status);
                sweep_status_check(status, 1'b0, $sformatf("%s, first status read", what));

                // the done flag and the fetch it starts have had time to cross
                while (cycle < engines_done_cycle + 1300) @(negedge clk);
                if (kind_has(kind, 0)) begin
                    sweep_done_model = 1'b0;
                    sweep_diag_cleared = 1'b1;
                end
                else begin
                    sweep_done_model = 1'b1;
                    sweep_diag_cleared = 1'b0;
                end
                tap_status(status);
                sweep_status_check(status, 1'b1, what);
                if (launches_seen != launches) fail($sformatf("%s: BIST launched after the reset", what));
                if (kind == 1) begin
                    tap_diag(diag);
                    sweep_diag_check(diag, memory, 0, $sformatf("%s, fetch at DONE", what));
                end
                else begin
                    sweep_fetch(random_below(sweep_memories), sweep_diag_cleared ? 1 : 0, what);
                end
                need_run = kind_has(kind, 0);
            end

            SWEEP_FETCH: begin
                memory = random_below(sweep_memories);
                sweep_cut_control(1'b0, memory, random_below(256), kind, offset, what);
                if (kind_has(kind, 2)) tap_after_reset(what);

                // the cut fetch completes where the TAP kept it
                if (!kind_has(kind, 2)) begin
                    u_tap.idle(40);
                    tap_diag(diag);
                    if (diag[154] !== 1'b1) begin
                        u_tap.idle(40);
                        tap_diag(diag);
                    end
                    sweep_diag_check(diag, memory, kind_has(kind, 0) ? 2 : (sweep_diag_cleared ? 1 : 0), $sformatf("%s, cut fetch", what));
                end
                sweep_status_after(kind, what);
                if (kind != 1) sweep_fetch(random_below(sweep_memories), sweep_diag_cleared ? 1 : 0, what);
                if (launches_seen != launches) fail($sformatf("%s: BIST launched", what));
            end

            default: begin
                if (!sweep_done_model) sweep_full_run($sformatf("%s, run before the capture", what), 1'b0);
                launches = launches_seen;
                if (u_tap.instruction != IR_BIST_STATUS) tap_ir(IR_BIST_STATUS);
                @(posedge tck);
                reference = $realtime + 20.0 + CAPTURE_NS;
                stage = -1;
                fork
                    begin
                        @(posedge tck);
                        tap_status(status);
                    end
                    begin
                        sweep_wait_offset(reference, offset);
                        sweep_reset(kind);
                    end
                    begin
                        #(10.0 + CAPTURE_NS);
                        stage = int'(u_tap.state);
                    end
                join
                if (!(kind_has(kind, 2) && sweep_assert_time < reference) && stage != TAP_CAPTURE_DR) begin
                    fail($sformatf("%s: the TAP is not in Capture-DR before the sweep's reference", what));
                end
                sweep_model_reset(kind);

                // a capture that the reset could reach reads either DONE
                // with the run's whole status, or not DONE
                if (kind_has(kind, 2)) begin
                    tap_after_reset(what);
                end
                else begin
                    sweep_status_check(status, !kind_has(kind, 0), $sformatf("%s, cut capture", what));
                end
                sweep_status_after(kind, what);
                if (launches_seen != launches) fail($sformatf("%s: BIST launched", what));
                need_run = kind_has(kind, 0);
            end
        endcase

        // registers, and the next full transfer
        sweep_check_registers(what);
        if (transfer <= SWEEP_AXI_READ) begin
            if (launches_seen != launches) fail($sformatf("%s: BIST launched", what));
            index = 1 + random_below(5);
            sweep_random_write(index);
            register_expect(sweep_address(index), sweep_mask(index), sweep_model[index], $sformatf("%s, write read back", what));
        end
        if (need_run) sweep_full_run($sformatf("%s, next run", what), transfer != SWEEP_REQUEST);
    endtask

    // Offsets in clk periods from each transfer's reference. The full sweep
    // takes every offset of every window (or every stride-th). To stay within
    // the bench's time, the default takes every offset of the AXI transfers,
    // every second one where the BIST request's outcome turns on one cycle,
    // every eighth across the TAP's two-flop delay before a status capture,
    // and one random offset from each stretch of the other windows.
    task automatic sweep_plan(int transfer, int kind);
        int low;
        int high;
        int band_low;
        int band_high;
        int band_step;
        int strata;
        sweep_list.delete();
        band_low = 0;
        band_high = -1;
        band_step = 2;
        case (transfer)
            SWEEP_AXI_WRITE, SWEEP_AXI_READ: begin
                low = 0;
                high = 15;
                if (kind != 2) begin
                    band_low = low;
                    band_high = high;
                    band_step = 1;
                end
                strata = (kind == 2) ? 4 : 0;
            end
            SWEEP_REQUEST: begin
                low = -10;
                high = 36;
                if (kind == 0) begin
                    band_low = 4;
                    band_high = 22;
                end
                else if (kind == 2) begin
                    band_low = 16;
                    band_high = 22;
                end
                strata = (kind == 1) ? 1 : 2;
            end
            SWEEP_DONE: begin
                low = 0;
                high = 1100;
                strata = (kind == 0) ? 3 : (kind == 2) ? 2 : 1;
            end
            SWEEP_FETCH: begin
                low = 0;
                high = 600;
                strata = (kind == 0 || kind == 2) ? 2 : 1;
            end
            default: begin
                low = -60;
                high = 6;
                if (kind == 0) begin
                    band_low = low;
                    band_high = high;
                    band_step = 8;
                end
                strata = (kind == 0) ? 0 : 1;
            end
        endcase
        if (sweep_full) begin
            for (int offset = low; offset <= high; offset += sweep_stride) sweep_list.push_back(offset);
            return;
        end
        for (int offset = band_low; offset <= band_high; offset += band_step) sweep_list.push_back(offset);
        strata *= sweep_scale;
        for (int part = 0; part < strata; part++) begin
            int from;
            int to;
            from = low + (high - low + 1) * part / strata;
            to = low + (high - low + 1) * (part + 1) / strata;
            sweep_list.push_back(from + random_below(to - from));
        end
    endtask

    task automatic test_reset_sweep();
        logic [31:0] data;
        int          order [4];
        int          count [6];
        longint      start_cycle;

        sweep_full = $test$plusargs("sweep_full");
        void'($value$plusargs("sweep_stride=%d", sweep_stride));
        void'($value$plusargs("sweep_scale=%d", sweep_scale));
        void'($value$plusargs("sweep_transfer=%d", sweep_only_transfer));
        void'($value$plusargs("sweep_kind=%d", sweep_only_kind));
        if (sweep_stride < 1) sweep_stride = 1;
        if (sweep_scale < 1) sweep_scale = 1;
        $display("reset_sweep: %s, stride %0d, scale %0d", sweep_full ? "every offset" : "default offsets", sweep_stride, sweep_scale);
        sweep_on = 1'b1;

        // expected BIST results of the injected faults
        if (!$test$plusargs("memfault0=")) fail("reset_sweep needs the faults of the bist case (+memfault0 to +memfault4)");
        load_file_check({case_root, "/bist/status.hex"});
        for (int pass = 0; pass < passes; pass++) load_file_check($sformatf("%s/bist/diag_skip%0d.hex", case_root, bist_skip(pass)));
        if (errors != 0) return;
        sweep_status_file[0] = 'x;
        for (int i = 0; i < 42; i++) sweep_diag_file[i] = 'x;
        $readmemh({case_root, "/bist/status.hex"}, sweep_status_file);
        for (int pass = 0; pass < passes; pass++) $readmemh($sformatf("%s/bist/diag_skip%0d.hex", case_root, bist_skip(pass)), sweep_diag_file, 14 * pass, 14 * pass + 13);
        for (int i = 0; i < 42; i++) begin
            if ($isunknown(sweep_diag_file[i])) fail($sformatf("the bist case has no diagnosis %0d of skip count %0d", i % 14, bist_skip(i / 14)));
        end
        if ($isunknown(sweep_status_file[0])) fail("the bist case has no status");
        if (errors != 0) return;

        // traffic for the sticky bits, counts and PERF: short slots on
        // carriers 0 to 2, and a slot of size zero on carrier 3
        for (int n = 0; n < carriers; n++) compare_on[n] = 1'b0;
        stream_use_case = 1'b0;
        streams_restart();
        streams_run = 1'b1;
        for (int n = 0; n < carriers; n++) register_write(cfg_address(n), (n == 3) ? 32'h0000_0001 : 32'h0010_0001);
        wait_cycles(CFG_WAIT);
        for (int n = 0; n < carriers; n++) begin
            own_slot(n, 2);
            send_own(n, 2);
        end
        start_cycle = cycle;
        while ((records_seen[0] < 1 || records_seen[1] < 1 || records_seen[2] < 1) && cycle < start_cycle + 10000) @(negedge clk);
        wait_cycles(100);
        sweep_model[0] = ID_VALUE;
        for (int i = 1; i < sweep_registers; i++) begin
            register_read(sweep_address(i), data);
            sweep_model[i] = data & sweep_mask(i);
        end
        for (int n = 0; n < carriers; n++) begin
            if (sweep_model[6 + n] !== ((n == 3) ? 32'h2 : 32'h1)) fail($sformatf("STATUS of carrier %0d reads 0x%08h after its first slot", n, sweep_model[6 + n]));
            if (n != 3 && (sweep_model[14 + n] !== 32'h1 || sweep_model[10 + n] === 32'h0)) fail($sformatf("carrier %0d has PERF 0x%08h and SLOTS %0d after one slot", n, sweep_model[10 + n], sweep_model[14 + n]));
        end

        // aresetn and trst_n first, while the clk side still holds its state
        order[0] = 1;
        order[1] = 2;
        order[2] = 0;
        order[3] = SWEEP_ALL;
        for (int transfer = 0; transfer < sweep_transfers; transfer++) begin
            count[transfer] = 0;
            if (sweep_only_transfer >= 0 && transfer != sweep_only_transfer) continue;
            if (sweep_cycles == 0 && transfer >= SWEEP_REQUEST) begin
                // The BIST phase starts with the clk side's counts at zero,
                // since a launch also clears them.
                pulse_rst_n(8);
                for (int i = 6; i < sweep_registers; i++) sweep_model[i] = '0;
                wait_cycles(30);
                sweep_full_run("first run", 1'b1);
            end
            for (int k = 0; k < sweep_kinds; k++) begin
                if (sweep_only_kind >= 0 && order[k] != sweep_only_kind) continue;
                sweep_plan(transfer, order[k]);
                foreach (sweep_list[i]) begin
                    sweep_sample(transfer, order[k], sweep_list[i]);
                    count[transfer]++;
                end
            end
            $display("reset_sweep: %s, %0d samples, %0d errors so far, at clk cycle %0d", transfer_name(transfer), count[transfer], errors, cycle);
        end

        // everything once more after the last reset
        sweep_check_registers("after the sweeps");
        sweep_full_run("last run", 1'b0);
        for (int m = 0; m < sweep_memories; m++) begin
            if (sweep_full || sweep_status_file[0][2 + m]) sweep_fetch(m, 0, "after the sweeps");
        end
        $display("reset_sweep: %0d samples, %0d BIST launches, %0d notes", sweep_samples, launches_seen, sweep_notes);
    endtask

    // Slots and records followed at the ports
    // Slots are taken from the ingest handshakes and records from the report
    // handshakes at the rising clk edges. A slot counts as after the run when
    // its first beat is accepted once the trackers have resumed.
    bit          port_watch = 1'b0;
    bit          run_over = 1'b1;
    bit          launch_active = 1'b0;
    longint      launch_cycle = 0;
    longint      record_end_cycle = 0;
    bit          port_open [4];
    bit          port_after [4];
    int          port_beat [4];
    int          port_slots [4];
    longint      port_first_edge [4];
    longint      port_last_edge [4];
    int          slots_after [4];
    int          records_after [4];
    logic [64:0] record_log [4][$];
    longint      slot_first_log [4][$];
    longint      slot_last_log [4][$];
    bit          watch_in_record = 1'b0;
    int          watch_carrier = 0;
    bit          header_offered = 1'b0;
    longint      header_edge = 0;
    string       watch_what = "";
    int          error_slot = -1;
    int          error_beat = 0;
    longint      error_edge = -1;

    task automatic port_watch_restart();
        watch_in_record = 1'b0;
        header_offered = 1'b0;
        for (int n = 0; n < carriers; n++) begin
            port_open[n] = 1'b0;
            port_after[n] = 1'b0;
            port_beat[n] = 0;
            port_slots[n] = 0;
            slots_after[n] = 0;
            records_after[n] = 0;
            record_log[n].delete();
            slot_first_log[n].delete();
            slot_last_log[n].delete();
        end
    endtask

    always @(posedge clk) begin
        if (port_watch && rst_n) begin
            for (int n = 0; n < 4; n++) begin
                if (ingest_valid[n] === 1'b1 && ingest_ready[n] === 1'b1) begin
                    if (!port_open[n]) begin
                        port_open[n] = 1'b1;
                        port_after[n] = run_over;
                        port_beat[n] = 0;
                        port_slots[n]++;
                        port_first_edge[n] = cycle + 1;
                        slot_first_log[n].push_back(cycle + 1);
                    end
                    port_beat[n]++;
                    if (n == 3 && port_slots[n] - 1 == error_slot && port_beat[n] == error_beat) error_edge = cycle + 1;
                    if (ingest_last[n]) begin
                        port_open[n] = 1'b0;
                        port_last_edge[n] = cycle + 1;
                        slot_last_log[n].push_back(cycle + 1);
                        if (port_after[n]) slots_after[n]++;
                    end
                end
            end

            // A new record may be offered up to the sixth cycle after the
            // Update-DR of RUN 1, and none after that until the run is over.
            if (report_valid === 1'b1 && !watch_in_record && !header_offered) begin
                header_offered = 1'b1;
                if (launch_active && !run_over && cycle > launch_cycle + 6) begin
                    fail($sformatf("%s: a record of carrier %0d offered %0d clk cycles after the Update-DR of RUN 1, during the run", watch_what, report_data[1:0], cycle - launch_cycle));
                end
            end
            if (report_valid === 1'b1 && report_ready === 1'b1) begin
                int n;
                if (!watch_in_record) begin
                    watch_in_record = 1'b1;
                    header_offered = 1'b0;
                    header_edge = cycle + 1;
                    watch_carrier = int'(report_data[1:0]);
                    if (launch_active && run_over && records_after[watch_carrier] >= slots_after[watch_carrier]) begin
                        fail($sformatf("%s: carrier %0d sent a record (header 0x%016h) with %0d slots completed since the run and %0d records", watch_what,
                                       watch_carrier, report_data, slots_after[watch_carrier], records_after[watch_carrier]));
                    end
                end
                n = watch_carrier;
                if (launch_active && (report_data === 64'hAAAA_AAAA_AAAA_AAAA || report_data === 64'h5555_5555_5555_5555)) begin
                    fail($sformatf("%s: carrier %0d sent the BIST test pattern 0x%016h as a report word", watch_what, n, report_data));
                end
                record_log[n].push_back({report_last, report_data});
                if (launch_active && !run_over) record_end_cycle = cycle + 1;
                if (report_last) begin
                    watch_in_record = 1'b0;
                    if (run_over) records_after[n]++;
                end
            end
        end
    end

    // BIST in traffic
    // A clean run's status from the interface description: CYCLES of 5,135
    // and no fail flags
    localparam logic [31:0] CLEAN_STATUS = 32'h140F_0001;

    // Update-DR falling edge, 10 ns after the rising edge that enters it
    realtime launch_time = 0.0;
    longint  resume_cycle = 0;

    function automatic logic [24:0] cfg_value(int rank, int step, int offset, int size);
        return 25'({9'(size), 6'd0, 4'(offset), 3'(step), 2'(rank - 1), 1'b1});
    endfunction

    task automatic append_slot(int n, int beats);
        for (int i = 0; i < beats; i++) begin
            logic [63:0] data;
            data = {32'(random_below(1 << 30)), 32'(random_below(1 << 30))};
            own_beats[n].push_back({3'b000, (i == beats - 1), data});
        end
    endtask

    task automatic own_restart();
        stream_use_case = 1'b0;
        streams_restart();
        for (int n = 0; n < carriers; n++) begin
            own_beats[n].delete();
            beat_limit[n] = 0;
            compare_on[n] = 1'b0;
        end
        streams_run = 1'b1;
    endtask

    // rst_n pulse with the streams idle, then a fresh count
    task automatic fresh_start();
        pulse_rst_n(8);
        wait_cycles(30);
        port_watch_restart();
        own_restart();
    endtask

    // BIST_CTRL with RUN low and the wait that lets its fetch end
    task automatic run_low();
        logic [12:0] previous;
        tap_bist_ctrl(1'b0, 0, 0, previous);
        u_tap.idle(40);
        if (u_tap.instruction != IR_BIST_CTRL) tap_ir(IR_BIST_CTRL);
    endtask

    // RUN high with its Update-DR falling edge at the first tck falling edge
    // at or after the target time
    task automatic run_high_at(realtime target, int memory = 0);
        logic [12:0] previous;
        if (u_tap.instruction != IR_BIST_CTRL) tap_ir(IR_BIST_CTRL);
        do @(posedge tck); while ($realtime + UPDATE_DR_NS + 10.0 < target);
        tap_bist_ctrl(1'b1, memory, 0, previous);
    endtask

    // Follows one launch from its Update-DR to the trackers' resumption.
    // Every ingest ready must be low 6 clk cycles after the Update-DR and
    // stay low through the memory test, whose March C- alone takes 5,120
    // cycles after any record under way has left.
    task automatic launch_watch(int updates, string what);
        longint floor_cycle;
        wait (u_tap.update_dr_count != updates);
        #10.0;
        launch_time = $realtime;
        launch_cycle = cycle;
        record_end_cycle = cycle;
        run_over = 1'b0;
        launch_active = 1'b1;
        for (int n = 0; n < carriers; n++) port_after[n] = 1'b0;
        repeat (6) @(posedge clk);
        @(negedge clk);
        if (ingest_ready !== 4'b0000) fail($sformatf("%s: ingest ready %b 6 clk cycles after the Update-DR of RUN 1", what, ingest_ready));
        while (ingest_ready !== 4'b0000 && cycle < launch_cycle + 2000) @(negedge clk);
        while (ingest_ready === 4'b0000 && cycle < launch_cycle + 40000) @(negedge clk);
        resume_cycle = cycle;
        floor_cycle = ((record_end_cycle > launch_cycle) ? record_end_cycle : launch_cycle) + 5000;
        if (ingest_ready === 4'b0000) fail($sformatf("%s: the trackers did not resume within 40,000 clk cycles of the launch", what));
        else if (resume_cycle < floor_cycle) fail($sformatf("%s: ingest ready %b %0d clk cycles after the Update-DR of RUN 1, before the memory test could have ended", what, ingest_ready, resume_cycle - launch_cycle));
        if (watch_in_record) fail($sformatf("%s: a record was incomplete when the trackers resumed", what));
        watch_in_record = 1'b0;
        for (int n = 0; n < carriers; n++) begin
            expected_slot_count[n] = 0;
            slots_after[n] = 0;
            records_after[n] = 0;
        end
        run_over = 1'b1;
    endtask

    // Polls BIST_STATUS until DONE and checks the run's status
    task automatic wait_done(logic [31:0] expected, string what);
        logic [31:0] status;
        int          polls;
        polls = 0;
        do begin
            u_tap.idle(20);
            tap_status(status);
            polls++;
        end while (status[0] !== 1'b1 && polls < 16);
        if (status !== expected) fail($sformatf("%s: BIST_STATUS 0x%08h after %0d polls, expected 0x%08h", what, status, polls, expected));
    endtask

    task automatic wait_records(int n, int count, int limit, string what);
        longint start;
        start = cycle;
        while (records_after[n] < count && cycle < start + limit) @(negedge clk);
        if (records_after[n] < count) fail($sformatf("%s: carrier %0d sent %0d records since the run within %0d clk cycles, expected %0d", what, n, records_after[n], limit, count));
    endtask

    task automatic slots_expect(string what);
        for (int n = 0; n < carriers; n++) register_expect(slots_address(n), 32'hffff, 32'(records_after[n]), $sformatf("%s: SLOTS of carrier %0d", what, n));
    endtask

    // Releases the next slot of stream n, holding its last beat back until
    // ready has been high for 8 cycles, and then releasing it at the clk
    // rising edge that puts its acceptance the given number of clk cycles
    // before a tck falling edge, give or take half a cycle.
    task automatic release_slot_before_tck(int n, int beats, int cycles_before);
        int steady;
        beat_limit[n] += beats - 1;
        steady = 0;
        while (beat_pointer[n] < beat_limit[n] || steady < 8) begin
            @(negedge clk);
            steady = (ingest_ready[n] === 1'b1) ? steady + 1 : 0;
        end
        forever begin
            real fraction;
            @(posedge clk);
            fraction = $realtime + period_ns * real'(1 + cycles_before) - 27.3;
            fraction = fraction - 20.0 * $floor(fraction / 20.0);
            if (fraction < 0.5 * period_ns || fraction > 20.0 - 0.5 * period_ns) break;
        end
        beat_limit[n] += 1;
    endtask

    // The held word, until report_ready rises
    task automatic held_word_watch(int updates, logic [64:0] held, string what);
        wait (u_tap.update_dr_count != updates);
        while (report_hold) begin
            @(negedge clk);
            if (report_hold && (report_valid !== 1'b1 || {report_last, report_data} !== held)) begin
                fail($sformatf("%s: report_valid %b with word 0x%016h %0d clk cycles after the Update-DR of RUN 1, header 0x%016h not yet accepted",
                               what, report_valid, report_data, int'(($realtime - launch_time) / period_ns), held[63:0]));
                break;
            end
        end
    endtask

    // A launch while report_ready holds a record header: the header stays,
    // the run waits for the record, and only that record comes out
    task automatic launch_record_held();
        string       what;
        logic [64:0] held;
        logic [31:0] status;
        longint      first_valid;
        int          updates;
        int          carrier;
        int          records_before;
        what = "launch with a record held by report_ready";
        watch_what = what;
        fresh_start();
        for (int n = 0; n < carriers; n++) register_write(cfg_address(n), 32'(cfg_value(2, 1, 0, 40)));
        wait_cycles(CFG_WAIT);
        run_low();
        report_hold = 1'b1;
        for (int n = 0; n < carriers; n++) begin
            append_slot(n, 480);
            beat_limit[n] = 480;
        end
        first_valid = cycle;
        while (report_valid !== 1'b1 && cycle < first_valid + 20000) @(negedge clk);
        if (report_valid !== 1'b1) begin
            fail($sformatf("%s: no record offered", what));
            report_hold = 1'b0;
            return;
        end
        first_valid = cycle;
        wait_cycles(3000);
        held = {report_last, report_data};
        carrier = int'(held[1:0]);
        records_before = records_seen[carrier];
        updates = u_tap.update_dr_count;
        fork
            launch_watch(updates, what);
            held_word_watch(updates, held, what);
        join_none
        run_high_at($realtime);

        // the run waits while the record is held
        while ($realtime < launch_time + 7000.0 * period_ns) @(negedge clk);
        tap_status(status);
        if (status[0] !== 1'b0) fail($sformatf("%s: BIST_STATUS 0x%08h 7,000 clk cycles after the Update-DR with the record still held", what, status));
        report_hold = 1'b0;
        wait_done(CLEAN_STATUS, what);
        wait (run_over);
        if (records_seen[carrier] != records_before + 1) fail($sformatf("%s: the record of header 0x%016h did not complete (%0d records of carrier %0d since)", what, held[63:0], records_seen[carrier] - records_before, carrier));

        // no other record, ever, and every carrier back in service
        wait_cycles(3000);
        slots_expect($sformatf("%s, after the run", what));
        for (int n = 0; n < carriers; n++) begin
            append_slot(n, 480);
            beat_limit[n] += 480;
        end
        for (int n = 0; n < carriers; n++) wait_records(n, 1, 20000, what);
        wait_cycles(500);
        slots_expect($sformatf("%s, after one more slot", what));
        launch_active = 1'b0;
    endtask

    // A launch at a set clk offset from the last beat of carrier 0's second
    // slot, while the partition sends that slot's results, then a slot on
    // each carrier
    logic [67:0] launch_beats [$];

    task automatic launch_after_slot(int carrier, logic [24:0] cfg, int beats, int offset, bit first_slot, string case_text);
        string   what;
        realtime last_time;
        longint  release_cycle;
        int      updates;
        what = $sformatf("%s, Update-DR %0d clk cycles after the slot's last beat", case_text, offset);
        watch_what = what;
        fresh_start();
        for (int n = 0; n < carriers; n++) register_write(cfg_address(n), (n == carrier || n == (carrier ^ 1)) ? 32'(cfg) : 32'h0);
        wait_cycles(CFG_WAIT);
        if (launch_beats.size() != beats) begin
            launch_beats.delete();
            for (int i = 0; i < beats; i++) launch_beats.push_back({3'b000, (i == beats - 1), {32'(random_below(1 << 30)), 32'(random_below(1 << 30))}});
        end
        if (first_slot) begin
            foreach (launch_beats[i]) own_beats[carrier].push_back(launch_beats[i]);
            beat_limit[carrier] = beats;
            wait_records(carrier, 1, 20000, $sformatf("%s, first slot", what));
            $display("%s: first record %0d clk cycles after its last beat", what, header_edge - port_last_edge[carrier]);
        end
        run_low();
        foreach (launch_beats[i]) own_beats[carrier].push_back(launch_beats[i]);
        release_slot_before_tck(carrier, beats, offset);
        release_cycle = cycle;
        last_time = $realtime + period_ns;
        updates = u_tap.update_dr_count;
        fork
            launch_watch(updates, what);
        join_none
        run_high_at(last_time + period_ns * (real'(offset) - 0.5));
        if (port_last_edge[carrier] != release_cycle + 2) fail($sformatf("%s: last beat taken at clk edge %0d, planned for %0d", what, port_last_edge[carrier], release_cycle + 2));
        wait_done(CLEAN_STATUS, what);
        wait (run_over);
        wait_cycles(200);
        slots_expect($sformatf("%s, after the run", what));

        // a slot on each carrier of the pair gives its record
        for (int n = 0; n < carriers; n++) begin
            if (n != carrier && n != (carrier ^ 1)) continue;
            foreach (launch_beats[i]) own_beats[n].push_back(launch_beats[i]);
            beat_limit[n] = own_beats[n].size();
        end
        wait_records(carrier ^ 1, 1, 8000, what);
        wait_records(carrier, 1, 8000, what);
        wait_cycles(500);
        slots_expect($sformatf("%s, after one more slot", what));
        launch_active = 1'b0;
    endtask

    // Launches at random moments of four-carrier traffic with records waiting
    task automatic launch_in_traffic(int sample);
        string  what;
        int     updates;
        int     sizes [4];
        longint start;
        bit     done;
        what = $sformatf("launch in traffic, sample %0d", sample);
        watch_what = what;
        fresh_start();
        sizes[0] = 48;
        sizes[1] = 40;
        sizes[2] = 14;
        sizes[3] = 32;
        register_write(cfg_address(0), 32'(cfg_value(4, 2, 0, 48)));
        register_write(cfg_address(1), 32'(cfg_value(2, 1, 0, 40)));
        register_write(cfg_address(2), 32'(cfg_value(1, 0, 1, 14)));
        register_write(cfg_address(3), 32'(cfg_value(4, 2, 0, 32)));
        wait_cycles(CFG_WAIT);
        run_low();
        valid_percent = 70;
        ready_percent = 50;
        for (int n = 0; n < carriers; n++) begin
            for (int s = 0; s < 8; s++) append_slot(n, 12 * sizes[n]);
            beat_limit[n] = own_beats[n].size();
        end
        wait_cycles(1500 + random_below(5000));
        updates = u_tap.update_dr_count;
        fork
            launch_watch(updates, what);
        join_none
        run_high_at($realtime);
        wait_done(CLEAN_STATUS, what);
        wait (run_over);
        start = cycle;
        do begin
            @(negedge clk);
            done = all_sent();
            for (int n = 0; n < carriers; n++) begin
                if (port_open[n] || records_after[n] < slots_after[n]) done = 1'b0;
            end
        end while (!done && cycle < start + 80000);
        wait_cycles(500);
        for (int n = 0; n < carriers; n++) begin
            if (records_after[n] != slots_after[n] || !all_sent()) begin
                fail($sformatf("%s: carrier %0d sent %0d records for %0d slots taken after the run (beats %0d of %0d)", what, n, records_after[n], slots_after[n], beat_pointer[n], beat_limit[n]));
            end
        end
        valid_percent = 100;
        ready_percent = 100;
        wait_cycles(20);
        slots_expect(what);
        launch_active = 1'b0;
    endtask

    task automatic test_bist_launch();
        logic [31:0] status;
        int          hang_first;
        int          hang_last;
        int          count_first;
        int          count_last;
        int          traffic_samples;
        int          hang_step;
        int          count_step;
        hang_step = 20;
        count_step = 5;
        hang_first = 1085;
        hang_last = 1165;
        count_first = 1090;
        count_last = 1110;
        traffic_samples = 4;
        void'($value$plusargs("hang_first=%d", hang_first));
        void'($value$plusargs("hang_last=%d", hang_last));
        void'($value$plusargs("count_first=%d", count_first));
        void'($value$plusargs("count_last=%d", count_last));
        void'($value$plusargs("traffic_samples=%d", traffic_samples));
        port_watch = 1'b1;

        // reference run without traffic
        bist_run(0, status);
        if (status !== CLEAN_STATUS) fail($sformatf("BIST without traffic: BIST_STATUS 0x%08h, expected 0x%08h", status, CLEAN_STATUS));

        void'($value$plusargs("hang_step=%d", hang_step));
        void'($value$plusargs("count_step=%d", count_step));
        if (!$test$plusargs("skip_held")) launch_record_held();
        for (int offset = hang_first; offset <= hang_last; offset += hang_step) begin
            launch_after_slot(0, cfg_value(4, 2, 0, 32), 384, offset, 1'b1, "launch during a result transfer");
        end
        for (int offset = count_first; offset <= count_last; offset += count_step) begin
            launch_after_slot(1, cfg_value(1, 0, 1, 14), 168, offset, $test$plusargs("count_first_slot"), "launch before a slot's last result");
        end
        for (int sample = 0; sample < traffic_samples; sample++) launch_in_traffic(sample);
        port_watch = 1'b0;
    endtask

    // BIST_STATUS and BIST_DIAG captured as DONE and VALID rise
    // Each status sample starts as at power-up, with rst_n and trst_n
    // together, so the TAP holds no status from an earlier run.
    task automatic status_capture_sample(int offset, logic [31:0] expected, inout int seen_low, inout int seen_high);
        logic [31:0] status;
        realtime     capture_time;
        int          realized;
        int          polls;
        @(negedge clk);
        rst_n = 1'b0;
        trst_n = 1'b0;
        u_tap.tms = 1'b1;
        #(40.0);
        rst_n = 1'b1;
        trst_n = 1'b1;
        slot_counts_cleared();
        u_tap.instruction = IR_IDCODE;
        u_tap.idle(1);
        run_low();
        run_high_at($realtime);
        launch_time = u_tap.update_dr_time + 10.0;
        tap_ir(IR_BIST_STATUS);
        do @(posedge tck); while ($realtime + CAPTURE_NS < launch_time + real'(offset) * period_ns);
        capture_time = $realtime + CAPTURE_NS;
        tap_status(status);
        realized = int'((capture_time - launch_time) / period_ns);
        if (status[0] === 1'b1) seen_high++;
        else seen_low++;
        if (status !== 32'h0 && status !== expected) begin
            fail($sformatf("BIST_STATUS captured %0d clk cycles after the Update-DR of RUN 1 reads 0x%08h, expected 0x00000000 or 0x%08h", realized, status, expected));
        end
        polls = 0;
        do begin
            u_tap.idle(20);
            tap_status(status);
            polls++;
        end while (status[0] !== 1'b1 && polls < 10);
        if (status !== expected) fail($sformatf("BIST_STATUS 0x%08h after the run, expected 0x%08h", status, expected));
    endtask

    task automatic diag_capture_sample(int offset, int memory, logic [149:0] expected, inout int seen_low, inout int seen_high);
        logic [12:0]  previous;
        logic [154:0] diag;
        realtime      capture_time;
        int           realized;
        run_high_at($realtime, memory);
        launch_time = u_tap.update_dr_time + 10.0;
        tap_ir(IR_BIST_DIAG);
        do @(posedge tck); while ($realtime + CAPTURE_NS < launch_time + real'(offset) * period_ns);
        capture_time = $realtime + CAPTURE_NS;
        tap_diag(diag);
        realized = int'((capture_time - launch_time) / period_ns);
        if (diag[154] === 1'b1) begin
            seen_high++;
            if (diag[153:150] !== 4'(memory) || diag[149:0] !== expected) begin
                fail($sformatf("BIST_DIAG captured %0d clk cycles after the Update-DR selecting memory %0d reads VALID with memory %0d and 0x%038h, expected 0x%038h",
                               realized, memory, diag[153:150], diag[149:0], expected));
            end
        end
        else begin
            seen_low++;
            if (diag[149:0] !== 150'h0) fail($sformatf("BIST_DIAG captured %0d clk cycles after the Update-DR reads 0x%038h without VALID", realized, diag[149:0]));
        end
    endtask

    task automatic test_bist_capture();
        logic [31:0]  status_file [1];
        logic [149:0] diag_file [14];
        logic [31:0]  expected;
        int           first;
        int           last;
        int           step;
        int           seen_low;
        int           seen_high;
        int           fault_memories [4];

        if (!$test$plusargs("memfault0=")) fail("bist_capture needs the faults of the bist case (+memfault0 to +memfault4)");
        load_file_check({case_root, "/bist/status.hex"});
        load_file_check({case_root, "/bist/diag_skip0.hex"});
        if (errors != 0) return;
        status_file[0] = 'x;
        for (int m = 0; m < memories; m++) diag_file[m] = 'x;
        $readmemh({case_root, "/bist/status.hex"}, status_file);
        $readmemh({case_root, "/bist/diag_skip0.hex"}, diag_file);
        expected = {CLEAN_STATUS[31:16], status_file[0][15:1], 1'b1};

        // DONE's rise, a capture every five clk cycles
        first = 5600;
        last = 5700;
        step = 5;
        void'($value$plusargs("capture_first=%d", first));
        void'($value$plusargs("capture_last=%d", last));
        seen_low = 0;
        seen_high = 0;
        for (int offset = first; offset <= last; offset += step) status_capture_sample(offset, expected, seen_low, seen_high);
        $display("bist_capture: %0d status captures before DONE, %0d with DONE", seen_low, seen_high);
        if (seen_low == 0 || seen_high == 0) fail("the status captures did not straddle the rise of DONE");

        // VALID's rise, cycling through the failing memories so that each
        // fetch replaces another word
        fault_memories[0] = 7;
        fault_memories[1] = 0;
        fault_memories[2] = 13;
        fault_memories[3] = 12;
        for (int m = 0; m < 4; m++) begin
            if ($isunknown(diag_file[fault_memories[m]])) fail($sformatf("diag_skip0.hex has no line for memory %0d", fault_memories[m]));
        end
        if (errors != 0) return;
        first = 470;
        last = 620;
        step = 6;
        seen_low = 0;
        seen_high = 0;
        for (int i = 0; first + step * i <= last; i++) begin
            int m;
            m = fault_memories[i % 4];
            diag_capture_sample(first + step * i, m, diag_file[m], seen_low, seen_high);
        end
        $display("bist_capture: %0d diagnosis captures before VALID, %0d with VALID", seen_low, seen_high);
        if (seen_low == 0 || seen_high == 0) fail("the diagnosis captures did not straddle the rise of VALID");
    endtask

    // BIST_CTRL loads on the falling tck edge in Update-DR
    task automatic test_tap_update();
        logic [31:0] status;
        int          updates;
        string       what;

        // trst_n just after the Update-DR of RUN 1: the run goes on
        for (int delay = 4; delay <= 8; delay += 2) begin
            what = $sformatf("trst_n %0d clk cycles after the Update-DR of RUN 1", delay);
            run_low();
            updates = u_tap.update_dr_count;
            fork
                run_high_at($realtime);
                begin
                    wait (u_tap.update_dr_count != updates);
                    #(10.0 + real'(delay) * period_ns);
                    trst_n = 1'b0;
                    #(40.0);
                    u_tap.tms = 1'b1;
                    trst_n = 1'b1;
                end
            join
            u_tap.instruction = IR_IDCODE;
            wait_cycles(20);
            if (ingest_ready !== 4'b0000) fail($sformatf("%s: ingest ready %b, the trackers were not stopped", what, ingest_ready));
            u_tap.idle(1);
            wait_done(CLEAN_STATUS, what);
            wait_cycles(600);
        end

        // rst_n across the Update-DR of RUN 1: RUN was already high when
        // the clk side left its reset
        for (int release_delay = 1; release_delay <= 5; release_delay += 2) begin
            what = $sformatf("rst_n from %0d clk cycles before to %0d after the Update-DR of RUN 1", 8 - release_delay, release_delay);
            run_low();
            updates = u_tap.update_dr_count;
            fork
                run_high_at($realtime);
                begin
                    wait (u_tap.update_dr_count != updates);
                    #(10.0 - real'(8 - release_delay) * period_ns);
                    rst_n = 1'b0;
                    #(8.0 * period_ns);
                    rst_n = 1'b1;
                    slot_counts_cleared();
                end
            join
            check_ready_steady(7000, what);
            tap_status(status);
            if (status !== 32'h0) fail($sformatf("%s: BIST_STATUS 0x%08h, a run was launched", what, status));
        end
    endtask

    // STATUS error bits with aclk stopped
    task automatic aclk_halt();
        u_axi.lock();
        aclk_stop = 1'b1;
        wait_cycles(4);
    endtask

    task automatic aclk_resume();
        aclk_stop = 1'b0;
        wait_cycles(4);
        u_axi.unlock();
    endtask

    task automatic test_status_clock();
        string       what;
        logic [31:0] data;
        longint      start;
        bit          done;
        port_watch = 1'b1;

        // rst_n clears the error bits with aclk stopped
        for (int length = 8; length <= 20; length += 12) begin
            what = $sformatf("rst_n of %0d clk cycles with aclk stopped", length);
            fresh_start();
            for (int n = 0; n < carriers; n++) register_write(cfg_address(n), 32'(cfg_value(1, 0, 0, 16)));
            wait_cycles(CFG_WAIT);
            for (int n = 0; n < carriers; n++) begin
                append_slot(n, 6);
                beat_limit[n] = 6;
            end
            wait_cycles(3000);
            for (int n = 0; n < carriers; n++) register_write(cfg_address(n), 32'h0000_0001);
            wait_cycles(CFG_WAIT);
            for (int n = 0; n < carriers; n++) begin
                append_slot(n, 2);
                beat_limit[n] = 8;
            end
            wait_cycles(200);
            for (int n = 0; n < carriers; n++) register_expect(status_address(n), 32'h3, 32'h3, $sformatf("%s: STATUS of carrier %0d before the reset", what, n));
            aclk_halt();
            @(negedge clk);
            rst_n = 1'b0;
            #(real'(length) * period_ns);
            rst_n = 1'b1;
            slot_counts_cleared();
            wait_cycles(20);
            aclk_resume();
            for (int n = 0; n < carriers; n++) begin
                register_expect(status_address(n), 32'h3, 32'h0, $sformatf("%s: STATUS of carrier %0d", what, n));
                register_expect(slots_address(n), 32'hffff, 32'h0, $sformatf("%s: SLOTS of carrier %0d", what, n));
                register_expect(perf_address(n), 32'h00ff_0fff, 32'h0, $sformatf("%s: PERF of carrier %0d", what, n));
            end
        end

        // length errors with aclk stopped
        what = "length errors with aclk stopped";
        fresh_start();
        for (int n = 0; n < carriers; n++) register_write(cfg_address(n), 32'(cfg_value(2 + n % 2, 1, 0, n[0] ? 40 : 32)));
        wait_cycles(CFG_WAIT);
        aclk_halt();
        for (int n = 0; n < carriers; n++) begin
            if (n % 2 == 0) begin
                append_slot(n, 100);
                append_slot(n, 384);
                append_slot(n, 384);
            end
            else begin
                append_slot(n, 480);
                append_slot(n, 480);
                append_slot(n, 510);
            end
            beat_limit[n] = own_beats[n].size();
        end
        start = cycle;
        do begin
            @(negedge clk);
            done = all_sent();
            for (int n = 0; n < carriers; n++) if (records_after[n] < 3) done = 1'b0;
        end while (!done && cycle < start + 60000);
        if (!done) fail($sformatf("%s: slots or records incomplete", what));
        wait_cycles(100);
        aclk_resume();
        for (int n = 0; n < carriers; n++) begin
            register_expect(status_address(n), 32'h3, 32'h1, $sformatf("%s: STATUS of carrier %0d", what, n));
            register_expect(slots_address(n), 32'hffff, 32'h3, $sformatf("%s: SLOTS of carrier %0d", what, n));
            register_read(perf_address(n), data);
            if (data[11:0] == 12'h0 || data[23:16] == 8'h0) fail($sformatf("%s: PERF of carrier %0d reads 0x%08h", what, n, data));
        end

        // aresetn leaves them
        axi_drop_allowed = 1'b1;
        pulse_aresetn(4);
        axi_drop_allowed = 1'b0;
        wait_cycles(20);
        for (int n = 0; n < carriers; n++) register_expect(status_address(n), 32'h3, 32'h1, $sformatf("STATUS of carrier %0d after aresetn", n));

        // configuration errors with aclk stopped
        what = "configuration errors with aclk stopped";
        for (int n = 0; n < carriers; n++) begin
            register_write(status_address(n), 32'h3);
            register_write(cfg_address(n), 32'h0000_0001);
        end
        wait_cycles(CFG_WAIT);
        aclk_halt();
        for (int n = 0; n < carriers; n++) begin
            append_slot(n, 12);
            beat_limit[n] = own_beats[n].size();
        end
        wait_cycles(300);
        aclk_resume();
        for (int n = 0; n < carriers; n++) register_expect(status_address(n), 32'h3, 32'h2, $sformatf("%s: STATUS of carrier %0d", what, n));

        // the same-cycle rules for CONFIG_ERROR, as the axi run has them for LENGTH_ERROR
        for (int n = 1; n < carriers; n++) register_write(cfg_address(n), 32'h0);
        probe_config = 1'b1;
        status_set_probes("CONFIG_ERROR");
        probe_config = 1'b0;
        register_write(cfg_address(0), 32'h0);
        port_watch = 1'b0;
    endtask

    // CFG, IN_SLOT and the error bits act at the port
    // Carriers 0 to 2 load the PMI search so that carrier 3's beats wait at
    // the port. Each pass repeats carrier 3's slots with the same beats.
    localparam int RACE_SLOTS = 10;

    logic [67:0] race_beats [$];
    logic [64:0] race_reference [$];

    task automatic background_traffic();
        register_write(cfg_address(0), 32'(cfg_value(4, 2, 0, 48)));
        register_write(cfg_address(1), 32'(cfg_value(4, 1, 0, 48)));
        register_write(cfg_address(2), 32'(cfg_value(3, 2, 0, 48)));
        wait_cycles(CFG_WAIT);
        for (int n = 0; n < 3; n++) begin
            for (int s = 0; s < 8; s++) append_slot(n, 576);
            beat_limit[n] = own_beats[n].size();
        end
        valid_percent = 70;
        ready_percent = 50;
    endtask

    // Carrier 3 may have slots that give no record
    task automatic traffic_drain(string what, int records_missing = 0);
        longint start;
        bit     done;
        start = cycle;
        do begin
            @(negedge clk);
            done = all_sent();
            for (int n = 0; n < carriers; n++) if (records_after[n] < slots_after[n] - ((n == 3) ? records_missing : 0) || port_open[n]) done = 1'b0;
        end while (!done && cycle < start + 100000);
        if (!done) fail($sformatf("%s: traffic incomplete", what));
        valid_percent = 100;
        ready_percent = 100;
        wait_cycles(200);
    endtask

    // Carrier 3's slots alternate between two configurations of the given
    // sizes. In the race, each CFG write for the next slot is offered as soon
    // as the port takes a slot's first beat, and the next first beat waits
    // until 20 clk cycles after the write response.
    task automatic cfg_race_pass(logic [24:0] first_cfg, logic [24:0] second_cfg, bit race, string what);
        logic [31:0] data;
        $display("cfg_port: %s from clk cycle %0d", what, cycle);
        fresh_start();
        watch_what = what;
        if (race) background_traffic();
        foreach (race_beats[i]) own_beats[3].push_back(race_beats[i]);
        register_write(cfg_address(3), 32'(first_cfg));
        wait_cycles(CFG_WAIT);
        for (int s = 0; s < RACE_SLOTS; s++) begin
            logic [24:0] next_cfg;
            int          size;
            int          start_pointer;
            longint      response_cycle;
            size = int'((s % 2 == 0) ? first_cfg[24:16] : second_cfg[24:16]);
            next_cfg = (s % 2 == 0) ? second_cfg : first_cfg;
            start_pointer = beat_pointer[3];
            beat_limit[3] += 12 * size;
            if (race) begin
                while (beat_pointer[3] == start_pointer) @(negedge clk);
                register_write(cfg_address(3), 32'(next_cfg));
                response_cycle = cycle;
                while (beat_pointer[3] < beat_limit[3] || cycle < response_cycle + CFG_WAIT) @(negedge clk);
            end
            else begin
                while (beat_pointer[3] < beat_limit[3]) @(negedge clk);
                register_write(cfg_address(3), 32'(next_cfg));
                wait_cycles(CFG_WAIT);
            end
        end
        traffic_drain(what);
        if (records_after[3] != RACE_SLOTS) fail($sformatf("%s: carrier 3 sent %0d records for %0d slots", what, records_after[3], RACE_SLOTS));
        register_read(status_address(3), data);
        if (data[1:0] !== 2'b00) fail($sformatf("%s: STATUS of carrier 3 reads 0x%08h", what, data));
    endtask

    task automatic cfg_race(logic [24:0] first_cfg, logic [24:0] second_cfg, string what);
        int mismatches_seen;
        race_beats.delete();
        for (int s = 0; s < RACE_SLOTS; s++) begin
            int size;
            size = int'((s % 2 == 0) ? first_cfg[24:16] : second_cfg[24:16]);
            for (int i = 0; i < 12 * size; i++) race_beats.push_back({3'b000, (i == 12 * size - 1), {32'(random_below(1 << 30)), 32'(random_below(1 << 30))}});
        end
        cfg_race_pass(first_cfg, second_cfg, 1'b0, $sformatf("%s, reference", what));
        race_reference = record_log[3];
        cfg_race_pass(first_cfg, second_cfg, 1'b1, what);
        mismatches_seen = 0;
        for (int i = 0; i < race_reference.size() || i < record_log[3].size(); i++) begin
            if (i >= race_reference.size() || i >= record_log[3].size() || record_log[3][i] !== race_reference[i]) begin
                if (mismatches_seen < 3) begin
                    fail($sformatf("%s: carrier 3 report word %0d is 0x%017h, 0x%017h without the race", what, i,
                                   (i < record_log[3].size()) ? record_log[3][i] : 65'h0, (i < race_reference.size()) ? race_reference[i] : 65'h0));
                end
                mismatches_seen++;
            end
        end
        if (mismatches_seen > 3) fail($sformatf("%s: %0d report words of carrier 3 differ in all", what, mismatches_seen));
    endtask

    // IN_SLOT and the error bits of carrier 3, read over and over
    bit     poll_on = 1'b0;
    bit     error_pending = 1'b0;
    int     error_bit = 0;
    string  error_what = "";
    int     in_slot_failures = 0;

    task automatic status_poller();
        logic [31:0] data;
        logic [1:0]  response;
        bit          ok;
        longint      accepted;
        bit          late_reported;
        late_reported = 1'b0;
        while (poll_on) begin
            bit must_one;
            bit must_zero;
            u_axi.lock();
            u_axi.read_raw(status_address(3), 1'b0, data, response, ok, accepted);
            u_axi.unlock();
            wait_cycles(3);

            // IN_SLOT from the slots seen at the port, with 8 cycles of margin
            must_one = 1'b0;
            must_zero = 1'b1;
            for (int i = 0; i < slot_first_log[3].size(); i++) begin
                longint first;
                longint last;
                first = slot_first_log[3][i];
                last = (i < slot_last_log[3].size()) ? slot_last_log[3][i] : 64'h0100_0000_0000_0000;
                if (first + 8 <= accepted && accepted + 8 <= last) must_one = 1'b1;
                if (first <= accepted + 8 && accepted < last + 8) must_zero = 1'b0;
            end
            if ((must_one && data[8] !== 1'b1) || (must_zero && data[8] !== 1'b0)) begin
                in_slot_failures++;
                if (in_slot_failures <= 3) fail($sformatf("IN_SLOT of carrier 3 reads %b at clk edge %0d, slot %0d first beat at %0d, last beat at %0d",
                                                          data[8], accepted, slot_first_log[3].size() - 1, slot_first_log[3][$], (slot_last_log[3].size() == slot_first_log[3].size()) ? slot_last_log[3][$] : -1));
            end

            // the error bit of the beat that shows the error
            if (error_pending) begin
                if (error_edge >= 0 && accepted >= error_edge + 8) begin
                    if (data[error_bit] !== 1'b1) begin
                        if (!late_reported) fail($sformatf("%s: %s reads 0 %0d clk cycles after the port took the beat that shows the error", error_what, error_bit ? "CONFIG_ERROR" : "LENGTH_ERROR", accepted - error_edge));
                        late_reported = 1'b1;
                        if (accepted > error_edge + 20000) error_pending = 1'b0;
                    end
                    else begin
                        if (late_reported) $display("note: %s: the bit was set %0d clk cycles after the beat", error_what, accepted - error_edge);
                        u_axi.lock();
                        u_axi.write_raw(status_address(3), 32'h3, 4'hf, 1'b0, response, ok, accepted);
                        u_axi.unlock();
                        error_pending = 1'b0;
                        late_reported = 1'b0;
                    end
                end
                else if ((error_edge < 0 || accepted <= error_edge) && data[1:0] !== 2'b00) begin
                    fail($sformatf("%s: STATUS of carrier 3 reads 0x%08h before the port took the beat that shows the error", error_what, data));
                    error_pending = 1'b0;
                end
            end
            else if (data[1:0] !== 2'b00) begin
                fail($sformatf("STATUS of carrier 3 reads 0x%08h with no error beat taken (after %s)", data, error_what));
                u_axi.lock();
                u_axi.write_raw(status_address(3), 32'h3, 4'hf, 1'b0, response, ok, accepted);
                u_axi.unlock();
            end
        end
    endtask

    // kind 0 whole, 1 short, 2 over-long, 3 taken with an invalid CFG that
    // is made valid again as the port takes its first beat
    task automatic port_slot(int kind, logic [24:0] cfg);
        int     size;
        int     beats;
        int     start_pointer;
        longint start;
        size = int'(cfg[24:16]);
        beats = (kind == 1) ? 30 : (kind == 2) ? 12 * size + 12 : 12 * size;
        if (kind == 3) begin
            register_write(cfg_address(3), 32'h0000_0001);
            wait_cycles(CFG_WAIT);
        end
        append_slot(3, beats);
        if (kind != 0) begin
            error_slot = port_slots[3];
            error_beat = (kind == 1) ? 30 : (kind == 2) ? 12 * size : 1;
            error_bit = (kind == 3) ? 1 : 0;
            error_edge = -1;
            error_what = (kind == 1) ? "short slot" : (kind == 2) ? "over-long slot" : "slot taken with BWP_SIZE 0";
            error_pending = 1'b1;
        end
        start_pointer = beat_pointer[3];
        beat_limit[3] += beats;
        if (kind == 3) begin
            while (beat_pointer[3] == start_pointer) @(negedge clk);
            register_write(cfg_address(3), 32'(cfg));
        end
        while (beat_pointer[3] < beat_limit[3]) @(negedge clk);
        start = cycle;
        while (error_pending && cycle < start + 30000) @(negedge clk);
        error_pending = 1'b0;
        wait_cycles(CFG_WAIT);
    endtask

    task automatic test_cfg_port();
        logic [24:0] cfg;
        port_watch = 1'b1;
        cfg_race(cfg_value(2, 5, 10, 7), cfg_value(3, 2, 10, 7), "CFG written as the port takes a first beat");
        cfg_race(cfg_value(2, 5, 10, 7), cfg_value(3, 2, 10, 6), "CFG with another BWP_SIZE written as the port takes a first beat");

        // IN_SLOT and the error bits under the same load
        cfg = cfg_value(2, 5, 10, 7);
        $display("cfg_port: error bits at the port from clk cycle %0d", cycle);
        fresh_start();
        watch_what = "error bits at the port";
        error_what = "no error slot yet";
        background_traffic();
        ready_percent = 25;
        register_write(cfg_address(3), 32'(cfg));
        wait_cycles(CFG_WAIT);
        in_slot_failures = 0;
        poll_on = 1'b1;
        fork
            status_poller();
        join_none
        for (int s = 0; s < 12; s++) port_slot((s % 3 == 2) ? 1 + (s / 3) % 3 : 0, cfg);
        poll_on = 1'b0;
        traffic_drain("error bits at the port", 1);
        if (in_slot_failures > 3) fail($sformatf("IN_SLOT of carrier 3 read wrong %0d times in all", in_slot_failures));
        error_slot = -1;
        port_watch = 1'b0;
    endtask

    // watchdog
    // A run may chain a second test with +then=NAME, so that the sign-off
    // command's limit on the number of bench runs holds; it gets both limits.
    function automatic real test_limit_us(string name);
        if (name == "handshake" || name == "bist" || name == "bist_capture" || name == "tap_update") return 1000.0;
        if (name == "bist_launch" || name == "cfg_port") return 2000.0;
        if (name == "reset_sweep") return $test$plusargs("sweep_full") ? 400000.0 : 3000.0;
        return 500.0;
    endfunction

    initial begin
        real   limit_us;
        string name;
        string then_name;
        if (!$value$plusargs("test=%s", name)) name = "workload";
        limit_us = test_limit_us(name);
        if ($value$plusargs("then=%s", then_name)) limit_us += test_limit_us(then_name);
        void'($value$plusargs("watchdog_us=%f", limit_us));
        #(limit_us * 1000.0);
        $display("BENCH FAIL watchdog: %0.1f us of simulated time exceeded", limit_us);
        $finish;
    end

    task automatic run_test(string name);
        case (name)
            "workload":     test_workload();
            "ranks":        test_case_run("ranks", 250000);
            "scale_banks":  test_case_run("scale_banks", 250000);
            "rank_change":  test_case_run("rank_change", 250000);
            "errors":       test_errors();
            "small":        test_case_run("small", 60000);
            "backpressure": test_backpressure();
            "events":       test_events();
            "resets":       test_resets();
            "handshake":    test_handshake();
            "axi":          test_axi();
            "bist":         test_bist();
            "reset_sweep":  test_reset_sweep();
            "bist_capture": test_bist_capture();
            "bist_launch":  test_bist_launch();
            "cfg_port":     test_cfg_port();
            "tap_update":   test_tap_update();
            "status_clock": test_status_clock();
            default:        fail($sformatf("unknown test %s", name));
        endcase
    endtask

    // main sequence
    initial begin
        int    seed;
        string then_name;
        seed = 1;
        if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
        void'($value$plusargs("case=%s", case_name));
        void'($value$plusargs("case_root=%s", case_root));
        debug = $test$plusargs("debug");
        void'($value$plusargs("fail_lines=%d", fail_lines));
        if ($value$plusargs("seed=%d", seed)) seed_state = 64'h9e37_79b9_7f4a_7c15 * longint'(seed + 1);
        for (int i = 0; i < 4; i++) void'(random_below(2));
        $display("test %s, seed %0d, clk period %0.3f ns", test_name, seed, period_ns);
        fork
            stream_driver(0);
            stream_driver(1);
            stream_driver(2);
            stream_driver(3);
        join_none
        initial_reset();
        wait_cycles(30);

        run_test(test_name);

        // chained test, from every reset again
        if ($value$plusargs("then=%s", then_name)) begin
            wait_cycles(50);
            streams_run = 1'b0;
            test_name = then_name;
            $display("then test %s", test_name);
            initial_reset();
            wait_cycles(30);
            run_test(test_name);
        end

        wait_cycles(50);
        errors += u_axi.errors + u_tap.errors;
        if (errors == 0) $display("BENCH PASS");
        else $display("BENCH FAIL %0d errors", errors);
        $finish;
    end

endmodule
