// Update array: covariance, scaling and the subspace update on LANES multiply-accumulate lanes.
// Each snapshot spreads its 36 upper-triangle terms over the lanes, lane l owning the R
// entries l, l + LANES and so on. After the subband's last snapshot the pipeline drains,
// e follows from the OR of the diagonal sums, and a scaling pass writes R' = R >>> e back
// into the low 18 bits of every entry, with bit 18 of the imaginary part telling whether
// the shift was exact. The update then runs the 32 dot products of V, eight terms each,
// row by row with the lanes side by side on the columns.
module csi_update_array #(
    parameter int LANES = 2
) (
    input  logic          clk,
    input  logic          rst_n,
    input  logic          scan_en,

    input  logic          snap_valid,
    output logic          snap_ready,
    input  logic [191:0]  snap_data,
    input  logic          acc_enable,
    input  logic          subband_first,
    input  logic          subband_last,
    output logic          acc_done,
    output logic [3:0]    exponent,

    input  logic          update_start,
    input  logic [2:0]    step,
    output logic          update_done,

    input  logic          q_write,
    input  logic [3:0]    q_word,
    input  logic [63:0]   q_data,

    output logic [1279:0] v_flat
);

    localparam int ACC_CYCLES = 36 / LANES;
    localparam int GROUPS = (4 + LANES - 1) / LANES;
    localparam int UPDATE_CYCLES = 64 * GROUPS;
    localparam int TAG = 6;
    localparam int LAST_LANE = 3 % LANES;
    localparam int LAST_ROUND = 7 * GROUPS + 3 / LANES;

    // entry tables
    typedef logic [2:0] port_table_t [36];
    typedef logic [5:0] entry_table_t [64];

    function automatic port_table_t make_rows();
        port_table_t rows;
        int m;
        m = 0;
        for (int i = 0; i < 8; i++) begin
            for (int j = i; j < 8; j++) begin
                rows[m] = 3'(i);
                m++;
            end
        end
        return rows;
    endfunction

    function automatic port_table_t make_columns();
        port_table_t columns;
        int m;
        m = 0;
        for (int i = 0; i < 8; i++) begin
            for (int j = i; j < 8; j++) begin
                columns[m] = 3'(j);
                m++;
            end
        end
        return columns;
    endfunction

    // entry of (i, k) in the full matrix, from either triangle
    function automatic entry_table_t make_entries();
        entry_table_t entries;
        int m;
        m = 0;
        for (int i = 0; i < 8; i++) begin
            for (int j = i; j < 8; j++) begin
                entries[8 * i + j] = 6'(m);
                entries[8 * j + i] = 6'(m);
                m++;
            end
        end
        return entries;
    endfunction

    localparam port_table_t ENTRY_ROW = make_rows();
    localparam port_table_t ENTRY_COLUMN = make_columns();
    localparam entry_table_t ENTRY = make_entries();

    // phases
    typedef enum logic [2:0] {
        PHASE_ACCUMULATE,
        PHASE_DRAIN,
        PHASE_SCALE,
        PHASE_READY,
        PHASE_UPDATE
    } phase_t;

    phase_t     phase;
    logic [7:0] count;
    logic       snap_busy;
    logic       snap_first_held;
    logic       snap_last_held;
    logic       accept;
    logic       issue_accumulate;
    logic [5:0] issue_cycle;
    logic       issue_first;
    logic       issue_end;
    logic       scaling;

    assign snap_ready = phase == PHASE_ACCUMULATE && !snap_busy && acc_enable;
    assign accept = snap_valid && snap_ready;
    assign issue_accumulate = accept || snap_busy;
    assign issue_cycle = accept ? 6'd0 : count[5:0];
    assign issue_first = accept ? subband_first : snap_first_held;
    assign issue_end = accept ? subband_last : snap_last_held;
    assign scaling = phase == PHASE_SCALE;
    assign acc_done = phase == PHASE_READY;

    // The scaling pass picks an entry, reads it into the lane a cycle later and writes it
    // back shifted a cycle after that. Its last write falls in the second ready cycle,
    // still ahead of the update's first R' read.
    logic       scale_read;
    logic       scale_write;
    logic [5:0] scale_read_cycle;
    logic [5:0] scale_cycle;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            scale_read <= 1'b0;
            scale_write <= 1'b0;
        end
        else begin
            scale_read <= scaling;
            scale_write <= scale_read;
        end
    end

    always_ff @(posedge clk) begin
        scale_read_cycle <= count[5:0];
        scale_cycle <= scale_read_cycle;
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            phase <= PHASE_ACCUMULATE;
            count <= '0;
            snap_busy <= 1'b0;
            snap_first_held <= 1'b0;
            snap_last_held <= 1'b0;
        end
        else begin
            if (accept) begin
                snap_first_held <= subband_first;
                snap_last_held <= subband_last;
            end
            case (phase)
                PHASE_ACCUMULATE: begin
                    if (issue_accumulate) begin
                        if (issue_cycle == 6'(ACC_CYCLES - 1)) begin
                            snap_busy <= 1'b0;
                            count <= '0;
                            if (issue_end) begin
                                phase <= PHASE_DRAIN;
                            end
                        end
                        else begin
                            snap_busy <= 1'b1;
                            count <= 8'(issue_cycle) + 8'd1;
                        end
                    end
                end
                // The last sums reach R four cycles after their issue.
                PHASE_DRAIN: begin
                    if (count == 8'd3) begin
                        phase <= PHASE_SCALE;
                        count <= '0;
                    end
                    else begin
                        count <= count + 8'd1;
                    end
                end
                PHASE_SCALE: begin
                    if (count == 8'(ACC_CYCLES - 1)) begin
                        phase <= PHASE_READY;
                        count <= '0;
                    end
                    else begin
                        count <= count + 8'd1;
                    end
                end
                PHASE_READY: begin
                    if (update_start) begin
                        phase <= PHASE_UPDATE;
                    end
                end
                PHASE_UPDATE: begin
                    if (count == 8'(UPDATE_CYCLES - 1)) begin
                        phase <= PHASE_ACCUMULATE;
                        count <= '0;
                    end
                    else begin
                        count <= count + 8'd1;
                    end
                end
                default: begin
                    phase <= PHASE_ACCUMULATE;
                end
            endcase
        end
    end

    // snapshot register
    logic         snap_clk;
    logic [191:0] snapshot;

    csi_clock_gate u_snapshot_gate (
        .clk         (clk),
        .enable      (accept),
        .test_enable (scan_en),
        .gated_clk   (snap_clk)
    );

    always_ff @(posedge snap_clk) begin
        snapshot <= snap_data;
    end

    // working subspace Q, one gated group per store word
    logic [63:0] q_words [16];

    for (genvar w = 0; w < 16; w++) begin : g_q
        logic q_clk;

        csi_clock_gate u_gate (
            .clk         (clk),
            .enable      (q_write && q_word == 4'(w)),
            .test_enable (scan_en),
            .gated_clk   (q_clk)
        );

        logic [63:0] word;

        always_ff @(posedge q_clk) begin
            word <= q_data;
        end

        assign q_words[w] = word;
    end

    // covariance entries
    logic [31:0] r_re [36];
    logic [31:0] r_im [36];
    logic [31:0] write_re [LANES];
    logic [31:0] write_im [LANES];
    logic        write_valid [LANES];
    logic [5:0]  write_cycle [LANES];

    for (genvar m = 0; m < 36; m++) begin : g_r
        localparam int OWNER = m % LANES;
        localparam int CYCLE = m / LANES;

        logic r_clk;

        csi_clock_gate u_gate (
            .clk         (clk),
            .enable      (write_valid[OWNER] && write_cycle[OWNER] == 6'(CYCLE)),
            .test_enable (scan_en),
            .gated_clk   (r_clk)
        );

        logic [31:0] stored_re;

        always_ff @(posedge r_clk) begin
            stored_re <= write_re[OWNER];
        end

        assign r_re[m] = stored_re;

        // Diagonal entries are real, so they keep no imaginary part.
        if (ENTRY_ROW[m] == ENTRY_COLUMN[m]) begin : g_diagonal
            assign r_im[m] = '0;
        end
        else begin : g_off_diagonal
            logic [31:0] stored_im;

            always_ff @(posedge r_clk) begin
                stored_im <= write_im[OWNER];
            end

            assign r_im[m] = stored_im;
        end
    end

    // shared issue select
    // In the update every lane works on the same row i and term k, lane l on column
    // group * LANES + l, so one multiplexer serves R'[i][k] to all lanes.
    logic [4:0]     update_round;
    logic [2:0]     update_term;
    logic [2:0]     update_row;
    logic [2:0]     update_inner;
    logic [1:0]     update_group;
    logic           select_update;
    logic           select_first;
    logic           select_last;
    logic           select_lower;
    logic [TAG-1:0] select_tag;
    logic [35:0]    select_entry;

    assign update_round = count[7:3];
    assign update_term = count[2:0];
    assign update_row = 3'(update_round / GROUPS);
    assign update_group = 2'(update_round % GROUPS);
    assign update_inner = update_row + update_term;

    always_ff @(posedge clk) begin
        if (phase == PHASE_UPDATE) begin
            select_update <= 1'b1;
            select_first <= update_term == 3'd0;
            select_last <= update_term == 3'd7;
            select_lower <= update_row > update_inner;
            select_tag <= TAG'(update_round);
            for (int m = 0; m < 36; m++) begin
                select_entry[m] <= ENTRY[{update_row, update_inner}] == 6'(m);
            end
        end
        else if (issue_accumulate) begin
            select_update <= 1'b0;
            select_first <= issue_first;
            select_tag <= issue_cycle;
        end
    end

    // R'[i][k] operand
    // Below the diagonal the imaginary part of R'[i][k] is (-im R[k][i]) >>> e, which is
    // -F when the shift dropped no ones and ~F otherwise (F = im R[k][i] >>> e, as
    // stored). The first case runs as conj(R'[k][i]) * Q, the second as a plain product
    // with the inverted field.
    logic [18:0] entry_im;
    logic        entry_exact;
    logic [17:0] update_a_re;
    logic [17:0] update_a_im;
    logic        update_conj;

    // select_entry is one-hot, as it fans out to 37 bits of all 36 entries.
    always_comb begin
        entry_im = '0;
        update_a_re = '0;
        for (int m = 0; m < 36; m++) begin
            entry_im = entry_im | (r_im[m][18:0] & {19{select_entry[m]}});
            update_a_re = update_a_re | (r_re[m][17:0] & {18{select_entry[m]}});
        end
    end

    assign entry_exact = entry_im[18];
    assign update_a_im = entry_im[17:0] ^ {18{select_lower && !entry_exact}};
    assign update_conj = select_lower && entry_exact;

    // lanes
    logic             sum_valid [LANES];
    logic             sum_first [LANES];
    logic [TAG-1:0]   sum_tag [LANES];
    logic [31:0]      sum_out_re [LANES];
    logic [31:0]      sum_out_im [LANES];
    logic             result_valid [LANES];
    logic [TAG-1:0]   result_tag [LANES];
    logic [19:0]      result_re [LANES];
    logic [19:0]      result_im [LANES];
    logic [30:0]      diagonal_bits [LANES];

    for (genvar l = 0; l < LANES; l++) begin : g_lane
        // covariance entry of this lane
        logic        select_valid;
        logic [2:0]  select_row;
        logic [2:0]  select_column;
        logic [5:0]  entry;
        logic [4:0]  update_half;
        logic [31:0] q_pick;

        assign entry = 6'(issue_cycle * LANES + l);
        assign update_half = {2'(update_group * LANES + l), update_inner};

        // Q[k][j] is picked by a one-hot register over the 32 stored halves.
        always_ff @(posedge clk) begin
            if (phase == PHASE_UPDATE) begin
                q_pick <= 32'(1) << update_half;
            end
        end

        always_ff @(posedge clk) begin
            if (!rst_n) begin
                select_valid <= 1'b0;
            end
            else begin
                select_valid <= (phase == PHASE_ACCUMULATE && issue_accumulate)
                             || (phase == PHASE_UPDATE && 32'(update_group) * LANES + l < 4);
            end
        end

        always_ff @(posedge clk) begin
            if (issue_accumulate) begin
                select_row <= ENTRY_ROW[entry];
                select_column <= ENTRY_COLUMN[entry];
            end
        end

        // operands
        // Covariance terms are conj(h[j]) * h[i], update terms R'[i][k] * Q[k][j].
        logic [17:0] a_re;
        logic [17:0] a_im;
        logic [15:0] b_re;
        logic [15:0] b_im;
        logic        conj;
        logic [31:0] q_value;

        always_comb begin
            q_value = '0;
            for (int h = 0; h < 32; h++) begin
                q_value = q_value | (q_words[h / 2][32 * (h % 2) +: 32] & {32{q_pick[h]}});
            end
        end

        always_comb begin
            if (select_update) begin
                a_re = update_a_re;
                a_im = update_a_im;
                b_re = q_value[15:0];
                b_im = q_value[31:16];
                conj = update_conj;
            end
            else begin
                a_re = 18'($signed(snapshot[24 * select_column +: 12]));
                a_im = 18'($signed(snapshot[24 * select_column + 12 +: 12]));
                b_re = 16'($signed(snapshot[24 * select_row +: 12]));
                b_im = 16'($signed(snapshot[24 * select_row + 12 +: 12]));
                conj = 1'b1;
            end
        end

        // covariance read for the lane's addend or the scaling pass
        // The entry is picked by a one-hot register, decoded a cycle ahead, because the
        // pick fans out to all 64 bits of 18 entries.
        logic [31:0]           own_re [ACC_CYCLES];
        logic [31:0]           own_im [ACC_CYCLES];
        logic [TAG-1:0]        read_tag;
        logic [5:0]            pick_cycle;
        logic [ACC_CYCLES-1:0] pick;
        logic [31:0]           read_re;
        logic [31:0]           read_im;
        logic [31:0]           held_re;
        logic [31:0]           held_im;
        logic [17:0]           scaled_re;
        logic [17:0]           scaled_im;
        logic                  exact_im;

        for (genvar c = 0; c < ACC_CYCLES; c++) begin : g_own
            assign own_re[c] = r_re[c * LANES + l];
            assign own_im[c] = r_im[c * LANES + l];
        end

        assign pick_cycle = scaling ? count[5:0] : read_tag;

        always_ff @(posedge clk) begin
            for (int c = 0; c < ACC_CYCLES; c++) begin
                pick[c] <= pick_cycle == 6'(c);
            end
        end

        always_comb begin
            read_re = '0;
            read_im = '0;
            for (int c = 0; c < ACC_CYCLES; c++) begin
                read_re = read_re | (own_re[c] & {32{pick[c]}});
                read_im = read_im | (own_im[c] & {32{pick[c]}});
            end
        end

        assign scaled_re = 18'($signed(held_re) >>> exponent);
        assign scaled_im = 18'($signed(held_im) >>> exponent);
        assign exact_im = (held_im & ~(32'hFFFF_FFFF << exponent)) == '0;

        assign write_valid[l] = sum_valid[l] || scale_write;
        assign write_cycle[l] = scale_write ? scale_cycle : sum_tag[l];
        assign write_re[l] = scale_write ? 32'($signed(scaled_re)) : sum_out_re[l];
        assign write_im[l] = scale_write ? {13'd0, exact_im, scaled_im} : sum_out_im[l];

        // diagonal sums seen by this lane
        logic is_diagonal;

        always_comb begin
            is_diagonal = 1'b0;
            for (int c = 0; c < ACC_CYCLES; c++) begin
                if (sum_tag[l] == 6'(c) && ENTRY_ROW[c * LANES + l] == ENTRY_COLUMN[c * LANES + l]) begin
                    is_diagonal = 1'b1;
                end
            end
        end

        assign diagonal_bits[l] = sum_valid[l] && is_diagonal ? sum_out_re[l][30:0] : '0;

        csi_cmac_lane #(
            .TAG_WIDTH (TAG)
        ) u_lane (
            .clk          (clk),
            .rst_n        (rst_n),
            .issue_valid  (select_valid),
            .issue_update (select_update),
            .issue_first  (select_first),
            .issue_last   (select_last),
            .issue_conj   (conj),
            .issue_tag    (select_tag),
            .a_re         (a_re),
            .a_im         (a_im),
            .b_re         (b_re),
            .b_im         (b_im),
            .step         (step),
            .read_tag     (read_tag),
            .read_hold    (scale_read),
            .read_re      (read_re),
            .read_im      (read_im),
            .held_re      (held_re),
            .held_im      (held_im),
            .sum_valid    (sum_valid[l]),
            .sum_first    (sum_first[l]),
            .sum_tag      (sum_tag[l]),
            .sum_out_re   (sum_out_re[l]),
            .sum_out_im   (sum_out_im[l]),
            .result_valid (result_valid[l]),
            .result_tag   (result_tag[l]),
            .result_re    (result_re[l]),
            .result_im    (result_im[l])
        );
    end

    // subband exponent
    // The diagonal sums only grow, so the OR of every diagonal sum written in the subband
    // has the bit length of the largest final one.
    logic [30:0] diagonal_or;
    logic [30:0] diagonal_next;
    logic        subband_start;

    assign subband_start = sum_valid[0] && sum_first[0] && sum_tag[0] == '0;

    always_comb begin
        diagonal_next = subband_start ? '0 : diagonal_or;
        for (int l = 0; l < LANES; l++) begin
            diagonal_next = diagonal_next | diagonal_bits[l];
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            diagonal_or <= '0;
        end
        else begin
            diagonal_or <= diagonal_next;
        end
    end

    // The exponent is registered, as it steers the scaling shifters of every lane. The
    // drain leaves it a cycle to settle before the first scaled write.
    logic [3:0] exponent_next;

    always_comb begin
        exponent_next = '0;
        for (int b = 17; b < 31; b++) begin
            if (diagonal_or[b]) begin
                exponent_next = 4'(b - 16);
            end
        end
    end

    always_ff @(posedge clk) begin
        exponent <= exponent_next;
    end

    // update result V
    for (genvar d = 0; d < 32; d++) begin : g_v
        localparam int ROW = d / 4;
        localparam int COLUMN = d % 4;
        localparam int OWNER = COLUMN % LANES;
        localparam int ROUND = ROW * GROUPS + COLUMN / LANES;

        logic v_clk;

        csi_clock_gate u_gate (
            .clk         (clk),
            .enable      (result_valid[OWNER] && result_tag[OWNER] == TAG'(ROUND)),
            .test_enable (scan_en),
            .gated_clk   (v_clk)
        );

        logic [19:0] value_re;
        logic [19:0] value_im;

        always_ff @(posedge v_clk) begin
            value_re <= result_re[OWNER];
            value_im <= result_im[OWNER];
        end

        assign v_flat[40 * (8 * COLUMN + ROW) +: 40] = {value_im, value_re};
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            update_done <= 1'b0;
        end
        else begin
            update_done <= result_valid[LAST_LANE] && result_tag[LAST_LANE] == TAG'(LAST_ROUND);
        end
    end

endmodule
