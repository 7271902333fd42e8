// Inverse square root of a squared norm: seed table and two Newton steps
//
// The norm is normalized to x = n >> (E - 14) with E even, and the seed
// comes from x >> 12 in the next cycle. The first step's y * y is a second
// table, and the other five multiplies share one Booth multiplier at two
// cycles apiece, the second cycle being the carry-propagate add that feeds
// the next multiply. The root is valid 12 cycles after start and held until
// the next start, as are E / 2 and the flag for a norm below 2^14.
module csi_inv_sqrt (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        start,
    input  logic [47:0] norm,
    output logic [15:0] root,
    output logic [4:0]  half_exponent,
    output logic        tiny
);

    // seed y0, and (y0 * y0) >> 15 for the first step's t1
    function automatic logic [31:0] seed(input logic [3:0] index);
        case (index)
            4'd4:    return {16'd30894, 16'd29127};
            4'd5:    return {16'd27945, 16'd23831};
            4'd6:    return {16'd25705, 16'd20164};
            4'd7:    return {16'd23930, 16'd17475};
            4'd8:    return {16'd22479, 16'd15420};
            4'd9:    return {16'd21263, 16'd13797};
            4'd10:   return {16'd20225, 16'd12483};
            4'd11:   return {16'd19326, 16'd11398};
            4'd12:   return {16'd18536, 16'd10485};
            4'd13:   return {16'd17837, 16'd9709};
            4'd14:   return {16'd17211, 16'd9039};
            4'd15:   return {16'd16646, 16'd8456};
            default: return '0;
        endcase
    endfunction

    // 3 * 2^15 * 2^14 + 2^14 - 1, plus the 2 of the two inverted vectors
    localparam logic [31:0] T3_BIAS = 32'd1610629121;

    logic [11:1] stage;
    logic [4:0]  half;
    logic [15:0] mantissa;
    logic [31:0] seed_entry;
    logic [15:0] x;
    logic [15:0] y;
    logic [17:0] operand_a;
    logic [15:0] operand_b;
    logic [31:0] product_sum;
    logic [31:0] product_carry;
    logic [31:0] bias_sum;
    logic [31:0] bias_carry;
    logic [31:0] addend_sum;
    logic [31:0] addend_carry;
    logic [31:0] total;

    // normalization
    always_comb begin
        half = 5'd7;
        for (int pair = 8; pair < 24; pair++) begin
            if (norm[2*pair+:2] != 2'b00) begin
                half = 5'(pair);
            end
        end
        mantissa = 16'(norm >> (2 * (half - 5'd7)));
    end

    assign seed_entry = seed(x[15:12]);

    // sequence
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            stage <= '0;
        end
        else begin
            stage <= {stage[10:1], start};
        end
    end

    // Newton steps
    // The t3 cycles add 3 * 2^15 * 2^14 + 2^14 - 1 - product, so that bits
    // 30:14 are 3 * 2^15 - (product >> 14) without a second adder. satu is
    // left out: for every x from 2^14 to 2^16 - 1 the root stays below 2^15
    // (the unit testbench sweeps all of them).
    csi_carry_save_tree #(
        .INPUTS (3),
        .WIDTH  (32)
    ) u_bias (
        .operands ({T3_BIAS, ~product_carry, ~product_sum}),
        .sum      (bias_sum),
        .carry    (bias_carry)
    );

    always_comb begin
        addend_sum = product_sum;
        addend_carry = product_carry;
        if (stage[3] || stage[9]) begin
            addend_sum = bias_sum;
            addend_carry = bias_carry;
        end
    end

    assign total = addend_sum + addend_carry;

    always_ff @(posedge clk) begin
        if (start) begin
            x <= mantissa;
            half_exponent <= half;
            tiny <= (norm[47:14] == '0);
        end
        if (stage[1]) begin
            y <= seed_entry[31:16];
        end
        if (stage[5]) begin
            y <= total[31:16];
        end
        if (stage[11]) begin
            root <= total[31:16];
        end
    end

    // multiplies: x * t1, t3 * y, y * y, x * t1, t3 * y
    always_comb begin
        operand_a = {2'b00, x};
        operand_b = seed_entry[15:0];
        if (stage[3] || stage[9]) begin
            operand_a = {1'b0, total[30:14]};
            operand_b = y;
        end
        if (stage[5]) begin
            operand_a = {2'b00, total[31:16]};
            operand_b = total[31:16];
        end
        if (stage[7]) begin
            operand_b = total[30:15];
        end
    end

    csi_booth_multiplier #(
        .TERMS   (1),
        .A_WIDTH (18),
        .B_WIDTH (16),
        .WIDTH   (32)
    ) u_multiplier (
        .clk    (clk),
        .load   (stage[1] || stage[3] || stage[5] || stage[7] || stage[9]),
        .a      (operand_a),
        .b      (operand_b),
        .negate (1'b0),
        .sum    (product_sum),
        .carry  (product_carry)
    );

endmodule
