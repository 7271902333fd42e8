// Signed sum of products in carry-save form, radix-4 Booth
//
// The operands are registered with load, b already Booth-encoded, and the sum
// and carry vectors one cycle later. The result is sum + carry modulo
// 2^WIDTH. WIDTH must cover the true result (not only one product), because
// the two vectors cannot be sign-extended separately by the consumer.
module csi_booth_multiplier #(
    parameter int TERMS   = 2,
    parameter int A_WIDTH = 22,
    parameter int B_WIDTH = 16,
    parameter int WIDTH   = 48
) (
    input  logic                           clk,
    input  logic                           load,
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
    logic [TERMS-1:0]           last_negative;

    for (genvar term = 0; term < TERMS; term++) begin : g_term
        logic [A_WIDTH-1:0]   multiplicand;
        logic [ROW_WIDTH-1:0] extended;
        logic [DIGITS-1:0]    single;
        logic [DIGITS-1:0]    double;
        logic [DIGITS-1:0]    negative;

        // operand and Booth digits
        always_ff @(posedge clk) begin
            logic [B_WIDTH:0] multiplier;
            logic [2:0]       triplet;

            if (load) begin
                multiplicand <= a[term];
                multiplier = {b[term], 1'b0};
                for (int digit = 0; digit < DIGITS; digit++) begin
                    triplet = multiplier[2*digit+:3];
                    single[digit] <= triplet[1] ^ triplet[0];
                    double[digit] <= (triplet == 3'b011) || (triplet == 3'b100);
                    negative[digit] <= triplet[2] ^ negate[term];
                end
            end
        end

        assign extended = ROW_WIDTH'(signed'(multiplicand));
        assign last_negative[term] = negative[DIGITS-1];

        // partial products
        // The +1 of a negated row goes into the free bit pair below the
        // term's next row.
        for (genvar digit = 0; digit < DIGITS; digit++) begin : g_digit
            logic [ROW_WIDTH-1:0] magnitude;
            logic [ROW_WIDTH-1:0] selected;
            logic [WIDTH-1:0]     carried;

            assign magnitude = double[digit] ? extended << 1 : single[digit] ? extended : '0;
            assign selected = negative[digit] ? ~magnitude : magnitude;
            if (digit == 0) begin : g_first
                assign carried = '0;
            end
            else begin : g_next
                assign carried = WIDTH'(negative[digit-1]) << (2 * digit - 2);
            end
            assign rows[term*DIGITS+digit] = (WIDTH'({~selected[ROW_WIDTH-1], selected[ROW_WIDTH-2:0]}) << (2 * digit))
                                           | carried;
        end
    end

    // The last digits of all terms share the constant row, whose bits below
    // ROW_WIDTH - 1 are clear.
    logic [WIDTH-1:0] last_count;

    always_comb begin
        last_count = '0;
        for (int term = 0; term < TERMS; term++) begin
            last_count = last_count + WIDTH'(last_negative[term]);
        end
    end

    assign rows[ROWS-1] = OFFSETS | (last_count << (2 * (DIGITS - 1)));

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
