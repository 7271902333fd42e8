// Unit testbench of csi_bist_engine, as partition 2 (memories 6, 7 and 8)
module csi_bist_engine_tb;

    import bist_reference::*;

    logic clk = 1'b0;
    logic rst_n = 1'b0;

    always #5 clk = ~clk;

    logic bist_start = 1'b0;
    logic bist_skip_in = 1'b0;
    logic bist_skip_shift = 1'b0;
    logic bist_done;
    logic bist_fail;
    logic bist_diag_shift = 1'b0;
    logic bist_diag_out;
    logic bist_active;

    bist_partition_harness u_part2 (
        .clk             (clk),
        .rst_n           (rst_n),
        .bist_start      (bist_start),
        .bist_skip_in    (bist_skip_in),
        .bist_skip_shift (bist_skip_shift),
        .bist_done       (bist_done),
        .bist_fail       (bist_fail),
        .bist_diag_shift (bist_diag_shift),
        .bist_diag_out   (bist_diag_out),
        .bist_active     (bist_active)
    );

    fault_t faults [$];
    int     failures = 0;

    // operation counts per memory
    int ingest_ops = 0;
    int bank0_ops = 0;
    int bank1_ops = 0;

    always @(posedge clk) begin
        ingest_ops += int'(u_part2.ingest_wen) + int'(u_part2.ingest_ren);
        bank0_ops += int'(u_part2.bank0_ce);
        bank1_ops += int'(u_part2.bank1_ce);
        if (u_part2.ingest_wen && u_part2.ingest_ren) begin
            $display("FAIL read and write of the ingest buffer in one cycle");
            failures++;
        end
    end

    // Shifts the chain once around and returns it, bit 0 first. The pins are
    // driven on the falling edge. Chain bit k is on bist_diag_out after the
    // (k + 2)th rising edge with the shift pin high.
    task automatic read_chain(output logic [449:0] chain);
        @(negedge clk);
        bist_diag_shift = 1'b1;
        for (int edge_count = 1; edge_count <= 451; edge_count++) begin
            @(negedge clk);
            if (edge_count == 450) begin
                bist_diag_shift = 1'b0;
            end
            if (edge_count >= 2) begin
                chain[edge_count - 2] = bist_diag_out;
            end
        end
    endtask

    task automatic run(int skip);
        int cycles;
        logic [449:0] chain;
        logic [449:0] again;
        logic [149:0] expected;
        int depth [3] = '{128, 256, 256};
        ingest_ops = 0;
        bank0_ops = 0;
        bank1_ops = 0;

        // skip count, least significant bit first
        for (int i = 0; i < 8; i++) begin
            @(negedge clk);
            bist_skip_shift = 1'b1;
            bist_skip_in = skip[i];
        end
        @(negedge clk);
        bist_skip_shift = 1'b0;
        bist_start = 1'b1;
        @(negedge clk);
        bist_start = 1'b0;
        cycles = 1;
        while (!(bist_done && !bist_active) || cycles < 4) begin
            @(negedge clk);
            cycles++;
            if (cycles > 20000) begin
                break;
            end
        end
        $display("measured engine_cycles %0d (start to done), operations %0d %0d %0d", cycles, ingest_ops, bank0_ops, bank1_ops);
        if (ingest_ops != 2560 || bank0_ops != 5120 || bank1_ops != 5120) begin
            $display("FAIL operation counts");
            failures++;
        end
        if (cycles != 5125) begin
            $display("FAIL start to done %0d cycles, expected 5125", cycles);
            failures++;
        end

        read_chain(chain);
        read_chain(again);
        if (chain !== again) begin
            $display("FAIL chain not in place after 450 shifts");
            failures++;
        end
        for (int m = 0; m < 3; m++) begin
            expected = diagnosis(6 + m, depth[m], skip, faults);
            if (chain[150 * m +: 150] !== expected) begin
                $display("FAIL memory %0d skip %0d", 6 + m, skip);
                failures++;
            end
            $display("memory %0d skip %0d: fail %b count %0d bits %h address %0d element %0d background %b recorded %b xor %h",
                6 + m, skip, chain[150 * m], chain[150 * m + 1 +: 8], chain[150 * m + 9 +: 64],
                chain[150 * m + 73 +: 8], chain[150 * m + 81 +: 3], chain[150 * m + 84],
                chain[150 * m + 149], chain[150 * m + 85 +: 64]);
        end
        if (bist_fail !== (chain[0] | chain[150] | chain[300])) begin
            $display("FAIL bist_fail %b", bist_fail);
            failures++;
        end
    endtask

    initial begin
        read_faults(faults);
        repeat (4) @(negedge clk);
        rst_n = 1'b1;
        repeat (4) @(negedge clk);
        if (bist_done !== 1'b0 || bist_active !== 1'b0 || bist_fail !== 1'b0) begin
            $display("FAIL state after reset");
            failures++;
        end
        run(0);
        run(1);
        if (failures == 0) begin
            $display("PASS csi_bist_engine, %0d faults", faults.size());
        end
        else begin
            $display("FAIL csi_bist_engine, %0d failures", failures);
        end
        $finish;
    end

endmodule
