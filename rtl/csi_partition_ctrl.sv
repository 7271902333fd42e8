// Partition sequencer: subband split, schedule, written flags, result port and counters.
// A subband moves through accumulation, update, orthonormalization and the result port,
// and each stage keeps its own copy of the subband's number and slot settings. An update
// starts once the subband's Q is loaded and the orthonormalizer has released the previous
// V. A Q load waits while any write-back to its bank is still due, and the
// orthonormalizer starts only when the result port has sent the previous subband, so a
// write-back never meets a result read.
module csi_partition_ctrl (
    input  logic        clk,
    input  logic        rst_n,

    input  logic        snap_valid,
    input  logic        snap_ready,
    input  logic        snap_first,
    input  logic        snap_last,
    input  logic [1:0]  slot_rank,
    input  logic [2:0]  slot_step,
    input  logic [3:0]  slot_offset,
    input  logic        slot_fresh,
    output logic        acc_enable,
    output logic        subband_first,
    output logic        subband_last,

    input  logic        acc_done,
    input  logic [3:0]  exponent,
    output logic        update_start,
    output logic [2:0]  update_step,
    input  logic        update_done,

    output logic        load_start,
    output logic        load_bank,
    output logic [7:0]  load_base,
    output logic        load_written,
    input  logic        load_done,

    output logic        ortho_start,
    output logic [1:0]  ortho_rank,
    output logic [2:0]  ortho_step,
    output logic [3:0]  ortho_exponent,
    input  logic        ortho_v_release,
    input  logic        ortho_column_done,
    input  logic        ortho_done,
    output logic        wb_bank,
    output logic [7:0]  wb_base,

    output logic        read_request,
    output logic        read_bank,
    output logic [7:0]  read_address,
    input  logic        read_grant,
    input  logic [63:0] read_data,

    output logic        res_valid,
    input  logic        res_ready,
    output logic [63:0] res_data,
    output logic        res_last,
    output logic [4:0]  res_subband,
    output logic        res_slot_last,
    output logic [1:0]  res_rank,

    input  logic        cfg_perf_clear,
    output logic        sts_slot_done,
    output logic [11:0] sts_subband_cycles,
    output logic [7:0]  sts_ortho_cycles
);

    // 24 words per pair of subbands
    function automatic logic [7:0] subband_base(logic [3:0] pair);
        return {pair, 4'b0000} + {1'b0, pair, 3'b000};
    endfunction

    // stream position of the offered snapshot
    logic [3:0] position;
    logic [1:0] antenna;
    logic [4:0] subband;
    logic [3:0] current_position;
    logic [1:0] current_antenna;
    logic [4:0] current_subband;
    logic       accept;

    assign current_position = snap_first ? slot_offset : position;
    assign current_antenna = snap_first ? 2'd0 : antenna;
    assign current_subband = snap_first ? 5'd0 : subband;
    assign subband_first = snap_first || (current_antenna == 2'd0 && current_position == 4'd0);
    assign subband_last = current_antenna == 2'd3 && (current_position == 4'd15 || snap_last);
    assign accept = snap_valid && snap_ready;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            position <= '0;
            antenna <= '0;
            subband <= '0;
        end
        else if (accept) begin
            antenna <= current_antenna + 2'd1;
            position <= current_antenna == 2'd3 ? current_position + 4'd1 : current_position;
            subband <= subband_last ? current_subband + 5'd1 : current_subband;
        end
    end

    // subband contexts
    logic [4:0] acc_subband;
    logic       acc_slot_last;
    logic [1:0] acc_rank;
    logic [2:0] acc_step;
    logic [4:0] update_subband;
    logic       update_slot_last;
    logic [1:0] update_rank;
    logic [3:0] update_exponent;
    logic [4:0] v_subband;
    logic       v_slot_last;
    logic [1:0] v_rank;
    logic [2:0] v_step;
    logic [3:0] v_exponent;
    logic [4:0] ortho_subband;
    logic       ortho_slot_last;

    always_ff @(posedge clk) begin
        if (accept) begin
            acc_subband <= current_subband;
            acc_slot_last <= snap_last;
            acc_rank <= slot_rank;
            acc_step <= slot_step;
        end
    end

    // schedule state
    logic        acc_complete;
    logic        q_needed;
    logic        q_ready;
    logic        update_active;
    logic        v_waiting;
    logic        v_held;
    logic        ortho_active;
    logic        result_busy;
    logic [18:0] written;
    logic        drained;
    logic        fresh_wait;
    logic        clear_written;
    logic        load_go;
    logic        update_go;
    logic        ortho_go;
    logic        load_bank_free;

    assign drained = !acc_complete && !update_active && !v_waiting && !ortho_active;
    assign fresh_wait = snap_valid && snap_first && slot_fresh && !drained;
    assign acc_enable = !fresh_wait;
    assign clear_written = accept && snap_first && slot_fresh;

    assign load_bank_free = !(update_active && update_subband[0] == acc_subband[0])
                         && !(v_waiting && v_subband[0] == acc_subband[0])
                         && !(ortho_active && ortho_subband[0] == acc_subband[0]);
    assign load_go = q_needed && load_bank_free;
    assign update_go = acc_complete && acc_done && q_ready && !v_held && !update_active;
    assign ortho_go = v_waiting && !ortho_active && !result_busy;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            acc_complete <= 1'b0;
            q_needed <= 1'b0;
            q_ready <= 1'b0;
            update_active <= 1'b0;
            v_waiting <= 1'b0;
            v_held <= 1'b0;
            ortho_active <= 1'b0;
            written <= '0;
            load_start <= 1'b0;
            update_start <= 1'b0;
            ortho_start <= 1'b0;
        end
        else begin
            load_start <= load_go;
            update_start <= update_go;
            ortho_start <= ortho_go;

            // accumulation
            if (accept && subband_first) begin
                q_needed <= 1'b1;
            end
            else if (load_go) begin
                q_needed <= 1'b0;
            end
            if (accept && subband_last) begin
                acc_complete <= 1'b1;
            end
            else if (update_go) begin
                acc_complete <= 1'b0;
            end

            // Q load
            if (load_done) begin
                q_ready <= 1'b1;
            end
            else if (update_go) begin
                q_ready <= 1'b0;
            end

            // update
            if (update_go) begin
                update_active <= 1'b1;
            end
            else if (update_done) begin
                update_active <= 1'b0;
            end

            // V
            if (update_done) begin
                v_waiting <= 1'b1;
                v_held <= 1'b1;
            end
            else begin
                if (ortho_go) begin
                    v_waiting <= 1'b0;
                end
                if (ortho_v_release) begin
                    v_held <= 1'b0;
                end
            end

            // orthonormalization
            if (ortho_go) begin
                ortho_active <= 1'b1;
            end
            else if (ortho_done) begin
                ortho_active <= 1'b0;
            end

            // written flags
            if (clear_written) begin
                written <= '0;
            end
            else if (ortho_done) begin
                written[ortho_subband] <= 1'b1;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (load_go) begin
            load_bank <= acc_subband[0];
            load_base <= subband_base(acc_subband[4:1]);
            load_written <= written[acc_subband];
        end
        if (update_go) begin
            update_subband <= acc_subband;
            update_slot_last <= acc_slot_last;
            update_rank <= acc_rank;
            update_step <= acc_step;
            update_exponent <= exponent;
        end
        if (update_done) begin
            v_subband <= update_subband;
            v_slot_last <= update_slot_last;
            v_rank <= update_rank;
            v_step <= update_step;
            v_exponent <= update_exponent;
        end
        if (ortho_go) begin
            ortho_subband <= v_subband;
            ortho_slot_last <= v_slot_last;
            ortho_rank <= v_rank;
            ortho_step <= v_step;
            ortho_exponent <= v_exponent;
            wb_bank <= v_subband[0];
            wb_base <= subband_base(v_subband[4:1]);
        end
    end

    // result port
    // res_ready is registered, so a word is offered for one cycle and its acceptance is
    // known in the next. A word read ahead while the offered one was refused is dropped
    // and read again.
    logic       ready_seen;
    logic       offered;
    logic       accepted;
    logic       held;
    logic       held_now;
    logic       returning;
    logic       take;
    logic [4:0] next_word;

    assign accepted = offered && ready_seen;
    assign held_now = held && !accepted;
    assign take = returning && !held_now;
    assign read_request = result_busy && next_word <= 5'd16 && !returning && (!held_now || res_valid);
    assign read_bank = res_subband[0];
    assign read_address = subband_base(res_subband[4:1]) + 8'(next_word);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            ready_seen <= 1'b0;
            offered <= 1'b0;
            held <= 1'b0;
            returning <= 1'b0;
            next_word <= '0;
            result_busy <= 1'b0;
            res_valid <= 1'b0;
            res_last <= 1'b0;
            res_subband <= '0;
            res_slot_last <= 1'b0;
            res_rank <= '0;
            sts_slot_done <= 1'b0;
        end
        else begin
            ready_seen <= res_ready;
            offered <= res_valid;
            held <= held_now || take;
            res_valid <= (held_now || take) && !res_valid;
            returning <= read_request && read_grant;
            sts_slot_done <= accepted && res_last && res_slot_last;
            if (ortho_done) begin
                result_busy <= 1'b1;
                next_word <= '0;
                res_subband <= ortho_subband;
                res_slot_last <= ortho_slot_last;
                res_rank <= ortho_rank;
            end
            else begin
                if (accepted && res_last) begin
                    result_busy <= 1'b0;
                end
                if (take) begin
                    next_word <= next_word + 5'd1;
                end
            end
            if (take) begin
                res_last <= next_word == 5'd16;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (take) begin
            res_data <= read_data;
        end
    end

    // performance counters
    logic        perf_clear;
    logic [11:0] subband_age;
    logic [7:0]  v_age;
    logic [7:0]  ortho_age;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            perf_clear <= 1'b0;
            subband_age <= '0;
            v_age <= '0;
            ortho_age <= '0;
            sts_subband_cycles <= '0;
            sts_ortho_cycles <= '0;
        end
        else begin
            perf_clear <= cfg_perf_clear;

            // interval between write-backs of consecutive subbands of a slot
            if (ortho_done) begin
                subband_age <= 12'd1;
            end
            else if (subband_age != 12'hFFF) begin
                subband_age <= subband_age + 12'd1;
            end
            if (perf_clear) begin
                sts_subband_cycles <= '0;
            end
            else if (ortho_done && ortho_subband != 5'd0 && subband_age > sts_subband_cycles) begin
                sts_subband_cycles <= subband_age;
            end

            // from the first cycle with V complete to the last normalized column's last word
            if (update_done) begin
                v_age <= 8'd2;
            end
            else if (v_age != 8'hFF) begin
                v_age <= v_age + 8'd1;
            end
            if (ortho_go) begin
                ortho_age <= v_age == 8'hFF ? v_age : v_age + 8'd1;
            end
            else if (ortho_age != 8'hFF) begin
                ortho_age <= ortho_age + 8'd1;
            end
            if (perf_clear) begin
                sts_ortho_cycles <= '0;
            end
            else if (ortho_column_done && ortho_age > sts_ortho_cycles) begin
                sts_ortho_cycles <= ortho_age;
            end
        end
    end

endmodule
