// Testbench of one partition against the reference model
`timescale 1ps / 1ps

module csi_partition_tb #(
    parameter int LANES = 2
);

    localparam int CLK_PERIOD = 1176;
    localparam int MAX_BEATS = 32768;
    localparam int MAX_SLOTS = 64;
    localparam int MAX_WORDS = 4096;

    logic        clk;
    logic        rst_n;
    logic        ingest_valid;
    logic        ingest_ready;
    logic [63:0] ingest_data;
    logic        ingest_last;
    logic        res_valid;
    logic        res_ready;
    logic [63:0] res_data;
    logic        res_last;
    logic [4:0]  res_subband;
    logic        res_slot_last;
    logic [1:0]  res_rank;
    logic        cfg_enable;
    logic [1:0]  cfg_rank;
    logic [2:0]  cfg_step;
    logic [3:0]  cfg_bwp_offset;
    logic [8:0]  cfg_bwp_size;
    logic        cfg_perf_clear;
    logic        sts_length_error;
    logic        sts_config_error;
    logic        sts_in_slot;
    logic        sts_slot_done;
    logic [11:0] sts_subband_cycles;
    logic [7:0]  sts_ortho_cycles;
    logic        bist_start;
    logic        bist_done;
    logic        bist_fail;
    logic        bist_diag_out;
    logic [7:0]  scan_out;

    csi_partition #(
        .LANES (LANES)
    ) u_part0 (
        .clk                (clk),
        .rst_n              (rst_n),
        .ingest_valid       (ingest_valid),
        .ingest_ready       (ingest_ready),
        .ingest_data        (ingest_data),
        .ingest_last        (ingest_last),
        .res_valid          (res_valid),
        .res_ready          (res_ready),
        .res_data           (res_data),
        .res_last           (res_last),
        .res_subband        (res_subband),
        .res_slot_last      (res_slot_last),
        .res_rank           (res_rank),
        .cfg_enable         (cfg_enable),
        .cfg_rank           (cfg_rank),
        .cfg_step           (cfg_step),
        .cfg_bwp_offset     (cfg_bwp_offset),
        .cfg_bwp_size       (cfg_bwp_size),
        .cfg_perf_clear     (cfg_perf_clear),
        .sts_length_error   (sts_length_error),
        .sts_config_error   (sts_config_error),
        .sts_in_slot        (sts_in_slot),
        .sts_slot_done      (sts_slot_done),
        .sts_subband_cycles (sts_subband_cycles),
        .sts_ortho_cycles   (sts_ortho_cycles),
        .bist_start         (bist_start),
        .bist_skip_in       (1'b0),
        .bist_skip_shift    (1'b0),
        .bist_done          (bist_done),
        .bist_fail          (bist_fail),
        .bist_diag_shift    (1'b0),
        .bist_diag_out      (bist_diag_out),
        .scan_in            (8'h00),
        .scan_out           (scan_out),
        .scan_en            (1'b0),
        .test_mode          (1'b0)
    );

    initial begin
        clk = 1'b0;
        forever #(CLK_PERIOD / 2) clk = !clk;
    end

    // vectors
    logic [67:0] beats [MAX_BEATS];
    logic [31:0] slots [MAX_SLOTS];
    logic [75:0] expected [MAX_WORDS];
    logic [31:0] counts [4];
    string       directory;
    int          ready_percent;
    int          beat_count;
    int          slot_count;
    int          word_count;
    int          bist_after;

    initial begin
        if (!$value$plusargs("vectors=%s", directory)) begin
            directory = "build/partition/vectors";
        end
        if (!$value$plusargs("ready=%d", ready_percent)) begin
            ready_percent = 100;
        end
        $readmemh({directory, "/beats.hex"}, beats);
        $readmemh({directory, "/slots.hex"}, slots);
        $readmemh({directory, "/expected.hex"}, expected);
        $readmemh({directory, "/counts.hex"}, counts);
        beat_count = counts[0];
        slot_count = counts[1];
        word_count = counts[2];
        bist_after = counts[3];
        if (word_count == 0 || beat_count == 0) begin
            $fatal(1, "no vectors in %s", directory);
        end
    end

    // result check
    int words_seen;
    int mismatches;
    int slots_done;
    int last_offer;
    bit offered_last;

    initial begin
        res_ready = 1'b0;
        forever begin
            @(negedge clk);
            res_ready = $urandom_range(99) < ready_percent;
        end
    end

    always @(posedge clk) begin
        if (rst_n && res_valid && res_ready) begin
            if (words_seen >= word_count) begin
                mismatches++;
                $display("extra result word %016x", res_data);
            end
            else if ({res_subband, res_slot_last, res_rank, 3'b000, res_last, res_data} !== expected[words_seen]) begin
                mismatches++;
                if (mismatches <= 20) begin
                    $display("word %0d: subband %0d slot_last %0d rank %0d last %0d data %016x, expected %019x",
                             words_seen, res_subband, res_slot_last, res_rank, res_last, res_data, expected[words_seen]);
                end
            end
            words_seen++;
        end
        if (rst_n && sts_slot_done) begin
            slots_done++;
        end
        // A word is never offered in two cycles in a row.
        if (rst_n && res_valid && offered_last) begin
            mismatches++;
            $display("res_valid high in two consecutive cycles");
        end
        offered_last <= res_valid;
    end

    // timing probes
    longint subband_interval_any;
    longint subband_interval_slot;
    longint ortho_longest;
    longint last_done;
    longint v_complete;
    longint cycle;
    bit  measure;

    always @(posedge clk) begin
        cycle++;
        if (u_part0.u_update.update_done) begin
            v_complete = cycle;
        end
        if (measure && u_part0.ortho_column_done && cycle - v_complete + 1 > ortho_longest) begin
            ortho_longest = cycle - v_complete + 1;
        end
        if (u_part0.ortho_done) begin
            if (measure && last_done > 0) begin
                if (cycle - last_done > subband_interval_any) begin
                    subband_interval_any = cycle - last_done;
                end
                if (u_part0.u_ctrl.ortho_subband != 0 && cycle - last_done > subband_interval_slot) begin
                    subband_interval_slot = cycle - last_done;
                end
            end
            last_done = cycle;
        end
    end

    // stimulus
    // ingest_ready comes from a flop, so its value at the falling edge decides the
    // transfer at the next rising edge.
    task automatic send_slot(int slot, inout int next_beat);
        bit last;

        cfg_enable = slots[slot][0];
        cfg_rank = slots[slot][2:1];
        cfg_step = slots[slot][5:3];
        cfg_bwp_offset = slots[slot][9:6];
        cfg_bwp_size = slots[slot][24:16];
        repeat (4) @(posedge clk);
        last = 1'b0;
        while (!last) begin
            @(negedge clk);
            ingest_valid = 1'b1;
            ingest_data = beats[next_beat][63:0];
            ingest_last = beats[next_beat][64];
            if (ingest_ready) begin
                last = beats[next_beat][64];
                next_beat++;
            end
        end
        @(negedge clk);
        ingest_valid = 1'b0;
        ingest_last = 1'b0;
    endtask

    int words_before_bist;

    initial begin
        int next_beat;

        rst_n = 1'b0;
        ingest_valid = 1'b0;
        ingest_data = '0;
        ingest_last = 1'b0;
        cfg_enable = 1'b0;
        cfg_rank = '0;
        cfg_step = '0;
        cfg_bwp_offset = '0;
        cfg_bwp_size = '0;
        cfg_perf_clear = 1'b0;
        bist_start = 1'b0;
        measure = 1'b1;
        next_beat = 0;
        repeat (8) @(posedge clk);
        #1;
        rst_n = 1'b1;
        repeat (20) @(posedge clk);

        for (int slot = 0; slot < slot_count; slot++) begin
            send_slot(slot, next_beat);
            if (slot == bist_after) begin
                // wait for this slot's results, then run BIST with the partition idle
                words_before_bist = words_through_slot(bist_after);
                wait (words_seen >= words_before_bist);
                repeat (50) @(posedge clk);
                $display("subband interval %0d cycles within a slot, %0d across slots; ortho %0d cycles (PERF %0d and %0d)",
                         subband_interval_slot, subband_interval_any, ortho_longest, sts_subband_cycles, sts_ortho_cycles);
                measure = 1'b0;
                @(negedge clk);
                bist_start = 1'b1;
                @(negedge clk);
                bist_start = 1'b0;
                wait (!bist_done);
                wait (bist_done);
                $display("BIST done after slot %0d, fail %0d", slot, bist_fail);
                if (bist_fail) begin
                    mismatches++;
                end
                repeat (10) @(posedge clk);
            end
        end
        wait (words_seen >= word_count);
        repeat (200) @(posedge clk);
        if (slots_done != slot_count) begin
            mismatches++;
            $display("%0d slot-done pulses for %0d slots", slots_done, slot_count);
        end
        $display("%0d result words checked, %0d mismatches", words_seen, mismatches);
        if (mismatches == 0 && words_seen == word_count) begin
            $display("PASS");
        end
        else begin
            $display("FAIL");
        end
        $finish;
    end

    // result words up to the end of one slot
    function automatic int words_through_slot(int slot);
        int ends;
        ends = 0;
        for (int n = 0; n < word_count; n++) begin
            if (expected[n][64] && expected[n][70]) begin
                ends++;
                if (ends == slot + 1) begin
                    return n + 1;
                end
            end
        end
        return word_count;
    endfunction

    initial begin
        #(64'(CLK_PERIOD) * 400000);
        $display("FAIL: time-out with %0d of %0d result words", words_seen, word_count);
        $finish;
    end

endmodule
