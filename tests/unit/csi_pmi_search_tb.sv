// Unit testbench of the PMI search: drives four result streams from files and logs what comes out
`timescale 1ns/1ps

module csi_pmi_search_tb;

    localparam int MAX_WORDS = 65536;
    localparam int MAX_PHASES = 8;

    logic clk = 1'b0;
    logic rst_n = 1'b0;
    logic clear = 1'b0;
    logic [23:0] hysteresis;

    logic [3:0]   res_valid;
    logic [3:0]   res_ready;
    logic [255:0] res_data;
    logic [3:0]   res_last;
    logic [19:0]  res_subband;
    logic [3:0]   res_slot_last;
    logic [7:0]   res_rank;
    logic         report_valid;
    logic         report_ready;
    logic [63:0]  report_data;
    logic         report_last;

    always #0.5 clk = !clk;

    csi_pmi_search u_dut (
        .clk                (clk),
        .rst_n              (rst_n),
        .stop               (1'b0),
        .clear              (clear),
        .quiet              (),
        .scan_en            (1'b0),
        .hysteresis         (hysteresis),
        .res_valid          (res_valid),
        .res_ready          (res_ready),
        .res_data           (res_data),
        .res_last           (res_last),
        .res_subband        (res_subband),
        .res_slot_last      (res_slot_last),
        .res_rank           (res_rank),
        .report_valid       (report_valid),
        .report_ready       (report_ready),
        .report_data        (report_data),
        .report_last        (report_last),
        .metric0_bist_sel   (1'b0),
        .metric0_bist_ce    (1'b0),
        .metric0_bist_we    (1'b0),
        .metric0_bist_addr  (8'd0),
        .metric0_bist_wdata (64'd0),
        .metric0_bist_rdata (),
        .metric1_bist_sel   (1'b0),
        .metric1_bist_ce    (1'b0),
        .metric1_bist_we    (1'b0),
        .metric1_bist_addr  (8'd0),
        .metric1_bist_wdata (64'd0),
        .metric1_bist_rdata ()
    );

    // stimulus: {rank[1:0], slot_last, subband[4:0], last, data[63:0]} per word
    logic [72:0] words0 [MAX_WORDS];
    logic [72:0] words1 [MAX_WORDS];
    logic [72:0] words2 [MAX_WORDS];
    logic [72:0] words3 [MAX_WORDS];

    function automatic logic [72:0] word_of(input int p, input int n);
        case (p)
            0: return words0[n];
            1: return words1[n];
            2: return words2[n];
            default: return words3[n];
        endcase
    endfunction
    logic [31:0] phases [MAX_PHASES * 5];
    logic [31:0] settings [4];
    int          pointer [4];
    int          limit [4];
    int          gap_percent;
    int          ready_percent;
    int          received;
    longint      cycle;
    int          report_file;
    int          beam_file;
    int          candidate_file;
    int          subband_file;
    string       directory;

    initial begin
        for (int n = 0; n < MAX_WORDS; n++) begin
            words0[n] = '0;
            words1[n] = '0;
            words2[n] = '0;
            words3[n] = '0;
        end
        if (!$value$plusargs("dir=%s", directory)) begin
            $fatal(1, "no +dir");
        end
        $readmemh({directory, "/stream0.hex"}, words0);
        $readmemh({directory, "/stream1.hex"}, words1);
        $readmemh({directory, "/stream2.hex"}, words2);
        $readmemh({directory, "/stream3.hex"}, words3);
        $readmemh({directory, "/phases.hex"}, phases);
        $readmemh({directory, "/settings.hex"}, settings);
        report_file = $fopen({directory, "/report.out"}, "w");
        beam_file = $fopen({directory, "/beams.out"}, "w");
        candidate_file = $fopen({directory, "/candidates.out"}, "w");
        subband_file = $fopen({directory, "/subbands.out"}, "w");
    end

    // result sources: valid held until taken, random gaps between words
    always_ff @(posedge clk) begin
        for (int p = 0; p < 4; p++) begin
            if (!rst_n) begin
                res_valid[p] <= 1'b0;
                pointer[p] <= 0;
            end
            else begin
                int next;
                next = pointer[p];
                if (res_valid[p] && res_ready[p]) begin
                    next = pointer[p] + 1;
                end
                pointer[p] <= next;
                if (res_valid[p] && !res_ready[p]) begin
                    res_valid[p] <= 1'b1;
                end
                else begin
                    res_valid[p] <= (next < limit[p]) && ($urandom_range(99) >= gap_percent);
                end
                res_data[64*p +: 64] <= word_of(p, next)[63:0];
                res_last[p] <= word_of(p, next)[64];
                res_subband[5*p +: 5] <= word_of(p, next)[69:65];
                res_slot_last[p] <= word_of(p, next)[70];
                res_rank[2*p +: 2] <= word_of(p, next)[72:71];
            end
        end
        report_ready <= ($urandom_range(99) < ready_percent);
    end

    // logs
    always_ff @(posedge clk) begin
        cycle <= cycle + 1;
        if (rst_n && report_valid && report_ready) begin
            $fwrite(report_file, "%0d %016h\n", report_last, report_data);
            received <= received + 1;
        end
        if (rst_n && u_dut.beam_valid) begin
            $fwrite(beam_file, "%0d %0d %06h %06h %06h\n", u_dut.corr_carrier, u_dut.corr_subband,
                    u_dut.beam_power, u_dut.beam_cross_re, u_dut.beam_cross_im);
        end
        if (rst_n && u_dut.result_valid) begin
            $fwrite(candidate_file, "%0d %0d %0d %05h %0d\n", u_dut.eval_carrier, u_dut.eval_subband,
                    u_dut.result_index, u_dut.result_metric, u_dut.result_i2);
        end
        if (rst_n && u_dut.corr_start) begin
            $fwrite(subband_file, "%0d start %0d %0d\n", cycle, u_dut.buffer_carrier, u_dut.buffer_subband);
        end
    end

    initial begin
        int phase;
        cycle = 0;
        received = 0;
        hysteresis = settings[0][23:0];
        gap_percent = settings[1];
        ready_percent = settings[2];
        for (int p = 0; p < 4; p++) begin
            limit[p] = 0;
        end
        repeat (8) @(posedge clk);
        rst_n = 1'b1;
        phase = 0;
        while (phases[5*phase+4] != 0) begin
            for (int p = 0; p < 4; p++) begin
                limit[p] = phases[5*phase+p];
            end
            while (received < phases[5*phase+4]) begin
                @(posedge clk);
                if (cycle > 64'd5000000) begin
                    $fatal(1, "time-out with %0d report words", received);
                end
            end
            repeat (20) @(posedge clk);
            @(negedge clk);
            clear = 1'b1;
            @(negedge clk);
            clear = 1'b0;
            phase++;
        end
        $fwrite(subband_file, "%0d end\n", cycle);
        $fclose(report_file);
        $fclose(beam_file);
        $fclose(candidate_file);
        $fclose(subband_file);
        $finish;
    end

endmodule
