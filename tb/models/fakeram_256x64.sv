// Behavioural model of the kit's 256x64 single-port SRAM, with stuck-at faults
module fakeram_256x64 (
    output logic [63:0] rd_out,
    input  logic [7:0]  addr_in,
    input  logic        we_in,
    input  logic [63:0] wd_in,
    input  logic        clk,
    input  logic        ce_in
);

    import csi_memory_map::*;

    logic [63:0] mem [0:255];
    logic [63:0] stuck_mask [0:255];
    logic [63:0] stuck_value [0:255];

    // fault list
    // A plusarg +memfaultK=MEM,ADDR,BIT,VALUE (K = 0 to 7, decimal fields)
    // sticks one bit of memory number MEM; the number follows from the path.
    initial begin
        string path;
        string arg;
        int    memory;
        int    number;
        int    address;
        int    bit_index;
        int    value;
        for (int a = 0; a < 256; a++) begin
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

    always_ff @(posedge clk) begin
        if (ce_in) begin
            if (we_in) begin
                mem[addr_in] <= wd_in;
            end
            rd_out <= (mem[addr_in] & ~stuck_mask[addr_in]) | (stuck_value[addr_in] & stuck_mask[addr_in]);
        end
        else begin
            rd_out <= 'x;
        end
    end

endmodule
