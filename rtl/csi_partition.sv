// Tracker partition of one component carrier
module csi_partition #(
    parameter int LANES = 2
) (
    input  logic        clk,
    input  logic        rst_n,

    input  logic        ingest_valid,
    output logic        ingest_ready,
    input  logic [63:0] ingest_data,
    input  logic        ingest_last,

    output logic        res_valid,
    input  logic        res_ready,
    output logic [63:0] res_data,
    output logic        res_last,
    output logic [4:0]  res_subband,
    output logic        res_slot_last,
    output logic [1:0]  res_rank,

    input  logic        cfg_enable,
    input  logic [1:0]  cfg_rank,
    input  logic [2:0]  cfg_step,
    input  logic [3:0]  cfg_bwp_offset,
    input  logic [8:0]  cfg_bwp_size,
    input  logic        cfg_perf_clear,

    output logic        sts_length_error,
    output logic        sts_config_error,
    output logic        sts_in_slot,
    output logic        sts_slot_done,
    output logic [11:0] sts_subband_cycles,
    output logic [7:0]  sts_ortho_cycles,

    input  logic        bist_start,
    input  logic        bist_skip_in,
    input  logic        bist_skip_shift,
    output logic        bist_done,
    output logic        bist_fail,
    input  logic        bist_diag_shift,
    output logic        bist_diag_out,

    input  logic [7:0]  scan_in,
    output logic [7:0]  scan_out,
    input  logic        scan_en,
    input  logic        test_mode
);

    // reset
    // rst_n comes synchronized from the top and is registered twice more here for its
    // spread over the partition. The tester drives it directly in test mode.
    logic [1:0] reset_pipe;
    logic       reset_n;
    logic       bist_active;
    logic       run_n;

    always_ff @(posedge clk) begin
        reset_pipe <= {reset_pipe[0], rst_n};
    end

    assign reset_n = test_mode ? rst_n : reset_pipe[1];

    // A BIST run holds every unit behind the ingest buffer in reset, which clears the
    // written flags and leaves the sequencer idle.
    assign run_n = reset_n && !bist_active;

    // scan chains are stitched by the flow
    assign scan_out = '0;

    // ingest
    logic         snap_valid;
    logic         snap_ready;
    logic [191:0] snap_data;
    logic         snap_first;
    logic         snap_last;
    logic [1:0]   slot_rank;
    logic [2:0]   slot_step;
    logic [3:0]   slot_offset;
    logic         slot_fresh;
    logic         length_error;
    logic         config_error;
    logic         in_slot;
    logic         ingest_bist_sel;
    logic         ingest_bist_wen;
    logic [6:0]   ingest_bist_waddr;
    logic [63:0]  ingest_bist_wdata;
    logic         ingest_bist_ren;
    logic [6:0]   ingest_bist_raddr;
    logic [63:0]  ingest_bist_rdata;

    csi_ingest u_ingest (
        .clk              (clk),
        .rst_n            (reset_n),
        .ingest_valid     (ingest_valid),
        .ingest_ready     (ingest_ready),
        .ingest_data      (ingest_data),
        .ingest_last      (ingest_last),
        .cfg_enable       (cfg_enable),
        .cfg_rank         (cfg_rank),
        .cfg_step         (cfg_step),
        .cfg_bwp_offset   (cfg_bwp_offset),
        .cfg_bwp_size     (cfg_bwp_size),
        .snap_valid       (snap_valid),
        .snap_ready       (snap_ready),
        .snap_data        (snap_data),
        .snap_first       (snap_first),
        .snap_last        (snap_last),
        .slot_rank        (slot_rank),
        .slot_step        (slot_step),
        .slot_offset      (slot_offset),
        .slot_size        (),
        .slot_fresh       (slot_fresh),
        .sts_length_error (length_error),
        .sts_config_error (config_error),
        .sts_in_slot      (in_slot),
        .bist_active      (bist_active),
        .bist_sel         (ingest_bist_sel),
        .bist_wen         (ingest_bist_wen),
        .bist_waddr       (ingest_bist_waddr),
        .bist_wdata       (ingest_bist_wdata),
        .bist_ren         (ingest_bist_ren),
        .bist_raddr       (ingest_bist_raddr),
        .bist_rdata       (ingest_bist_rdata)
    );

    // status port registers
    always_ff @(posedge clk) begin
        if (!reset_n) begin
            sts_length_error <= 1'b0;
            sts_config_error <= 1'b0;
            sts_in_slot <= 1'b0;
        end
        else begin
            sts_length_error <= length_error;
            sts_config_error <= config_error;
            sts_in_slot <= in_slot;
        end
    end

    // sequencer
    logic          acc_enable;
    logic          subband_first;
    logic          subband_last;
    logic          acc_done;
    logic [3:0]    exponent;
    logic          update_start;
    logic [2:0]    update_step;
    logic          update_done;
    logic          load_start;
    logic          load_bank;
    logic [7:0]    load_base;
    logic          load_written;
    logic          load_done;
    logic          ortho_start;
    logic [1:0]    ortho_rank;
    logic [2:0]    ortho_step;
    logic [3:0]    ortho_exponent;
    logic          ortho_v_release;
    logic          ortho_column_done;
    logic          ortho_done;
    logic          wb_valid;
    logic [4:0]    wb_word;
    logic [63:0]   wb_data;
    logic          wb_bank;
    logic [7:0]    wb_base;
    logic          read_request;
    logic          read_bank;
    logic [7:0]    read_address;
    logic          read_grant;
    logic [63:0]   read_data;

    csi_partition_ctrl u_ctrl (
        .clk                (clk),
        .rst_n              (run_n),
        .snap_valid         (snap_valid),
        .snap_ready         (snap_ready),
        .snap_first         (snap_first),
        .snap_last          (snap_last),
        .slot_rank          (slot_rank),
        .slot_step          (slot_step),
        .slot_offset        (slot_offset),
        .slot_fresh         (slot_fresh),
        .acc_enable         (acc_enable),
        .subband_first      (subband_first),
        .subband_last       (subband_last),
        .acc_done           (acc_done),
        .exponent           (exponent),
        .update_start       (update_start),
        .update_step        (update_step),
        .update_done        (update_done),
        .load_start         (load_start),
        .load_bank          (load_bank),
        .load_base          (load_base),
        .load_written       (load_written),
        .load_done          (load_done),
        .ortho_start        (ortho_start),
        .ortho_rank         (ortho_rank),
        .ortho_step         (ortho_step),
        .ortho_exponent     (ortho_exponent),
        .ortho_v_release    (ortho_v_release),
        .ortho_column_done  (ortho_column_done),
        .ortho_done         (ortho_done),
        .wb_bank            (wb_bank),
        .wb_base            (wb_base),
        .read_request       (read_request),
        .read_bank          (read_bank),
        .read_address       (read_address),
        .read_grant         (read_grant),
        .read_data          (read_data),
        .res_valid          (res_valid),
        .res_ready          (res_ready),
        .res_data           (res_data),
        .res_last           (res_last),
        .res_subband        (res_subband),
        .res_slot_last      (res_slot_last),
        .res_rank           (res_rank),
        .cfg_perf_clear     (cfg_perf_clear),
        .sts_slot_done      (sts_slot_done),
        .sts_subband_cycles (sts_subband_cycles),
        .sts_ortho_cycles   (sts_ortho_cycles)
    );

    // update array
    logic          q_write;
    logic [3:0]    q_word;
    logic [63:0]   q_data;
    logic [1279:0] v_flat;

    csi_update_array #(
        .LANES (LANES)
    ) u_update (
        .clk           (clk),
        .rst_n         (run_n),
        .scan_en       (scan_en),
        .snap_valid    (snap_valid),
        .snap_ready    (snap_ready),
        .snap_data     (snap_data),
        .acc_enable    (acc_enable),
        .subband_first (subband_first),
        .subband_last  (subband_last),
        .acc_done      (acc_done),
        .exponent      (exponent),
        .update_start  (update_start),
        .step          (update_step),
        .update_done   (update_done),
        .q_write       (q_write),
        .q_word        (q_word),
        .q_data        (q_data),
        .v_flat        (v_flat)
    );

    // orthonormalizer
    csi_orthonormalizer u_ortho (
        .clk            (clk),
        .rst_n          (run_n),
        .start          (ortho_start),
        .rank           (ortho_rank),
        .step           (ortho_step),
        .exponent       (ortho_exponent),
        .v_flat         (v_flat),
        .busy           (),
        .v_release      (ortho_v_release),
        .wb_valid       (wb_valid),
        .wb_word        (wb_word),
        .wb_data        (wb_data),
        .wb_column_done (ortho_column_done),
        .done           (ortho_done)
    );

    // subspace store
    logic        bank0_bist_sel;
    logic        bank0_bist_ce;
    logic        bank0_bist_we;
    logic [7:0]  bank0_bist_addr;
    logic [63:0] bank0_bist_wdata;
    logic [63:0] bank0_rdata;
    logic        bank1_bist_sel;
    logic        bank1_bist_ce;
    logic        bank1_bist_we;
    logic [7:0]  bank1_bist_addr;
    logic [63:0] bank1_bist_wdata;
    logic [63:0] bank1_rdata;

    csi_subspace_store u_store (
        .clk              (clk),
        .rst_n            (run_n),
        .load_start       (load_start),
        .load_bank        (load_bank),
        .load_base        (load_base),
        .load_written     (load_written),
        .q_write          (q_write),
        .q_word           (q_word),
        .q_data           (q_data),
        .load_done        (load_done),
        .wb_valid         (wb_valid),
        .wb_word          (wb_word),
        .wb_data          (wb_data),
        .wb_bank          (wb_bank),
        .wb_base          (wb_base),
        .read_request     (read_request),
        .read_bank        (read_bank),
        .read_address     (read_address),
        .read_grant       (read_grant),
        .read_data        (read_data),
        .bank0_bist_sel   (bank0_bist_sel),
        .bank0_bist_ce    (bank0_bist_ce),
        .bank0_bist_we    (bank0_bist_we),
        .bank0_bist_addr  (bank0_bist_addr),
        .bank0_bist_wdata (bank0_bist_wdata),
        .bank0_rdata      (bank0_rdata),
        .bank1_bist_sel   (bank1_bist_sel),
        .bank1_bist_ce    (bank1_bist_ce),
        .bank1_bist_we    (bank1_bist_we),
        .bank1_bist_addr  (bank1_bist_addr),
        .bank1_bist_wdata (bank1_bist_wdata),
        .bank1_rdata      (bank1_rdata)
    );

    // memory BIST
    csi_bist_engine u_bist (
        .clk               (clk),
        .rst_n             (reset_n),
        .bist_start        (bist_start),
        .bist_skip_in      (bist_skip_in),
        .bist_skip_shift   (bist_skip_shift),
        .bist_done         (bist_done),
        .bist_fail         (bist_fail),
        .bist_diag_shift   (bist_diag_shift),
        .bist_diag_out     (bist_diag_out),
        .bist_active       (bist_active),
        .ingest_bist_sel   (ingest_bist_sel),
        .ingest_bist_wen   (ingest_bist_wen),
        .ingest_bist_waddr (ingest_bist_waddr),
        .ingest_bist_wdata (ingest_bist_wdata),
        .ingest_bist_ren   (ingest_bist_ren),
        .ingest_bist_raddr (ingest_bist_raddr),
        .ingest_bist_rdata (ingest_bist_rdata),
        .bank0_bist_sel    (bank0_bist_sel),
        .bank0_bist_ce     (bank0_bist_ce),
        .bank0_bist_we     (bank0_bist_we),
        .bank0_bist_addr   (bank0_bist_addr),
        .bank0_bist_wdata  (bank0_bist_wdata),
        .bank0_bist_rdata  (bank0_rdata),
        .bank1_bist_sel    (bank1_bist_sel),
        .bank1_bist_ce     (bank1_bist_ce),
        .bank1_bist_we     (bank1_bist_we),
        .bank1_bist_addr   (bank1_bist_addr),
        .bank1_bist_wdata  (bank1_bist_wdata),
        .bank1_bist_rdata  (bank1_rdata)
    );

endmodule
