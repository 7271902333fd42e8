// Memory numbers of the macro models, as BIST_DIAG numbers them
package csi_memory_map;

function automatic int csi_memory_number(string path);
    int partition;
    int offset;
    partition = -1;
    offset = -1;
    for (int i = 0; i + 6 <= path.len(); i++) begin
        if (path.substr(i, i + 5) == "u_part" && path[i + 6] >= "0" && path[i + 6] <= "3") begin
            partition = path[i + 6] - "0";
        end
    end
    for (int i = 0; i + 9 <= path.len(); i++) begin
        if (path.substr(i, i + 9) == "u_metric0.") offset = 12;
        if (path.substr(i, i + 9) == "u_metric1.") offset = 13;
    end
    for (int i = 0; i + 11 <= path.len(); i++) begin
        if (path.substr(i, i + 11) == "u_ingest_ram") offset = 0;
    end
    for (int i = 0; i + 7 <= path.len(); i++) begin
        if (path.substr(i, i + 6) == "u_bank0") offset = 1;
        if (path.substr(i, i + 6) == "u_bank1") offset = 2;
    end
    if (offset >= 12) return offset;
    if (partition < 0 || offset < 0) return -1;
    return 3 * partition + offset;
endfunction

endpackage
