// Behavioural model of the kit's 128x64 two-port register file, with stuck-at faults
module fakeregfile_128x64 (
    output logic [63:0] rdata_out,
    input  logic [6:0]  raddr_in,
    input  logic        ren_in,
    input  logic        rclk,
    input  logic [6:0]  waddr_in,
    input  logic        wen_in,
    input  logic [63:0] wdata_in,
    input  logic [63:0] wmask_in,
    input  logic        wclk
);

    import csi_memory_map::*;

    logic [63:0] mem [0:127];
    logic [63:0] stuck_mask [0:127];
    logic [63:0] stuck_value [0:127];

    // fault list, as in the single-port model
    initial begin
        string path;
        string arg;
        int    memory;
        int    number;
        int    address;
        int    bit_index;
        int    value;
        for (int a = 0; a < 128; a++) begin
            stuck_mask[a] = '0;
            stuck_value[a] = '0;
        end
        path = $sformatf("%m");
        memory = csi_memory_number(path);
        for (int k = 0; k < 8; k++) begin
            if ($value$plusargs($sformatf("memfault%0d=%%s", k), arg)) begin
                if ($sscanf(arg, "%d,%d,%d,%d", number, address, bit_index, value) == 4 && memory >= 0 && number == memory) begin
                    stuck_mask[address][bit_index] = 1'b1;
                    stuck_value[address][bit_index] = value[0];
                end
            end
        end
    end

    always_ff @(posedge wclk) begin
        if (wen_in) begin
            mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
        end
    end

    always_ff @(posedge rclk) begin
        if (ren_in) begin
            rdata_out <= (mem[raddr_in] & ~stuck_mask[raddr_in]) | (stuck_value[raddr_in] & stuck_mask[raddr_in]);
        end
        else begin
            rdata_out <= 'x;
        end
    end

endmodule
