// Correlates one subspace with the 16 oversampled DFT beams, beam by beam.
// For every beam we run one four-element dot product a cycle, both
// polarization halves of each layer in turn, so a beam takes 2r cycles. The
// constant products are formed from the raw samples and the signs of the
// twiddles are applied in the carry-save tree. Each beam's power and cross
// term come out, shifted, in the cycle after its last layer's cross product.
module csi_beam_correlator (
    input  logic          clk,
    input  logic          rst_n,
    input  logic          start,
    input  logic [1:0]    rank,
    input  logic [1023:0] q_words,
    output logic          q_release,
    output logic          beam_valid,
    output logic          beam_last,
    output logic [22:0]   beam_power,
    output logic [22:0]   beam_cross_re,
    output logic [22:0]   beam_cross_im
);

    // issue counters
    logic       issuing;
    logic [3:0] beam;
    logic [1:0] layer;
    logic       half;
    logic       issue_end;

    assign issue_end = issuing && half && (layer == rank) && (beam == 4'd15);
    assign q_release = issue_end;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            issuing <= 1'b0;
            beam <= '0;
            layer <= '0;
            half <= 1'b0;
        end
        else if (start) begin
            issuing <= 1'b1;
            beam <= '0;
            layer <= '0;
            half <= 1'b0;
        end
        else if (issuing) begin
            half <= !half;
            if (half) begin
                if (layer == rank) begin
                    layer <= '0;
                    beam <= beam + 4'd1;
                end
                else begin
                    layer <= layer + 2'd1;
                end
            end
            if (issue_end) begin
                issuing <= 1'b0;
            end
        end
    end

    // stage 1: element select
    logic         s1_valid;
    logic         s1_half;
    logic         s1_first;
    logic         s1_last;
    logic         s1_beam_last;
    logic [3:0]   s1_beam;
    logic [127:0] s1_pair;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            s1_valid <= 1'b0;
        end
        else begin
            s1_valid <= issuing;
        end
    end

    always_ff @(posedge clk) begin
        s1_half <= half;
        s1_first <= (layer == 2'd0);
        s1_last <= (layer == rank);
        s1_beam_last <= (beam == 4'd15);
        s1_beam <= beam;
        s1_pair <= q_words[{layer, half} * 128 +: 128];
    end

    // stage 2: constant products
    // Twiddle t = beam * m mod 16. Its cosine magnitude is one of
    // 2^14, 15137, 11585, 6270, 0 (code 0 to 4), the sine that of t - 4.
    function automatic logic [2:0] magnitude_code(input logic [2:0] folded);
        magnitude_code = (folded <= 3'd4) ? folded : 3'(4'd8 - {1'b0, folded});
    endfunction

    logic signed [15:0] element_re [4];
    logic signed [15:0] element_im [4];
    logic [3:0]         twiddle [4];

    always_comb begin
        for (int m = 0; m < 4; m++) begin
            element_re[m] = s1_pair[32*m +: 16];
            element_im[m] = s1_pair[32*m+16 +: 16];
            twiddle[m] = 4'(s1_beam * m);
        end
    end

    logic                s2_valid;
    logic                s2_half;
    logic                s2_first;
    logic                s2_last;
    logic                s2_beam_last;
    logic signed [15:0]  s2_re0;
    logic signed [15:0]  s2_im0;
    logic signed [29:0]  s2_product [1:3][2][4];
    logic [2:0]          s2_cos_code [1:3];
    logic [2:0]          s2_sin_code [1:3];
    logic                s2_cos_negative [1:3];
    logic                s2_sin_negative [1:3];

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            s2_valid <= 1'b0;
        end
        else begin
            s2_valid <= s1_valid;
        end
    end

    // Products by 2^14, 15137 = 2^14 - 2^10 - 2^8 + 2^5 + 1, 11585 and 6270 = 2^12 + 2^11 + 2^7 - 2
    always_ff @(posedge clk) begin
        s2_half <= s1_half;
        s2_first <= s1_first;
        s2_last <= s1_last;
        s2_beam_last <= s1_beam_last;
        s2_re0 <= element_re[0];
        s2_im0 <= element_im[0];
        for (int m = 1; m < 4; m++) begin
            for (int part = 0; part < 2; part++) begin
                logic signed [29:0] x;
                x = (part == 0) ? 30'(element_re[m]) : 30'(element_im[m]);
                s2_product[m][part][0] <= x <<< 14;
                if (m == 2) begin
                    s2_product[m][part][1] <= '0;
                    s2_product[m][part][3] <= '0;
                end
                else begin
                    s2_product[m][part][1] <= (x <<< 14) - (x <<< 10) - (x <<< 8) + (x <<< 5) + x;
                    s2_product[m][part][3] <= (x <<< 12) + (x <<< 11) + (x <<< 7) - (x <<< 1);
                end
                s2_product[m][part][2] <= (x <<< 13) + (x <<< 11) + (x <<< 10) + (x <<< 8) + (x <<< 6) + x;
            end
            s2_cos_code[m] <= magnitude_code(twiddle[m][2:0]);
            s2_sin_code[m] <= magnitude_code(twiddle[m][2:0] - 3'd4);
            s2_cos_negative[m] <= (twiddle[m] >= 4'd5) && (twiddle[m] <= 4'd11);
            s2_sin_negative[m] <= (twiddle[m] >= 4'd9);
        end
    end

    // stage 3: signed selection and carry-save sum
    // re = sum of c qr + s qi, im = sum of c qi - s qr, with c and s the
    // twiddle's cosine and sine. Negative terms enter inverted, and their
    // +1s join the rounding constant 2^13.
    function automatic logic [32:0] pick(input logic signed [29:0] products [4], input logic [2:0] code, input logic invert);
        logic [32:0] value;
        value = (code == 3'd4) ? '0 : 33'(products[code[1:0]]);
        pick = invert ? ~value : value;
    endfunction

    logic [7:0][32:0] re_terms;
    logic [7:0][32:0] im_terms;
    logic [32:0]      re_sum;
    logic [32:0]      re_carry;
    logic [32:0]      im_sum;
    logic [32:0]      im_carry;

    always_comb begin
        logic [2:0] re_ones;
        logic [2:0] im_ones;
        re_ones = '0;
        im_ones = '0;
        re_terms[0] = 33'(s2_re0) <<< 14;
        im_terms[0] = 33'(s2_im0) <<< 14;
        for (int m = 1; m < 4; m++) begin
            re_terms[2*m-1] = pick(s2_product[m][0], s2_cos_code[m], s2_cos_negative[m]);
            re_terms[2*m] = pick(s2_product[m][1], s2_sin_code[m], s2_sin_negative[m]);
            im_terms[2*m-1] = pick(s2_product[m][1], s2_cos_code[m], s2_cos_negative[m]);
            im_terms[2*m] = pick(s2_product[m][0], s2_sin_code[m], !s2_sin_negative[m]);
            re_ones = re_ones + 3'(s2_cos_negative[m]) + 3'(s2_sin_negative[m]);
            im_ones = im_ones + 3'(s2_cos_negative[m]) + 3'(!s2_sin_negative[m]);
        end
        re_terms[7] = 33'd8192 + 33'(re_ones);
        im_terms[7] = 33'd8192 + 33'(im_ones);
    end

    csi_carry_save_tree #(
        .INPUTS (8),
        .WIDTH  (33)
    ) u_re_tree (
        .operands (re_terms),
        .sum      (re_sum),
        .carry    (re_carry)
    );

    csi_carry_save_tree #(
        .INPUTS (8),
        .WIDTH  (33)
    ) u_im_tree (
        .operands (im_terms),
        .sum      (im_sum),
        .carry    (im_carry)
    );

    logic        s3_valid;
    logic        s3_half;
    logic        s3_first;
    logic        s3_last;
    logic        s3_beam_last;
    logic [32:0] s3_re_sum;
    logic [32:0] s3_re_carry;
    logic [32:0] s3_im_sum;
    logic [32:0] s3_im_carry;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            s3_valid <= 1'b0;
        end
        else begin
            s3_valid <= s2_valid;
        end
    end

    always_ff @(posedge clk) begin
        s3_half <= s2_half;
        s3_first <= s2_first;
        s3_last <= s2_last;
        s3_beam_last <= s2_beam_last;
        s3_re_sum <= re_sum;
        s3_re_carry <= re_carry;
        s3_im_sum <= im_sum;
        s3_im_carry <= im_carry;
    end

    // stage 4: rounding shift and saturation to 18 bits
    function automatic logic signed [17:0] saturate(input logic [32:0] total);
        logic signed [18:0] shifted;
        shifted = 19'(signed'(total) >>> 14);
        if (shifted > 19'sd131071) begin
            saturate = 18'sd131071;
        end
        else if (shifted < -19'sd131072) begin
            saturate = -18'sd131072;
        end
        else begin
            saturate = 18'(shifted);
        end
    endfunction

    logic               x_valid;
    logic               x_half;
    logic               x_first;
    logic               x_last;
    logic               x_beam_last;
    logic signed [17:0] x_re;
    logic signed [17:0] x_im;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            x_valid <= 1'b0;
        end
        else begin
            x_valid <= s3_valid;
        end
    end

    always_ff @(posedge clk) begin
        x_half <= s3_half;
        x_first <= s3_first;
        x_last <= s3_last;
        x_beam_last <= s3_beam_last;
        x_re <= saturate(s3_re_sum + s3_re_carry);
        x_im <= saturate(s3_im_sum + s3_im_carry);
    end

    // stage 5: squares and cross products
    // The cross product of a layer takes two cycles on one multiplier pair:
    // the real part while b is at the input, the imaginary part in the next
    // cycle from the held a and b.
    logic signed [17:0] a_re;
    logic signed [17:0] a_im;
    logic signed [17:0] b_re;
    logic signed [17:0] b_im;
    logic               imag_phase;
    logic               imag_first;
    logic               imag_last;
    logic               imag_beam_last;

    always_ff @(posedge clk) begin
        if (x_valid && !x_half) begin
            a_re <= x_re;
            a_im <= x_im;
        end
        if (x_valid && x_half) begin
            b_re <= x_re;
            b_im <= x_im;
        end
        imag_first <= x_first;
        imag_last <= x_last;
        imag_beam_last <= x_beam_last;
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            imag_phase <= 1'b0;
        end
        else begin
            imag_phase <= x_valid && x_half;
        end
    end

    logic [1:0][17:0] cross_a;
    logic [1:0][17:0] cross_b;

    assign cross_a = {a_im, a_re};
    assign cross_b = imag_phase ? {b_re, b_im} : {x_im, x_re};

    logic [38:0] square_sum;
    logic [38:0] square_carry;
    logic [38:0] cross_sum;
    logic [38:0] cross_carry;

    csi_booth_multiplier #(
        .TERMS   (2),
        .A_WIDTH (18),
        .B_WIDTH (18),
        .WIDTH   (39)
    ) u_square (
        .clk    (clk),
        .a      ({x_im, x_re}),
        .b      ({x_im, x_re}),
        .negate (2'b00),
        .sum    (square_sum),
        .carry  (square_carry)
    );

    csi_booth_multiplier #(
        .TERMS   (2),
        .A_WIDTH (18),
        .B_WIDTH (18),
        .WIDTH   (39)
    ) u_cross (
        .clk    (clk),
        .a      (cross_a),
        .b      (cross_b),
        .negate ({imag_phase, 1'b0}),
        .sum    (cross_sum),
        .carry  (cross_carry)
    );

    logic p_square_valid;
    logic p_square_first;
    logic p_real_valid;
    logic p_real_first;
    logic p_imag_valid;
    logic p_imag_first;
    logic p_imag_last;
    logic p_beam_last;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            p_square_valid <= 1'b0;
            p_real_valid <= 1'b0;
            p_imag_valid <= 1'b0;
        end
        else begin
            p_square_valid <= x_valid;
            p_real_valid <= x_valid && x_half;
            p_imag_valid <= imag_phase;
        end
    end

    always_ff @(posedge clk) begin
        p_square_first <= x_first && !x_half;
        p_real_first <= x_first;
        p_imag_first <= imag_first;
        p_imag_last <= imag_last;
        p_beam_last <= imag_beam_last;
    end

    // stage 6: accumulation over the layers
    logic [38:0] power_total;
    logic [38:0] real_total;
    logic [38:0] imag_total;
    logic [38:0] imag_next;

    assign imag_next = (p_imag_first ? 39'd0 : imag_total) + cross_sum + cross_carry;

    always_ff @(posedge clk) begin
        if (p_square_valid) begin
            power_total <= (p_square_first ? 39'd0 : power_total) + square_sum + square_carry;
        end
        if (p_real_valid) begin
            real_total <= (p_real_first ? 39'd0 : real_total) + cross_sum + cross_carry;
        end
        if (p_imag_valid) begin
            imag_total <= imag_next;
        end
    end

    assign beam_valid = p_imag_valid && p_imag_last;
    assign beam_last = p_beam_last;
    assign beam_power = power_total[38:16];
    assign beam_cross_re = real_total[38:16];
    assign beam_cross_im = imag_next[38:16];

endmodule
