// Classical Gram-Schmidt over the first rank columns of V, with eigenvalue
// estimates from the column norms
//
// Two complex multipliers take one row each per cycle, so an 8-row dot
// product, projection, norm or scaling issues in four cycles. Column j runs
// on a fixed 39-cycle schedule that starts when the first rows of q_(j-1)
// are ready: its last coefficient, the projection, the norm, the inverse
// square root and the scaling. The coefficients and projections of the
// earlier columns are worked ahead while the column waits for its inverse
// square root, and each scaled row pair goes straight out as a store word.
// At rank 4 the last normalized word goes out 147 cycles after start.
module csi_orthonormalizer (
    input  logic          clk,
    input  logic          rst_n,
    input  logic          start,
    input  logic [1:0]    rank,
    input  logic [2:0]    step,
    input  logic [3:0]    exponent,
    input  logic [1279:0] v_flat,
    output logic          busy,
    output logic          v_release,
    output logic          wb_valid,
    output logic [4:0]    wb_word,
    output logic [63:0]   wb_data,
    output logic          wb_column_done,
    output logic          done
);

    localparam int LANES = 2;

    // schedule within a column, in cycles from the first dot product issue
    // An operation issued at phase t has its operands registered at the end
    // of t, its products at t + 1, and its three result stages at t + 2 to
    // t + 4. A dot product's coefficient is ready 8 cycles after its first
    // issue, a projection's first residual rows 5 cycles after.
    localparam int ROOT_LATENCY = 12;
    localparam int PHASE_DOT = 0;
    localparam int PHASE_PROJECT = PHASE_DOT + 8;
    localparam int PHASE_NORM = PHASE_PROJECT + 5;
    localparam int PHASE_AHEAD_DOT = PHASE_NORM + 4;
    localparam int PHASE_AHEAD_PROJECT = PHASE_AHEAD_DOT + 8;
    localparam int PHASE_ROOT = PHASE_NORM + 9;
    localparam int PHASE_SCALE = PHASE_ROOT + ROOT_LATENCY;
    localparam int PERIOD = PHASE_SCALE + 5;
    localparam int PHASE_NEXT_LOAD = PHASE_AHEAD_DOT - 1;
    localparam int PHASE_IDENTITY = PHASE_NORM;
    localparam int PHASE_EIGEN_WORD = 3;

    typedef enum logic [2:0] {
        OP_NONE,
        OP_DOT,
        OP_PROJECT,
        OP_NORM,
        OP_SCALE
    } operation_t;

    typedef struct packed {
        operation_t op;
        logic [1:0] group;
        logic [1:0] index;
        logic       final_term;
    } descriptor_t;

    // control
    logic        active;
    logic [5:0]  phase;
    logic [2:0]  column;
    logic [2:0]  columns;
    logic [2:0]  step_q;
    logic [3:0]  exponent_q;

    // pipeline, from issue (0) to the last result stage (4)
    descriptor_t stage [5];

    // results
    // q of column j, row i at index 8j + i; q_3 is never read back
    logic [15:0] q_re [24];
    logic [15:0] q_im [24];
    logic [21:0] coefficient_re [3];
    logic [21:0] coefficient_im [3];
    logic [19:0] next_re [8];
    logic [19:0] next_im [8];
    logic [21:0] residual_re [8];
    logic [21:0] residual_im [8];
    logic [39:0] accumulator_re [8];
    logic [39:0] accumulator_im [8];
    logic [47:0] dot_re_sum;
    logic [47:0] dot_re_carry;
    logic [39:0] dot_im_sum;
    logic [39:0] dot_im_carry;
    logic [39:0] dot_total_re;
    logic [39:0] dot_total_im;
    logic [47:0] norm_sum;
    logic [47:0] norm_carry;
    logic [24:0] norm_low;
    logic [23:0] norm_high_sum;
    logic [23:0] norm_high_carry;
    logic [47:0] norm;
    logic [39:0] lane_sum_re [LANES];
    logic [39:0] lane_carry_re [LANES];
    logic [39:0] lane_sum_im [LANES];
    logic [39:0] lane_carry_im [LANES];
    logic [39:0] lane_total_re [LANES];
    logic [39:0] lane_total_im [LANES];
    logic [15:0] eigenvalue [4];

    // inverse square root
    logic        root_start;
    logic [15:0] root;
    logic [4:0]  half_exponent;
    logic        tiny;

    function automatic logic signed [19:0] v_value(input logic [1279:0] flat, input int row, input int column_index,
                                                   input logic imaginary);
        return flat[40*(8*column_index+row)+20*imaginary+:20];
    endfunction

    function automatic descriptor_t describe(input operation_t op, input logic [1:0] group, input logic [1:0] index,
                                             input logic final_term);
        descriptor_t descriptor;
        descriptor.op = op;
        descriptor.group = group;
        descriptor.index = index;
        descriptor.final_term = final_term;
        return descriptor;
    endfunction

    function automatic logic signed [21:0] saturate22(input logic signed [27:0] value);
        if (value[27:21] != {7{value[27]}}) begin
            return {value[27], {21{~value[27]}}};
        end
        return value[21:0];
    endfunction

    // sequence
    // The counters' next values are decoded, so that the operand selects and
    // the accumulator load come straight from flops.
    logic       next_active;
    logic [5:0] next_phase;
    logic [2:0] next_column;
    logic [2:0] next_columns;

    always_comb begin
        next_active = active;
        next_phase = phase;
        next_column = column;
        next_columns = columns;
        if (start && !active) begin
            next_active = 1'b1;
            next_phase = 6'(PHASE_NORM);
            next_column = '0;
            next_columns = {1'b0, rank} + 3'd1;
        end
        else if (active) begin
            if (column == columns && phase == 6'(PHASE_EIGEN_WORD + 1)) begin
                next_active = 1'b0;
            end
            if (phase == 6'(PERIOD - 1)) begin
                next_phase = '0;
                next_column = column + 3'd1;
            end
            else begin
                next_phase = phase + 6'd1;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            active <= 1'b0;
            phase <= '0;
            column <= '0;
        end
        else begin
            active <= next_active;
            phase <= next_phase;
            column <= next_column;
        end
    end

    always_ff @(posedge clk) begin
        if (start && !active) begin
            columns <= next_columns;
            step_q <= step;
            exponent_q <= exponent;
        end
    end

    assign busy = active;

    // issue decode
    descriptor_t next_issue;

    always_comb begin
        logic       ahead;
        logic [5:0] offset;

        next_issue = describe(OP_NONE, 2'd0, 2'd0, 1'b0);
        offset = '0;
        ahead = (next_column != 3'd0) && (next_column + 3'd1 < next_columns);

        if (next_active && next_column < next_columns) begin
            if (next_column != 3'd0 && next_phase < 6'(PHASE_DOT + 4)) begin
                offset = next_phase - 6'(PHASE_DOT);
                next_issue = describe(OP_DOT, offset[1:0], 2'(next_column - 3'd1), 1'b0);
            end
            if (next_column != 3'd0 && next_phase >= 6'(PHASE_PROJECT) && next_phase < 6'(PHASE_PROJECT + 4)) begin
                offset = next_phase - 6'(PHASE_PROJECT);
                next_issue = describe(OP_PROJECT, offset[1:0], 2'(next_column - 3'd1), 1'b1);
            end
            if (next_phase >= 6'(PHASE_NORM) && next_phase < 6'(PHASE_NORM + 4)) begin
                offset = next_phase - 6'(PHASE_NORM);
                next_issue = describe(OP_NORM, offset[1:0], 2'd0, 1'b0);
            end
            if (ahead && next_phase >= 6'(PHASE_AHEAD_DOT)
                && next_phase < 6'(PHASE_AHEAD_DOT) + 6'({next_column[1:0], 2'b00})) begin
                offset = next_phase - 6'(PHASE_AHEAD_DOT);
                next_issue = describe(OP_DOT, offset[1:0], offset[3:2], 1'b0);
            end
            if (ahead && next_phase >= 6'(PHASE_AHEAD_PROJECT)
                && next_phase < 6'(PHASE_AHEAD_PROJECT) + 6'({next_column[1:0], 2'b00})) begin
                offset = next_phase - 6'(PHASE_AHEAD_PROJECT);
                next_issue = describe(OP_PROJECT, offset[1:0], offset[3:2], 1'b0);
            end
            if (next_phase >= 6'(PHASE_SCALE) && next_phase < 6'(PHASE_SCALE + 4)) begin
                offset = next_phase - 6'(PHASE_SCALE);
                next_issue = describe(OP_SCALE, offset[1:0], next_column[1:0], 1'b0);
            end
        end
    end

    logic       next_load;
    logic       accumulator_load;
    logic [1:0] next_column_index;

    // next column of V
    // It is loaded before the coefficients of the next column are worked
    // ahead, and serves them, the accumulator load and the next column's
    // last coefficient, so V is read only here.
    always_ff @(posedge clk) begin
        if (next_load) begin
            for (int i = 0; i < 8; i++) begin
                next_re[i] <= v_value(v_flat, i, int'(next_column_index), 1'b0);
                next_im[i] <= v_value(v_flat, i, int'(next_column_index), 1'b1);
            end
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            for (int s = 0; s < 5; s++) begin
                stage[s].op <= OP_NONE;
            end
            next_load <= 1'b0;
            accumulator_load <= 1'b0;
        end
        else begin
            stage[0].op <= next_issue.op;
            for (int s = 1; s < 5; s++) begin
                stage[s].op <= stage[s-1].op;
            end
            next_load <= next_active && next_phase == 6'(PHASE_NEXT_LOAD) && next_column + 3'd1 < next_columns;
            accumulator_load <= next_load;
        end
        stage[0].group <= next_issue.group;
        stage[0].index <= next_issue.index;
        stage[0].final_term <= next_issue.final_term;
        for (int s = 1; s < 5; s++) begin
            stage[s].group <= stage[s-1].group;
            stage[s].index <= stage[s-1].index;
            stage[s].final_term <= stage[s-1].final_term;
        end
        next_column_index <= next_column[1:0] + 2'd1;
    end

    // complex multipliers
    // real part: a_re * b0 + a_im * b1; imaginary part: a_re * b2 + a_im * b3
    // The operands are loaded every cycle, since an idle cycle's products are
    // never used.
    logic [4*LANES+1:0][47:0] dot_re_terms;
    logic [4*LANES+1:0][39:0] dot_im_terms;
    logic [LANES-1:0][3:0][47:0] product_sum;
    logic [LANES-1:0][3:0][47:0] product_carry;
    logic [3:0] operand_negate;

    // negated products: -(a_re * b2) in a dot product, -(a_re * b0), -(a_re * b2)
    // and -(a_im * b3) in a projection
    always_comb begin
        case (stage[0].op)
            OP_DOT: operand_negate = 4'b0100;
            OP_PROJECT: operand_negate = 4'b1101;
            default: operand_negate = 4'b0000;
        endcase
    end

    for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
        logic [2:0]  row;
        logic [21:0] operand_re;
        logic [21:0] operand_im;
        logic [3:0][15:0] operand_b;

        // operands
        assign row = {stage[0].group, 1'(lane)};

        always_comb begin
            case (stage[0].op)
                OP_DOT: begin
                    operand_re = 22'(signed'(next_re[row]));
                    operand_im = 22'(signed'(next_im[row]));
                    operand_b[0] = q_re[{stage[0].index, row}];
                    operand_b[1] = q_im[{stage[0].index, row}];
                    operand_b[2] = q_im[{stage[0].index, row}];
                    operand_b[3] = q_re[{stage[0].index, row}];
                end
                OP_PROJECT: begin
                    operand_re = coefficient_re[stage[0].index];
                    operand_im = coefficient_im[stage[0].index];
                    operand_b[0] = q_re[{stage[0].index, row}];
                    operand_b[1] = q_im[{stage[0].index, row}];
                    operand_b[2] = q_im[{stage[0].index, row}];
                    operand_b[3] = q_re[{stage[0].index, row}];
                end
                OP_NORM: begin
                    operand_re = residual_re[row];
                    operand_im = residual_im[row];
                    operand_b[0] = {1'b0, residual_re[row][14:0]};
                    operand_b[1] = {1'b0, residual_im[row][14:0]};
                    operand_b[2] = 16'(signed'(residual_re[row][21:15]));
                    operand_b[3] = 16'(signed'(residual_im[row][21:15]));
                end
                default: begin
                    operand_re = residual_re[row];
                    operand_im = residual_im[row];
                    operand_b[0] = root;
                    operand_b[1] = '0;
                    operand_b[2] = '0;
                    operand_b[3] = root;
                end
            endcase
        end

        // The norm needs the real part's products in 48 bits, and the
        // imaginary part's, shifted by 15, in 33. Every other sum fits 40
        // bits, because |q[i]| stays within 2^14 plus the root's error.
        for (genvar term = 0; term < 4; term++) begin : g_term
            localparam int WIDTH = term < 2 ? 48 : 40;
            logic [WIDTH-1:0] sum;
            logic [WIDTH-1:0] carry;

            csi_booth_multiplier #(
                .TERMS   (1),
                .A_WIDTH (22),
                .B_WIDTH (16),
                .WIDTH   (WIDTH)
            ) u_multiplier (
                .clk    (clk),
                .load   (1'b1),
                .a      (term % 2 == 0 ? operand_re : operand_im),
                .b      (operand_b[term]),
                .negate (operand_negate[term]),
                .sum    (sum),
                .carry  (carry)
            );

            assign product_sum[lane][term] = 48'(sum);
            assign product_carry[lane][term] = 48'(carry);
        end

        assign dot_re_terms[4*lane] = product_sum[lane][0];
        assign dot_re_terms[4*lane+1] = product_carry[lane][0];
        assign dot_re_terms[4*lane+2] = product_sum[lane][1];
        assign dot_re_terms[4*lane+3] = product_carry[lane][1];
        assign dot_im_terms[4*lane] = product_sum[lane][2][39:0];
        assign dot_im_terms[4*lane+1] = product_carry[lane][2][39:0];
        assign dot_im_terms[4*lane+2] = product_sum[lane][3][39:0];
        assign dot_im_terms[4*lane+3] = product_carry[lane][3][39:0];
    end

    // dot product accumulation, and the first reduction of a norm
    // A dot product's first rows start from 2^13 for the rounding, a norm's
    // rows from zero, as the norm accumulates further down.
    logic [47:0] dot_re_next_sum;
    logic [47:0] dot_re_next_carry;
    logic [39:0] dot_im_next_sum;
    logic [39:0] dot_im_next_carry;

    always_comb begin
        dot_re_terms[4*LANES] = dot_re_sum;
        dot_re_terms[4*LANES+1] = dot_re_carry;
        dot_im_terms[4*LANES] = dot_im_sum;
        dot_im_terms[4*LANES+1] = dot_im_carry;
        if (stage[2].op != OP_DOT || stage[2].group == 2'd0) begin
            dot_re_terms[4*LANES] = (stage[2].op == OP_DOT) ? 48'd8192 : 48'd0;
            dot_re_terms[4*LANES+1] = '0;
            dot_im_terms[4*LANES] = (stage[2].op == OP_DOT) ? 40'd8192 : 40'd0;
            dot_im_terms[4*LANES+1] = '0;
        end
    end

    csi_carry_save_tree #(
        .INPUTS (4 * LANES + 2),
        .WIDTH  (48)
    ) u_dot_re (
        .operands (dot_re_terms),
        .sum      (dot_re_next_sum),
        .carry    (dot_re_next_carry)
    );

    csi_carry_save_tree #(
        .INPUTS (4 * LANES + 2),
        .WIDTH  (40)
    ) u_dot_im (
        .operands (dot_im_terms),
        .sum      (dot_im_next_sum),
        .carry    (dot_im_next_carry)
    );

    always_ff @(posedge clk) begin
        dot_re_sum <= dot_re_next_sum;
        dot_re_carry <= dot_re_next_carry;
        dot_im_sum <= dot_im_next_sum;
        dot_im_carry <= dot_im_next_carry;
        dot_total_re <= dot_re_sum[39:0] + dot_re_carry[39:0];
        dot_total_im <= dot_im_sum + dot_im_carry;
        if (stage[4].op == OP_DOT && stage[4].group == 2'd3) begin
            coefficient_re[stage[4].index] <= saturate22(28'(signed'(dot_total_re) >>> 14));
            coefficient_im[stage[4].index] <= saturate22(28'(signed'(dot_total_im) >>> 14));
        end
    end

    // projection, residual and scaling
    // One tree and adder per lane and part serve both. A projection adds the
    // products to the row's accumulator, which is written back two cycles
    // later. A scaling adds the rounding bit E/2, since the product is
    // rounded at bit E/2 + 1.
    logic [39:0] rounding;
    logic [4:0]  shift;

    // The root's exponent changes only with a new norm, long before scaling.
    always_ff @(posedge clk) begin
        rounding <= 40'd1 << half_exponent;
        shift <= half_exponent - 5'd7;
    end

    for (genvar lane = 0; lane < LANES; lane++) begin : g_lane_sum
        logic [2:0]       row;
        logic [4:0][39:0] terms_re;
        logic [4:0][39:0] terms_im;
        logic [39:0]      next_sum_re;
        logic [39:0]      next_carry_re;
        logic [39:0]      next_sum_im;
        logic [39:0]      next_carry_im;

        assign row = {stage[2].group, 1'(lane)};
        assign terms_re = {(stage[2].op == OP_SCALE) ? rounding : accumulator_re[row],
                           product_carry[lane][1][39:0], product_sum[lane][1][39:0],
                           product_carry[lane][0][39:0], product_sum[lane][0][39:0]};
        assign terms_im = {(stage[2].op == OP_SCALE) ? rounding : accumulator_im[row],
                           product_carry[lane][3][39:0], product_sum[lane][3][39:0],
                           product_carry[lane][2][39:0], product_sum[lane][2][39:0]};

        csi_carry_save_tree #(
            .INPUTS (5),
            .WIDTH  (40)
        ) u_lane_re (
            .operands (terms_re),
            .sum      (next_sum_re),
            .carry    (next_carry_re)
        );

        csi_carry_save_tree #(
            .INPUTS (5),
            .WIDTH  (40)
        ) u_lane_im (
            .operands (terms_im),
            .sum      (next_sum_im),
            .carry    (next_carry_im)
        );

        always_ff @(posedge clk) begin
            lane_sum_re[lane] <= next_sum_re;
            lane_carry_re[lane] <= next_carry_re;
            lane_sum_im[lane] <= next_sum_im;
            lane_carry_im[lane] <= next_carry_im;
            lane_total_re[lane] <= lane_sum_re[lane] + lane_carry_re[lane];
            lane_total_im[lane] <= lane_sum_im[lane] + lane_carry_im[lane];
        end
    end

    always_ff @(posedge clk) begin
        logic [2:0] row;

        for (int lane = 0; lane < LANES; lane++) begin
            row = {stage[4].group, 1'(lane)};
            if (stage[4].op == OP_PROJECT) begin
                accumulator_re[row] <= lane_total_re[lane];
                accumulator_im[row] <= lane_total_im[lane];
                if (stage[4].final_term) begin
                    residual_re[row] <= saturate22(28'(signed'(lane_total_re[lane]) >>> 14));
                    residual_im[row] <= saturate22(28'(signed'(lane_total_im[lane]) >>> 14));
                end
            end
        end

        // V * 2^14 + 2^13 - 1, so that flooring the total gives V - rnd(sum, 14)
        if (accumulator_load) begin
            for (int i = 0; i < 8; i++) begin
                accumulator_re[i] <= 40'(signed'({next_re[i], 14'h1FFF}));
                accumulator_im[i] <= 40'(signed'({next_im[i], 14'h1FFF}));
            end
        end

        if (start && !active) begin
            for (int i = 0; i < 8; i++) begin
                residual_re[i] <= 22'(v_value(v_flat, i, 0, 1'b0));
                residual_im[i] <= 22'(v_value(v_flat, i, 0, 1'b1));
            end
        end
    end

    // squared norm
    // The real part's rows give the low products of each square, the
    // imaginary part's the high ones.
    logic [5:0][47:0] norm_terms;
    logic [47:0]      norm_next_sum;
    logic [47:0]      norm_next_carry;

    always_comb begin
        norm_terms[0] = dot_re_sum;
        norm_terms[1] = dot_re_carry;
        norm_terms[2] = {dot_im_sum[32:0], 15'd0};
        norm_terms[3] = {dot_im_carry[32:0], 15'd0};
        norm_terms[4] = norm_sum;
        norm_terms[5] = norm_carry;
        if (stage[3].group == 2'd0) begin
            norm_terms[4] = '0;
            norm_terms[5] = '0;
        end
    end

    csi_carry_save_tree #(
        .INPUTS (6),
        .WIDTH  (48)
    ) u_norm (
        .operands (norm_terms),
        .sum      (norm_next_sum),
        .carry    (norm_next_carry)
    );

    // The final add is split at bit 24 over two cycles.
    always_ff @(posedge clk) begin
        norm_sum <= norm_next_sum;
        norm_carry <= norm_next_carry;
        norm_low <= 25'(norm_sum[23:0]) + 25'(norm_carry[23:0]);
        norm_high_sum <= norm_sum[47:24];
        norm_high_carry <= norm_carry[47:24];
        norm <= {norm_high_sum + norm_high_carry + 24'(norm_low[24]), norm_low[23:0]};
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            root_start <= 1'b0;
        end
        else begin
            root_start <= active && column < columns && phase == 6'(PHASE_ROOT - 1);
        end
    end

    csi_inv_sqrt u_inv_sqrt (
        .clk           (clk),
        .rst_n         (rst_n),
        .start         (root_start),
        .norm          (norm),
        .root          (root),
        .half_exponent (half_exponent),
        .tiny          (tiny)
    );

    // normalized column
    // The low 8 bits of the rounded product always go, since E/2 + 1 is at
    // least 8. The 16-bit saturation of q is left out: |u[i]| is at most
    // sqrt(n), so |q[i]| stays within 2^14 plus the root's error and rounding.
    logic [LANES-1:0][15:0] scaled_re;
    logic [LANES-1:0][15:0] scaled_im;

    always_comb begin
        logic [2:0] row;

        for (int lane = 0; lane < LANES; lane++) begin
            row = {stage[4].group, 1'(lane)};
            scaled_re[lane] = 16'(signed'(lane_total_re[lane][37:8]) >>> shift);
            scaled_im[lane] = 16'(signed'(lane_total_im[lane][37:8]) >>> shift);
            if (tiny) begin
                scaled_re[lane] = (row == {1'b0, stage[4].index}) ? 16'h4000 : 16'h0000;
                scaled_im[lane] = 16'h0000;
            end
        end
    end

    always_ff @(posedge clk) begin
        for (int lane = 0; lane < LANES; lane++) begin
            if (stage[4].op == OP_SCALE && stage[4].index != 2'd3) begin
                q_re[{stage[4].index, stage[4].group, 1'(lane)}] <= scaled_re[lane];
                q_im[{stage[4].index, stage[4].group, 1'(lane)}] <= scaled_im[lane];
            end
        end
    end

    // eigenvalue estimates
    logic [45:0] excess;
    logic [5:0]  excess_msb;
    logic        eigen_load;
    logic        eigen_pack;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            eigen_load <= 1'b0;
            eigen_pack <= 1'b0;
        end
        else begin
            eigen_load <= root_start;
            eigen_pack <= eigen_load;
        end
    end

    always_ff @(posedge clk) begin
        logic signed [7:0] e5;
        logic [10:0] aligned;

        if (root_start) begin
            excess <= (norm > 48'h0000_1000_0000) ? 46'(norm - 48'h0000_1000_0000) : '0;
        end

        if (eigen_load) begin
            excess_msb <= '0;
            for (int bit_index = 0; bit_index < 46; bit_index++) begin
                if (excess[bit_index]) begin
                    excess_msb <= 6'(bit_index);
                end
            end
        end

        e5 = 8'(excess_msb) + 8'(step_q) + 8'(exponent_q) - 8'sd14;
        aligned = 11'({excess, 10'd0} >> excess_msb);
        if (start && !active) begin
            for (int j = 0; j < 4; j++) begin
                eigenvalue[j] <= '0;
            end
        end
        else if (eigen_pack) begin
            if (excess == '0 || e5 < 8'sd1) begin
                eigenvalue[column[1:0]] <= '0;
            end
            else if (e5 > 8'sd31) begin
                eigenvalue[column[1:0]] <= 16'hFFFF;
            end
            else begin
                eigenvalue[column[1:0]] <= {e5[4:0], aligned};
            end
        end
    end

    // write-back
    // Words of the identity columns go out early, while column 0 is still in
    // its norm. Each scaled row pair is one word of its column, and the
    // eigenvalue word comes last.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            wb_valid <= 1'b0;
            wb_column_done <= 1'b0;
            done <= 1'b0;
            v_release <= 1'b0;
        end
        else begin
            wb_valid <= 1'b0;
            wb_column_done <= 1'b0;
            done <= active && column == columns && phase == 6'(PHASE_EIGEN_WORD + 1);
            v_release <= (start && !active && rank == 2'd0)
                      || (next_load && next_column_index == 2'(columns - 3'd1));
            if (active && column == 3'd0 && phase >= 6'(PHASE_IDENTITY)
                && phase < 6'(PHASE_IDENTITY) + 6'({3'd4 - columns, 2'b00})) begin
                wb_valid <= 1'b1;
            end
            if (stage[4].op == OP_SCALE) begin
                wb_valid <= 1'b1;
                wb_column_done <= 3'(stage[4].index) + 3'd1 == columns && stage[4].group == 2'd3;
            end
            if (active && column == columns && phase == 6'(PHASE_EIGEN_WORD)) begin
                wb_valid <= 1'b1;
            end
        end
    end

    always_ff @(posedge clk) begin
        logic [4:0] word;
        logic [1:0] pair;
        logic [1:0] identity_column;

        if (stage[4].op == OP_SCALE) begin
            wb_word <= {1'b0, stage[4].index, stage[4].group};
            wb_data <= {scaled_im[1], scaled_re[1], scaled_im[0], scaled_re[0]};
        end
        else if (active && column == 3'd0) begin
            word = 5'({columns, 2'b00}) + 5'(phase - 6'(PHASE_IDENTITY));
            identity_column = word[3:2];
            pair = word[1:0];
            wb_word <= word;
            wb_data <= '0;
            if (identity_column[1] == pair[0] && pair[1] == 1'b0) begin
                wb_data <= identity_column[0] ? 64'h0000_4000_0000_0000 : 64'h0000_0000_0000_4000;
            end
        end
        else begin
            wb_word <= 5'd16;
            wb_data <= {eigenvalue[3], eigenvalue[2], eigenvalue[1], eigenvalue[0]};
        end
    end

endmodule
