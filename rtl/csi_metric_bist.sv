// Memory BIST engine of the top's metric memories, u_metric0 and u_metric1.
// Both memories run March C- at once after bist_start, with the skip count
// shifted in beforehand. Their diagnosis registers form one circular chain of
// 300 bits, u_metric0 first, read by rotating it through bist_diag_out. Every
// BIST pin goes straight to or comes straight from a flop.
module csi_metric_bist (
    input  logic        clk,
    input  logic        rst_n,

    input  logic        bist_start,
    input  logic        bist_skip_in,
    input  logic        bist_skip_shift,
    output logic        bist_done,
    output logic        bist_fail,
    input  logic        bist_diag_shift,
    output logic        bist_diag_out,
    output logic        bist_active,

    output logic        metric0_bist_sel,
    output logic        metric0_bist_ce,
    output logic        metric0_bist_we,
    output logic [7:0]  metric0_bist_addr,
    output logic [63:0] metric0_bist_wdata,
    input  logic [63:0] metric0_bist_rdata,

    output logic        metric1_bist_sel,
    output logic        metric1_bist_ce,
    output logic        metric1_bist_we,
    output logic [7:0]  metric1_bist_addr,
    output logic [63:0] metric1_bist_wdata,
    input  logic [63:0] metric1_bist_rdata
);

    // pin registers
    logic       start;
    logic       skip_in;
    logic       skip_shift;
    logic       diag_shift;
    logic [7:0] skip;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            start <= 1'b0;
            skip_in <= 1'b0;
            skip_shift <= 1'b0;
            diag_shift <= 1'b0;
            skip <= '0;
        end
        else begin
            start <= bist_start;
            skip_in <= bist_skip_in;
            skip_shift <= bist_skip_shift;
            diag_shift <= bist_diag_shift;
            if (skip_shift) begin
                skip <= {skip_in, skip[7:1]};
            end
        end
    end

    // march engines
    logic [1:0] busy;
    logic [1:0] chain;
    logic       metric0_read;
    logic       metric0_write;

    csi_bist_march #(
        .ADDR_WIDTH (8)
    ) u_march_metric0 (
        .clk        (clk),
        .rst_n      (rst_n),
        .start      (start),
        .skip       (skip),
        .busy       (busy[0]),
        .mem_read   (metric0_read),
        .mem_write  (metric0_write),
        .mem_addr   (metric0_bist_addr),
        .mem_wdata  (metric0_bist_wdata),
        .mem_rdata  (metric0_bist_rdata),
        .diag_shift (diag_shift),
        .diag_in    (chain[1]),
        .diag_out   (chain[0])
    );

    assign metric0_bist_ce = metric0_read || metric0_write;
    assign metric0_bist_we = metric0_write;

    logic metric1_read;
    logic metric1_write;

    csi_bist_march #(
        .ADDR_WIDTH (8)
    ) u_march_metric1 (
        .clk        (clk),
        .rst_n      (rst_n),
        .start      (start),
        .skip       (skip),
        .busy       (busy[1]),
        .mem_read   (metric1_read),
        .mem_write  (metric1_write),
        .mem_addr   (metric1_bist_addr),
        .mem_wdata  (metric1_bist_wdata),
        .mem_rdata  (metric1_bist_rdata),
        .diag_shift (diag_shift),
        .diag_in    (chain[0]),
        .diag_out   (chain[1])
    );

    assign metric1_bist_ce = metric1_read || metric1_write;
    assign metric1_bist_we = metric1_write;

    // run state
    // The chain is idle when a run ends, so each engine's chain bit is its fail flag.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            bist_active <= 1'b0;
            bist_done <= 1'b0;
            bist_fail <= 1'b0;
            bist_diag_out <= 1'b0;
        end
        else begin
            bist_diag_out <= chain[0];
            if (start) begin
                bist_active <= 1'b1;
                bist_done <= 1'b0;
                bist_fail <= 1'b0;
            end
            else if (bist_active && busy == 2'b00) begin
                bist_active <= 1'b0;
                bist_done <= 1'b1;
                bist_fail <= |chain;
            end
        end
    end

    assign metric0_bist_sel = bist_active;
    assign metric1_bist_sel = bist_active;

endmodule
