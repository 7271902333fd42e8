// AXI4-Lite slave and the register map, on aclk. Status, performance and
// slot counts belong to the clk domain and are read directly, since aclk is
// clk divided by two and the paths are ordinary synchronous paths. aclk may
// stop between transfers, so nothing of the clk domain waits for it.
module csi_axi_regs (
    input  logic         aclk,
    input  logic         aresetn,
    input  logic         clk,
    input  logic         rst_n,
    input  logic         clear,

    input  logic         s_axi_awvalid,
    output logic         s_axi_awready,
    input  logic [11:0]  s_axi_awaddr,
    input  logic         s_axi_wvalid,
    output logic         s_axi_wready,
    input  logic [31:0]  s_axi_wdata,
    input  logic [3:0]   s_axi_wstrb,
    output logic         s_axi_bvalid,
    input  logic         s_axi_bready,
    output logic [1:0]   s_axi_bresp,
    input  logic         s_axi_arvalid,
    output logic         s_axi_arready,
    input  logic [11:0]  s_axi_araddr,
    output logic         s_axi_rvalid,
    input  logic         s_axi_rready,
    output logic [31:0]  s_axi_rdata,
    output logic [1:0]   s_axi_rresp,

    output logic [23:0]  hysteresis,
    output logic [3:0]   cfg_enable,
    output logic [7:0]   cfg_rank,
    output logic [11:0]  cfg_step,
    output logic [15:0]  cfg_bwp_offset,
    output logic [35:0]  cfg_bwp_size,
    output logic [3:0]   cfg_perf_clear,

    input  logic [3:0]   sts_length_error,
    input  logic [3:0]   sts_config_error,
    input  logic [3:0]   sts_in_slot,
    input  logic [3:0]   sts_slot_done,
    input  logic [47:0]  sts_subband_cycles,
    input  logic [31:0]  sts_ortho_cycles
);

    localparam logic [31:0] IDENTIFIER = 32'h4353_0100;
    localparam logic [1:0]  OKAY = 2'b00;
    localparam logic [1:0]  SLVERR = 2'b10;

    // address decode
    function automatic logic mapped(input logic [11:3] address);
        mapped = (address[11:3] == 9'd0) || ((address[11:7] == 5'd0) && address[4]);
    endfunction

    // write channel
    logic        write_busy;
    logic        write_now;
    logic [11:2] write_address;
    logic [24:0] write_data;
    logic [3:0]  write_strobe;
    logic [24:0] write_mask;

    always_ff @(posedge aclk) begin
        if (!aresetn) begin
            s_axi_awready <= 1'b0;
            s_axi_wready <= 1'b0;
            s_axi_bvalid <= 1'b0;
            s_axi_bresp <= OKAY;
            write_busy <= 1'b0;
            write_now <= 1'b0;
        end
        else begin
            s_axi_awready <= 1'b0;
            s_axi_wready <= 1'b0;
            write_now <= s_axi_awready;
            if (!write_busy && s_axi_awvalid && s_axi_wvalid) begin
                s_axi_awready <= 1'b1;
                s_axi_wready <= 1'b1;
                write_busy <= 1'b1;
            end
            if (write_now) begin
                s_axi_bvalid <= 1'b1;
                s_axi_bresp <= mapped(write_address[11:3]) ? OKAY : SLVERR;
            end
            if (s_axi_bvalid && s_axi_bready) begin
                s_axi_bvalid <= 1'b0;
                write_busy <= 1'b0;
            end
        end
    end

    always_ff @(posedge aclk) begin
        if (s_axi_awready) begin
            write_address <= s_axi_awaddr[11:2];
            write_data <= s_axi_wdata[24:0];
            write_strobe <= s_axi_wstrb;
        end
    end

    assign write_mask = {write_strobe[3], {8{write_strobe[2]}}, {8{write_strobe[1]}}, {8{write_strobe[0]}}};

    logic [3:0] write_cfg;
    logic [3:0] write_status;
    logic [3:0] write_perf;
    logic       write_hysteresis;

    always_comb begin
        write_hysteresis = write_now && (write_address[11:2] == 10'd1);
        for (int carrier = 0; carrier < 4; carrier++) begin
            logic here;
            here = write_now && (write_address[11:7] == 5'd0) && write_address[4] && (write_address[6:5] == 2'(carrier));
            write_cfg[carrier] = here && (write_address[3:2] == 2'd0);
            write_status[carrier] = here && (write_address[3:2] == 2'd1);
            write_perf[carrier] = here && (write_address[3:2] == 2'd2);
        end
    end

    // configuration registers
    logic [24:0] cfg [4];

    always_ff @(posedge aclk) begin
        if (!aresetn) begin
            hysteresis <= '0;
            for (int carrier = 0; carrier < 4; carrier++) begin
                cfg[carrier] <= '0;
            end
        end
        else begin
            if (write_hysteresis) begin
                hysteresis <= (hysteresis & ~write_mask[23:0]) | (write_data[23:0] & write_mask[23:0]);
            end
            for (int carrier = 0; carrier < 4; carrier++) begin
                if (write_cfg[carrier]) begin
                    cfg[carrier] <= (cfg[carrier] & ~write_mask) | (write_data & write_mask & 25'h1FF_03FF);
                end
            end
        end
    end

    always_comb begin
        for (int carrier = 0; carrier < 4; carrier++) begin
            cfg_enable[carrier] = cfg[carrier][0];
            cfg_rank[2*carrier +: 2] = cfg[carrier][2:1];
            cfg_step[3*carrier +: 3] = cfg[carrier][5:3];
            cfg_bwp_offset[4*carrier +: 4] = cfg[carrier][9:6];
            cfg_bwp_size[9*carrier +: 9] = cfg[carrier][24:16];
        end
    end

    // sticky status
    // The bits are clk flops, so that they are set and cleared by rst_n with
    // aclk stopped. A write clears at the clk edge that ends its aclk cycle,
    // and a set in either clk cycle of that aclk cycle wins over it. A read
    // sees the bits as they were at the start of its aclk cycle.
    logic       write_seen;
    logic       write_edge;
    logic [3:0] length_error;
    logic [3:0] config_error;
    logic [3:0] length_set;
    logic [3:0] config_set;
    logic [3:0] length_before;
    logic [3:0] config_before;
    logic [3:0] length_read;
    logic [3:0] config_read;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            write_seen <= 1'b0;
        end
        else begin
            write_seen <= write_now && !write_seen;
        end
    end

    assign write_edge = write_now && write_seen;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            length_error <= '0;
            config_error <= '0;
            length_set <= '0;
            config_set <= '0;
            length_before <= '0;
            config_before <= '0;
        end
        else begin
            length_set <= sts_length_error;
            config_set <= sts_config_error;
            length_before <= length_error;
            config_before <= config_error;
            for (int carrier = 0; carrier < 4; carrier++) begin
                logic clear_length;
                logic clear_config;
                clear_length = write_edge && write_status[carrier] && write_strobe[0] && write_data[0] && !length_set[carrier];
                clear_config = write_edge && write_status[carrier] && write_strobe[0] && write_data[1] && !config_set[carrier];
                length_error[carrier] <= (length_error[carrier] && !clear_length) || sts_length_error[carrier];
                config_error[carrier] <= (config_error[carrier] && !clear_config) || sts_config_error[carrier];
            end
        end
    end

    assign length_read = (length_before & length_set) | (length_error & ~length_set);
    assign config_read = (config_before & config_set) | (config_error & ~config_set);

    // IN_SLOT comes from the ingest ports at the far end of the north band,
    // so it is registered here before the read multiplexer.
    logic [3:0] in_slot;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            in_slot <= '0;
        end
        else begin
            in_slot <= sts_in_slot;
        end
    end

    // performance clear, one clk cycle per write
    logic [3:0] perf_request;
    logic [3:0] perf_seen;

    always_ff @(posedge aclk) begin
        if (!aresetn) begin
            perf_request <= '0;
        end
        else begin
            perf_request <= write_perf;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            perf_seen <= '0;
            cfg_perf_clear <= '0;
        end
        else begin
            perf_seen <= perf_request;
            cfg_perf_clear <= perf_request & ~perf_seen;
        end
    end

    // completed slots, held at zero by rst_n and through a BIST run
    logic [15:0] slots [4];

    always_ff @(posedge clk) begin
        if (!rst_n || clear) begin
            for (int carrier = 0; carrier < 4; carrier++) begin
                slots[carrier] <= '0;
            end
        end
        else begin
            for (int carrier = 0; carrier < 4; carrier++) begin
                if (sts_slot_done[carrier]) begin
                    slots[carrier] <= slots[carrier] + 16'd1;
                end
            end
        end
    end

    // read channel
    logic        read_busy;
    logic        read_now;
    logic [11:2] read_address;
    logic [31:0] read_value;

    always_comb begin
        logic [1:0] carrier;
        carrier = read_address[6:5];
        read_value = '0;
        if (read_address[11:2] == 10'd0) begin
            read_value = IDENTIFIER;
        end
        else if (read_address[11:2] == 10'd1) begin
            read_value = {8'd0, hysteresis};
        end
        else if ((read_address[11:7] == 5'd0) && read_address[4]) begin
            case (read_address[3:2])
                2'd0: read_value = {7'd0, cfg[carrier]};
                2'd1: read_value = {23'd0, in_slot[carrier], 6'd0, config_read[carrier], length_read[carrier]};
                2'd2: read_value = {8'd0, sts_ortho_cycles[8*carrier +: 8], 4'd0, sts_subband_cycles[12*carrier +: 12]};
                default: read_value = {16'd0, slots[carrier]};
            endcase
        end
    end

    always_ff @(posedge aclk) begin
        if (!aresetn) begin
            s_axi_arready <= 1'b0;
            s_axi_rvalid <= 1'b0;
            s_axi_rresp <= OKAY;
            read_busy <= 1'b0;
            read_now <= 1'b0;
        end
        else begin
            s_axi_arready <= 1'b0;
            read_now <= s_axi_arready;
            if (!read_busy && s_axi_arvalid) begin
                s_axi_arready <= 1'b1;
                read_busy <= 1'b1;
            end
            if (read_now) begin
                s_axi_rvalid <= 1'b1;
                s_axi_rresp <= mapped(read_address[11:3]) ? OKAY : SLVERR;
            end
            if (s_axi_rvalid && s_axi_rready) begin
                s_axi_rvalid <= 1'b0;
                read_busy <= 1'b0;
            end
        end
    end

    always_ff @(posedge aclk) begin
        if (s_axi_arready) begin
            read_address <= s_axi_araddr[11:2];
        end
        if (read_now) begin
            s_axi_rdata <= read_value;
        end
    end

endmodule
