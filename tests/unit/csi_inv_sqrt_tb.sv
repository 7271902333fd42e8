// Unit testbench of the inverse square root: every normalized mantissa x from
// 2^14 to 2^16 - 1 against the Newton steps with saturation, as specified
module csi_inv_sqrt_tb;

    localparam int LATENCY = 12;

    logic        clk;
    logic        rst_n;
    logic        start;
    logic [47:0] norm;
    logic [15:0] root;
    logic [4:0]  half_exponent;
    logic        tiny;
    int          errors;
    int          checked;

    csi_inv_sqrt dut (
        .clk           (clk),
        .rst_n         (rst_n),
        .start         (start),
        .norm          (norm),
        .root          (root),
        .half_exponent (half_exponent),
        .tiny          (tiny)
    );

    initial begin
        clk = 1'b0;
        forever #5 clk = ~clk;
    end

    function automatic longint seed(input longint index);
        case (index)
            4: return 30894;
            5: return 27945;
            6: return 25705;
            7: return 23930;
            8: return 22479;
            9: return 21263;
            10: return 20225;
            11: return 19326;
            12: return 18536;
            13: return 17837;
            14: return 17211;
            15: return 16646;
            default: return 0;
        endcase
    endfunction

    function automatic longint reference_root(input longint x);
        longint y;
        longint t1;
        longint t2;
        longint t3;
        y = seed(x >> 12);
        for (int i = 0; i < 2; i++) begin
            t1 = (y * y) >> 15;
            t2 = (x * t1) >> 14;
            t3 = 3 * 32768 - t2;
            y = (y * t3) >>> 16;
            if (y < 0) begin
                y = 0;
            end
            if (y > 65535) begin
                y = 65535;
            end
        end
        return y;
    endfunction

    task automatic check(input logic [47:0] value, input longint x, input int half, input bit expect_tiny);
        norm = value;
        start = 1'b1;
        @(negedge clk);
        start = 1'b0;
        norm = {$urandom, $urandom};
        repeat (LATENCY - 1) @(negedge clk);
        checked++;
        if (tiny !== expect_tiny) begin
            errors++;
            $display("ERROR norm %h: tiny %b", value, tiny);
        end
        else if (!expect_tiny && (root !== 16'(reference_root(x)) || half_exponent !== 5'(half))) begin
            errors++;
            if (errors < 10) begin
                $display("ERROR norm %h: root %0d half %0d, expected %0d %0d", value, root, half_exponent,
                         reference_root(x), half);
            end
        end
    endtask

    initial begin
        int half;
        logic [47:0] value;

        errors = 0;
        checked = 0;
        rst_n = 1'b0;
        start = 1'b0;
        norm = '0;
        repeat (2) @(negedge clk);
        rst_n = 1'b1;

        for (int x = 1 << 14; x < 1 << 16; x++) begin
            half = $urandom_range(7, 23);
            value = 48'(x) << (2 * half - 14);
            value = value | (48'({$urandom, $urandom}) & ((48'd1 << (2 * half - 14)) - 48'd1));
            check(value, longint'(x), half, 1'b0);
        end
        for (int n = 0; n < 1 << 14; n += 97) begin
            check(48'(n), 0, 7, 1'b1);
        end
        check(48'h3FFF, 0, 7, 1'b1);
        check(48'h4000, 48'h4000, 7, 1'b0);
        check(48'hFFFF_FFFF_FFFF >> 2, 48'hFFFF, 22, 1'b0);

        $display("checked %0d, errors %0d", checked, errors);
        if (errors != 0) begin
            $fatal(1, "FAIL");
        end
        $display("PASS");
        $finish;
    end

endmodule
