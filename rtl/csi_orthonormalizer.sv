// Classical Gram-Schmidt over the first rank columns of V, with eigenvalue
// estimates from the column norms
//
// Four complex multipliers take one row each per cycle, so an 8-row dot
// product, projection, norm or scaling issues in two cycles. Column j runs
// on a fixed 30-cycle schedule that starts when q_(j-1) is ready: its last
// coefficient, the projection, the norm, the inverse square root and the
// scaling. The coefficients and projections of the earlier columns are
// worked ahead while the previous column waits for its inverse square root.
// At rank 4 the last normalized word goes out 116 cycles after start.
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

    localparam int LANES = 4;

    // schedule within a column, in cycles from q_(j-1) ready
    // An operation issued at phase t has its operands registered at the end of
    // t, its products at t + 1, and its first and second result stages at
    // t + 2 and t + 3.
    localparam int ROOT_LATENCY = 12;
    localparam int PHASE_DOT = 0;
    localparam int PHASE_PROJECT = PHASE_DOT + 5;
    localparam int PHASE_NORM = PHASE_PROJECT + 4;
    localparam int PHASE_SCALE = PHASE_NORM + 5 + ROOT_LATENCY;
    localparam int PERIOD = PHASE_SCALE + 4;
    localparam int PHASE_START = PHASE_NORM - 1;
    localparam int PHASE_ACCUMULATOR_LOAD = PHASE_NORM + 2;
    localparam int PHASE_AHEAD_DOT = PHASE_NORM + 2;
    localparam int PHASE_AHEAD_PROJECT = PHASE_AHEAD_DOT + 5;
    localparam int PHASE_IDENTITY = PHASE_NORM;

    typedef enum logic [2:0] {
        OP_NONE,
        OP_DOT,
        OP_PROJECT,
        OP_NORM,
        OP_SCALE
    } operation_t;

    typedef struct packed {
        operation_t op;
        logic       group;
        logic [1:0] index;
        logic       final_term;
    } descriptor_t;

    // control
    logic        active;
    logic [4:0]  phase;
    logic [2:0]  column;
    logic [2:0]  columns;
    logic [2:0]  step_q;
    logic [3:0]  exponent_q;

    // operand and pipeline
    descriptor_t issue;
    descriptor_t issued;
    descriptor_t multiplied;
    operation_t  reduced_op;
    logic        reduced_group;
    logic [1:0]  reduced_index;
    logic        reduced_final;
    logic [1:0]  issue_column;
    logic [3:0]  operand_negate;
    logic [47:0] real_sum [LANES];
    logic [47:0] real_carry [LANES];
    logic [41:0] imag_sum [LANES];
    logic [41:0] imag_carry [LANES];

    // results
    // q of column j, row i at index 8j + i
    logic [15:0] q_re [32];
    logic [15:0] q_im [32];
    logic [21:0] coefficient_re [3];
    logic [21:0] coefficient_im [3];
    logic [21:0] residual_re [8];
    logic [21:0] residual_im [8];
    logic signed [41:0] accumulator_re [8];
    logic signed [41:0] accumulator_im [8];
    logic [41:0] dot_re_sum;
    logic [41:0] dot_re_carry;
    logic [41:0] dot_im_sum;
    logic [41:0] dot_im_carry;
    logic [47:0] norm_sum;
    logic [47:0] norm_carry;
    logic [47:0] norm;
    logic signed [41:0] lane_total_re [LANES];
    logic signed [41:0] lane_total_im [LANES];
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

    function automatic descriptor_t describe(input operation_t op, input logic group, input logic [1:0] index,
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
    logic [4:0] next_phase;
    logic [2:0] next_column;
    logic [2:0] next_columns;

    always_comb begin
        next_active = active;
        next_phase = phase;
        next_column = column;
        next_columns = columns;
        if (start && !active) begin
            next_active = 1'b1;
            next_phase = 5'(PHASE_START + 1);
            next_column = '0;
            next_columns = {1'b0, rank} + 3'd1;
        end
        else if (active) begin
            if (column == columns && phase == 5'd5) begin
                next_active = 1'b0;
            end
            if (phase == 5'(PERIOD - 1)) begin
                next_phase = '0;
                next_column = column + 3'd1;
            end
            else begin
                next_phase = phase + 5'd1;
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
    logic [1:0]  next_issue_column;

    always_comb begin
        logic ahead;

        next_issue = describe(OP_NONE, 1'b0, 2'd0, 1'b0);
        next_issue_column = next_column[1:0];
        ahead = (next_column != 3'd0) && (next_column + 3'd1 < next_columns);

        if (next_active && next_column < next_columns) begin
            if (next_column != 3'd0 && (next_phase == 5'(PHASE_DOT) || next_phase == 5'(PHASE_DOT + 1))) begin
                next_issue = describe(OP_DOT, next_phase[0], 2'(next_column - 3'd1), 1'b0);
            end
            if (next_column != 3'd0 && (next_phase == 5'(PHASE_PROJECT) || next_phase == 5'(PHASE_PROJECT + 1))) begin
                next_issue = describe(OP_PROJECT, next_phase != 5'(PHASE_PROJECT), 2'(next_column - 3'd1), 1'b1);
            end
            if (next_phase == 5'(PHASE_NORM) || next_phase == 5'(PHASE_NORM + 1)) begin
                next_issue = describe(OP_NORM, next_phase != 5'(PHASE_NORM), 2'd0, 1'b0);
            end
            if (ahead && next_phase >= 5'(PHASE_AHEAD_DOT)
                && next_phase < 5'(PHASE_AHEAD_DOT) + 2 * (next_column[1:0])) begin
                next_issue = describe(OP_DOT, next_phase[0] ^ PHASE_AHEAD_DOT[0], 2'((next_phase - 5'(PHASE_AHEAD_DOT)) >> 1), 1'b0);
                next_issue_column = next_column[1:0] + 2'd1;
            end
            if (ahead && next_phase >= 5'(PHASE_AHEAD_PROJECT)
                && next_phase < 5'(PHASE_AHEAD_PROJECT) + 2 * (next_column[1:0])) begin
                next_issue = describe(OP_PROJECT, next_phase[0] ^ PHASE_AHEAD_PROJECT[0], 2'((next_phase - 5'(PHASE_AHEAD_PROJECT)) >> 1), 1'b0);
            end
            if (next_phase == 5'(PHASE_SCALE) || next_phase == 5'(PHASE_SCALE + 1)) begin
                next_issue = describe(OP_SCALE, next_phase != 5'(PHASE_SCALE), next_column[1:0], 1'b0);
            end
        end
    end

    logic       accumulator_load;
    logic [1:0] accumulator_column;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            issue.op <= OP_NONE;
            accumulator_load <= 1'b0;
        end
        else begin
            issue.op <= next_issue.op;
            accumulator_load <= next_active && next_phase == 5'(PHASE_ACCUMULATOR_LOAD) && next_column + 3'd1 < next_columns;
        end
        issue.group <= next_issue.group;
        issue.index <= next_issue.index;
        issue.final_term <= next_issue.final_term;
        issue_column <= next_issue_column;
        accumulator_column <= next_column[1:0] + 2'd1;
    end

    // negated products: -(a_re * b2) in a dot product, -(a_re * b0), -(a_re * b2)
    // and -(a_im * b3) in a projection
    always_comb begin
        case (issue.op)
            OP_DOT: operand_negate = 4'b0100;
            OP_PROJECT: operand_negate = 4'b1101;
            default: operand_negate = 4'b0000;
        endcase
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            issued.op <= OP_NONE;
            multiplied.op <= OP_NONE;
            reduced_op <= OP_NONE;
        end
        else begin
            issued.op <= issue.op;
            multiplied.op <= issued.op;
            reduced_op <= multiplied.op;
        end
        issued.group <= issue.group;
        issued.index <= issue.index;
        issued.final_term <= issue.final_term;
        multiplied.group <= issued.group;
        multiplied.index <= issued.index;
        multiplied.final_term <= issued.final_term;
        reduced_group <= multiplied.group;
        reduced_index <= multiplied.index;
        reduced_final <= multiplied.final_term;
    end

    // complex multipliers
    // real part: a_re * b0 and a_im * b1; imaginary part: a_re * b2 and a_im * b3
    logic [2*LANES+1:0][41:0] dot_re_terms;
    logic [2*LANES+1:0][41:0] dot_im_terms;
    logic [4*LANES+1:0][47:0] norm_terms;

    for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
        logic [2:0]  row;
        logic [21:0] operand_re;
        logic [21:0] operand_im;
        logic [15:0] operand_b0;
        logic [15:0] operand_b1;
        logic [15:0] operand_b2;
        logic [15:0] operand_b3;

        // operands
        // The multipliers register them on load and hold them between
        // operations.
        assign row = {issue.group, 2'(lane)};

        always_comb begin
            case (issue.op)
                OP_DOT: begin
                    operand_re = 22'(v_value(v_flat, int'(row), int'(issue_column), 1'b0));
                    operand_im = 22'(v_value(v_flat, int'(row), int'(issue_column), 1'b1));
                    operand_b0 = q_re[{issue.index, row}];
                    operand_b1 = q_im[{issue.index, row}];
                    operand_b2 = q_im[{issue.index, row}];
                    operand_b3 = q_re[{issue.index, row}];
                end
                OP_PROJECT: begin
                    operand_re = coefficient_re[issue.index];
                    operand_im = coefficient_im[issue.index];
                    operand_b0 = q_re[{issue.index, row}];
                    operand_b1 = q_im[{issue.index, row}];
                    operand_b2 = q_im[{issue.index, row}];
                    operand_b3 = q_re[{issue.index, row}];
                end
                OP_NORM: begin
                    operand_re = residual_re[row];
                    operand_im = residual_im[row];
                    operand_b0 = {1'b0, residual_re[row][14:0]};
                    operand_b1 = {1'b0, residual_im[row][14:0]};
                    operand_b2 = 16'(signed'(residual_re[row][21:15]));
                    operand_b3 = 16'(signed'(residual_im[row][21:15]));
                end
                default: begin
                    operand_re = residual_re[row];
                    operand_im = residual_im[row];
                    operand_b0 = root;
                    operand_b1 = '0;
                    operand_b2 = '0;
                    operand_b3 = root;
                end
            endcase
        end

        csi_booth_multiplier #(
            .TERMS   (2),
            .A_WIDTH (22),
            .B_WIDTH (16),
            .WIDTH   (48)
        ) u_real (
            .clk    (clk),
            .load   (issue.op != OP_NONE),
            .a      ({operand_im, operand_re}),
            .b      ({operand_b1, operand_b0}),
            .negate (operand_negate[1:0]),
            .sum    (real_sum[lane]),
            .carry  (real_carry[lane])
        );

        csi_booth_multiplier #(
            .TERMS   (2),
            .A_WIDTH (22),
            .B_WIDTH (16),
            .WIDTH   (42)
        ) u_imag (
            .clk    (clk),
            .load   (issue.op != OP_NONE),
            .a      ({operand_im, operand_re}),
            .b      ({operand_b3, operand_b2}),
            .negate (operand_negate[3:2]),
            .sum    (imag_sum[lane]),
            .carry  (imag_carry[lane])
        );

        assign dot_re_terms[2*lane] = real_sum[lane][41:0];
        assign dot_re_terms[2*lane+1] = real_carry[lane][41:0];
        assign dot_im_terms[2*lane] = imag_sum[lane];
        assign dot_im_terms[2*lane+1] = imag_carry[lane];
        assign norm_terms[4*lane] = real_sum[lane];
        assign norm_terms[4*lane+1] = real_carry[lane];
        assign norm_terms[4*lane+2] = {imag_sum[lane][32:0], 15'd0};
        assign norm_terms[4*lane+3] = {imag_carry[lane][32:0], 15'd0};
    end

    // dot product accumulation
    logic [41:0] dot_re_next_sum;
    logic [41:0] dot_re_next_carry;
    logic [41:0] dot_im_next_sum;
    logic [41:0] dot_im_next_carry;

    always_comb begin
        if (multiplied.group) begin
            dot_re_terms[2*LANES] = dot_re_sum;
            dot_re_terms[2*LANES+1] = dot_re_carry;
            dot_im_terms[2*LANES] = dot_im_sum;
            dot_im_terms[2*LANES+1] = dot_im_carry;
        end
        else begin
            dot_re_terms[2*LANES] = 42'd8192;
            dot_re_terms[2*LANES+1] = '0;
            dot_im_terms[2*LANES] = 42'd8192;
            dot_im_terms[2*LANES+1] = '0;
        end
    end

    csi_carry_save_tree #(
        .INPUTS (2 * LANES + 2),
        .WIDTH  (42)
    ) u_dot_re (
        .operands (dot_re_terms),
        .sum      (dot_re_next_sum),
        .carry    (dot_re_next_carry)
    );

    csi_carry_save_tree #(
        .INPUTS (2 * LANES + 2),
        .WIDTH  (42)
    ) u_dot_im (
        .operands (dot_im_terms),
        .sum      (dot_im_next_sum),
        .carry    (dot_im_next_carry)
    );

    always_ff @(posedge clk) begin
        logic [41:0] total_re;
        logic [41:0] total_im;

        if (multiplied.op == OP_DOT) begin
            dot_re_sum <= dot_re_next_sum;
            dot_re_carry <= dot_re_next_carry;
            dot_im_sum <= dot_im_next_sum;
            dot_im_carry <= dot_im_next_carry;
        end

        total_re = dot_re_sum + dot_re_carry;
        total_im = dot_im_sum + dot_im_carry;
        if (reduced_op == OP_DOT && reduced_group) begin
            coefficient_re[reduced_index] <= saturate22(28'(signed'(total_re) >>> 14));
            coefficient_im[reduced_index] <= saturate22(28'(signed'(total_im) >>> 14));
        end
    end

    // The root's exponent changes only with a new norm, long before scaling.
    logic [41:0] rounding;

    always_ff @(posedge clk) begin
        rounding <= 42'd1 << half_exponent;
    end

    // projection, residual and scaling
    // One adder per lane and part serves both. A projection adds the product
    // to the row's accumulator, which is written back in the next cycle. A
    // scaling adds the rounding bit E/2, since the product is rounded at bit
    // E/2 + 1.
    always_ff @(posedge clk) begin
        logic signed [41:0] base_re;
        logic signed [41:0] base_im;
        logic [2:0] row;

        for (int lane = 0; lane < LANES; lane++) begin
            row = {multiplied.group, 2'(lane)};
            base_re = accumulator_re[row];
            base_im = accumulator_im[row];
            if (multiplied.op == OP_SCALE) begin
                base_re = rounding;
                base_im = rounding;
            end
            if (multiplied.op == OP_PROJECT || multiplied.op == OP_SCALE) begin
                lane_total_re[lane] <= base_re + signed'(real_sum[lane][41:0]) + signed'(real_carry[lane][41:0]);
                lane_total_im[lane] <= base_im + signed'(imag_sum[lane]) + signed'(imag_carry[lane]);
            end
        end
    end

    always_ff @(posedge clk) begin
        logic [2:0] row;

        for (int lane = 0; lane < LANES; lane++) begin
            row = {reduced_group, 2'(lane)};
            if (reduced_op == OP_PROJECT) begin
                accumulator_re[row] <= lane_total_re[lane];
                accumulator_im[row] <= lane_total_im[lane];
                if (reduced_final) begin
                    residual_re[row] <= saturate22(28'(lane_total_re[lane] >>> 14));
                    residual_im[row] <= saturate22(28'(lane_total_im[lane] >>> 14));
                end
            end
        end

        // V * 2^14 + 2^13 - 1, so that flooring the total gives V - rnd(sum, 14)
        if (accumulator_load) begin
            for (int i = 0; i < 8; i++) begin
                accumulator_re[i] <= 42'(signed'({v_value(v_flat, i, int'(accumulator_column), 1'b0), 14'h1FFF}));
                accumulator_im[i] <= 42'(signed'({v_value(v_flat, i, int'(accumulator_column), 1'b1), 14'h1FFF}));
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
    logic [47:0] norm_next_sum;
    logic [47:0] norm_next_carry;

    always_comb begin
        if (multiplied.group) begin
            norm_terms[4*LANES] = norm_sum;
            norm_terms[4*LANES+1] = norm_carry;
        end
        else begin
            norm_terms[4*LANES] = '0;
            norm_terms[4*LANES+1] = '0;
        end
    end

    csi_carry_save_tree #(
        .INPUTS (4 * LANES + 2),
        .WIDTH  (48)
    ) u_norm (
        .operands (norm_terms),
        .sum      (norm_next_sum),
        .carry    (norm_next_carry)
    );

    always_ff @(posedge clk) begin
        if (multiplied.op == OP_NORM) begin
            norm_sum <= norm_next_sum;
            norm_carry <= norm_next_carry;
        end
        if (reduced_op == OP_NORM && reduced_group) begin
            norm <= norm_sum + norm_carry;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            root_start <= 1'b0;
        end
        else begin
            root_start <= reduced_op == OP_NORM && reduced_group;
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
    // least 8.
    always_ff @(posedge clk) begin
        logic [15:0] shifted_re;
        logic [15:0] shifted_im;
        logic [2:0] row;

        for (int lane = 0; lane < LANES; lane++) begin
            row = {reduced_group, 2'(lane)};
            shifted_re = 16'(signed'(lane_total_re[lane][37:8]) >>> (half_exponent - 5'd7));
            shifted_im = 16'(signed'(lane_total_im[lane][37:8]) >>> (half_exponent - 5'd7));
            if (reduced_op == OP_SCALE) begin
                if (tiny) begin
                    q_re[{reduced_index, row}] <= (row == {1'b0, reduced_index}) ? 16'h4000 : 16'h0000;
                    q_im[{reduced_index, row}] <= 16'h0000;
                end
                // The 16-bit saturation of q is left out: |u[i]| is at most sqrt(n),
                // so |q[i]| stays within 2^14 plus the root's error and rounding.
                else begin
                    q_re[{reduced_index, row}] <= shifted_re;
                    q_im[{reduced_index, row}] <= shifted_im;
                end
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
    // its norm. Each normalized column follows in the first four cycles after
    // its last rows are ready, and the eigenvalue word comes last.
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
            done <= active && column == columns && phase == 5'd5;
            v_release <= (start && !active && rank == 2'd0)
                      || (active && column + 3'd1 == columns && columns != 3'd1 && phase == 5'(PHASE_DOT + 1));
            if (active && column == 3'd0 && phase >= 5'(PHASE_IDENTITY)
                && phase < 5'(PHASE_IDENTITY) + 5'({3'd4 - columns, 2'b00})) begin
                wb_valid <= 1'b1;
            end
            if (active && column != 3'd0 && column <= columns && phase < 5'd4) begin
                wb_valid <= 1'b1;
                wb_column_done <= column == columns && phase == 5'd3;
            end
            if (active && column == columns && phase == 5'd4) begin
                wb_valid <= 1'b1;
            end
        end
    end

    always_ff @(posedge clk) begin
        logic [4:0] word;
        logic [1:0] pair;
        logic [1:0] identity_column;

        if (active && column == 3'd0) begin
            word = 5'({columns, 2'b00}) + (phase - 5'(PHASE_IDENTITY));
            identity_column = word[3:2];
            pair = word[1:0];
            wb_word <= word;
            wb_data <= '0;
            if (identity_column[1] == pair[0] && pair[1] == 1'b0) begin
                wb_data <= identity_column[0] ? 64'h0000_4000_0000_0000 : 64'h0000_0000_0000_4000;
            end
        end
        else if (phase < 5'd4) begin
            wb_word <= 5'({column[1:0] - 2'd1, phase[1:0]});
            wb_data <= {q_im[{column[1:0] - 2'd1, phase[1:0], 1'b1}], q_re[{column[1:0] - 2'd1, phase[1:0], 1'b1}],
                        q_im[{column[1:0] - 2'd1, phase[1:0], 1'b0}], q_re[{column[1:0] - 2'd1, phase[1:0], 1'b0}]};
        end
        else begin
            wb_word <= 5'd16;
            wb_data <= {eigenvalue[3], eigenvalue[2], eigenvalue[1], eigenvalue[0]};
        end
    end

endmodule
