// Type I codebook search over the four carriers' subspaces. A round-robin
// arbiter takes one subband at a time into the subspace buffer; the beam
// correlator turns it into per-beam powers and cross terms while the previous
// subband is still being evaluated; the candidate evaluation then feeds the
// read-modify-write of the wideband sums in the carrier's metric memory.
// After a slot's last subband we choose i1 with the hysteresis rule and hand
// the record to the report unit, which reads the subbands' words back. While
// a BIST launch stops the tracker we take no more results and hand over no
// record, and quiet tells the launch when the record under way has gone.
module csi_pmi_search (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         stop,
    input  logic         clear,
    output logic         quiet,
    input  logic         scan_en,
    input  logic [23:0]  hysteresis,

    input  logic [3:0]   res_valid,
    output logic [3:0]   res_ready,
    input  logic [255:0] res_data,
    input  logic [3:0]   res_last,
    input  logic [19:0]  res_subband,
    input  logic [3:0]   res_slot_last,
    input  logic [7:0]   res_rank,

    output logic         report_valid,
    input  logic         report_ready,
    output logic [63:0]  report_data,
    output logic         report_last,

    input  logic         metric0_bist_sel,
    input  logic         metric0_bist_ce,
    input  logic         metric0_bist_we,
    input  logic [7:0]   metric0_bist_addr,
    input  logic [63:0]  metric0_bist_wdata,
    output logic [63:0]  metric0_bist_rdata,
    input  logic         metric1_bist_sel,
    input  logic         metric1_bist_ce,
    input  logic         metric1_bist_we,
    input  logic [7:0]   metric1_bist_addr,
    input  logic [63:0]  metric1_bist_wdata,
    output logic [63:0]  metric1_bist_rdata
);

    // A BIST run holds the search in reset
    logic run_n;

    assign run_n = rst_n && !clear;

    // beam correlation and evaluation handshakes
    logic        corr_busy;
    logic        beams_pending;
    logic        corr_start;
    logic        q_release;
    logic        beam_valid;
    logic        beam_last;
    logic [22:0] beam_power;
    logic [22:0] beam_cross_re;
    logic [22:0] beam_cross_im;
    logic        rotating;

    // arbiter and subspace buffer
    logic       capturing;
    logic [1:0] owner;
    logic [1:0] previous_owner;
    logic       buffer_full;
    logic       found;
    logic [1:0] choice;
    logic       take;
    logic       take_last;
    logic       bist_busy;

    assign bist_busy = metric0_bist_sel || metric1_bist_sel;

    always_comb begin
        found = 1'b0;
        choice = previous_owner;
        for (int offset = 4; offset >= 1; offset--) begin
            if (res_valid[2'(previous_owner + 2'(offset))]) begin
                found = 1'b1;
                choice = 2'(previous_owner + 2'(offset));
            end
        end
    end

    assign res_ready = (capturing && !stop) ? (4'b0001 << owner) : 4'b0000;
    assign take = capturing && !stop && res_valid[owner];
    assign take_last = take && res_last[owner];

    always_ff @(posedge clk) begin
        if (!run_n) begin
            capturing <= 1'b0;
            owner <= '0;
            previous_owner <= 2'd3;
            buffer_full <= 1'b0;
        end
        else begin
            if (!capturing && !buffer_full && !bist_busy && !stop && found) begin
                capturing <= 1'b1;
                owner <= choice;
            end
            if (take_last) begin
                capturing <= 1'b0;
                previous_owner <= owner;
                buffer_full <= 1'b1;
            end
            if (q_release) begin
                buffer_full <= 1'b0;
            end
        end
    end

    // Words 0 to 15 shift in from the top, so word n ends in entry n
    logic [63:0]   q_buffer [16];
    logic [1023:0] q_words;
    logic          buffer_clk;
    logic [63:0]   eig_word;
    logic [1:0]    buffer_carrier;
    logic [4:0]    buffer_subband;
    logic          buffer_slot_last;
    logic [1:0]    buffer_rank;

    csi_clock_gate u_buffer_gate (
        .clk         (clk),
        .enable      (take && !res_last[owner]),
        .test_enable (scan_en),
        .gated_clk   (buffer_clk)
    );

    always_ff @(posedge buffer_clk) begin
        for (int word = 0; word < 15; word++) begin
            q_buffer[word] <= q_buffer[word+1];
        end
        q_buffer[15] <= res_data[64*owner +: 64];
    end

    always_comb begin
        for (int word = 0; word < 16; word++) begin
            q_words[64*word +: 64] = q_buffer[word];
        end
    end

    always_ff @(posedge clk) begin
        if (take_last) begin
            eig_word <= res_data[64*owner +: 64];
            buffer_carrier <= owner;
            buffer_subband <= res_subband[5*owner +: 5];
            buffer_slot_last <= res_slot_last[owner];
            buffer_rank <= res_rank[2*owner +: 2];
        end
    end

    // beam correlation
    logic [1:0]  corr_carrier;
    logic [4:0]  corr_subband;
    logic        corr_slot_last;
    logic [1:0]  corr_rank;
    logic [63:0] corr_eig;

    assign corr_start = buffer_full && !corr_busy && !beams_pending && !rotating;

    always_ff @(posedge clk) begin
        if (corr_start) begin
            corr_carrier <= buffer_carrier;
            corr_subband <= buffer_subband;
            corr_slot_last <= buffer_slot_last;
            corr_rank <= buffer_rank;
            corr_eig <= eig_word;
        end
    end

    csi_beam_correlator u_correlator (
        .clk           (clk),
        .rst_n         (run_n),
        .start         (corr_start),
        .rank          (corr_rank),
        .q_words       (q_words),
        .q_release     (q_release),
        .beam_valid    (beam_valid),
        .beam_last     (beam_last),
        .beam_power    (beam_power),
        .beam_cross_re (beam_cross_re),
        .beam_cross_im (beam_cross_im)
    );

    // candidate evaluation
    typedef enum logic [2:0] {
        EV_IDLE,
        EV_RUN,
        EV_I2,
        EV_WAIT,
        EV_DIFF,
        EV_PICK,
        EV_RECORD
    } eval_state_t;

    eval_state_t eval_state;
    logic        eval_start;
    logic        ahead_valid;
    logic [5:0]  ahead_index;
    logic        result_valid;
    logic        result_last;
    logic [5:0]  result_index;
    logic [18:0] result_metric;
    logic [1:0]  result_i2;

    assign eval_start = beams_pending && (eval_state == EV_IDLE);

    always_ff @(posedge clk) begin
        if (!run_n) begin
            corr_busy <= 1'b0;
            beams_pending <= 1'b0;
        end
        else begin
            if (corr_start) begin
                corr_busy <= 1'b1;
            end
            if (beam_valid && beam_last) begin
                corr_busy <= 1'b0;
                beams_pending <= 1'b1;
            end
            if (eval_start) begin
                beams_pending <= 1'b0;
            end
        end
    end

    csi_candidate_eval u_eval (
        .clk           (clk),
        .rst_n         (run_n),
        .scan_en       (scan_en),
        .beam_valid    (beam_valid),
        .beam_power    (beam_power),
        .beam_cross_re (beam_cross_re),
        .beam_cross_im (beam_cross_im),
        .start         (eval_start),
        .rank          (corr_rank),
        .rotating      (rotating),
        .ahead_valid   (ahead_valid),
        .ahead_index   (ahead_index),
        .result_valid  (result_valid),
        .result_last   (result_last),
        .result_index  (result_index),
        .result_metric (result_metric),
        .result_i2     (result_i2)
    );

    // carrier state
    logic [15:0] slot_count [4];
    logic [3:0]  parity;
    logic [3:0]  history_valid;
    logic [3:0]  history_first [4];
    logic [3:0]  history_second [4];

    // Previous beams mapped to the rank of the subband now starting
    logic [3:0] previous_first;
    logic [3:0] beam_distance;
    logic       map_found;
    logic [5:0] map_candidate;

    assign previous_first = history_first[corr_carrier];
    assign beam_distance = history_second[corr_carrier] - previous_first;

    always_comb begin
        case (corr_rank)
            2'd0: begin
                map_found = history_valid[corr_carrier];
                map_candidate = {2'b00, previous_first};
            end
            2'd1: begin
                map_found = history_valid[corr_carrier] && (beam_distance[1:0] == 2'b00);
                map_candidate = {beam_distance[3:2], previous_first};
            end
            default: begin
                map_found = history_valid[corr_carrier] && (beam_distance[1:0] == 2'b00) && (beam_distance[3:2] != 2'b00);
                map_candidate = {beam_distance[3:2] - 2'd1, previous_first};
            end
        endcase
    end

    // evaluation context
    logic [1:0]  eval_carrier;
    logic [4:0]  eval_subband;
    logic        eval_slot_last;
    logic [1:0]  eval_rank;
    logic        eval_map_found;
    logic [5:0]  eval_map;
    logic        eval_parity;

    always_ff @(posedge clk) begin
        if (eval_start) begin
            eval_carrier <= corr_carrier;
            eval_subband <= corr_subband;
            eval_slot_last <= corr_slot_last;
            eval_rank <= corr_rank;
            eval_map_found <= map_found;
            eval_map <= map_candidate;
            eval_parity <= parity[corr_carrier];
        end
    end

    // best-i2 word: 2 bits per candidate at rank 1, 1 bit at ranks 2 to 4
    logic [63:0] i2_word;
    logic [18:0] even_metric;

    always_ff @(posedge clk) begin
        if (eval_start) begin
            i2_word <= '0;
        end
        else if (result_valid) begin
            // The 2-bit field is decoded because Yosys writes a variable part-select
            // as a select starting below bit 0, which Verilator simulates wrongly.
            if (eval_rank == 2'd0) begin
                for (int candidate = 0; candidate < 16; candidate++) begin
                    if (result_index[3:0] == 4'(candidate)) begin
                        i2_word[2*candidate +: 2] <= result_i2;
                    end
                end
            end
            else begin
                i2_word[result_index] <= result_i2[0];
            end
        end
        if (result_valid && !result_index[0]) begin
            even_metric <= result_metric;
        end
    end

    // metric memory accesses
    // Wideband sums of candidates 2w and 2w + 1 share word w at 192 + 32 h + w
    // (h = carrier bit 0). The per-subband words of one carrier and slot parity
    // start at 48 {h, parity}: the best-i2 word at 2k, the eigenvalue word at 2k + 1.
    logic [63:0] read_data;
    logic        sums_read;
    logic        sums_write;
    logic        i2_write;
    logic        search_access;
    logic        search_write;
    logic        search_memory;
    logic [7:0]  search_address;
    logic [63:0] search_wdata;
    logic [23:0] sum_low;
    logic [23:0] sum_high;
    logic        first_subband;
    logic        report_request;
    logic        report_memory;
    logic [7:0]  report_address;
    logic        report_grant;

    assign sums_read = ahead_valid && !ahead_index[0];
    assign sums_write = result_valid && result_index[0];
    assign i2_write = (eval_state == EV_I2);
    assign first_subband = (eval_subband == 5'd0);

    // Every slot starts its sums afresh, so the memory contents never matter
    assign sum_low = first_subband ? 24'(even_metric) : read_data[23:0] + 24'(even_metric);
    assign sum_high = first_subband ? 24'(result_metric) : read_data[47:24] + 24'(result_metric);

    always_comb begin
        search_access = eval_start || sums_read || sums_write || i2_write;
        search_write = eval_start || sums_write || i2_write;
        search_memory = eval_start ? corr_carrier[1] : eval_carrier[1];
        if (eval_start) begin
            search_address = 8'({corr_carrier[0], parity[corr_carrier]} * 48) + {2'b00, corr_subband, 1'b1};
            search_wdata = corr_eig;
        end
        else if (sums_read || sums_write) begin
            search_address = {2'b11, eval_carrier[0], (sums_read ? ahead_index[5:1] : result_index[5:1])};
            search_wdata = {16'd0, sum_high, sum_low};
        end
        else begin
            search_address = 8'({eval_carrier[0], eval_parity} * 48) + {2'b00, eval_subband, 1'b0};
            search_wdata = i2_word;
        end
    end

    // The report reads in cycles the search leaves free, one read in flight per cycle
    assign report_grant = report_request && !sums_read && !(search_write && (search_memory == report_memory));

    logic [1:0]  command_ce;
    logic [1:0]  command_we;
    logic [7:0]  command_address [2];
    logic [63:0] command_wdata;
    logic        read_select;
    logic        data_select;
    logic [63:0] memory_rdata [2];

    always_ff @(posedge clk) begin
        if (!run_n) begin
            command_ce <= '0;
            command_we <= '0;
        end
        else begin
            for (int memory = 0; memory < 2; memory++) begin
                command_ce[memory] <= (search_access && (search_memory == 1'(memory))) || (report_grant && (report_memory == 1'(memory)));
                command_we[memory] <= search_write && (search_memory == 1'(memory));
            end
        end
    end

    always_ff @(posedge clk) begin
        for (int memory = 0; memory < 2; memory++) begin
            command_address[memory] <= (search_access && (search_memory == 1'(memory))) ? search_address : report_address;
        end
        command_wdata <= search_wdata;
        read_select <= sums_read ? eval_carrier[1] : report_memory;
        data_select <= read_select;
        read_data <= data_select ? memory_rdata[1] : memory_rdata[0];
    end

    csi_sram_256x64 u_metric0 (
        .clk        (clk),
        .ce         (command_ce[0]),
        .we         (command_we[0]),
        .addr       (command_address[0]),
        .wdata      (command_wdata),
        .rdata      (memory_rdata[0]),
        .bist_sel   (metric0_bist_sel),
        .bist_ce    (metric0_bist_ce),
        .bist_we    (metric0_bist_we),
        .bist_addr  (metric0_bist_addr),
        .bist_wdata (metric0_bist_wdata)
    );

    csi_sram_256x64 u_metric1 (
        .clk        (clk),
        .ce         (command_ce[1]),
        .we         (command_we[1]),
        .addr       (command_address[1]),
        .wdata      (command_wdata),
        .rdata      (memory_rdata[1]),
        .bist_sel   (metric1_bist_sel),
        .bist_ce    (metric1_bist_ce),
        .bist_we    (metric1_bist_we),
        .bist_addr  (metric1_bist_addr),
        .bist_wdata (metric1_bist_wdata)
    );

    assign metric0_bist_rdata = memory_rdata[0];
    assign metric1_bist_rdata = memory_rdata[1];

    // choice of i1 from the sums as they are written back
    logic        pair_valid;
    logic        pair_first;
    logic [23:0] pair_sum;
    logic [5:0]  pair_index;
    logic [23:0] best_sum;
    logic [5:0]  best_index;
    logic [23:0] mapped_sum;
    logic        written_sums;
    logic [4:0]  written_word;
    logic [23:0] written_low;
    logic [23:0] written_high;

    assign written_low = command_wdata[23:0];
    assign written_high = command_wdata[47:24];

    always_ff @(posedge clk) begin
        if (!run_n) begin
            written_sums <= 1'b0;
            pair_valid <= 1'b0;
        end
        else begin
            written_sums <= sums_write;
            pair_valid <= written_sums;
        end
    end

    always_ff @(posedge clk) begin
        written_word <= result_index[5:1];
        pair_first <= (written_word == 5'd0);
        pair_sum <= (written_high > written_low) ? written_high : written_low;
        pair_index <= {written_word, written_high > written_low};
        if (written_sums && (written_word == eval_map[5:1])) begin
            mapped_sum <= eval_map[0] ? written_high : written_low;
        end
        if (pair_valid && (pair_first || (pair_sum > best_sum))) begin
            best_sum <= pair_sum;
            best_index <= pair_index;
        end
    end

    logic [23:0] margin;
    logic [5:0]  chosen;
    logic        kept;
    logic        record_ready;
    logic        record_take;
    logic [3:0]  chosen_second;

    always_ff @(posedge clk) begin
        if (eval_state == EV_DIFF) begin
            margin <= best_sum - mapped_sum;
        end
        if (eval_state == EV_PICK) begin
            kept <= eval_map_found && (margin <= hysteresis);
            chosen <= (eval_map_found && (margin <= hysteresis)) ? eval_map : best_index;
        end
    end

    always_ff @(posedge clk) begin
        if (!run_n) begin
            eval_state <= EV_IDLE;
        end
        else begin
            case (eval_state)
                EV_IDLE: begin
                    if (eval_start) begin
                        eval_state <= EV_RUN;
                    end
                end
                EV_RUN: begin
                    if (result_valid && result_last) begin
                        eval_state <= EV_I2;
                    end
                end
                EV_I2: begin
                    eval_state <= eval_slot_last ? EV_WAIT : EV_IDLE;
                end
                EV_WAIT: begin
                    eval_state <= EV_DIFF;
                end
                EV_DIFF: begin
                    eval_state <= EV_PICK;
                end
                EV_PICK: begin
                    eval_state <= EV_RECORD;
                end
                default: begin
                    if (record_take) begin
                        eval_state <= EV_IDLE;
                    end
                end
            endcase
        end
    end

    // record hand-off: the chosen beams become the carrier's previous beams
    assign record_take = (eval_state == EV_RECORD) && record_ready && !stop;
    assign quiet = record_ready;

    assign chosen_second = (eval_rank == 2'd0) ? chosen[3:0]
                         : (eval_rank == 2'd1) ? chosen[3:0] + {chosen[5:4], 2'b00}
                         : chosen[3:0] + {chosen[5:4], 2'b00} + 4'd4;

    always_ff @(posedge clk) begin
        if (!run_n) begin
            history_valid <= '0;
            parity <= '0;
            for (int carrier = 0; carrier < 4; carrier++) begin
                slot_count[carrier] <= '0;
            end
        end
        else if (record_take) begin
            history_valid[eval_carrier] <= 1'b1;
            parity[eval_carrier] <= !parity[eval_carrier];
            slot_count[eval_carrier] <= slot_count[eval_carrier] + 16'd1;
        end
    end

    always_ff @(posedge clk) begin
        if (record_take) begin
            history_first[eval_carrier] <= chosen[3:0];
            history_second[eval_carrier] <= chosen_second;
        end
    end

    csi_report u_report (
        .clk              (clk),
        .rst_n            (run_n),
        .record_valid     ((eval_state == EV_RECORD) && !stop),
        .record_ready     (record_ready),
        .record_carrier   (eval_carrier),
        .record_slot      (slot_count[eval_carrier]),
        .record_rank      (eval_rank),
        .record_candidate (chosen),
        .record_count     (eval_subband + 5'd1),
        .record_kept      (kept),
        .record_parity    (eval_parity),
        .read_request     (report_request),
        .read_memory      (report_memory),
        .read_address     (report_address),
        .read_grant       (report_grant),
        .read_data        (read_data),
        .report_valid     (report_valid),
        .report_ready     (report_ready),
        .report_data      (report_data),
        .report_last      (report_last)
    );

endmodule
