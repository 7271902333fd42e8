// Complex multiply-accumulate lane of the update array.
// A covariance term h[j]^* h[i] or an update term R'[i][k] Q[k][j] enters each cycle and
// passes through four stages: operands, carry-save products, the complex term, and a
// 41-bit add. Covariance sums go back to the array's R
// entries, update sums stay in the lane's own accumulator P, which starts each dot
// product from Q[i][j] and the rounding bit so that V needs only a shift and a clamp.
module csi_cmac_lane #(
    parameter int TAG_WIDTH = 6
) (
    input  logic                 clk,
    input  logic                 rst_n,

    input  logic                 issue_valid,
    input  logic                 issue_update,
    input  logic                 issue_first,
    input  logic                 issue_last,
    input  logic                 issue_conj,
    input  logic [TAG_WIDTH-1:0] issue_tag,
    input  logic [17:0]          a_re,
    input  logic [17:0]          a_im,
    input  logic [15:0]          b_re,
    input  logic [15:0]          b_im,
    input  logic [2:0]           step,

    output logic                 sum_valid,
    output logic                 sum_first,
    output logic [TAG_WIDTH-1:0] sum_tag,
    input  logic [31:0]          sum_in_re,
    input  logic [31:0]          sum_in_im,
    output logic [31:0]          sum_out_re,
    output logic [31:0]          sum_out_im,

    output logic                 result_valid,
    output logic [TAG_WIDTH-1:0] result_tag,
    output logic [19:0]          result_re,
    output logic [19:0]          result_im
);

    localparam int TERM = 35;
    localparam int ACC = 41;

    // stage valid and tags
    logic [2:0]           stage_valid;
    logic [2:0]           stage_update;
    logic [2:0]           stage_first;
    logic [2:0]           stage_last;
    logic                 stage_conj;
    logic [TAG_WIDTH-1:0] stage_tag [3];

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            stage_valid <= '0;
        end
        else begin
            stage_valid <= {stage_valid[1:0], issue_valid};
        end
    end

    always_ff @(posedge clk) begin
        stage_update <= {stage_update[1:0], issue_update};
        stage_first <= {stage_first[1:0], issue_first};
        stage_last <= {stage_last[1:0], issue_last};
        stage_conj <= issue_conj;
        stage_tag[0] <= issue_tag;
        stage_tag[1] <= stage_tag[0];
        stage_tag[2] <= stage_tag[1];
    end

    // operands
    logic signed [17:0] op_a_re;
    logic signed [17:0] op_a_im;
    logic signed [15:0] op_b_re;
    logic signed [15:0] op_b_im;

    always_ff @(posedge clk) begin
        op_a_re <= a_re;
        op_a_im <= a_im;
        op_b_re <= b_re;
        op_b_im <= b_im;
    end

    // products
    // Each part of the complex term is a sum of two products, kept in carry-save form
    // in the multipliers' own register. a * b gives p0 - p1 and p2 + p3, conj(a) * b
    // gives p0 + p1 and p2 - p3.
    logic [TERM-1:0] real_sum;
    logic [TERM-1:0] real_carry;
    logic [TERM-1:0] imag_sum;
    logic [TERM-1:0] imag_carry;

    csi_booth_multiplier #(
        .TERMS   (2),
        .A_WIDTH (18),
        .B_WIDTH (16),
        .WIDTH   (TERM)
    ) u_real (
        .clk    (clk),
        .a      ({op_a_im, op_a_re}),
        .b      ({op_b_im, op_b_re}),
        .negate ({!stage_conj, 1'b0}),
        .sum    (real_sum),
        .carry  (real_carry)
    );

    csi_booth_multiplier #(
        .TERMS   (2),
        .A_WIDTH (18),
        .B_WIDTH (16),
        .WIDTH   (TERM)
    ) u_imag (
        .clk    (clk),
        .a      ({op_a_im, op_a_re}),
        .b      ({op_b_re, op_b_im}),
        .negate ({stage_conj, 1'b0}),
        .sum    (imag_sum),
        .carry  (imag_carry)
    );

    // update start value
    // Q[i][j] * 2^(17+s) + 2^(16+s) is kept as ({Q, 1} << s), placed at bit 16 when used.
    // The first term's b operand is Q[i][j] itself.
    logic signed [23:0] start_re;
    logic signed [23:0] start_im;

    always_ff @(posedge clk) begin
        if (stage_valid[0] && stage_update[0] && stage_first[0]) begin
            start_re <= 24'($signed({op_b_re, 1'b1})) <<< step;
            start_im <= 24'($signed({op_b_im, 1'b1})) <<< step;
        end
    end

    // complex term
    logic signed [TERM-1:0] term_re;
    logic signed [TERM-1:0] term_im;

    always_ff @(posedge clk) begin
        term_re <= real_sum + real_carry;
        term_im <= imag_sum + imag_carry;
    end

    // accumulate
    logic signed [ACC-1:0] accumulator_re;
    logic signed [ACC-1:0] accumulator_im;
    logic signed [ACC-1:0] addend_re;
    logic signed [ACC-1:0] addend_im;
    logic signed [ACC-1:0] total_re;
    logic signed [ACC-1:0] total_im;

    always_comb begin
        if (stage_update[2]) begin
            if (stage_first[2]) begin
                addend_re = ACC'(start_re) <<< 16;
                addend_im = ACC'(start_im) <<< 16;
            end
            else begin
                addend_re = accumulator_re;
                addend_im = accumulator_im;
            end
        end
        else begin
            if (stage_first[2]) begin
                addend_re = '0;
                addend_im = '0;
            end
            else begin
                addend_re = ACC'($signed(sum_in_re));
                addend_im = ACC'($signed(sum_in_im));
            end
        end
        total_re = addend_re + ACC'(term_re);
        total_im = addend_im + ACC'(term_im);
    end

    assign sum_valid = stage_valid[2] && !stage_update[2];
    assign sum_first = stage_first[2];
    assign sum_tag = stage_tag[2];
    assign sum_out_re = total_re[31:0];
    assign sum_out_im = total_im[31:0];

    always_ff @(posedge clk) begin
        if (stage_valid[2] && stage_update[2]) begin
            accumulator_re <= total_re;
            accumulator_im <= total_im;
        end
    end

    // V = sat(P >>> (17 + s), 20)
    logic                 finish;
    logic [TAG_WIDTH-1:0] finish_tag;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            finish <= 1'b0;
        end
        else begin
            finish <= stage_valid[2] && stage_update[2] && stage_last[2];
        end
    end

    always_ff @(posedge clk) begin
        finish_tag <= stage_tag[2];
    end

    localparam logic signed [ACC-18:0] V_MAX = (ACC - 17)'(524287);
    localparam logic signed [ACC-18:0] V_MIN = -(ACC - 17)'(524288);

    function automatic logic [19:0] clamp(logic signed [ACC-1:0] value, logic [2:0] shift);
        logic signed [ACC-18:0] scaled;
        scaled = (ACC - 17)'(value >>> 17) >>> shift;
        if (scaled > V_MAX) begin
            return 20'h7FFFF;
        end
        if (scaled < V_MIN) begin
            return 20'h80000;
        end
        return scaled[19:0];
    endfunction

    assign result_valid = finish;
    assign result_tag = finish_tag;
    assign result_re = clamp(accumulator_re, step);
    assign result_im = clamp(accumulator_im, step);

endmodule
