// Ingest unit: checks each slot's length, buffers its beats and gives snapshots.
// The write side writes the beats of enabled, valid slots into the 128-word
// buffer up to 12 * BWP_SIZE, and each slot's configuration follows in a small
// FIFO of flops. The read side joins three beats into a snapshot and zero-pads
// a short slot.
module csi_ingest (
    input  logic         clk,
    input  logic         rst_n,

    input  logic         ingest_valid,
    input  logic [63:0]  ingest_data,
    input  logic         ingest_last,
    output logic         ingest_ready,

    input  logic         cfg_enable,
    input  logic [1:0]   cfg_rank,
    input  logic [2:0]   cfg_step,
    input  logic [3:0]   cfg_bwp_offset,
    input  logic [8:0]   cfg_bwp_size,

    output logic         snap_valid,
    input  logic         snap_ready,
    output logic [191:0] snap_data,
    output logic         snap_first,
    output logic         snap_last,
    output logic [1:0]   slot_rank,
    output logic [2:0]   slot_step,
    output logic [3:0]   slot_offset,
    output logic [8:0]   slot_size,
    output logic         slot_fresh,

    output logic         sts_length_error,
    output logic         sts_config_error,
    output logic         sts_in_slot,

    input  logic         bist_active,
    input  logic         bist_sel,
    input  logic         bist_wen,
    input  logic [6:0]   bist_waddr,
    input  logic [63:0]  bist_wdata,
    input  logic         bist_ren,
    input  logic [6:0]   bist_raddr,
    output logic [63:0]  bist_rdata
);

    // ready comes from a flop, so two more beats can be taken after it is
    // decided: the one at the port now and the one it lets in. Either can
    // start a slot, so the slot FIFO keeps the same margin.
    localparam int MARGIN = 2;
    localparam int SLOTS = 4;

    // boundary flops
    // A beat was taken if ready was high on the port in the cycle it was valid.
    logic        port_valid;
    logic        port_ready;
    logic [63:0] beat_data;
    logic        beat_last;
    logic        beat_valid;
    logic        port_enable;
    logic [1:0]  port_rank;
    logic [2:0]  port_step;
    logic [3:0]  port_offset;
    logic [8:0]  port_size;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            port_valid <= 1'b0;
            port_ready <= 1'b0;
            beat_last <= 1'b0;
            port_enable <= 1'b0;
            port_rank <= '0;
            port_step <= '0;
            port_offset <= '0;
            port_size <= '0;
        end
        else begin
            port_valid <= ingest_valid;
            port_ready <= ingest_ready;
            beat_last <= ingest_last;
            port_enable <= cfg_enable;
            port_rank <= cfg_rank;
            port_step <= cfg_step;
            port_offset <= cfg_bwp_offset;
            port_size <= cfg_bwp_size;
        end
    end

    always_ff @(posedge clk) begin
        beat_data <= ingest_data;
    end

    assign beat_valid = port_valid && port_ready;

    // configuration for the next slot, with its checks
    logic        next_enable;
    logic        next_valid;
    logic [1:0]  next_rank;
    logic [2:0]  next_step;
    logic [3:0]  next_offset;
    logic [8:0]  next_size;
    logic [11:0] next_beats;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            next_enable <= 1'b0;
            next_valid <= 1'b0;
            next_rank <= '0;
            next_step <= '0;
            next_offset <= '0;
            next_size <= '0;
            next_beats <= '0;
        end
        else begin
            next_enable <= port_enable;
            next_valid <= port_size != 9'd0 && 10'(port_offset) + 10'(port_size) <= 10'd304;
            next_rank <= port_rank;
            next_step <= port_step;
            next_offset <= port_offset;
            next_size <= port_size;
            next_beats <= 12'({port_size, 3'b000}) + 12'({port_size, 2'b00});
        end
    end

    // slot FIFO
    logic [1:0] entry_rank [SLOTS];
    logic [2:0] entry_step [SLOTS];
    logic [3:0] entry_offset [SLOTS];
    logic [8:0] entry_size [SLOTS];
    logic       entry_fresh [SLOTS];
    logic       entry_closed [SLOTS];
    logic [7:0] entry_end [SLOTS];

    logic [2:0] entry_write;
    logic [2:0] entry_read;
    logic [1:0] entry_open;

    assign entry_open = entry_write[1:0] - 2'd1;

    // write side
    logic [7:0]  write_pointer;
    logic [7:0]  read_pointer;
    logic        in_slot;
    logic        writing;
    logic        fresh_pending;
    logic [11:0] remaining;

    logic slot_start;
    logic slot_take;
    logic final_beat;
    logic ram_wen;
    logic slot_close;

    assign slot_start = beat_valid && !in_slot && !bist_active;
    assign slot_take = slot_start && next_enable && next_valid;
    assign final_beat = remaining == 12'd1;
    assign ram_wen = beat_valid && !bist_active && (in_slot ? writing : next_enable && next_valid);
    assign slot_close = beat_valid && !bist_active && in_slot && writing && (beat_last || final_beat);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            in_slot <= 1'b0;
            writing <= 1'b0;
            fresh_pending <= 1'b1;
            remaining <= '0;
            sts_length_error <= 1'b0;
            sts_config_error <= 1'b0;
        end
        else begin
            sts_length_error <= 1'b0;
            sts_config_error <= 1'b0;

            // A beat taken during BIST keeps or starts a slot that is discarded.
            if (beat_valid) begin
                in_slot <= !beat_last;
            end

            if (bist_active) begin
                writing <= 1'b0;
            end
            else if (slot_start) begin
                writing <= slot_take && !beat_last;
                remaining <= next_beats - 12'd1;
                if (slot_take) begin
                    fresh_pending <= 1'b0;
                    sts_length_error <= beat_last;
                end
                if (!next_enable) begin
                    fresh_pending <= 1'b1;
                end
                if (next_enable && !next_valid) begin
                    sts_config_error <= 1'b1;
                end
            end
            else if (beat_valid && writing) begin
                remaining <= remaining - 12'd1;
                if (beat_last || final_beat) begin
                    writing <= 1'b0;
                    sts_length_error <= beat_last != final_beat;
                end
            end
        end
    end

    always_ff @(posedge clk) begin
        if (slot_take) begin
            entry_rank[entry_write[1:0]] <= next_rank;
            entry_step[entry_write[1:0]] <= next_step;
            entry_offset[entry_write[1:0]] <= next_offset;
            entry_size[entry_write[1:0]] <= next_size;
            entry_fresh[entry_write[1:0]] <= fresh_pending;
            entry_closed[entry_write[1:0]] <= beat_last;
            entry_end[entry_write[1:0]] <= write_pointer + 8'd1;
        end
        if (slot_close) begin
            entry_closed[entry_open] <= 1'b1;
            entry_end[entry_open] <= write_pointer + 8'd1;
        end
    end

    // read side
    logic        head_valid;
    logic [1:0]  head;
    logic        pad_beat;
    logic        issue;
    logic [1:0]  part;
    logic [10:0] snap_index;
    logic        snap_final;
    logic        ram_ren;

    assign head = entry_read[1:0];
    assign head_valid = entry_read != entry_write;
    assign pad_beat = entry_closed[head] && read_pointer == entry_end[head];
    assign issue = head_valid && (pad_beat || read_pointer != write_pointer) && (part != 2'd2 || !snap_valid);
    assign snap_final = snap_index == {entry_size[head] - 9'd1, 2'b11};
    assign ram_ren = issue && !pad_beat;

    logic         read_valid;
    logic         read_pad;
    logic [1:0]   read_part;
    logic         read_first;
    logic         read_last;
    logic [63:0]  ram_rdata;
    logic [63:0]  beat_word;
    logic [127:0] parts;

    assign beat_word = read_pad ? 64'd0 : ram_rdata;

    always_ff @(posedge clk) begin
        if (!rst_n || bist_active) begin
            write_pointer <= '0;
            read_pointer <= '0;
            entry_write <= '0;
            entry_read <= '0;
            part <= '0;
            snap_index <= '0;
            read_valid <= 1'b0;
            read_pad <= 1'b0;
            read_part <= '0;
            read_first <= 1'b0;
            read_last <= 1'b0;
            snap_valid <= 1'b0;
        end
        else begin
            if (ram_wen) begin
                write_pointer <= write_pointer + 8'd1;
            end
            if (slot_take) begin
                entry_write <= entry_write + 3'd1;
            end

            read_valid <= issue;
            if (issue) begin
                read_pad <= pad_beat;
                read_part <= part;
                if (!pad_beat) begin
                    read_pointer <= read_pointer + 8'd1;
                end
                if (part == 2'd2) begin
                    part <= 2'd0;
                    read_first <= snap_index == 11'd0;
                    read_last <= snap_final;
                    if (snap_final) begin
                        snap_index <= '0;
                        entry_read <= entry_read + 3'd1;
                    end
                    else begin
                        snap_index <= snap_index + 11'd1;
                    end
                end
                else begin
                    part <= part + 2'd1;
                end
            end

            if (read_valid && read_part == 2'd2) begin
                snap_valid <= 1'b1;
            end
            else if (snap_ready) begin
                snap_valid <= 1'b0;
            end
        end
    end

    // snapshot assembly
    always_ff @(posedge clk) begin
        if (read_valid && read_part == 2'd0) begin
            parts[63:0] <= beat_word;
        end
        if (read_valid && read_part == 2'd1) begin
            parts[127:64] <= beat_word;
        end
        if (read_valid && read_part == 2'd2) begin
            snap_data <= {beat_word, parts};
        end
    end

    // The head entry is still this slot's when its first snapshot lands,
    // because a slot has at least four snapshots.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            snap_first <= 1'b0;
            snap_last <= 1'b0;
            slot_rank <= '0;
            slot_step <= '0;
            slot_offset <= '0;
            slot_size <= '0;
            slot_fresh <= 1'b0;
        end
        else if (read_valid && read_part == 2'd2 && !bist_active) begin
            snap_first <= read_first;
            snap_last <= read_last;
            if (read_first) begin
                slot_rank <= entry_rank[head];
                slot_step <= entry_step[head];
                slot_offset <= entry_offset[head];
                slot_size <= entry_size[head];
                slot_fresh <= entry_fresh[head];
            end
        end
    end

    // ready
    logic [7:0] words_used;
    logic [2:0] slots_used;

    assign words_used = write_pointer - read_pointer;
    assign slots_used = entry_write - entry_read;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            ingest_ready <= 1'b0;
        end
        else begin
            ingest_ready <= !bist_active
                && 9'(words_used) + 9'(beat_valid) <= 9'(128 - MARGIN)
                && 4'(slots_used) + 4'(beat_valid) <= 4'(SLOTS - MARGIN);
        end
    end

    assign sts_in_slot = in_slot;

    // buffer memory
    csi_sram_2p_128x64 u_ingest_ram (
        .clk        (clk),
        .wen        (ram_wen),
        .waddr      (write_pointer[6:0]),
        .wdata      (beat_data),
        .ren        (ram_ren),
        .raddr      (read_pointer[6:0]),
        .rdata      (ram_rdata),
        .bist_sel   (bist_sel),
        .bist_wen   (bist_wen),
        .bist_waddr (bist_waddr),
        .bist_wdata (bist_wdata),
        .bist_ren   (bist_ren),
        .bist_raddr (bist_raddr)
    );

    assign bist_rdata = ram_rdata;

endmodule
