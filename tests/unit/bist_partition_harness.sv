// A partition's BIST engine and its three memories, named as in csi_partition
module bist_partition_harness (
    input  logic clk,
    input  logic rst_n,
    input  logic bist_start,
    input  logic bist_skip_in,
    input  logic bist_skip_shift,
    output logic bist_done,
    output logic bist_fail,
    input  logic bist_diag_shift,
    output logic bist_diag_out,
    output logic bist_active
);

    logic        ingest_sel;
    logic        ingest_wen;
    logic [6:0]  ingest_waddr;
    logic [63:0] ingest_wdata;
    logic        ingest_ren;
    logic [6:0]  ingest_raddr;
    logic [63:0] ingest_rdata;
    logic        bank0_sel;
    logic        bank0_ce;
    logic        bank0_we;
    logic [7:0]  bank0_addr;
    logic [63:0] bank0_wdata;
    logic [63:0] bank0_rdata;
    logic        bank1_sel;
    logic        bank1_ce;
    logic        bank1_we;
    logic [7:0]  bank1_addr;
    logic [63:0] bank1_wdata;
    logic [63:0] bank1_rdata;

    csi_bist_engine u_engine (
        .clk                (clk),
        .rst_n              (rst_n),
        .bist_start         (bist_start),
        .bist_skip_in       (bist_skip_in),
        .bist_skip_shift    (bist_skip_shift),
        .bist_done          (bist_done),
        .bist_fail          (bist_fail),
        .bist_diag_shift    (bist_diag_shift),
        .bist_diag_out      (bist_diag_out),
        .bist_active        (bist_active),
        .ingest_bist_sel    (ingest_sel),
        .ingest_bist_wen    (ingest_wen),
        .ingest_bist_waddr  (ingest_waddr),
        .ingest_bist_wdata  (ingest_wdata),
        .ingest_bist_ren    (ingest_ren),
        .ingest_bist_raddr  (ingest_raddr),
        .ingest_bist_rdata  (ingest_rdata),
        .bank0_bist_sel     (bank0_sel),
        .bank0_bist_ce      (bank0_ce),
        .bank0_bist_we      (bank0_we),
        .bank0_bist_addr    (bank0_addr),
        .bank0_bist_wdata   (bank0_wdata),
        .bank0_bist_rdata   (bank0_rdata),
        .bank1_bist_sel     (bank1_sel),
        .bank1_bist_ce      (bank1_ce),
        .bank1_bist_we      (bank1_we),
        .bank1_bist_addr    (bank1_addr),
        .bank1_bist_wdata   (bank1_wdata),
        .bank1_bist_rdata   (bank1_rdata)
    );

    csi_sram_2p_128x64 u_ingest_ram (
        .clk        (clk),
        .wen        (1'b0),
        .waddr      (7'd0),
        .wdata      (64'd0),
        .ren        (1'b0),
        .raddr      (7'd0),
        .rdata      (ingest_rdata),
        .bist_sel   (ingest_sel),
        .bist_wen   (ingest_wen),
        .bist_waddr (ingest_waddr),
        .bist_wdata (ingest_wdata),
        .bist_ren   (ingest_ren),
        .bist_raddr (ingest_raddr)
    );

    csi_sram_256x64 u_bank0 (
        .clk        (clk),
        .ce         (1'b0),
        .we         (1'b0),
        .addr       (8'd0),
        .wdata      (64'd0),
        .rdata      (bank0_rdata),
        .bist_sel   (bank0_sel),
        .bist_ce    (bank0_ce),
        .bist_we    (bank0_we),
        .bist_addr  (bank0_addr),
        .bist_wdata (bank0_wdata)
    );

    csi_sram_256x64 u_bank1 (
        .clk        (clk),
        .ce         (1'b0),
        .we         (1'b0),
        .addr       (8'd0),
        .wdata      (64'd0),
        .rdata      (bank1_rdata),
        .bist_sel   (bank1_sel),
        .bist_ce    (bank1_ce),
        .bist_we    (bank1_we),
        .bist_addr  (bank1_addr),
        .bist_wdata (bank1_wdata)
    );

endmodule
