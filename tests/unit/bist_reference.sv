// Reference diagnosis of one memory under March C- with stuck-at faults
package bist_reference;

    typedef struct {
        int memory;
        int address;
        int bit_index;
        int value;
    } fault_t;

    // Reads the same +memfaultK plusargs as the SRAM models.
    function automatic void read_faults(ref fault_t faults[$]);
        string arg;
        fault_t fault;
        for (int k = 0; k < 8; k++) begin
            if ($value$plusargs($sformatf("memfault%0d=%%s", k), arg)) begin
                if ($sscanf(arg, "%d,%d,%d,%d", fault.memory, fault.address, fault.bit_index, fault.value) == 4) begin
                    faults.push_back(fault);
                end
            end
        end
    endfunction

    function automatic logic [63:0] pattern(int background, int address, int value);
        logic [63:0] word;
        word = background == 0 ? 64'd0 : (address % 2 == 0 ? 64'h5555_5555_5555_5555 : 64'haaaa_aaaa_aaaa_aaaa);
        return value == 0 ? word : ~word;
    endfunction

    function automatic logic [149:0] diagnosis(int memory, int depth, int skip, fault_t faults[$]);
        logic [63:0]  mask [256];
        logic [63:0]  stuck [256];
        logic [63:0]  content [256];
        logic [149:0] result;
        int           count;
        // element: direction (1 down), read value (-1 none), write value (-1 none)
        int           down [6] = '{0, 0, 0, 1, 1, 0};
        int           reads [6] = '{-1, 0, 1, 0, 1, 0};
        int           writes [6] = '{0, 1, 0, 1, 0, -1};
        result = '0;
        count = 0;
        for (int a = 0; a < 256; a++) begin
            mask[a] = '0;
            stuck[a] = '0;
            content[a] = '0;
        end
        foreach (faults[f]) begin
            if (faults[f].memory == memory) begin
                mask[faults[f].address][faults[f].bit_index] = 1'b1;
                stuck[faults[f].address][faults[f].bit_index] = faults[f].value[0];
            end
        end
        for (int background = 0; background < 2; background++) begin
            for (int element = 0; element < 6; element++) begin
                for (int step = 0; step < depth; step++) begin
                    int address;
                    address = down[element] ? depth - 1 - step : step;
                    if (reads[element] >= 0) begin
                        logic [63:0] expected;
                        logic [63:0] read;
                        expected = pattern(background, address, reads[element]);
                        read = (content[address] & ~mask[address]) | (stuck[address] & mask[address]);
                        if (read != expected) begin
                            result[0] = 1'b1;
                            result[72:9] = result[72:9] | (read ^ expected);
                            if (count == skip && !result[149]) begin
                                result[80:73] = 8'(address);
                                result[83:81] = 3'(element);
                                result[84] = background[0];
                                result[148:85] = read ^ expected;
                                result[149] = 1'b1;
                            end
                            if (count < 255) begin
                                count++;
                            end
                            result[8:1] = 8'(count);
                        end
                    end
                    if (writes[element] >= 0) begin
                        content[address] = pattern(background, address, writes[element]);
                    end
                end
            end
        end
        return result;
    endfunction

endpackage
