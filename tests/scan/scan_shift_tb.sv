// Scan shift through a level's netlist: a pattern into every scan_in, every scan_out recorded
`timescale 1ns / 1ps

module scan_shift_tb;

    localparam int CHAINS = `CHAINS;
    localparam int CYCLES = `CYCLES;

    // Shift vector in ns, from the STIL file when there is one. Without it,
    // inputs change at the falling edge and scan_out is read just before the
    // rising edge.
`ifndef PERIOD
    `define PERIOD 10.0
    `define FORCE 0.0
    `define CLOCK_FALL 0.0
    `define STROBE 4.9
    `define CLOCK_RISE 5.0
`endif

    // Shift runs on clk and aclk alike, with tck held
    logic clk = 1'b0;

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

`ifdef PROBES
    // Outputs of the scan flops, for the last SNAPSHOTS vectors
    `include "probes.svh"
`endif

    // One vector per shift cycle. The lockup latches pass data while the
    // clock is low, which it must be at the strobe.
    initial begin
        string pattern_file;
        string result_file;
        int    result;
`ifdef PROBES
        string probe_file;
        int    probes;
        if (!$value$plusargs("probes=%s", probe_file)) begin
            $fatal(1, "usage: +probes=FILE");
        end
        probes = $fopen(probe_file, "w");
        if (probes == 0) begin
            $fatal(1, "cannot write %s", probe_file);
        end
`endif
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
            fork
                #(`FORCE) scan_in = pattern[cycle];
                #(`CLOCK_FALL) clk = 1'b0;
                begin
                    #(`STROBE);
                    $fwrite(result, "%h\n", scan_out);
`ifdef PROBES
                    if (cycle >= CYCLES - `SNAPSHOTS) begin
                        write_probes(probes);
                    end
`endif
                end
                #(`CLOCK_RISE) clk = 1'b1;
                #(`PERIOD);
            join
        end
        $fclose(result);
`ifdef PROBES
        $fclose(probes);
`endif
        $finish;
    end

endmodule
