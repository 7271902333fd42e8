// Wallace tree of 3:2 counters, reducing INPUTS vectors to a sum and a carry vector
module csi_carry_save_tree #(
    parameter int INPUTS = 3,
    parameter int WIDTH  = 48
) (
    input  logic [INPUTS-1:0][WIDTH-1:0] operands,
    output logic [WIDTH-1:0]             sum,
    output logic [WIDTH-1:0]             carry
);

    function automatic int rows_after(int levels);
        int rows;
        rows = INPUTS;
        for (int level = 0; level < levels; level++) begin
            rows = 2 * (rows / 3) + rows % 3;
        end
        return rows;
    endfunction

    function automatic int tree_depth();
        int levels;
        levels = 0;
        while (rows_after(levels) > 2) begin
            levels++;
        end
        return levels;
    endfunction

    localparam int LEVELS = tree_depth();
    localparam int OUTPUTS = rows_after(LEVELS);

    for (genvar level = 0; level <= LEVELS; level++) begin : g_level
        localparam int ROWS = rows_after(level);
        logic [ROWS-1:0][WIDTH-1:0] row;

        if (level == 0) begin : g_input
            assign row = operands;
        end
        else begin : g_reduce
            localparam int GROUPS = rows_after(level - 1) / 3;
            localparam int PASSED = rows_after(level - 1) % 3;

            for (genvar group = 0; group < GROUPS; group++) begin : g_counter
                logic [WIDTH-1:0] x;
                logic [WIDTH-1:0] y;
                logic [WIDTH-1:0] z;
                logic [WIDTH-2:0] majority;

                assign x = g_level[level-1].row[3*group];
                assign y = g_level[level-1].row[3*group+1];
                assign z = g_level[level-1].row[3*group+2];
                assign majority = (x[WIDTH-2:0] & y[WIDTH-2:0]) | (x[WIDTH-2:0] & z[WIDTH-2:0]) | (y[WIDTH-2:0] & z[WIDTH-2:0]);
                assign row[2*group] = x ^ y ^ z;
                assign row[2*group+1] = {majority, 1'b0};
            end

            for (genvar pass = 0; pass < PASSED; pass++) begin : g_pass
                assign row[2*GROUPS+pass] = g_level[level-1].row[3*GROUPS+pass];
            end
        end
    end

    assign sum = g_level[LEVELS].row[0];

    if (OUTPUTS == 2) begin : g_carry
        assign carry = g_level[LEVELS].row[1];
    end
    else begin : g_no_carry
        assign carry = '0;
    end

endmodule
