// Scan shift through a level's netlist: a pattern into every scan_in, every scan_out recorded
`timescale 1ns / 1ps

module scan_shift_tb;

    localparam int CHAINS = `CHAINS;
    localparam int CYCLES = `CYCLES;

    // Shift runs at 100 MHz on clk and aclk alike, with tck held
    logic clk = 1'b0;
    always #5 clk = ~clk;

    logic [CHAINS-1:0] scan_in;
    logic [CHAINS-1:0] scan_out;
    logic [CHAINS-1:0] pattern [CYCLES];

`ifdef TRACKER
    csi_tracker dut (
        .clk       (clk),
        .rst_n     (1'b1),
        .aclk      (clk),
        .aresetn   (1'b1),
        .tck       (1'b0),
        .trst_n    (1'b0),
        .scan_in   (scan_in),
        .scan_out  (scan_out),
        .scan_en   (1'b1),
        .test_mode (1'b1)
    );
`else
    csi_partition dut (
        .clk       (clk),
        .rst_n     (1'b1),
        .scan_in   (scan_in),
        .scan_out  (scan_out),
        .scan_en   (1'b1),
        .test_mode (1'b1)
    );
`endif

    // Inputs change at the falling edge. scan_out is read just before the
    // rising edge, since the lockup latches pass data while the clock is low.
    initial begin
        string pattern_file;
        string result_file;
        int    result;
        if (!$value$plusargs("pattern=%s", pattern_file) || !$value$plusargs("result=%s", result_file)) begin
            $fatal(1, "usage: +pattern=FILE +result=FILE");
        end
        $readmemh(pattern_file, pattern);
        result = $fopen(result_file, "w");
        if (result == 0) begin
            $fatal(1, "cannot write %s", result_file);
        end

        scan_in = '0;
        for (int cycle = 0; cycle < CYCLES; cycle++) begin
            @(negedge clk);
            scan_in = pattern[cycle];
            #4.9;
            $fwrite(result, "%h\n", scan_out);
        end
        $fclose(result);
        $finish;
    end

endmodule
