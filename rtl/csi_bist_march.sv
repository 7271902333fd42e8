// March C- on one memory, with its diagnosis register.
// The test runs March C- first with the solid and then with the checkerboard
// background, one operation a cycle. Read data is registered as the XOR with
// the expected word before the fail decision, so the diagnosis lags the
// operations by two cycles. The diagnosis register rotates through diag_in
// and diag_out as part of the engine's circular chain while the test is idle.
module csi_bist_march #(
    parameter int ADDR_WIDTH = 8
) (
    input  logic                  clk,
    input  logic                  rst_n,
    input  logic                  start,
    input  logic [7:0]            skip,
    output logic                  busy,
    output logic                  mem_read,
    output logic                  mem_write,
    output logic [ADDR_WIDTH-1:0] mem_addr,
    output logic [63:0]           mem_wdata,
    input  logic [63:0]           mem_rdata,
    input  logic                  diag_shift,
    input  logic                  diag_in,
    output logic                  diag_out
);

    localparam logic [ADDR_WIDTH-1:0] LAST_ADDR = {ADDR_WIDTH{1'b1}};

    // operation state
    logic                  running;
    logic                  background;
    logic [2:0]            element;
    logic                  phase;
    logic [ADDR_WIDTH-1:0] addr;

    logic read_op;
    logic value;
    logic descending;
    logic two_ops;
    logic element_end;

    // Elements 0 to 5: w0, r0 w1, r1 w0, r0 w1 (down), r1 w0 (down), r0
    assign two_ops = (element != 3'd0) && (element != 3'd5);
    assign descending = (element == 3'd3) || (element == 3'd4);
    assign read_op = (element == 3'd5) || (two_ops && !phase);
    assign value = read_op ? (element == 3'd2 || element == 3'd4) : (element == 3'd1 || element == 3'd3);
    assign element_end = (descending ? (addr == '0) : (addr == LAST_ADDR)) && (!two_ops || phase);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            running <= 1'b0;
            background <= 1'b0;
            element <= 3'd0;
            phase <= 1'b0;
            addr <= '0;
        end
        else if (start) begin
            running <= 1'b1;
            background <= 1'b0;
            element <= 3'd0;
            phase <= 1'b0;
            addr <= '0;
        end
        else if (running) begin
            if (two_ops && !phase) begin
                phase <= 1'b1;
            end
            else if (!element_end) begin
                phase <= 1'b0;
                addr <= descending ? addr - 1'b1 : addr + 1'b1;
            end
            else if (element == 3'd5) begin
                phase <= 1'b0;
                addr <= '0;
                element <= 3'd0;
                background <= 1'b1;
                running <= !background;
            end
            else begin
                phase <= 1'b0;
                element <= element + 3'd1;
                addr <= (element == 3'd2 || element == 3'd3) ? LAST_ADDR : '0;
            end
        end
    end

    // memory port
    // The solid background is 0 for "0". The checkerboard is 0x5555... at even
    // and 0xAAAA... at odd addresses, so even and odd bits each carry one value.
    assign mem_read = running && read_op;
    assign mem_write = running && !read_op;
    assign mem_addr = addr;
    assign mem_wdata = {32{(background & addr[0]) ^ value, (background & ~addr[0]) ^ value}};

    // read pipeline
    logic                  check_read;
    logic [ADDR_WIDTH-1:0] check_addr;
    logic [2:0]            check_element;
    logic                  check_background;
    logic                  check_value;
    logic [63:0]           expected;

    logic                  judge_read;
    logic [ADDR_WIDTH-1:0] judge_addr;
    logic [2:0]            judge_element;
    logic                  judge_background;
    logic [63:0]           difference;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            check_read <= 1'b0;
            judge_read <= 1'b0;
        end
        else begin
            check_read <= mem_read;
            judge_read <= check_read;
        end
    end

    always_ff @(posedge clk) begin
        check_addr <= addr;
        check_element <= element;
        check_background <= background;
        check_value <= value;
        judge_addr <= check_addr;
        judge_element <= check_element;
        judge_background <= check_background;
        difference <= mem_rdata ^ expected;
    end

    assign expected = {32{(check_background & check_addr[0]) ^ check_value, (check_background & ~check_addr[0]) ^ check_value}};

    assign busy = running || check_read || judge_read;

    // diagnosis
    logic [149:0] diagnosis;
    logic         failing;
    logic         record;

    assign failing = judge_read && (|difference);
    assign record = failing && !diagnosis[149] && (diagnosis[8:1] == skip);

    always_ff @(posedge clk) begin
        if (!rst_n || start) begin
            diagnosis <= '0;
        end
        else if (failing) begin
            diagnosis[0] <= 1'b1;
            if (diagnosis[8:1] != 8'hff) begin
                diagnosis[8:1] <= diagnosis[8:1] + 8'd1;
            end
            diagnosis[72:9] <= diagnosis[72:9] | difference;
            if (record) begin
                diagnosis[80:73] <= 8'(judge_addr);
                diagnosis[83:81] <= judge_element;
                diagnosis[84] <= judge_background;
                diagnosis[148:85] <= difference;
                diagnosis[149] <= 1'b1;
            end
        end
        else if (diag_shift && !busy) begin
            diagnosis <= {diag_in, diagnosis[149:1]};
        end
    end

    assign diag_out = diagnosis[0];

endmodule
