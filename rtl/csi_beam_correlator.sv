// Correlates one subspace with the 16 oversampled DFT beams, beam by beam.
// For every beam we run one four-element dot product a cycle, both
// polarization halves of each layer in turn, so a beam takes 2r cycles. The
// constant products are formed from the raw samples over two stages, and the
// signs of the twiddles are applied in the carry-save tree. Each beam's power
// and cross term come out, shifted, two cycles after its last layer's cross
// product leaves the multiplier.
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

    // stage 1: element select and constant products in carry-save form
    // Twiddle t = beam * m mod 16. Its cosine magnitude is one of
    // 2^14, 15137, 11585, 6270, 0 (code 0 to 4), the sine that of t - 4.
    // Subtracted multiples enter inverted, with their +1s in a constant row.
    logic [127:0]       pair;
    logic signed [15:0] element_re [4];
    logic signed [15:0] element_im [4];

    assign pair = q_words[{layer, half} * 128 +: 128];

    always_comb begin
        for (int m = 0; m < 4; m++) begin
            element_re[m] = pair[32*m +: 16];
            element_im[m] = pair[32*m+16 +: 16];
        end
    end

    logic               c_valid;
    logic               c_half;
    logic               c_first;
    logic               c_last;
    logic               c_beam_last;
    logic [3:0]         c_beam;
    logic signed [15:0] c_element [4][2];
    logic [29:0]        c_sum [1:3][2][1:3];
    logic [29:0]        c_carry [1:3][2][1:3];

    for (genvar m = 1; m < 4; m++) begin : g_element
        for (genvar part = 0; part < 2; part++) begin : g_part
            logic [29:0]      x;
            logic [5:0][29:0] terms_11585;
            logic [29:0]      sum_11585;
            logic [29:0]      carry_11585;

            assign x = 30'(signed'((part == 0) ? element_re[m] : element_im[m]));
            assign terms_11585 = {x << 13, x << 11, x << 10, x << 8, x << 6, x};

            csi_carry_save_tree #(
                .INPUTS (6),
                .WIDTH  (30)
            ) u_tree_11585 (
                .operands (terms_11585),
                .sum      (sum_11585),
                .carry    (carry_11585)
            );

            always_ff @(posedge clk) begin
                c_sum[m][part][2] <= sum_11585;
                c_carry[m][part][2] <= carry_11585;
            end

            if (m != 2) begin : g_odd
                logic [5:0][29:0] terms_15137;
                logic [4:0][29:0] terms_6270;
                logic [29:0]      sum_15137;
                logic [29:0]      carry_15137;
                logic [29:0]      sum_6270;
                logic [29:0]      carry_6270;

                // 15137 = 2^14 - 2^10 - 2^8 + 2^5 + 1 and 6270 = 2^12 + 2^11 + 2^7 - 2
                assign terms_15137 = {x << 14, ~(x << 10), ~(x << 8), x << 5, x, 30'd2};
                assign terms_6270 = {x << 12, x << 11, x << 7, ~(x << 1), 30'd1};

                csi_carry_save_tree #(
                    .INPUTS (6),
                    .WIDTH  (30)
                ) u_tree_15137 (
                    .operands (terms_15137),
                    .sum      (sum_15137),
                    .carry    (carry_15137)
                );

                csi_carry_save_tree #(
                    .INPUTS (5),
                    .WIDTH  (30)
                ) u_tree_6270 (
                    .operands (terms_6270),
                    .sum      (sum_6270),
                    .carry    (carry_6270)
                );

                always_ff @(posedge clk) begin
                    c_sum[m][part][1] <= sum_15137;
                    c_carry[m][part][1] <= carry_15137;
                    c_sum[m][part][3] <= sum_6270;
                    c_carry[m][part][3] <= carry_6270;
                end
            end
            else begin : g_even
                // Even twiddles of m = 2 never select 15137 or 6270
                always_ff @(posedge clk) begin
                    c_sum[m][part][1] <= '0;
                    c_carry[m][part][1] <= '0;
                    c_sum[m][part][3] <= '0;
                    c_carry[m][part][3] <= '0;
                end
            end
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            c_valid <= 1'b0;
        end
        else begin
            c_valid <= issuing;
        end
    end

    always_ff @(posedge clk) begin
        c_half <= half;
        c_first <= (layer == 2'd0);
        c_last <= (layer == rank);
        c_beam_last <= (beam == 4'd15);
        c_beam <= beam;
        for (int m = 0; m < 4; m++) begin
            c_element[m][0] <= element_re[m];
            c_element[m][1] <= element_im[m];
        end
    end

    // stage 2: products resolved
    // The magnitude codes travel one-hot, code 4 as no bit, to keep decoders off the wide selects
    function automatic logic [3:0] magnitude_select(input logic [2:0] folded);
        logic [2:0] code;
        code = (folded <= 3'd4) ? folded : 3'(4'd8 - {1'b0, folded});
        magnitude_select = (code == 3'd4) ? 4'b0000 : 4'(4'b0001 << code[1:0]);
    endfunction

    logic [3:0] twiddle [1:3];

    always_comb begin
        for (int m = 1; m < 4; m++) begin
            twiddle[m] = 4'(c_beam * m);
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
    logic [3:0]          s2_cos_select [1:3];
    logic [3:0]          s2_sin_select [1:3];
    logic                s2_cos_negative [1:3];
    logic                s2_sin_negative [1:3];

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            s2_valid <= 1'b0;
        end
        else begin
            s2_valid <= c_valid;
        end
    end

    always_ff @(posedge clk) begin
        s2_half <= c_half;
        s2_first <= c_first;
        s2_last <= c_last;
        s2_beam_last <= c_beam_last;
        s2_re0 <= c_element[0][0];
        s2_im0 <= c_element[0][1];
        for (int m = 1; m < 4; m++) begin
            for (int part = 0; part < 2; part++) begin
                s2_product[m][part][0] <= 30'(c_element[m][part]) <<< 14;
                for (int k = 1; k < 4; k++) begin
                    s2_product[m][part][k] <= c_sum[m][part][k] + c_carry[m][part][k];
                end
            end
            s2_cos_select[m] <= magnitude_select(twiddle[m][2:0]);
            s2_sin_select[m] <= magnitude_select(twiddle[m][2:0] - 3'd4);
            s2_cos_negative[m] <= (twiddle[m] >= 4'd5) && (twiddle[m] <= 4'd11);
            s2_sin_negative[m] <= (twiddle[m] >= 4'd9);
        end
    end

    // stage 3: signed selection and carry-save sum
    // re = sum of c qr + s qi, im = sum of c qi - s qr, with c and s the
    // twiddle's cosine and sine. Negative terms enter inverted, and their
    // +1s join the rounding constant 2^13.
    function automatic logic [32:0] pick(input logic signed [29:0] products [4], input logic [3:0] select, input logic invert);
        logic [32:0] value;
        value = '0;
        for (int k = 0; k < 4; k++) begin
            value = value | ({33{select[k]}} & 33'(products[k]));
        end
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
            re_terms[2*m-1] = pick(s2_product[m][0], s2_cos_select[m], s2_cos_negative[m]);
            re_terms[2*m] = pick(s2_product[m][1], s2_sin_select[m], s2_sin_negative[m]);
            im_terms[2*m-1] = pick(s2_product[m][1], s2_cos_select[m], s2_cos_negative[m]);
            im_terms[2*m] = pick(s2_product[m][0], s2_sin_select[m], !s2_sin_negative[m]);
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
        .load   (x_valid),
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
        .load   ((x_valid && x_half) || imag_phase),
        .a      (cross_a),
        .b      (cross_b),
        .negate ({imag_phase, 1'b0}),
        .sum    (cross_sum),
        .carry  (cross_carry)
    );

    // The multipliers register their operands, so the flags follow two cycles behind
    logic m_square_valid;
    logic m_square_first;
    logic m_real_valid;
    logic m_real_first;
    logic m_imag_valid;
    logic m_imag_first;
    logic m_imag_last;
    logic m_beam_last;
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
            m_square_valid <= 1'b0;
            m_real_valid <= 1'b0;
            m_imag_valid <= 1'b0;
            p_square_valid <= 1'b0;
            p_real_valid <= 1'b0;
            p_imag_valid <= 1'b0;
        end
        else begin
            m_square_valid <= x_valid;
            m_real_valid <= x_valid && x_half;
            m_imag_valid <= imag_phase;
            p_square_valid <= m_square_valid;
            p_real_valid <= m_real_valid;
            p_imag_valid <= m_imag_valid;
        end
    end

    always_ff @(posedge clk) begin
        m_square_first <= x_first && !x_half;
        m_real_first <= x_first;
        m_imag_first <= imag_first;
        m_imag_last <= imag_last;
        m_beam_last <= imag_beam_last;
        p_square_first <= m_square_first;
        p_real_first <= m_real_first;
        p_imag_first <= m_imag_first;
        p_imag_last <= m_imag_last;
        p_beam_last <= m_beam_last;
    end

    // stage 6: squares and cross products resolved
    logic        a_square_valid;
    logic        a_square_first;
    logic        a_real_valid;
    logic        a_real_first;
    logic        a_imag_valid;
    logic        a_imag_first;
    logic        a_imag_last;
    logic        a_beam_last;
    logic [38:0] square_product;
    logic [38:0] cross_product;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            a_square_valid <= 1'b0;
            a_real_valid <= 1'b0;
            a_imag_valid <= 1'b0;
        end
        else begin
            a_square_valid <= p_square_valid;
            a_real_valid <= p_real_valid;
            a_imag_valid <= p_imag_valid;
        end
    end

    always_ff @(posedge clk) begin
        a_square_first <= p_square_first;
        a_real_first <= p_real_first;
        a_imag_first <= p_imag_first;
        a_imag_last <= p_imag_last;
        a_beam_last <= p_beam_last;
        square_product <= square_sum + square_carry;
        cross_product <= cross_sum + cross_carry;
    end

    // stage 7: accumulation over the layers
    // Each total is kept as a high part, a low part and the low part's last
    // carry, which the high part takes one step later, so that no add spans
    // all 39 bits. The value is {high + carry, low}. The next beam's first
    // square lands together with this beam's last imaginary part, so the
    // power and real part are taken at that cycle.
    logic [18:0] power_high;
    logic [19:0] power_low;
    logic        power_carry;
    logic [18:0] real_high;
    logic [19:0] real_low;
    logic        real_carry;
    logic [18:0] imag_high;
    logic [19:0] imag_low;
    logic        imag_carry;

    always_ff @(posedge clk) begin
        if (a_square_valid) begin
            {power_carry, power_low} <= (a_square_first ? 21'd0 : {1'b0, power_low}) + {1'b0, square_product[19:0]};
            power_high <= (a_square_first ? 19'd0 : power_high + 19'(power_carry)) + square_product[38:20];
        end
        if (a_real_valid) begin
            {real_carry, real_low} <= (a_real_first ? 21'd0 : {1'b0, real_low}) + {1'b0, cross_product[19:0]};
            real_high <= (a_real_first ? 19'd0 : real_high + 19'(real_carry)) + cross_product[38:20];
        end
        if (a_imag_valid) begin
            {imag_carry, imag_low} <= (a_imag_first ? 21'd0 : {1'b0, imag_low}) + {1'b0, cross_product[19:0]};
            imag_high <= (a_imag_first ? 19'd0 : imag_high + 19'(imag_carry)) + cross_product[38:20];
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            beam_valid <= 1'b0;
        end
        else begin
            beam_valid <= a_imag_valid && a_imag_last;
        end
    end

    always_ff @(posedge clk) begin
        if (a_imag_valid && a_imag_last) begin
            beam_last <= a_beam_last;
            beam_power <= {power_high + 19'(power_carry), power_low[19:16]};
            beam_cross_re <= {real_high + 19'(real_carry), real_low[19:16]};
        end
    end

    assign beam_cross_im = {imag_high + 19'(imag_carry), imag_low[19:16]};

endmodule
