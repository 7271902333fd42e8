// Subspace store: two single-port banks, subband k in bank k mod 2 at 24 * (k >> 1).
// Write-backs from the orthonormalizer take their bank at once, because the sequencer
// keeps Q loads and result reads away from a bank that is being written. A Q load reads
// 16 words, or makes the identity for a subband that was never written, and goes ahead
// of a result read on the same bank.
module csi_subspace_store (
    input  logic        clk,
    input  logic        rst_n,

    input  logic        load_start,
    input  logic        load_bank,
    input  logic [7:0]  load_base,
    input  logic        load_written,
    output logic        q_write,
    output logic [3:0]  q_word,
    output logic [63:0] q_data,
    output logic        load_done,

    input  logic        wb_valid,
    input  logic [4:0]  wb_word,
    input  logic [63:0] wb_data,
    input  logic        wb_bank,
    input  logic [7:0]  wb_base,

    input  logic        read_request,
    input  logic        read_bank,
    input  logic [7:0]  read_address,
    output logic        read_grant,
    output logic [63:0] read_data,

    input  logic        bank0_bist_sel,
    input  logic        bank0_bist_ce,
    input  logic        bank0_bist_we,
    input  logic [7:0]  bank0_bist_addr,
    input  logic [63:0] bank0_bist_wdata,
    output logic [63:0] bank0_rdata,

    input  logic        bank1_bist_sel,
    input  logic        bank1_bist_ce,
    input  logic        bank1_bist_we,
    input  logic [7:0]  bank1_bist_addr,
    input  logic [63:0] bank1_bist_wdata,
    output logic [63:0] bank1_rdata
);

    // Q load sequence
    logic       loading;
    logic       load_from_bank;
    logic       bank;
    logic [7:0] base;
    logic [4:0] issue_word;
    logic       returning;
    logic [3:0] return_word;
    logic       load_read;

    assign load_read = loading && load_from_bank;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            loading <= 1'b0;
            returning <= 1'b0;
            issue_word <= '0;
        end
        else begin
            if (load_start) begin
                loading <= 1'b1;
                load_from_bank <= load_written;
                bank <= load_bank;
                base <= load_base;
                issue_word <= '0;
            end
            else if (loading) begin
                issue_word <= issue_word + 5'd1;
                if (issue_word == 5'd15) begin
                    loading <= 1'b0;
                end
            end
            returning <= load_read;
            return_word <= issue_word[3:0];
        end
    end

    // identity word: rows 2h and 2h + 1 of column j for word 4j + h
    logic [63:0] identity;
    logic [1:0]  identity_column;
    logic [1:0]  identity_pair;

    assign identity_column = issue_word[3:2];
    assign identity_pair = issue_word[1:0];

    always_comb begin
        identity = '0;
        if ({identity_pair, 1'b0} == {1'b0, identity_column}) begin
            identity[15:0] = 16'h4000;
        end
        if ({identity_pair, 1'b1} == {1'b0, identity_column}) begin
            identity[47:32] = 16'h4000;
        end
    end

    // result read, behind the Q load on its bank
    logic read_returning_bank;

    assign read_grant = read_request && !(load_read && read_bank == bank);

    // bank ports
    logic        port_ce [2];
    logic        port_we [2];
    logic [7:0]  port_addr [2];
    logic [63:0] bank_rdata [2];
    logic        load_bank_rdata;

    always_comb begin
        for (int b = 0; b < 2; b++) begin
            port_ce[b] = 1'b0;
            port_we[b] = 1'b0;
            port_addr[b] = read_address;
            if (wb_valid && wb_bank == 1'(b)) begin
                port_ce[b] = 1'b1;
                port_we[b] = 1'b1;
                port_addr[b] = wb_base + 8'(wb_word);
            end
            else if (load_read && bank == 1'(b)) begin
                port_ce[b] = 1'b1;
                port_addr[b] = base + 8'(issue_word);
            end
            else if (read_grant && read_bank == 1'(b)) begin
                port_ce[b] = 1'b1;
            end
        end
    end

    csi_sram_256x64 u_bank0 (
        .clk        (clk),
        .ce         (port_ce[0]),
        .we         (port_we[0]),
        .addr       (port_addr[0]),
        .wdata      (wb_data),
        .rdata      (bank_rdata[0]),
        .bist_sel   (bank0_bist_sel),
        .bist_ce    (bank0_bist_ce),
        .bist_we    (bank0_bist_we),
        .bist_addr  (bank0_bist_addr),
        .bist_wdata (bank0_bist_wdata)
    );

    csi_sram_256x64 u_bank1 (
        .clk        (clk),
        .ce         (port_ce[1]),
        .we         (port_we[1]),
        .addr       (port_addr[1]),
        .wdata      (wb_data),
        .rdata      (bank_rdata[1]),
        .bist_sel   (bank1_bist_sel),
        .bist_ce    (bank1_bist_ce),
        .bist_we    (bank1_bist_we),
        .bist_addr  (bank1_bist_addr),
        .bist_wdata (bank1_bist_wdata)
    );

    assign bank0_rdata = bank_rdata[0];
    assign bank1_rdata = bank_rdata[1];

    always_ff @(posedge clk) begin
        load_bank_rdata <= bank;
        read_returning_bank <= read_bank;
    end

    // Q words to the update array
    logic identity_write;

    assign identity_write = loading && !load_from_bank;

    always_comb begin
        q_write = identity_write || returning;
        q_word = identity_write ? issue_word[3:0] : return_word;
        q_data = identity_write ? identity : bank_rdata[load_bank_rdata];
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            load_done <= 1'b0;
        end
        else begin
            load_done <= (identity_write && issue_word == 5'd15) || (returning && return_word == 4'd15);
        end
    end

    assign read_data = bank_rdata[read_returning_bank];

endmodule
