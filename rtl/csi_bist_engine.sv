// Memory BIST engine of a partition: the ingest buffer, bank 0 and bank 1.
// The three memories run March C- at once after bist_start, with the skip count
// shifted in beforehand. Their diagnosis registers form one circular chain of
// 450 bits, memory 0 first, that the controller reads by rotating it through
// bist_diag_out. Every BIST pin goes straight to or comes straight from a flop.
module csi_bist_engine (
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

    output logic        ingest_bist_sel,
    output logic        ingest_bist_wen,
    output logic [6:0]  ingest_bist_waddr,
    output logic [63:0] ingest_bist_wdata,
    output logic        ingest_bist_ren,
    output logic [6:0]  ingest_bist_raddr,
    input  logic [63:0] ingest_bist_rdata,

    output logic        bank0_bist_sel,
    output logic        bank0_bist_ce,
    output logic        bank0_bist_we,
    output logic [7:0]  bank0_bist_addr,
    output logic [63:0] bank0_bist_wdata,
    input  logic [63:0] bank0_bist_rdata,

    output logic        bank1_bist_sel,
    output logic        bank1_bist_ce,
    output logic        bank1_bist_we,
    output logic [7:0]  bank1_bist_addr,
    output logic [63:0] bank1_bist_wdata,
    input  logic [63:0] bank1_bist_rdata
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
    logic [2:0] busy;
    logic [2:0] chain;
    logic       ingest_read;
    logic       ingest_write;
    logic [6:0] ingest_addr;

    csi_bist_march #(
        .ADDR_WIDTH (7)
    ) u_march_ingest (
        .clk        (clk),
        .rst_n      (rst_n),
        .start      (start),
        .skip       (skip),
        .busy       (busy[0]),
        .mem_read   (ingest_read),
        .mem_write  (ingest_write),
        .mem_addr   (ingest_addr),
        .mem_wdata  (ingest_bist_wdata),
        .mem_rdata  (ingest_bist_rdata),
        .diag_shift (diag_shift),
        .diag_in    (chain[1]),
        .diag_out   (chain[0])
    );

    assign ingest_bist_wen = ingest_write;
    assign ingest_bist_waddr = ingest_addr;
    assign ingest_bist_ren = ingest_read;
    assign ingest_bist_raddr = ingest_addr;

    logic bank0_read;
    logic bank0_write;

    csi_bist_march #(
        .ADDR_WIDTH (8)
    ) u_march_bank0 (
        .clk        (clk),
        .rst_n      (rst_n),
        .start      (start),
        .skip       (skip),
        .busy       (busy[1]),
        .mem_read   (bank0_read),
        .mem_write  (bank0_write),
        .mem_addr   (bank0_bist_addr),
        .mem_wdata  (bank0_bist_wdata),
        .mem_rdata  (bank0_bist_rdata),
        .diag_shift (diag_shift),
        .diag_in    (chain[2]),
        .diag_out   (chain[1])
    );

    assign bank0_bist_ce = bank0_read || bank0_write;
    assign bank0_bist_we = bank0_write;

    logic bank1_read;
    logic bank1_write;

    csi_bist_march #(
        .ADDR_WIDTH (8)
    ) u_march_bank1 (
        .clk        (clk),
        .rst_n      (rst_n),
        .start      (start),
        .skip       (skip),
        .busy       (busy[2]),
        .mem_read   (bank1_read),
        .mem_write  (bank1_write),
        .mem_addr   (bank1_bist_addr),
        .mem_wdata  (bank1_bist_wdata),
        .mem_rdata  (bank1_bist_rdata),
        .diag_shift (diag_shift),
        .diag_in    (chain[0]),
        .diag_out   (chain[2])
    );

    assign bank1_bist_ce = bank1_read || bank1_write;
    assign bank1_bist_we = bank1_write;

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
            else if (bist_active && busy == 3'b000) begin
                bist_active <= 1'b0;
                bist_done <= 1'b1;
                bist_fail <= |chain;
            end
        end
    end

    assign ingest_bist_sel = bist_active;
    assign bank0_bist_sel = bist_active;
    assign bank1_bist_sel = bist_active;

endmodule
