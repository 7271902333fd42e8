// Slot framing and checks of one ingest port, at the port itself.
// The register slice ahead of a partition can hold beats for thousands of
// cycles while the partition is busy, so the slot's configuration is taken
// here when the port accepts its first beat, and travels with the beats.
// IN_SLOT and the length and configuration errors follow the same beats, as
// the partition's ingest unit would judge them.
module csi_ingest_check (
    input  logic        clk,
    input  logic        rst_n,

    input  logic        cfg_enable,
    input  logic [1:0]  cfg_rank,
    input  logic [2:0]  cfg_step,
    input  logic [3:0]  cfg_bwp_offset,
    input  logic [8:0]  cfg_bwp_size,

    input  logic        beat_take,
    input  logic        beat_last,
    output logic [18:0] slot_cfg,

    output logic        sts_length_error,
    output logic        sts_config_error,
    output logic        sts_in_slot
);

    // configuration, two stages from the registers
    // Every field of the second stage comes from the same first-stage word,
    // so a write lands on all of them at one edge. No reset: rst_n lasts
    // longer than the two stages take to fill.
    logic [18:0] port_cfg;
    logic [11:0] slot_beats;
    logic        slot_valid;

    always_ff @(posedge clk) begin
        port_cfg <= {cfg_bwp_size, cfg_bwp_offset, cfg_step, cfg_rank, cfg_enable};
        slot_cfg <= port_cfg;
        slot_beats <= 12'({port_cfg[18:10], 3'b000}) + 12'({port_cfg[18:10], 2'b00});
        slot_valid <= port_cfg[18:10] != 9'd0 && 10'(port_cfg[9:6]) + 10'(port_cfg[18:10]) <= 10'd304;
    end

    // framing and length
    logic        in_slot;
    logic        writing;
    logic [11:0] remaining;
    logic        slot_start;
    logic        slot_take;
    logic        final_beat;

    assign slot_start = beat_take && !in_slot;
    assign slot_take = slot_start && slot_cfg[0] && slot_valid;
    assign final_beat = remaining == 12'd1;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            in_slot <= 1'b0;
            writing <= 1'b0;
            remaining <= '0;
            sts_length_error <= 1'b0;
            sts_config_error <= 1'b0;
        end
        else begin
            sts_length_error <= 1'b0;
            sts_config_error <= 1'b0;

            if (beat_take) begin
                in_slot <= !beat_last;
            end

            if (slot_start) begin
                writing <= slot_take && !beat_last;
                remaining <= slot_beats - 12'd1;
                sts_length_error <= slot_take && beat_last;
                sts_config_error <= slot_cfg[0] && !slot_valid;
            end
            else if (beat_take && writing) begin
                remaining <= remaining - 12'd1;
                if (beat_last || final_beat) begin
                    writing <= 1'b0;
                    sts_length_error <= beat_last != final_beat;
                end
            end
        end
    end

    assign sts_in_slot = in_slot;

endmodule
