// Complex multiply-accumulate lane of the update array.
// A covariance term h[j]^* h[i] or an update term R'[i][k] Q[k][j] enters each cycle and
// passes through four stages: operands, carry-save products, the complex term, and the
// add. Covariance sums go back to the array's R entries, update sums stay in the lane's
// own 41-bit accumulator P, which starts each dot product from Q[i][j] and the rounding
// bit so that V needs only a shift and a clamp.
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

    output logic [TAG_WIDTH-1:0] read_tag,
    input  logic                 read_hold,
    input  logic [31:0]          read_re,
    input  logic [31:0]          read_im,
    output logic [31:0]          held_re,
    output logic [31:0]          held_im,

    output logic                 sum_valid,
    output logic                 sum_first,
    output logic [TAG_WIDTH-1:0] sum_tag,
    output logic [31:0]          sum_out_re,
    output logic [31:0]          sum_out_im,

    output logic                 result_valid,
    output logic [TAG_WIDTH-1:0] result_tag,
    output logic [19:0]          result_re,
    output logic [19:0]          result_im
);

    localparam int TERM = 35;
    localparam int ACC = 41;
    localparam int LOW = 20;

    // stage valid and tags
    logic [2:0]           stage_valid;
    logic [2:0]           stage_update;
    logic [2:0]           stage_first;
    logic [2:0]           stage_last;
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
        stage_tag[0] <= issue_tag;
        stage_tag[1] <= stage_tag[0];
        stage_tag[2] <= stage_tag[1];
    end

    // products
    // The multipliers register the operands on issue and keep each part of the complex
    // term as a sum of two products in carry-save form. a * b gives p0 - p1 and p2 + p3,
    // conj(a) * b gives p0 + p1 and p2 - p3.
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
        .load   (issue_valid),
        .a      ({a_im, a_re}),
        .b      ({b_im, b_re}),
        .negate ({!issue_conj, 1'b0}),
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
        .load   (issue_valid),
        .a      ({a_im, a_re}),
        .b      ({b_re, b_im}),
        .negate ({issue_conj, 1'b0}),
        .sum    (imag_sum),
        .carry  (imag_carry)
    );

    // update start value
    // Q[i][j] * 2^(17+s) + 2^(16+s) is kept as ({Q, 1} << s), placed at bit 16 when used.
    // The first term's b operand is Q[i][j] itself. The lane keeps its own copy of s and
    // shifts a cycle after issue, because s steers every bit of the start value and of
    // the clamp. The rounding 1 is appended at the shift, not registered, so that no
    // flop holds a constant.
    logic signed [15:0] start_raw_re;
    logic signed [15:0] start_raw_im;
    logic [2:0]         start_step;
    logic signed [23:0] start_re;
    logic signed [23:0] start_im;

    always_ff @(posedge clk) begin
        if (issue_valid && issue_update && issue_first) begin
            start_raw_re <= b_re;
            start_raw_im <= b_im;
            start_step <= step;
        end
    end

    always_ff @(posedge clk) begin
        if (stage_valid[0] && stage_update[0] && stage_first[0]) begin
            start_re <= 24'($signed({start_raw_re, 1'b1})) <<< start_step;
            start_im <= 24'($signed({start_raw_im, 1'b1})) <<< start_step;
        end
    end

    // complex term
    logic signed [TERM-1:0] term_re;
    logic signed [TERM-1:0] term_im;

    always_ff @(posedge clk) begin
        term_re <= real_sum + real_carry;
        term_im <= imag_sum + imag_carry;
    end

    // accumulator and addend
    // P is kept as a low and a high half, and the carry out of the low half enters the
    // high half one term later, so that no add in the loop is wider than 21 bits. The
    // same register takes every other addend a cycle ahead (the start value, zero, or
    // the R entry of read_tag, read by the array a cycle later), so the choice is made
    // behind the add rather than in front of it. The scaling pass reads through it too.
    localparam int HIGH = ACC - LOW;

    logic [LOW-1:0]  low_re;
    logic [LOW-1:0]  low_im;
    logic [HIGH-1:0] high_re;
    logic [HIGH-1:0] high_im;
    logic            carry_re;
    logic            carry_im;
    logic [LOW:0]    low_sum_re;
    logic [LOW:0]    low_sum_im;
    logic [HIGH:0]   high_sum_re;
    logic [HIGH:0]   high_sum_im;
    logic [ACC-1:0]  term_wide_re;
    logic [ACC-1:0]  term_wide_im;
    logic [ACC-1:0]  load_re;
    logic [ACC-1:0]  load_im;
    logic            keep_sum;

    assign read_tag = stage_tag[0];
    assign term_wide_re = ACC'(term_re);
    assign term_wide_im = ACC'(term_im);
    assign low_sum_re = (LOW + 1)'(low_re) + (LOW + 1)'(term_wide_re[LOW-1:0]);
    assign low_sum_im = (LOW + 1)'(low_im) + (LOW + 1)'(term_wide_im[LOW-1:0]);

    // The carry-in sits in an extra low bit, so that each half is a single adder.
    assign high_sum_re = {high_re, 1'b1} + {term_wide_re[ACC-1:LOW], carry_re};
    assign high_sum_im = {high_im, 1'b1} + {term_wide_im[ACC-1:LOW], carry_im};

    assign keep_sum = !read_hold && stage_update[1] && !stage_first[1];

    always_comb begin
        if (!read_hold && stage_first[1]) begin
            load_re = stage_update[1] ? ACC'(start_re) << 16 : '0;
            load_im = stage_update[1] ? ACC'(start_im) << 16 : '0;
        end
        else begin
            load_re = ACC'($signed(read_re));
            load_im = ACC'($signed(read_im));
        end
    end

    always_ff @(posedge clk) begin
        if (read_hold || stage_valid[1]) begin
            if (keep_sum) begin
                low_re <= low_sum_re[LOW-1:0];
                low_im <= low_sum_im[LOW-1:0];
                carry_re <= low_sum_re[LOW];
                carry_im <= low_sum_im[LOW];
                high_re <= high_sum_re[HIGH:1];
                high_im <= high_sum_im[HIGH:1];
            end
            else begin
                low_re <= load_re[LOW-1:0];
                low_im <= load_im[LOW-1:0];
                carry_re <= 1'b0;
                carry_im <= 1'b0;
                high_re <= load_re[ACC-1:LOW];
                high_im <= load_im[ACC-1:LOW];
            end
        end
    end

    assign held_re = {high_re[31-LOW:0], low_re};
    assign held_im = {high_im[31-LOW:0], low_im};

    // covariance sum
    assign sum_valid = stage_valid[2] && !stage_update[2];
    assign sum_first = stage_first[2];
    assign sum_tag = stage_tag[2];
    assign sum_out_re = held_re + term_re[31:0];
    assign sum_out_im = held_im + term_im[31:0];

    // last sum of a dot product, bits 17 up
    logic [HIGH-1:0] last_high_re;
    logic [HIGH-1:0] last_high_im;
    logic            last_carry_re;
    logic            last_carry_im;
    logic [LOW-18:0] last_low_re;
    logic [LOW-18:0] last_low_im;

    always_ff @(posedge clk) begin
        if (stage_valid[2] && stage_update[2] && stage_last[2]) begin
            last_high_re <= high_sum_re[HIGH:1];
            last_high_im <= high_sum_im[HIGH:1];
            last_carry_re <= low_sum_re[LOW];
            last_carry_im <= low_sum_im[LOW];
            last_low_re <= low_sum_re[LOW-1:17];
            last_low_im <= low_sum_im[LOW-1:17];
        end
    end

    // V = sat(P >>> (17 + s), 20)
    // The pending carry is added in the cycle after the last term, and the clamp
    // follows from a register a cycle later.
    logic                    finish;
    logic [TAG_WIDTH-1:0]    finish_tag;
    logic                    result;
    logic [TAG_WIDTH-1:0]    result_tag_held;
    logic signed [ACC-18:0]  final_re;
    logic signed [ACC-18:0]  final_im;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            finish <= 1'b0;
            result <= 1'b0;
        end
        else begin
            finish <= stage_valid[2] && stage_update[2] && stage_last[2];
            result <= finish;
        end
    end

    always_ff @(posedge clk) begin
        finish_tag <= stage_tag[2];
        result_tag_held <= finish_tag;
    end

    always_ff @(posedge clk) begin
        if (finish) begin
            final_re <= {last_high_re + HIGH'(last_carry_re), last_low_re};
            final_im <= {last_high_im + HIGH'(last_carry_im), last_low_im};
        end
    end

    localparam logic signed [ACC-18:0] V_MAX = (ACC - 17)'(524287);
    localparam logic signed [ACC-18:0] V_MIN = -(ACC - 17)'(524288);

    function automatic logic [19:0] clamp(logic signed [ACC-18:0] value, logic [2:0] shift);
        logic signed [ACC-18:0] scaled;
        scaled = value >>> shift;
        if (scaled > V_MAX) begin
            return 20'h7FFFF;
        end
        if (scaled < V_MIN) begin
            return 20'h80000;
        end
        return scaled[19:0];
    endfunction

    assign result_valid = result;
    assign result_tag = result_tag_held;
    assign result_re = clamp(final_re, start_step);
    assign result_im = clamp(final_im, start_step);

endmodule
