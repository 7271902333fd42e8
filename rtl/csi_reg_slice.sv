// Register slice for a valid/ready link, every output from a flop. DEPTH 2
// runs at full throughput; DEPTH 1 takes a word every other cycle, which is
// all a partition's result port offers. m_next is the word that m_data will
// hold in the next cycle.
module csi_reg_slice #(
    parameter int WIDTH = 64,
    parameter int DEPTH = 2
) (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             hold,
    input  logic             s_valid,
    output logic             s_ready,
    input  logic [WIDTH-1:0] s_data,
    output logic             m_valid,
    input  logic             m_ready,
    output logic [WIDTH-1:0] m_data,
    output logic [WIDTH-1:0] m_next
);

    logic take;

    assign take = s_valid && s_ready;

    if (DEPTH == 1) begin : g_single
        logic full_next;

        // A word is taken only while the slice is empty
        assign full_next = take || (m_valid && !m_ready);

        always_ff @(posedge clk) begin
            if (!rst_n) begin
                m_valid <= 1'b0;
                s_ready <= 1'b0;
            end
            else begin
                m_valid <= full_next;
                s_ready <= !full_next && !hold;
            end
        end

        assign m_next = take ? s_data : m_data;

        always_ff @(posedge clk) begin
            m_data <= m_next;
        end
    end
    else begin : g_skid
        logic             skid_valid;
        logic [WIDTH-1:0] skid_data;
        logic             main_free;
        logic             skid_next;
        logic             from_input;
        logic             from_skid;
        logic             keep_output;
        logic             skid_load;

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

        // Data selects as separate terms, so that each bit maps to one AND-OR gate
        assign from_input = main_free && !skid_valid;
        assign from_skid = main_free && skid_valid;
        assign keep_output = !main_free;
        assign skid_load = !main_free && !skid_valid;

        assign m_next = ({WIDTH{from_input}} & s_data) | ({WIDTH{from_skid}} & skid_data) | ({WIDTH{keep_output}} & m_data);

        always_ff @(posedge clk) begin
            m_data <= m_next;
            skid_data <= ({WIDTH{skid_load}} & s_data) | ({WIDTH{!skid_load}} & skid_data);
        end
    end

endmodule
