// Inverse square root of a squared norm: seed table and two Newton steps
//
// The norm is normalized to x = n >> (E - 14) with E even, and the seed
// comes from x >> 12. The first step's y * y is a second table, and the other
// five multiplies share one carry-save multiplier at two cycles apiece. The
// root is valid 11 cycles after start and held until the next start, as are
// E / 2 and the flag for a norm below 2^14.
module csi_inv_sqrt (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        start,
    input  logic [47:0] norm,
    output logic [15:0] root,
    output logic [4:0]  half_exponent,
    output logic        tiny
);

    localparam logic [15:0] SEED [16] = '{
        16'd0,     16'd0,     16'd0,     16'd0,
        16'd30894, 16'd27945, 16'd25705, 16'd23930,
        16'd22479, 16'd21263, 16'd20225, 16'd19326,
        16'd18536, 16'd17837, 16'd17211, 16'd16646
    };

    // (SEED * SEED) >> 15, the first step's t1
    localparam logic [15:0] SEED_SQUARE [16] = '{
        16'd0,     16'd0,     16'd0,     16'd0,
        16'd29127, 16'd23831, 16'd20164, 16'd17475,
        16'd15420, 16'd13797, 16'd12483, 16'd11398,
        16'd10485, 16'd9709,  16'd9039,  16'd8456
    };

    logic [10:1] stage;
    logic [4:0]  half;
    logic [15:0] mantissa;
    logic [15:0] x;
    logic [15:0] y;
    logic [16:0] operand_a;
    logic [15:0] operand_b;
    logic [31:0] product_sum;
    logic [31:0] product_carry;
    logic [31:0] product;
    logic [15:0] newton;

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

    // sequence
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            stage <= '0;
        end
        else begin
            stage <= {stage[9:1], start};
        end
    end

    // Newton steps
    // y * t3 is formed as 3 * 2^15 * y - y * t2. satu is left out: for every
    // x from 2^14 to 2^16 - 1 the result stays below 2^15 (the unit testbench
    // sweeps all of them).
    assign product = product_sum + product_carry;
    assign newton = 16'(({y, 15'd0} + {y, 16'd0} - product) >> 16);

    always_ff @(posedge clk) begin
        if (start) begin
            x <= mantissa;
            y <= SEED[mantissa[15:12]];
            half_exponent <= half;
            tiny <= (norm[47:14] == '0);
            operand_a <= {1'b0, mantissa};
            operand_b <= SEED_SQUARE[mantissa[15:12]];
        end
        if (stage[2] || stage[8]) begin
            operand_a <= {1'b0, product[29:14]};
            operand_b <= y;
        end
        if (stage[4]) begin
            y <= newton;
            operand_a <= {1'b0, newton};
            operand_b <= newton;
        end
        if (stage[6]) begin
            operand_a <= {1'b0, x};
            operand_b <= {1'b0, product[29:15]};
        end
        if (stage[10]) begin
            root <= newton;
        end
    end

    csi_booth_multiplier #(
        .TERMS   (1),
        .A_WIDTH (17),
        .B_WIDTH (16),
        .WIDTH   (32)
    ) u_multiplier (
        .clk    (clk),
        .a      (operand_a),
        .b      (operand_b),
        .negate (1'b0),
        .sum    (product_sum),
        .carry  (product_carry)
    );

endmodule
