// Signed sum of products in carry-save form, radix-4 Booth, one register stage
//
// The result is sum + carry modulo 2^WIDTH. WIDTH must cover the true result
// (not only one product), because the two vectors cannot be sign-extended
// separately by the consumer. The result registers run free, so the user
// holds the operands between operations to save power.
module csi_booth_multiplier #(
    parameter int TERMS   = 2,
    parameter int A_WIDTH = 22,
    parameter int B_WIDTH = 16,
    parameter int WIDTH   = 48
) (
    input  logic                           clk,
    input  logic [TERMS-1:0][A_WIDTH-1:0]  a,
    input  logic [TERMS-1:0][B_WIDTH-1:0]  b,
    input  logic [TERMS-1:0]               negate,
    output logic [WIDTH-1:0]               sum,
    output logic [WIDTH-1:0]               carry
);

    localparam int DIGITS = B_WIDTH / 2;
    localparam int ROWS = TERMS * DIGITS + 1;
    localparam int ROW_WIDTH = A_WIDTH + 1;

    // Each row is offset by 2^(ROW_WIDTH - 1) (its sign bit inverted), so it
    // needs no sign extension. The offsets of all rows are taken back by one
    // constant.
    function automatic logic [WIDTH-1:0] row_offsets();
        logic [WIDTH-1:0] total;
        total = '0;
        for (int digit = 0; digit < DIGITS; digit++) begin
            total = total - (WIDTH'(TERMS) << (ROW_WIDTH - 1 + 2 * digit));
        end
        return total;
    endfunction

    localparam logic [WIDTH-1:0] OFFSETS = row_offsets();

    logic [ROWS-1:0][WIDTH-1:0] rows;
    logic [WIDTH-1:0]           tree_sum;
    logic [WIDTH-1:0]           tree_carry;

    // partial products
    // The +1 of each negated row goes into a free bit pair of the term's next
    // row. The last digits of all terms share the constant row, whose bits
    // below ROW_WIDTH - 1 are clear.
    always_comb begin
        logic [ROW_WIDTH-1:0] multiplicand;
        logic [ROW_WIDTH-1:0] magnitude;
        logic [ROW_WIDTH-1:0] selected;
        logic [B_WIDTH:0]     multiplier;
        logic [2:0]           triplet;
        logic                 negative;
        logic [1:0]           last_negative;

        rows = '0;
        last_negative = '0;
        for (int term = 0; term < TERMS; term++) begin
            multiplicand = ROW_WIDTH'(signed'(a[term]));
            multiplier = {b[term], 1'b0};
            for (int digit = 0; digit < DIGITS; digit++) begin
                triplet = multiplier[2*digit+:3];
                case (triplet)
                    3'b001, 3'b010, 3'b101, 3'b110: magnitude = multiplicand;
                    3'b011, 3'b100:                 magnitude = multiplicand << 1;
                    default:                        magnitude = '0;
                endcase
                negative = triplet[2] ^ negate[term];
                selected = negative ? ~magnitude : magnitude;
                rows[term*DIGITS+digit] |= WIDTH'({~selected[ROW_WIDTH-1], selected[ROW_WIDTH-2:0]}) << (2 * digit);
                if (digit < DIGITS - 1) begin
                    rows[term*DIGITS+digit+1][2*digit] = negative;
                end
                else begin
                    last_negative = last_negative + 2'(negative);
                end
            end
        end
        rows[ROWS-1] = OFFSETS | (WIDTH'(last_negative) << (2 * (DIGITS - 1)));
    end

    csi_carry_save_tree #(
        .INPUTS (ROWS),
        .WIDTH  (WIDTH)
    ) u_tree (
        .operands (rows),
        .sum      (tree_sum),
        .carry    (tree_carry)
    );

    always_ff @(posedge clk) begin
        sum <= tree_sum;
        carry <= tree_carry;
    end

endmodule
