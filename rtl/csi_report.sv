// Sends one report record per carrier and slot. It takes a record's header
// fields from the PMI search, reads every subband's best-i2 word through the
// search's idle memory cycles to build word 1, then reads and sends the
// eigenvalue words one by one. Read data arrives three cycles after a grant.
module csi_report (
    input  logic        clk,
    input  logic        rst_n,

    input  logic        record_valid,
    output logic        record_ready,
    input  logic [1:0]  record_carrier,
    input  logic [15:0] record_slot,
    input  logic [1:0]  record_rank,
    input  logic [5:0]  record_candidate,
    input  logic [4:0]  record_count,
    input  logic        record_kept,
    input  logic        record_parity,

    output logic        read_request,
    output logic        read_memory,
    output logic [7:0]  read_address,
    input  logic        read_grant,
    input  logic [63:0] read_data,

    output logic        report_valid,
    input  logic        report_ready,
    output logic [63:0] report_data,
    output logic        report_last
);

    typedef enum logic [2:0] {
        IDLE,
        HEADER,
        I2_READ,
        I2_SEND,
        EIG_READ
    } state_t;

    state_t      state;
    logic [1:0]  carrier;
    logic [1:0]  rank;
    logic [5:0]  candidate;
    logic [4:0]  count;
    logic        parity;
    logic [4:0]  subband;
    logic [2:0]  in_flight;
    logic [37:0] i2_bits;
    logic [1:0]  i2_value;
    logic        send_free;

    assign record_ready = (state == IDLE);
    assign send_free = !report_valid || report_ready;

    // Per-subband words of one carrier and slot parity start at 48 {carrier[0], parity}
    assign read_memory = carrier[1];
    assign read_address = 8'({carrier[0], parity} * 48) + {2'b00, subband, (state == EIG_READ)};

    assign read_request = !in_flight[0] && !in_flight[1] && !in_flight[2] && (subband < count)
                          && ((state == I2_READ) || ((state == EIG_READ) && !report_valid));

    // best i2 of the chosen candidate
    assign i2_value = (rank == 2'd0) ? read_data[{1'b0, candidate[3:0], 1'b0} +: 2] : {1'b0, read_data[candidate]};

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            state <= IDLE;
            in_flight <= '0;
            report_valid <= 1'b0;
        end
        else begin
            in_flight <= {in_flight[1:0], read_request && read_grant};
            case (state)
                IDLE: begin
                    if (record_valid) begin
                        state <= HEADER;
                    end
                end
                HEADER: begin
                    if (send_free) begin
                        report_valid <= 1'b1;
                        state <= I2_READ;
                    end
                end
                I2_READ: begin
                    if (report_ready) begin
                        report_valid <= 1'b0;
                    end
                    if (in_flight[2] && (subband == count)) begin
                        state <= I2_SEND;
                    end
                end
                I2_SEND: begin
                    if (send_free) begin
                        report_valid <= 1'b1;
                        state <= EIG_READ;
                    end
                end
                default: begin
                    if (in_flight[2]) begin
                        report_valid <= 1'b1;
                    end
                    else if (report_valid && report_ready) begin
                        report_valid <= 1'b0;
                        if (report_last) begin
                            state <= IDLE;
                        end
                    end
                end
            endcase
        end
    end

    always_ff @(posedge clk) begin
        if (state == IDLE) begin
            carrier <= record_carrier;
            rank <= record_rank;
            candidate <= record_candidate;
            count <= record_count;
            parity <= record_parity;
            report_data <= {32'd0, record_kept, record_count, record_candidate[5:4], record_candidate[3:0],
                            record_rank, record_slot, record_carrier};
            report_last <= 1'b0;
            i2_bits <= '0;
        end
        // The 2-bit field is decoded because Yosys writes a variable part-select
        // as a select starting below bit 0, which Verilator simulates wrongly.
        if (state == I2_READ && in_flight[2]) begin
            for (int k = 0; k < 19; k++) begin
                if (subband == 5'(k + 1)) begin
                    i2_bits[2*k +: 2] <= i2_value;
                end
            end
        end
        if (state == I2_SEND && send_free) begin
            report_data <= {26'd0, i2_bits};
        end
        if (state == EIG_READ && in_flight[2]) begin
            report_data <= read_data;
            report_last <= (subband == count);
        end
    end

    // subband counter, advanced by each granted read
    always_ff @(posedge clk) begin
        if (state == IDLE || state == I2_SEND) begin
            subband <= '0;
        end
        else if (read_request && read_grant) begin
            subband <= subband + 5'd1;
        end
    end

endmodule
