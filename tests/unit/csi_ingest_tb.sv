// Unit testbench of csi_ingest
module csi_ingest_tb;

    logic clk = 1'b0;
    logic rst_n = 1'b0;

    always #5 clk = ~clk;

    // configuration
    logic       cfg_enable = 1'b0;
    logic [1:0] cfg_rank = '0;
    logic [2:0] cfg_step = '0;
    logic [3:0] cfg_bwp_offset = '0;
    logic [8:0] cfg_bwp_size = '0;

    // DUT
    logic         ingest_valid;
    logic [63:0]  ingest_data;
    logic         ingest_last;
    logic         ingest_ready;
    logic         snap_valid;
    logic         snap_ready;
    logic [191:0] snap_data;
    logic         snap_first;
    logic         snap_last;
    logic [1:0]   slot_rank;
    logic [2:0]   slot_step;
    logic [3:0]   slot_offset;
    logic [8:0]   slot_size;
    logic         slot_fresh;
    logic         sts_length_error;
    logic         sts_config_error;
    logic         sts_in_slot;
    logic         bist_active = 1'b0;
    logic [63:0]  bist_rdata;

    csi_ingest u_dut (
        .clk              (clk),
        .rst_n            (rst_n),
        .ingest_valid     (ingest_valid),
        .ingest_data      (ingest_data),
        .ingest_last      (ingest_last),
        .ingest_ready     (ingest_ready),
        .cfg_enable       (cfg_enable),
        .cfg_rank         (cfg_rank),
        .cfg_step         (cfg_step),
        .cfg_bwp_offset   (cfg_bwp_offset),
        .cfg_bwp_size     (cfg_bwp_size),
        .snap_valid       (snap_valid),
        .snap_ready       (snap_ready),
        .snap_data        (snap_data),
        .snap_first       (snap_first),
        .snap_last        (snap_last),
        .slot_rank        (slot_rank),
        .slot_step        (slot_step),
        .slot_offset      (slot_offset),
        .slot_size        (slot_size),
        .slot_fresh       (slot_fresh),
        .sts_length_error (sts_length_error),
        .sts_config_error (sts_config_error),
        .sts_in_slot      (sts_in_slot),
        .bist_active      (bist_active),
        .bist_sel         (bist_active),
        .bist_wen         (1'b0),
        .bist_waddr       (7'd0),
        .bist_wdata       (64'd0),
        .bist_ren         (1'b0),
        .bist_raddr       (7'd0),
        .bist_rdata       (bist_rdata)
    );

    // top register stages
    // Each stage is a valid/ready register slice with a registered ready, two
    // words deep, as the top places in front of every partition.
    int unsigned top_stages = 1;
    logic [2:0]  stage_valid;
    logic [2:0]  stage_ready;
    logic [64:0] stage_data [3];
    logic [64:0] stage_words [3][2];
    int          stage_count [3];

    logic        est_valid;
    logic [63:0] est_data;
    logic        est_last;
    logic        est_ready;

    assign est_ready = stage_ready[0];
    assign ingest_valid = stage_valid[top_stages - 1];
    assign {ingest_last, ingest_data} = stage_data[top_stages - 1];

    always @(posedge clk) begin
        logic [2:0]  pop;
        logic [2:0]  push;
        logic [64:0] front [3];
        for (int k = 0; k < 3; k++) begin
            pop[k] = stage_valid[k] && (k == top_stages - 1 ? ingest_ready : stage_ready[k + 1]);
            push[k] = (k == 0 ? est_valid : stage_valid[k - 1]) && stage_ready[k] && k < top_stages;
            front[k] = stage_data[k];
        end
        for (int k = 0; k < 3; k++) begin
            if (!rst_n) begin
                stage_count[k] = 0;
            end
            else begin
                if (pop[k]) begin
                    stage_words[k][0] = stage_words[k][1];
                    stage_count[k]--;
                end
                if (push[k]) begin
                    stage_words[k][stage_count[k]] = k == 0 ? {est_last, est_data} : front[k - 1];
                    stage_count[k]++;
                end
            end
            stage_valid[k] <= stage_count[k] > 0;
            stage_data[k] <= stage_words[k][0];
            stage_ready[k] <= rst_n && stage_count[k] <= 1;
        end
    end

    // estimator
    logic [64:0] beat_queue [$];
    int          gap_percent = 0;

    always_ff @(posedge clk) begin
        if (est_valid && est_ready) begin
            void'(beat_queue.pop_front());
        end
        if (beat_queue.size() > 0 && $urandom_range(99) >= gap_percent) begin
            est_valid <= 1'b1;
            {est_last, est_data} <= beat_queue[0];
        end
        else begin
            est_valid <= 1'b0;
        end
    end

    // reference
    typedef struct packed {
        logic [191:0] data;
        logic         first;
        logic         last;
        logic [1:0]   rank;
        logic [2:0]   step;
        logic [3:0]   offset;
        logic [8:0]   size;
        logic         fresh;
    } snapshot_t;

    snapshot_t expected [$];
    int        slot_id = 0;
    logic      fresh_model = 1'b1;
    int        length_errors_expected = 0;
    int        config_errors_expected = 0;
    int        length_errors = 0;
    int        config_errors = 0;
    int        failures = 0;
    int        snapshots = 0;

    function automatic logic [63:0] beat_value(int slot, int index);
        return {16'(slot), 16'(index), 32'(slot * 7919 + index * 104729)};
    endfunction

    // Queues the beats of one slot and the snapshots it must give.
    task automatic send_slot(int beats, bit with_last);
        int total;
        int kept;
        logic [63:0] words [$];
        slot_id++;
        for (int i = 0; i < beats; i++) begin
            beat_queue.push_back({with_last && i == beats - 1, beat_value(slot_id, i)});
        end
        total = 12 * cfg_bwp_size;
        if (!cfg_enable) begin
            fresh_model = 1'b1;
            return;
        end
        if (cfg_bwp_size == 0 || cfg_bwp_offset + cfg_bwp_size > 304) begin
            config_errors_expected++;
            return;
        end
        if (with_last && beats != total) begin
            length_errors_expected++;
        end
        kept = beats < total ? beats : total;
        if (!with_last && beats > total) begin
            length_errors_expected++;
        end
        for (int i = 0; i < total; i++) begin
            words.push_back(i < kept ? beat_value(slot_id, i) : 64'd0);
        end
        for (int s = 0; s < total / 3; s++) begin
            snapshot_t snap;
            snap.data = {words[3 * s + 2], words[3 * s + 1], words[3 * s]};
            snap.first = s == 0;
            snap.last = s == total / 3 - 1;
            snap.rank = cfg_rank;
            snap.step = cfg_step;
            snap.offset = cfg_bwp_offset;
            snap.size = cfg_bwp_size;
            snap.fresh = fresh_model;
            expected.push_back(snap);
        end
        fresh_model = 1'b0;
    endtask

    task automatic set_cfg(logic enable, int rank, int step, int offset, int size);
        cfg_enable = enable;
        cfg_rank = 2'(rank);
        cfg_step = 3'(step);
        cfg_bwp_offset = 4'(offset);
        cfg_bwp_size = 9'(size);
        repeat (20) @(posedge clk);
    endtask

    task automatic drain(string name);
        int cycles;
        cycles = 0;
        while ((beat_queue.size() != 0 || expected.size() != 0) && cycles < 200000) begin
            @(posedge clk);
            cycles++;
        end
        repeat (10) @(posedge clk);
        if (expected.size() != 0 || beat_queue.size() != 0) begin
            $display("FAIL %s: %0d snapshots and %0d beats left", name, expected.size(), beat_queue.size());
            failures++;
        end
        if (snap_valid) begin
            $display("FAIL %s: unexpected snapshot", name);
            failures++;
        end
        if (length_errors != length_errors_expected || config_errors != config_errors_expected) begin
            $display("FAIL %s: errors length %0d/%0d config %0d/%0d", name,
                length_errors, length_errors_expected, config_errors, config_errors_expected);
            failures++;
        end
        $display("done %s at %0t, %0d snapshots so far", name, $time, snapshots);
    endtask

    // consumer and checks
    int ready_percent = 100;
    int ready_low_cycles = 0;
    int max_words = 0;

    always_ff @(posedge clk) begin
        snap_ready <= $urandom_range(99) < ready_percent;
    end

    // ready and snap_valid are flops, so they fall one cycle into BIST
    logic bist_seen = 1'b0;

    always_ff @(posedge clk) begin
        bist_seen <= bist_active;
    end

    always @(posedge clk) begin
        if (rst_n) begin
            length_errors += int'(sts_length_error);
            config_errors += int'(sts_config_error);
            if (!ingest_ready) begin
                ready_low_cycles++;
            end
            if (int'(u_dut.words_used) > max_words) begin
                max_words = int'(u_dut.words_used);
            end
            if (u_dut.words_used > 8'd128) begin
                $display("FAIL buffer overflow at %0t", $time);
                failures++;
            end
            if (bist_active && bist_seen && (snap_valid || ingest_ready)) begin
                $display("FAIL snapshot or ready during BIST at %0t", $time);
                failures++;
            end
        end
        if (rst_n && snap_valid && snap_ready) begin
            snapshot_t got;
            snapshots++;
            got = {snap_data, snap_first, snap_last, slot_rank, slot_step, slot_offset, slot_size, slot_fresh};
            if (expected.size() == 0) begin
                $display("FAIL unexpected snapshot at %0t: %h", $time, snap_data);
                failures++;
            end
            else begin
                if (got !== expected[0]) begin
                    $display("FAIL snapshot at %0t", $time);
                    $display("  got      %h f%b l%b r%0d s%0d o%0d n%0d fresh%b", got.data, got.first, got.last,
                        got.rank, got.step, got.offset, got.size, got.fresh);
                    $display("  expected %h f%b l%b r%0d s%0d o%0d n%0d fresh%b", expected[0].data, expected[0].first,
                        expected[0].last, expected[0].rank, expected[0].step, expected[0].offset, expected[0].size,
                        expected[0].fresh);
                    failures++;
                end
                void'(expected.pop_front());
            end
        end
    end

    // scenarios
    initial begin
        int ready_low_before;
        int rise;
        void'($value$plusargs("stages=%d", top_stages));
        est_valid = 1'b0;
        repeat (8) @(posedge clk);
        rst_n = 1'b1;
        set_cfg(1'b1, 3, 2, 0, 4);

        // normal slots, back to back at full rate
        send_slot(48, 1'b1);
        send_slot(48, 1'b1);
        drain("normal");

        // short and long slots
        set_cfg(1'b1, 1, 5, 7, 2);
        send_slot(10, 1'b1);
        send_slot(1, 1'b1);
        send_slot(30, 1'b1);
        send_slot(24, 1'b1);
        drain("short and long");

        // disabled slot, then fresh again
        set_cfg(1'b0, 1, 5, 7, 2);
        send_slot(24, 1'b1);
        drain("disabled");
        set_cfg(1'b1, 2, 1, 3, 1);
        send_slot(12, 1'b1);
        send_slot(12, 1'b1);
        drain("enabled after disabled");

        // invalid configurations
        set_cfg(1'b1, 0, 0, 10, 300);
        send_slot(36, 1'b1);
        set_cfg(1'b1, 0, 0, 0, 0);
        send_slot(5, 1'b1);
        drain("invalid");
        set_cfg(1'b1, 0, 0, 15, 289);
        send_slot(12 * 289, 1'b1);
        drain("largest slot");

        // backpressure on snap_ready with gaps on the stream
        set_cfg(1'b1, 3, 7, 0, 20);
        ready_percent = 8;
        gap_percent = 20;
        ready_low_before = ready_low_cycles;
        send_slot(240, 1'b1);
        send_slot(240, 1'b1);
        drain("backpressure");
        if (ready_low_cycles - ready_low_before < 100 || max_words < 100) begin
            $display("FAIL backpressure: ready low %0d cycles, %0d words at most",
                ready_low_cycles - ready_low_before, max_words);
            failures++;
        end
        ready_percent = 100;
        gap_percent = 0;

        // BIST in the middle of a slot
        set_cfg(1'b1, 1, 3, 0, 4);
        send_slot(20, 1'b0);
        repeat (30) @(posedge clk);
        ready_percent = 0;
        repeat (2) @(posedge clk);
        @(negedge clk);
        bist_active = 1'b1;
        expected.delete();
        repeat (40) @(posedge clk);
        @(negedge clk);
        bist_active = 1'b0;
        ready_percent = 100;
        if (!sts_in_slot) begin
            $display("FAIL IN_SLOT lost in BIST");
            failures++;
        end
        for (int i = 20; i < 48; i++) begin
            beat_queue.push_back({i == 47, beat_value(slot_id, i)});
        end
        send_slot(48, 1'b1);
        drain("BIST mid-slot");

        // reset in the middle of a slot
        send_slot(20, 1'b0);
        repeat (30) @(posedge clk);
        @(negedge clk);
        rst_n = 1'b0;
        expected.delete();
        fresh_model = 1'b1;
        repeat (8) @(posedge clk);
        if (ingest_ready || snap_valid || sts_in_slot) begin
            $display("FAIL state during reset");
            failures++;
        end
        @(negedge clk);
        rst_n = 1'b1;
        rise = 0;
        while (!ingest_ready && rise < 30) begin
            @(posedge clk);
            rise++;
        end
        if (rise < 1 || rise > 20) begin
            $display("FAIL ready rose %0d cycles after reset", rise);
            failures++;
        end
        // the remaining 28 beats make a short slot of their own
        slot_id++;
        for (int i = 0; i < 28; i++) begin
            beat_queue.push_back({i == 27, beat_value(slot_id, i)});
        end
        begin
            logic [63:0] words [$];
            for (int i = 0; i < 48; i++) begin
                words.push_back(i < 28 ? beat_value(slot_id, i) : 64'd0);
            end
            for (int s = 0; s < 16; s++) begin
                expected.push_back({words[3 * s + 2], words[3 * s + 1], words[3 * s], s == 0, s == 15,
                    cfg_rank, cfg_step, cfg_bwp_offset, cfg_bwp_size, 1'b1});
            end
            fresh_model = 1'b0;
        end
        length_errors = 0;
        config_errors = 0;
        length_errors_expected = 1;
        config_errors_expected = 0;
        send_slot(48, 1'b1);
        drain("reset mid-slot");

        $display("measured buffer peak %0d words, ingest_ready low %0d cycles", max_words, ready_low_cycles);
        if (failures == 0) begin
            $display("PASS csi_ingest, %0d snapshots, top stages %0d", snapshots, top_stages);
        end
        else begin
            $display("FAIL csi_ingest, %0d failures", failures);
        end
        $finish;
    end

    initial begin
        #50ms;
        $display("FAIL csi_ingest timeout");
        $finish;
    end

endmodule
