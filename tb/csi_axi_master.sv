// AXI4-Lite master and protocol monitor for the tracker's register slave
`timescale 1ns/1ps

module csi_axi_master (
    input  logic        clk,
    input  logic        aclk,
    input  logic        aresetn,
    output logic        awvalid,
    input  logic        awready,
    output logic [11:0] awaddr,
    output logic        wvalid,
    input  logic        wready,
    output logic [31:0] wdata,
    output logic [3:0]  wstrb,
    input  logic        bvalid,
    output logic        bready,
    input  logic [1:0]  bresp,
    output logic        arvalid,
    input  logic        arready,
    output logic [11:0] araddr,
    input  logic        rvalid,
    output logic        rready,
    input  logic [31:0] rdata,
    input  logic [1:0]  rresp
);

    // The master drives and samples at the clk falling edge just before each
    // aclk rising edge (a tick), so a handshake seen at a tick completes at
    // the edge that follows it.

    bit     busy = 1'b0;
    longint ticks = 0;
    longint clk_cycles = 0;
    int     errors = 0;
    bit     monitor_on = 1'b0;
    int     write_outstanding = 0;
    int     read_outstanding = 0;
    int     reset_ticks = 0;

    initial begin
        awvalid = 1'b0;
        awaddr = '0;
        wvalid = 1'b0;
        wdata = '0;
        wstrb = '0;
        bready = 1'b0;
        arvalid = 1'b0;
        araddr = '0;
        rready = 1'b0;
    end

    task automatic tick();
        @(negedge clk);
        while (aclk !== 1'b0) @(negedge clk);
    endtask

    // count ticks and clk cycles
    always @(negedge clk) begin
        if (aclk === 1'b0) ticks <= ticks + 1;
    end

    always @(posedge clk) clk_cycles <= clk_cycles + 1;

    task automatic report_error(string text);
        errors++;
        $display("BENCH FAIL axi: %s at %0t", text, $realtime);
    endtask

    // protocol monitor
    // The outputs are driven by synchronously reset flops, so they are judged
    // from the second tick after aresetn falls.
    always @(negedge clk) begin
        if (aclk === 1'b0 && monitor_on) begin
            if (!aresetn) begin
                reset_ticks <= reset_ticks + 1;
                write_outstanding <= 0;
                read_outstanding <= 0;
                if (reset_ticks >= 2) begin
                    if (awready !== 1'b0 || wready !== 1'b0 || arready !== 1'b0 || bvalid !== 1'b0 || rvalid !== 1'b0) begin
                        report_error($sformatf("handshake output high while aresetn is low (aw %b w %b ar %b b %b r %b)", awready, wready, arready, bvalid, rvalid));
                    end
                end
            end
            else begin
                reset_ticks <= 0;
                if (awready !== wready) begin
                    report_error($sformatf("awready %b and wready %b differ", awready, wready));
                end
                if ((awready === 1'b1 && !(awvalid && wvalid))) begin
                    report_error("awready high without a write offered");
                end
                if (bvalid === 1'b1 && write_outstanding == 0) begin
                    report_error("bvalid without an accepted write");
                end
                if (rvalid === 1'b1 && read_outstanding == 0) begin
                    report_error("rvalid without an accepted read");
                end
                if (bvalid === 1'b1 && bresp !== 2'b00 && bresp !== 2'b10) begin
                    report_error($sformatf("bresp %b", bresp));
                end
                if (rvalid === 1'b1 && rresp !== 2'b00 && rresp !== 2'b10) begin
                    report_error($sformatf("rresp %b", rresp));
                end
                write_outstanding <= write_outstanding + ((awvalid && wvalid && awready && wready) ? 1 : 0) - ((bvalid && bready) ? 1 : 0);
                read_outstanding <= read_outstanding + ((arvalid && arready) ? 1 : 0) - ((rvalid && rready) ? 1 : 0);
            end
        end
    end

    task automatic lock();
        while (busy) @(negedge clk);
        busy = 1'b1;
    endtask

    task automatic unlock();
        busy = 1'b0;
    endtask

    // One write. ok is low when aresetn dropped it. accepted is the clk
    // cycle whose rising edge took the address and data.
    task automatic do_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                            input bit immediate, output logic [1:0] response, output bit ok, output longint accepted);
        int waited;
        ok = 1'b0;
        response = 2'bxx;
        accepted = -1;
        if (!immediate) tick();
        awvalid = 1'b1;
        awaddr = address;
        wvalid = 1'b1;
        wdata = data;
        wstrb = strobe;
        bready = 1'b1;
        waited = 0;
        forever begin
            if (!aresetn) begin
                awvalid = 1'b0;
                wvalid = 1'b0;
                bready = 1'b0;
                return;
            end
            if (awready && wready) begin
                accepted = clk_cycles + 1;
                break;
            end
            waited++;
            if (waited > 200) begin
                report_error($sformatf("write to 0x%03h not accepted", address));
                awvalid = 1'b0;
                wvalid = 1'b0;
                return;
            end
            tick();
        end
        tick();
        awvalid = 1'b0;
        wvalid = 1'b0;
        waited = 0;
        forever begin
            if (!aresetn) begin
                bready = 1'b0;
                return;
            end
            if (bvalid) begin
                response = bresp;
                break;
            end
            waited++;
            if (waited > 200) begin
                report_error($sformatf("no write response for 0x%03h", address));
                return;
            end
            tick();
        end
        tick();
        ok = 1'b1;
    endtask

    task automatic do_read(input logic [11:0] address, input bit immediate,
                           output logic [31:0] data, output logic [1:0] response, output bit ok, output longint accepted);
        int waited;
        ok = 1'b0;
        data = 'x;
        response = 2'bxx;
        accepted = -1;
        if (!immediate) tick();
        arvalid = 1'b1;
        araddr = address;
        rready = 1'b1;
        waited = 0;
        forever begin
            if (!aresetn) begin
                arvalid = 1'b0;
                rready = 1'b0;
                return;
            end
            if (arready) begin
                accepted = clk_cycles + 1;
                break;
            end
            waited++;
            if (waited > 200) begin
                report_error($sformatf("read of 0x%03h not accepted", address));
                arvalid = 1'b0;
                return;
            end
            tick();
        end
        tick();
        arvalid = 1'b0;
        waited = 0;
        forever begin
            if (!aresetn) begin
                rready = 1'b0;
                return;
            end
            if (rvalid) begin
                data = rdata;
                response = rresp;
                break;
            end
            waited++;
            if (waited > 200) begin
                report_error($sformatf("no read data for 0x%03h", address));
                return;
            end
            tick();
        end
        tick();
        ok = 1'b1;
    endtask

    // A write and a read offered in the same tick, each completing on its own
    task automatic do_write_and_read(input logic [11:0] address, input logic [31:0] data,
                                     output logic [31:0] read_data, output longint write_accepted, output longint read_accepted);
        bit write_done;
        bit read_done;
        bit write_taken;
        bit read_taken;
        int waited;
        tick();
        awvalid = 1'b1;
        awaddr = address;
        wvalid = 1'b1;
        wdata = data;
        wstrb = 4'hf;
        bready = 1'b1;
        arvalid = 1'b1;
        araddr = address;
        rready = 1'b1;
        write_done = 1'b0;
        read_done = 1'b0;
        write_taken = 1'b0;
        read_taken = 1'b0;
        write_accepted = -1;
        read_accepted = -1;
        read_data = 'x;
        waited = 0;
        while (!(write_done && read_done)) begin
            if (write_taken && bvalid) write_done = 1'b1;
            if (read_taken && rvalid) begin
                read_done = 1'b1;
                read_data = rdata;
            end
            if (!write_taken && awready && wready) begin
                write_taken = 1'b1;
                write_accepted = clk_cycles + 1;
            end
            if (!read_taken && arready) begin
                read_taken = 1'b1;
                read_accepted = clk_cycles + 1;
            end
            waited++;
            if (waited > 200) begin
                report_error("write and read to one address did not complete");
                break;
            end
            tick();
            if (write_taken) awvalid = 1'b0;
            if (write_taken) wvalid = 1'b0;
            if (read_taken) arvalid = 1'b0;
        end
        awvalid = 1'b0;
        wvalid = 1'b0;
        arvalid = 1'b0;
    endtask

    // access server
    // Every access runs in this one process, so the handshake code exists
    // once. A caller at a tick with immediate set is served in that tick.
    bit          request = 1'b0;
    bit          served = 1'b0;
    int          request_kind = 0;
    logic [11:0] request_address = '0;
    logic [31:0] request_data = '0;
    logic [3:0]  request_strobe = '0;
    bit          request_immediate = 1'b0;
    logic [31:0] result_data = '0;
    logic [1:0]  result_response = '0;
    bit          result_ok = 1'b0;
    longint      result_accepted = 0;
    longint      result_read_accepted = 0;

    initial begin
        forever begin
            wait (request);
            case (request_kind)
                0: do_write(request_address, request_data, request_strobe, request_immediate, result_response, result_ok, result_accepted);
                1: do_read(request_address, request_immediate, result_data, result_response, result_ok, result_accepted);
                default: do_write_and_read(request_address, request_data, result_data, result_accepted, result_read_accepted);
            endcase
            request = 1'b0;
            served = 1'b1;
        end
    end

    task automatic serve(int kind, logic [11:0] address, logic [31:0] data, logic [3:0] strobe, bit immediate);
        request_kind = kind;
        request_address = address;
        request_data = data;
        request_strobe = strobe;
        request_immediate = immediate;
        served = 1'b0;
        request = 1'b1;
        wait (served);
        served = 1'b0;
    endtask

    // Unlocked accesses, for a caller that holds the lock
    task automatic write_raw(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                             input bit immediate, output logic [1:0] response, output bit ok, output longint accepted);
        serve(0, address, data, strobe, immediate);
        response = result_response;
        ok = result_ok;
        accepted = result_accepted;
    endtask

    task automatic read_raw(input logic [11:0] address, input bit immediate,
                            output logic [31:0] data, output logic [1:0] response, output bit ok, output longint accepted);
        serve(1, address, '0, '0, immediate);
        data = result_data;
        response = result_response;
        ok = result_ok;
        accepted = result_accepted;
    endtask

    task automatic write_and_read(input logic [11:0] address, input logic [31:0] data,
                                  output logic [31:0] read_data, output longint write_accepted, output longint read_accepted);
        serve(2, address, data, 4'hf, 1'b0);
        read_data = result_data;
        write_accepted = result_accepted;
        read_accepted = result_read_accepted;
    endtask

    // Locked accesses for the bench's processes
    task automatic write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe, output logic [1:0] response, output bit ok);
        longint accepted;
        lock();
        write_raw(address, data, strobe, 1'b0, response, ok, accepted);
        unlock();
    endtask

    task automatic read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response, output bit ok);
        longint accepted;
        lock();
        read_raw(address, 1'b0, data, response, ok, accepted);
        unlock();
    endtask

endmodule
