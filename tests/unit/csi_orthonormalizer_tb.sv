// Unit testbench of the orthonormalizer against the reference model's vectors
module csi_orthonormalizer_tb;

    localparam int RECORD_BITS = 12 + 1280 + 17 * 64;
    localparam int MAX_CASES = 4096;
    localparam int TIMEOUT = 400;
    localparam int RANK4_LIMIT = 150;

    logic          clk;
    logic          rst_n;
    logic          start;
    logic [1:0]    rank;
    logic [2:0]    step;
    logic [3:0]    exponent;
    logic [1279:0] v_flat;
    logic          busy;
    logic          v_release;
    logic          wb_valid;
    logic [4:0]    wb_word;
    logic [63:0]   wb_data;
    logic          wb_column_done;
    logic          done;

    logic [RECORD_BITS-1:0] vectors [MAX_CASES];
    int errors;
    int cases;
    int worst_rank4;
    int release_cycle [4];

    csi_orthonormalizer dut (
        .clk            (clk),
        .rst_n          (rst_n),
        .start          (start),
        .rank           (rank),
        .step           (step),
        .exponent       (exponent),
        .v_flat         (v_flat),
        .busy           (busy),
        .v_release      (v_release),
        .wb_valid       (wb_valid),
        .wb_word        (wb_word),
        .wb_data        (wb_data),
        .wb_column_done (wb_column_done),
        .done           (done)
    );

    initial begin
        clk = 1'b0;
        forever #5 clk = ~clk;
    end

    function automatic logic [63:0] expected_word(input logic [RECORD_BITS-1:0] record, input int word);
        return record[64*word+:64];
    endfunction

    task automatic fail(input string message);
        errors++;
        if (errors <= 20) begin
            $display("ERROR case %0d: %s", cases, message);
        end
    endtask

    task automatic scramble_v();
        for (int i = 0; i < 40; i++) begin
            v_flat[32*i+:32] = $urandom;
        end
    endtask

    // one subband: start, then check every output cycle until done
    // With abort_after > 0 the run is cut by a reset pulse after that many cycles.
    task automatic run_case(input logic [RECORD_BITS-1:0] record, input int abort_after);
        logic [16:0] seen;
        int cycle;
        int releases;
        int column_done_cycle;
        int last_word_cycle;
        int normalized_words;
        bit finished;

        rank = record[RECORD_BITS-3:RECORD_BITS-4];
        step = record[RECORD_BITS-6:RECORD_BITS-8];
        exponent = record[RECORD_BITS-9:RECORD_BITS-12];
        v_flat = record[17*64+:1280];
        normalized_words = 4 * (int'(rank) + 1);
        if (busy) begin
            fail("busy before start");
        end
        start = 1'b1;
        @(negedge clk);
        start = 1'b0;
        seen = '0;
        cycle = 0;
        releases = 0;
        column_done_cycle = -1;
        last_word_cycle = -1;
        finished = 0;

        while (!finished) begin
            cycle++;
            if (abort_after > 0 && cycle == abort_after) begin
                rst_n = 1'b0;
                @(negedge clk);
                rst_n = 1'b1;
                if (busy || wb_valid || done || v_release || wb_column_done) begin
                    fail("outputs active after reset");
                end
                return;
            end
            if (cycle > TIMEOUT) begin
                fail("timeout");
                return;
            end

            if (!busy && !done) begin
                fail($sformatf("busy low at cycle %0d", cycle));
            end

            if (v_release) begin
                releases++;
                release_cycle[rank] = cycle;
                scramble_v();
            end

            if (wb_valid) begin
                if (wb_word > 5'd16) begin
                    fail($sformatf("word %0d out of range", wb_word));
                end
                else if (seen[wb_word]) begin
                    fail($sformatf("word %0d written twice", wb_word));
                end
                else begin
                    seen[wb_word] = 1'b1;
                    if (wb_word == 5'd16 && seen[15:0] != 16'hFFFF) begin
                        fail("word 16 before the subspace words");
                    end
                    if (wb_data !== expected_word(record, int'(wb_word))) begin
                        fail($sformatf("rank %0d word %0d: %h, expected %h", rank + 1, wb_word, wb_data,
                                       expected_word(record, int'(wb_word))));
                    end
                    if (wb_word == 5'd16) begin
                        last_word_cycle = cycle;
                    end
                end
            end

            if (wb_column_done) begin
                if (column_done_cycle >= 0) begin
                    fail("second wb_column_done");
                end
                column_done_cycle = cycle;
                if (!wb_valid || int'(wb_word) >= normalized_words) begin
                    fail("wb_column_done without a normalized word");
                end
                for (int w = 0; w < normalized_words; w++) begin
                    if (!seen[w]) begin
                        fail($sformatf("wb_column_done before word %0d", w));
                    end
                end
            end

            if (done) begin
                finished = 1;
                if (last_word_cycle != cycle - 1) begin
                    fail("done not one cycle after word 16");
                end
                if (busy) begin
                    fail("busy with done");
                end
            end
            @(negedge clk);
        end

        if (seen != '1) begin
            fail($sformatf("words missing: %b", seen));
        end
        if (releases != 1) begin
            fail($sformatf("%0d v_release pulses", releases));
        end
        if (column_done_cycle < 0) begin
            fail("no wb_column_done");
        end
        else if (rank == 2'd3 && column_done_cycle > worst_rank4) begin
            worst_rank4 = column_done_cycle;
        end
    endtask

    initial begin
        string path;
        int gap;

        if (!$value$plusargs("vectors=%s", path)) begin
            path = "tests/cases/unit_ortho/vectors.hex";
        end
        for (int i = 0; i < MAX_CASES; i++) begin
            vectors[i] = 'x;
        end
        $readmemh(path, vectors);

        errors = 0;
        cases = 0;
        worst_rank4 = 0;
        rst_n = 1'b0;
        start = 1'b0;
        rank = '0;
        step = '0;
        exponent = '0;
        v_flat = '0;
        repeat (3) @(negedge clk);
        if (busy || wb_valid || done || v_release || wb_column_done) begin
            fail("outputs active in reset");
        end
        rst_n = 1'b1;
        @(negedge clk);

        // an unwritten entry reads as X, or as zero in a two-state simulator
        while (cases < MAX_CASES && !$isunknown(vectors[cases]) && vectors[cases] != '0) begin
            // a reset pulse cuts every 97th run short; the case then runs again
            if (cases % 97 == 50) begin
                run_case(vectors[cases], 20 + cases % 60);
            end
            run_case(vectors[cases], 0);
            cases++;
            gap = $urandom_range(0, 3);
            repeat (gap) begin
                if (wb_valid || done || busy) begin
                    fail("activity between runs");
                end
                @(negedge clk);
            end
        end

        if (cases == 0) begin
            $fatal(1, "no vectors read from %s", path);
        end
        $display("cases %0d, errors %0d", cases, errors);
        for (int r = 0; r < 4; r++) begin
            $display("rank %0d: v_release %0d cycles after start", r + 1, release_cycle[r]);
        end
        $display("FIGURE ortho_unit_cycles %0d (start to wb_column_done at rank 4, limit %0d)", worst_rank4, RANK4_LIMIT);
        if (worst_rank4 > RANK4_LIMIT) begin
            fail("rank-4 cycle budget exceeded");
        end
        if (errors != 0) begin
            $fatal(1, "FAIL");
        end
        $display("PASS");
        $finish;
    end

endmodule
