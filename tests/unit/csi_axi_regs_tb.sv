// Unit testbench of the AXI register slave, self-checking
`timescale 1ns/1ps

module csi_axi_regs_tb;

    logic clk;
    logic aclk;
    logic aresetn = 1'b0;
    logic rst_n = 1'b0;
    logic clear = 1'b0;

    logic        awvalid = 1'b0;
    logic        awready;
    logic [11:0] awaddr = '0;
    logic        wvalid = 1'b0;
    logic        wready;
    logic [31:0] wdata = '0;
    logic [3:0]  wstrb = '0;
    logic        bvalid;
    logic        bready = 1'b0;
    logic [1:0]  bresp;
    logic        arvalid = 1'b0;
    logic        arready;
    logic [11:0] araddr = '0;
    logic        rvalid;
    logic        rready = 1'b0;
    logic [31:0] rdata;
    logic [1:0]  rresp;

    logic [23:0] hysteresis;
    logic [3:0]  cfg_enable;
    logic [7:0]  cfg_rank;
    logic [11:0] cfg_step;
    logic [15:0] cfg_bwp_offset;
    logic [35:0] cfg_bwp_size;
    logic [3:0]  cfg_perf_clear;
    logic [3:0]  sts_length_error = '0;
    logic [3:0]  sts_config_error = '0;
    logic [3:0]  sts_in_slot = '0;
    logic [3:0]  sts_slot_done = '0;
    logic [47:0] sts_subband_cycles = 48'h123_456_789_ABC;
    logic [31:0] sts_ortho_cycles = 32'h11_22_33_44;

    int errors = 0;
    int checks = 0;
    int perf_pulses [4];

    // aclk rises with every second clk rising edge
    initial begin
        clk = 1'b0;
        forever #1 clk = !clk;
    end

    initial begin
        aclk = 1'b0;
        #1;
        forever begin
            aclk = 1'b1;
            #2;
            aclk = 1'b0;
            #2;
        end
    end

    csi_axi_regs u_dut (
        .aclk               (aclk),
        .aresetn            (aresetn),
        .clk                (clk),
        .rst_n              (rst_n),
        .clear              (clear),
        .s_axi_awvalid      (awvalid),
        .s_axi_awready      (awready),
        .s_axi_awaddr       (awaddr),
        .s_axi_wvalid       (wvalid),
        .s_axi_wready       (wready),
        .s_axi_wdata        (wdata),
        .s_axi_wstrb        (wstrb),
        .s_axi_bvalid       (bvalid),
        .s_axi_bready       (bready),
        .s_axi_bresp        (bresp),
        .s_axi_arvalid      (arvalid),
        .s_axi_arready      (arready),
        .s_axi_araddr       (araddr),
        .s_axi_rvalid       (rvalid),
        .s_axi_rready       (rready),
        .s_axi_rdata        (rdata),
        .s_axi_rresp        (rresp),
        .hysteresis         (hysteresis),
        .cfg_enable         (cfg_enable),
        .cfg_rank           (cfg_rank),
        .cfg_step           (cfg_step),
        .cfg_bwp_offset     (cfg_bwp_offset),
        .cfg_bwp_size       (cfg_bwp_size),
        .cfg_perf_clear     (cfg_perf_clear),
        .sts_length_error   (sts_length_error),
        .sts_config_error   (sts_config_error),
        .sts_in_slot        (sts_in_slot),
        .sts_slot_done      (sts_slot_done),
        .sts_subband_cycles (sts_subband_cycles),
        .sts_ortho_cycles   (sts_ortho_cycles)
    );

    always @(posedge clk) begin
        for (int n = 0; n < 4; n++) begin
            if (cfg_perf_clear[n]) perf_pulses[n]++;
        end
    end

    task automatic check(input string what, input logic [31:0] got, input logic [31:0] expected);
        checks++;
        if (got !== expected) begin
            errors++;
            $display("FAIL %s: got %h, expected %h", what, got, expected);
        end
    endtask

    // master: drives just after an aclk rising edge, samples at the next one
    task automatic write_start(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe);
        awvalid <= 1'b1;
        awaddr <= address;
        wvalid <= 1'b1;
        wdata <= data;
        wstrb <= strobe;
        bready <= 1'b1;
    endtask

    task automatic write_finish(output logic [1:0] response);
        while (!(awready && wready)) @(posedge aclk);
        #0.1;
        awvalid <= 1'b0;
        wvalid <= 1'b0;
        @(posedge aclk);
        while (!bvalid) @(posedge aclk);
        response = bresp;
        #0.1;
        bready <= 1'b0;
    endtask

    task automatic write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe, input logic [1:0] expected);
        logic [1:0] response;
        @(posedge aclk);
        #0.1;
        write_start(address, data, strobe);
        @(posedge aclk);
        write_finish(response);
        check($sformatf("bresp at %h", address), 32'(response), 32'(expected));
    endtask

    task automatic read(input logic [11:0] address, output logic [31:0] value, output logic [1:0] response);
        @(posedge aclk);
        #0.1;
        arvalid <= 1'b1;
        araddr <= address;
        rready <= 1'b1;
        @(posedge aclk);
        while (!arready) @(posedge aclk);
        #0.1;
        arvalid <= 1'b0;
        @(posedge aclk);
        while (!rvalid) @(posedge aclk);
        value = rdata;
        response = rresp;
        #0.1;
        rready <= 1'b0;
    endtask

    task automatic expect_read(input logic [11:0] address, input logic [31:0] expected, input logic [1:0] expected_response);
        logic [31:0] value;
        logic [1:0]  response;
        read(address, value, response);
        check($sformatf("read %h", address), value, expected);
        check($sformatf("rresp %h", address), 32'(response), 32'(expected_response));
    endtask

    // one-cycle clk pulse on a status input
    task automatic pulse_length(input int carrier);
        @(posedge clk);
        #0.1;
        sts_length_error[carrier] = 1'b1;
        @(posedge clk);
        #0.1;
        sts_length_error[carrier] = 1'b0;
    endtask

    initial begin
        logic [31:0] value;
        logic [1:0]  response;
        logic [31:0] old_value;
        logic [1:0]  old_response;

        for (int n = 0; n < 4; n++) perf_pulses[n] = 0;
        repeat (8) @(posedge aclk);
        aresetn = 1'b1;
        rst_n = 1'b1;
        repeat (2) @(posedge aclk);
        for (int n = 0; n < 4; n++) perf_pulses[n] = 0;

        // identifier and reset values
        expect_read(12'h000, 32'h4353_0100, 2'b00);
        expect_read(12'h004, 32'h0, 2'b00);
        expect_read(12'h050, 32'h0, 2'b00);

        // writes with strobes
        write(12'h050, 32'hFFFF_FFFF, 4'b1111, 2'b00);
        expect_read(12'h050, 32'h01FF_03FF, 2'b00);
        check("cfg ports", {cfg_bwp_size[18 +: 9], cfg_bwp_offset[8 +: 4], cfg_step[6 +: 3], cfg_rank[4 +: 2], cfg_enable[2]},
              {9'h1FF, 4'hF, 3'h7, 2'h3, 1'b1});
        write(12'h050, 32'h0000_0000, 4'b0010, 2'b00);
        expect_read(12'h050, 32'h01FF_00FF, 2'b00);
        write(12'h004, 32'hAABB_CCDD, 4'b0101, 2'b00);
        expect_read(12'h004, 32'h00BB_00DD, 2'b00);
        check("hysteresis port", 32'(hysteresis), 32'h00BB_00DD);
        write(12'h000, 32'h1234_5678, 4'b1111, 2'b00);
        expect_read(12'h000, 32'h4353_0100, 2'b00);

        // unmapped addresses
        write(12'h008, 32'hFFFF_FFFF, 4'b1111, 2'b10);
        write(12'h020, 32'hFFFF_FFFF, 4'b1111, 2'b10);
        write(12'h090, 32'hFFFF_FFFF, 4'b1111, 2'b10);
        expect_read(12'h008, 32'h0, 2'b10);
        expect_read(12'h02C, 32'h0, 2'b10);
        expect_read(12'h810, 32'h0, 2'b10);
        expect_read(12'h012, 32'h0, 2'b00);
        expect_read(12'h050, 32'h01FF_00FF, 2'b00);

        // a write and a read accepted in the same cycle to one address
        @(posedge aclk);
        #0.1;
        write_start(12'h030, 32'h0000_00A5, 4'b1111);
        arvalid <= 1'b1;
        araddr <= 12'h030;
        rready <= 1'b1;
        @(posedge aclk);
        fork
            begin
                logic [1:0] write_response;
                write_finish(write_response);
            end
            begin
                while (!arready) @(posedge aclk);
                check("same-cycle accept", 32'(awready), 32'd1);
                #0.1;
                arvalid <= 1'b0;
                @(posedge aclk);
                while (!rvalid) @(posedge aclk);
                old_value = rdata;
                old_response = rresp;
                #0.1;
                rready <= 1'b0;
            end
        join
        check("read beside write returns the old value", old_value, 32'h0);
        expect_read(12'h030, 32'h0000_00A5, 2'b00);

        // sticky status, write 1 to clear, IN_SLOT read only
        pulse_length(1);
        sts_config_error[1] = 1'b1;
        @(posedge clk);
        #0.1;
        sts_config_error[1] = 1'b0;
        sts_in_slot[1] = 1'b1;
        expect_read(12'h034, 32'h0000_0103, 2'b00);
        write(12'h034, 32'h0000_0001, 4'b1111, 2'b00);
        expect_read(12'h034, 32'h0000_0102, 2'b00);
        write(12'h034, 32'h0000_0002, 4'b1110, 2'b00);
        expect_read(12'h034, 32'h0000_0102, 2'b00);
        write(12'h034, 32'hFFFF_FFFF, 4'b0001, 2'b00);
        expect_read(12'h034, 32'h0000_0100, 2'b00);

        // A write of 1 colliding with a hardware set, the pulse at each clk offset
        for (int offset = 0; offset < 8; offset++) begin
            logic write_seen;
            logic expected_bit;
            @(posedge aclk);
            #0.1;
            write_start(12'h074, 32'h0000_0001, 4'b0001);
            fork
                begin
                    logic [1:0] write_response;
                    write_finish(write_response);
                end
                begin
                    repeat (offset) @(posedge clk);
                    #0.1;
                    // the set lands on the aclk edge that ends this clk cycle or the next
                    write_seen = u_dut.write_now || u_dut.s_axi_bvalid;
                    sts_length_error[3] = 1'b1;
                    @(posedge clk);
                    #0.1;
                    sts_length_error[3] = 1'b0;
                end
            join
            expected_bit = write_seen;
            expect_read(12'h074, 32'(expected_bit), 2'b00);
            write(12'h074, 32'h0000_0001, 4'b0001, 2'b00);
            expect_read(12'h074, 32'h0, 2'b00);
        end

        // performance fields and the clear pulse
        expect_read(12'h018, 32'h0044_0ABC, 2'b00);
        expect_read(12'h078, 32'h0011_0123, 2'b00);
        write(12'h058, 32'h0, 4'b0000, 2'b00);
        repeat (4) @(posedge clk);
        for (int n = 0; n < 4; n++) begin
            check($sformatf("perf clear pulses of carrier %0d", n), 32'(perf_pulses[n]), (n == 2) ? 32'd1 : 32'd0);
        end

        // slot counts, cleared by a BIST launch
        for (int n = 0; n < 3; n++) begin
            @(posedge clk);
            #0.1;
            sts_slot_done[2] = 1'b1;
            @(posedge clk);
            #0.1;
            sts_slot_done[2] = 1'b0;
        end
        expect_read(12'h05C, 32'd3, 2'b00);
        @(posedge clk);
        #0.1;
        clear = 1'b1;
        @(posedge clk);
        #0.1;
        clear = 1'b0;
        expect_read(12'h05C, 32'd0, 2'b00);

        // aresetn clears the registers and leaves the status
        pulse_length(0);
        @(posedge aclk);
        #0.1;
        aresetn = 1'b0;
        repeat (4) @(posedge aclk);
        check("ready low in reset", {31'd0, awready | wready | arready | bvalid | rvalid}, 32'd0);
        #0.1;
        aresetn = 1'b1;
        expect_read(12'h050, 32'h0, 2'b00);
        expect_read(12'h004, 32'h0, 2'b00);
        expect_read(12'h014, 32'h1, 2'b00);

        // rst_n clears the status and leaves the registers
        write(12'h010, 32'h0000_0001, 4'b1111, 2'b00);
        @(posedge clk);
        #0.1;
        rst_n = 1'b0;
        repeat (8) @(posedge clk);
        #0.1;
        rst_n = 1'b1;
        expect_read(12'h014, 32'h0, 2'b00);
        expect_read(12'h010, 32'h1, 2'b00);

        $display("%0d passed, %0d failed", checks - errors, errors);
        $finish;
    end

endmodule
