// Two-entry register slice for a valid/ready link, full throughput, every output from a flop
module csi_reg_slice #(
    parameter int WIDTH = 64
) (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             hold,
    input  logic             s_valid,
    output logic             s_ready,
    input  logic [WIDTH-1:0] s_data,
    output logic             m_valid,
    input  logic             m_ready,
    output logic [WIDTH-1:0] m_data
);

    logic             skid_valid;
    logic [WIDTH-1:0] skid_data;
    logic             take;
    logic             main_free;
    logic             skid_next;

    assign take = s_valid && s_ready;
    assign main_free = !m_valid || m_ready;

    // The skid entry fills when a word arrives while the output stalls
    assign skid_next = main_free ? 1'b0 : (skid_valid || take);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            m_valid <= 1'b0;
            skid_valid <= 1'b0;
            s_ready <= 1'b0;
        end
        else begin
            if (main_free) begin
                m_valid <= skid_valid || take;
            end
            skid_valid <= skid_next;
            s_ready <= !skid_next && !hold;
        end
    end

    always_ff @(posedge clk) begin
        if (main_free) begin
            m_data <= skid_valid ? skid_data : s_data;
        end
        if (!main_free && !skid_valid) begin
            skid_data <= s_data;
        end
    end

endmodule
