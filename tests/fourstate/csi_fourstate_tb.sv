// Four-state reset check of csi_tracker: no control output is unknown after the resets
`timescale 1ps / 1ps

module csi_fourstate_tb;

    localparam int CLK_PERIOD = 1176;
    localparam int TCK_PERIOD = 20000;
    localparam int TCK_PHASE = 7300;
    localparam int RST_CYCLES = 8;
    localparam int ARESET_CYCLES = 4;
    localparam int TRST_CYCLES = 2;
    localparam int IDLE_CYCLES = 600;

    logic clk = 1'b0;
    logic aclk = 1'b0;
    logic tck = 1'b0;
    logic rst_n;
    logic aresetn;
    logic trst_n;
    logic tms = 1'b1;
    logic tdi = 1'b0;
    logic tdo;

    logic [3:0]  ingest_valid = '0;
    logic [3:0]  ingest_ready;
    logic [3:0]  ingest_last = '0;
    logic [63:0] ingest_data = '0;

    logic        report_valid;
    logic        report_ready = 1'b1;
    logic [63:0] report_data;
    logic        report_last;

    logic        s_axi_awvalid = 1'b0;
    logic        s_axi_awready;
    logic [11:0] s_axi_awaddr = '0;
    logic        s_axi_wvalid = 1'b0;
    logic        s_axi_wready;
    logic [31:0] s_axi_wdata = '0;
    logic [3:0]  s_axi_wstrb = '0;
    logic        s_axi_bvalid;
    logic        s_axi_bready = 1'b1;
    logic [1:0]  s_axi_bresp;
    logic        s_axi_arvalid = 1'b0;
    logic        s_axi_arready;
    logic [11:0] s_axi_araddr = '0;
    logic        s_axi_rvalid;
    logic        s_axi_rready = 1'b1;
    logic [31:0] s_axi_rdata;
    logic [1:0]  s_axi_rresp;

    logic [31:0] scan_in = '0;
    logic [31:0] scan_out;
    logic        scan_en = 1'b0;
    logic        test_mode = 1'b0;

    csi_tracker dut (
        .clk           (clk),
        .rst_n         (rst_n),
        .aclk          (aclk),
        .aresetn       (aresetn),
        .tck           (tck),
        .trst_n        (trst_n),
        .tms           (tms),
        .tdi           (tdi),
        .tdo           (tdo),
        .ingest0_valid (ingest_valid[0]),
        .ingest0_ready (ingest_ready[0]),
        .ingest0_data  (ingest_data),
        .ingest0_last  (ingest_last[0]),
        .ingest1_valid (ingest_valid[1]),
        .ingest1_ready (ingest_ready[1]),
        .ingest1_data  (ingest_data),
        .ingest1_last  (ingest_last[1]),
        .ingest2_valid (ingest_valid[2]),
        .ingest2_ready (ingest_ready[2]),
        .ingest2_data  (ingest_data),
        .ingest2_last  (ingest_last[2]),
        .ingest3_valid (ingest_valid[3]),
        .ingest3_ready (ingest_ready[3]),
        .ingest3_data  (ingest_data),
        .ingest3_last  (ingest_last[3]),
        .report_valid  (report_valid),
        .report_ready  (report_ready),
        .report_data   (report_data),
        .report_last   (report_last),
        .s_axi_awvalid (s_axi_awvalid),
        .s_axi_awready (s_axi_awready),
        .s_axi_awaddr  (s_axi_awaddr),
        .s_axi_wvalid  (s_axi_wvalid),
        .s_axi_wready  (s_axi_wready),
        .s_axi_wdata   (s_axi_wdata),
        .s_axi_wstrb   (s_axi_wstrb),
        .s_axi_bvalid  (s_axi_bvalid),
        .s_axi_bready  (s_axi_bready),
        .s_axi_bresp   (s_axi_bresp),
        .s_axi_arvalid (s_axi_arvalid),
        .s_axi_arready (s_axi_arready),
        .s_axi_araddr  (s_axi_araddr),
        .s_axi_rvalid  (s_axi_rvalid),
        .s_axi_rready  (s_axi_rready),
        .s_axi_rdata   (s_axi_rdata),
        .s_axi_rresp   (s_axi_rresp),
        .scan_in       (scan_in),
        .scan_out      (scan_out),
        .scan_en       (scan_en),
        .test_mode     (test_mode)
    );

    // Clocks
    // aclk is clk divided by two with aligned rising edges, and tck runs
    // at an unrelated phase.
    always #(CLK_PERIOD / 2) clk = ~clk;
    always @(posedge clk) aclk <= ~aclk;
    initial begin
        #(TCK_PHASE);
        forever #(TCK_PERIOD / 2) tck = ~tck;
    end

    // Resets
    // Each reset is asserted at time zero and released after exactly its
    // minimum length, counted in rising edges of its own clock. A reset named
    // by +omit_reset=NAME is held inactive throughout, which the check must
    // catch.
    string omitted;
    int    released;

    initial begin
        if (!$value$plusargs("omit_reset=%s", omitted)) begin
            omitted = "";
        end
        if (omitted != "" && omitted != "rst_n" && omitted != "aresetn" && omitted != "trst_n") begin
            $display("FOURSTATE ERROR unknown reset %s", omitted);
            $finish;
        end
        if (omitted != "") begin
            $display("note: %s is held inactive from time zero", omitted);
        end
        rst_n = (omitted == "rst_n");
        aresetn = (omitted == "aresetn");
        trst_n = (omitted == "trst_n");
        released = 0;
    end

    initial begin
        #1;
        repeat (RST_CYCLES) @(posedge clk);
        #(CLK_PERIOD / 4) rst_n = 1'b1;
        released++;
    end

    initial begin
        #1;
        repeat (ARESET_CYCLES) @(posedge aclk);
        #(CLK_PERIOD / 4) aresetn = 1'b1;
        released++;
    end

    initial begin
        #1;
        repeat (TRST_CYCLES) @(posedge tck);
        #(TCK_PERIOD / 4) trst_n = 1'b1;
        released++;
    end

    // Control outputs
    int unknown_samples;
    int unknown_outputs;
    int samples;
    int checked;
    bit seen [64];

    task automatic sample(input string name, input logic [1:0] value);
        if ((^value) === 1'bx) begin
            unknown_samples++;
            if (!seen[checked]) begin
                seen[checked] = 1'b1;
                unknown_outputs++;
                $display("FOURSTATE X %s = %b at %0t ps, cycle %0d after the resets", name, value, $time, samples);
            end
        end
        checked++;
    endtask

    task automatic sample_all;
        checked = 0;
        for (int n = 0; n < 4; n++) begin
            sample($sformatf("ingest%0d_ready", n), {1'b0, ingest_ready[n]});
        end
        sample("report_valid", {1'b0, report_valid});
        sample("report_last", {1'b0, report_last});
        sample("s_axi_awready", {1'b0, s_axi_awready});
        sample("s_axi_wready", {1'b0, s_axi_wready});
        sample("s_axi_arready", {1'b0, s_axi_arready});
        sample("s_axi_bvalid", {1'b0, s_axi_bvalid});
        sample("s_axi_rvalid", {1'b0, s_axi_rvalid});
        sample("s_axi_bresp", s_axi_bresp);
        sample("s_axi_rresp", s_axi_rresp);
        sample("tdo", {1'b0, tdo});
        for (int n = 0; n < 32; n++) begin
            sample($sformatf("scan_out[%0d]", n), {1'b0, scan_out[n]});
        end
    endtask

    // Sampled mid-cycle on clk, from the end of the last reset, so that tdo
    // is seen on both phases of tck as well.
    initial begin
        unknown_samples = 0;
        unknown_outputs = 0;
        samples = 0;
        wait (released == 3);
        @(negedge clk);
        repeat (IDLE_CYCLES) begin
            sample_all();
            samples++;
            @(negedge clk);
        end
        $display("FOURSTATE %0d clk cycles sampled, %0d of %0d outputs unknown, %0d unknown samples",
                 samples, unknown_outputs, checked, unknown_samples);
        if (unknown_outputs == 0 && checked == 46) begin
            $display("FOURSTATE PASS");
        end
        else begin
            $display("FOURSTATE FAIL");
        end
        $finish;
    end

endmodule
