// CSI tracker top level: four partitions, the PMI search, registers, TAP and BIST
module csi_tracker (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         aclk,
    input  logic         aresetn,
    input  logic         tck,
    input  logic         trst_n,
    input  logic         tms,
    input  logic         tdi,
    output logic         tdo,

    input  logic         ingest0_valid,
    output logic         ingest0_ready,
    input  logic [63:0]  ingest0_data,
    input  logic         ingest0_last,
    input  logic         ingest1_valid,
    output logic         ingest1_ready,
    input  logic [63:0]  ingest1_data,
    input  logic         ingest1_last,
    input  logic         ingest2_valid,
    output logic         ingest2_ready,
    input  logic [63:0]  ingest2_data,
    input  logic         ingest2_last,
    input  logic         ingest3_valid,
    output logic         ingest3_ready,
    input  logic [63:0]  ingest3_data,
    input  logic         ingest3_last,

    output logic         report_valid,
    input  logic         report_ready,
    output logic [63:0]  report_data,
    output logic         report_last,

    input  logic         s_axi_awvalid,
    output logic         s_axi_awready,
    input  logic [11:0]  s_axi_awaddr,
    input  logic         s_axi_wvalid,
    output logic         s_axi_wready,
    input  logic [31:0]  s_axi_wdata,
    input  logic [3:0]   s_axi_wstrb,
    output logic         s_axi_bvalid,
    input  logic         s_axi_bready,
    output logic [1:0]   s_axi_bresp,
    input  logic         s_axi_arvalid,
    output logic         s_axi_arready,
    input  logic [11:0]  s_axi_araddr,
    output logic         s_axi_rvalid,
    input  logic         s_axi_rready,
    output logic [31:0]  s_axi_rdata,
    output logic [1:0]   s_axi_rresp,

    input  logic [31:0]  scan_in,
    output logic [31:0]  scan_out,
    input  logic         scan_en,
    input  logic         test_mode
);

    // resets
    logic clk_rst_n;
    logic aclk_rst_n;

    csi_reset_sync u_clk_reset (
        .clk       (clk),
        .rst_n_in  (rst_n),
        .test_mode (test_mode),
        .rst_n_out (clk_rst_n)
    );

    csi_reset_sync u_aclk_reset (
        .clk       (aclk),
        .rst_n_in  (aresetn),
        .test_mode (test_mode),
        .rst_n_out (aclk_rst_n)
    );

    // Scan chains are inserted by the flow
    assign scan_out = '0;

    // BIST launch and hold
    // The trackers stop as the controller takes the request: the ingest ports
    // close and the PMI search takes no more results. The engines start once
    // the report unit has no record under way, and from then until every
    // engine reports done the PMI search, the result slices and the slot
    // counts are held clear. The partitions' done flags answer the start a
    // few cycles late, so they are not trusted until the guard count has run
    // out.
    logic       bist_stopping;
    logic       bist_quiet;
    logic       bist_launch;
    logic       bist_hold;
    logic [2:0] bist_guard;
    logic [3:0] part_bist_done;
    logic       metric_bist_done;
    logic       metric_bist_active;
    logic       tracker_stop;
    logic       bist_clear;
    logic       flush_n;

    always_ff @(posedge clk) begin
        if (!clk_rst_n) begin
            bist_hold <= 1'b0;
            bist_guard <= '0;
        end
        else if (bist_launch) begin
            bist_hold <= 1'b1;
            bist_guard <= 3'd7;
        end
        else begin
            if (bist_guard != 3'd0) begin
                bist_guard <= bist_guard - 3'd1;
            end
            else if ((&part_bist_done) && !metric_bist_active) begin
                bist_hold <= 1'b0;
            end
        end
    end

    assign tracker_stop = bist_stopping || bist_launch || bist_hold;
    assign bist_clear = bist_launch || bist_hold;
    assign flush_n = clk_rst_n && !bist_clear;

    // north edge: ingest ports
    logic [3:0]   port_valid;
    logic [3:0]   port_ready;
    logic [259:0] port_data;
    logic [3:0]   ingest_valid;
    logic [3:0]   ingest_ready;
    logic [259:0] ingest_data;
    logic [75:0]  ingest_cfg;
    logic [3:0]   ingest_enable;

    assign port_valid = {ingest3_valid, ingest2_valid, ingest1_valid, ingest0_valid};
    assign port_data = {ingest3_last, ingest3_data, ingest2_last, ingest2_data, ingest1_last, ingest1_data, ingest0_last, ingest0_data};
    assign ingest0_ready = port_ready[0];
    assign ingest1_ready = port_ready[1];
    assign ingest2_ready = port_ready[2];
    assign ingest3_ready = port_ready[3];

    // configuration and status
    logic [23:0] hysteresis;
    logic [3:0]  cfg_enable;
    logic [7:0]  cfg_rank;
    logic [11:0] cfg_step;
    logic [15:0] cfg_bwp_offset;
    logic [35:0] cfg_bwp_size;
    logic [3:0]  cfg_perf_clear;
    logic [3:0]  sts_length_error;
    logic [3:0]  sts_config_error;
    logic [3:0]  sts_in_slot;
    logic [3:0]  sts_slot_done;
    logic [47:0] sts_subband_cycles;
    logic [31:0] sts_ortho_cycles;

    // BIST links
    logic [3:0] part_bist_start;
    logic [3:0] part_bist_skip_in;
    logic [3:0] part_bist_skip_shift;
    logic [3:0] part_bist_fail;
    logic [3:0] part_bist_diag_shift;
    logic [3:0] part_bist_diag_out;

    // result streams
    logic [3:0]   part_res_valid;
    logic [3:0]   part_res_ready;
    logic [291:0] part_res_word;
    logic [3:0]   res_valid;
    logic [3:0]   res_ready;
    logic [291:0] res_word;
    logic [255:0] res_data;
    logic [3:0]   res_last;
    logic [19:0]  res_subband;
    logic [3:0]   res_slot_last;
    logic [7:0]   res_rank;

    for (genvar p = 0; p < 4; p++) begin : g_carrier
        logic [18:0] slot_cfg;
        logic [84:0] slice_data;
        logic [84:0] slice_next;
        logic        slot_epoch;

        // Beats accepted before a launch carry the old epoch, and the
        // partition sees their slot as disabled, so it is discarded up to its
        // last beat. Each carrier keeps its own copy beside its slice.
        always_ff @(posedge clk) begin
            if (!clk_rst_n) begin
                slot_epoch <= 1'b0;
            end
            else if (bist_launch) begin
                slot_epoch <= !slot_epoch;
            end
        end

        csi_ingest_check u_ingest_check (
            .clk              (clk),
            .rst_n            (clk_rst_n),
            .cfg_enable       (cfg_enable[p]),
            .cfg_rank         (cfg_rank[2*p +: 2]),
            .cfg_step         (cfg_step[3*p +: 3]),
            .cfg_bwp_offset   (cfg_bwp_offset[4*p +: 4]),
            .cfg_bwp_size     (cfg_bwp_size[9*p +: 9]),
            .beat_take        (port_valid[p] && port_ready[p]),
            .beat_last        (port_data[65*p+64]),
            .slot_cfg         (slot_cfg),
            .sts_length_error (sts_length_error[p]),
            .sts_config_error (sts_config_error[p]),
            .sts_in_slot      (sts_in_slot[p])
        );

        // beat: {epoch, configuration, last, data}
        csi_reg_slice #(
            .WIDTH (85)
        ) u_ingest_slice (
            .clk     (clk),
            .rst_n   (clk_rst_n),
            .hold    (tracker_stop),
            .s_valid (port_valid[p]),
            .s_ready (port_ready[p]),
            .s_data  ({slot_epoch, slot_cfg, port_data[65*p +: 65]}),
            .m_valid (ingest_valid[p]),
            .m_ready (ingest_ready[p]),
            .m_data  (slice_data),
            .m_next  (slice_next)
        );

        // The partition samples its configuration in the cycle before it
        // takes a slot's first beat, so it is given the configuration of the
        // beat that the slice offers next.
        assign ingest_data[65*p +: 65] = slice_data[64:0];
        assign ingest_cfg[19*p +: 19] = slice_next[83:65];
        assign ingest_enable[p] = slice_next[65] && (slice_next[84] == slot_epoch);

        // result word: {rank, slot_last, subband, last, data}, one entry
        // since the partition offers a word every other cycle at most
        csi_reg_slice #(
            .WIDTH (73),
            .DEPTH (1)
        ) u_result_slice (
            .clk     (clk),
            .rst_n   (flush_n),
            .hold    (1'b0),
            .s_valid (part_res_valid[p]),
            .s_ready (part_res_ready[p]),
            .s_data  (part_res_word[73*p +: 73]),
            .m_valid (res_valid[p]),
            .m_ready (res_ready[p]),
            .m_data  (res_word[73*p +: 73]),
            .m_next  ()
        );

        assign res_data[64*p +: 64] = res_word[73*p +: 64];
        assign res_last[p] = res_word[73*p+64];
        assign res_subband[5*p +: 5] = res_word[73*p+65 +: 5];
        assign res_slot_last[p] = res_word[73*p+70];
        assign res_rank[2*p +: 2] = res_word[73*p+71 +: 2];
    end

    csi_partition u_part0 (
        .clk                (clk),
        .rst_n              (clk_rst_n),
        .ingest_valid       (ingest_valid[0]),
        .ingest_ready       (ingest_ready[0]),
        .ingest_data        (ingest_data[63:0]),
        .ingest_last        (ingest_data[64]),
        .res_valid          (part_res_valid[0]),
        .res_ready          (part_res_ready[0]),
        .res_data           (part_res_word[63:0]),
        .res_last           (part_res_word[64]),
        .res_subband        (part_res_word[69:65]),
        .res_slot_last      (part_res_word[70]),
        .res_rank           (part_res_word[72:71]),
        .cfg_enable         (ingest_enable[0]),
        .cfg_rank           (ingest_cfg[2:1]),
        .cfg_step           (ingest_cfg[5:3]),
        .cfg_bwp_offset     (ingest_cfg[9:6]),
        .cfg_bwp_size       (ingest_cfg[18:10]),
        .cfg_perf_clear     (cfg_perf_clear[0]),
        .sts_length_error   (),
        .sts_config_error   (),
        .sts_in_slot        (),
        .sts_slot_done      (sts_slot_done[0]),
        .sts_subband_cycles (sts_subband_cycles[11:0]),
        .sts_ortho_cycles   (sts_ortho_cycles[7:0]),
        .bist_start         (part_bist_start[0]),
        .bist_skip_in       (part_bist_skip_in[0]),
        .bist_skip_shift    (part_bist_skip_shift[0]),
        .bist_done          (part_bist_done[0]),
        .bist_fail          (part_bist_fail[0]),
        .bist_diag_shift    (part_bist_diag_shift[0]),
        .bist_diag_out      (part_bist_diag_out[0]),
        .scan_in            (scan_in[7:0]),
        .scan_out           (),
        .scan_en            (scan_en),
        .test_mode          (test_mode)
    );

    csi_partition u_part1 (
        .clk                (clk),
        .rst_n              (clk_rst_n),
        .ingest_valid       (ingest_valid[1]),
        .ingest_ready       (ingest_ready[1]),
        .ingest_data        (ingest_data[128:65]),
        .ingest_last        (ingest_data[129]),
        .res_valid          (part_res_valid[1]),
        .res_ready          (part_res_ready[1]),
        .res_data           (part_res_word[136:73]),
        .res_last           (part_res_word[137]),
        .res_subband        (part_res_word[142:138]),
        .res_slot_last      (part_res_word[143]),
        .res_rank           (part_res_word[145:144]),
        .cfg_enable         (ingest_enable[1]),
        .cfg_rank           (ingest_cfg[21:20]),
        .cfg_step           (ingest_cfg[24:22]),
        .cfg_bwp_offset     (ingest_cfg[28:25]),
        .cfg_bwp_size       (ingest_cfg[37:29]),
        .cfg_perf_clear     (cfg_perf_clear[1]),
        .sts_length_error   (),
        .sts_config_error   (),
        .sts_in_slot        (),
        .sts_slot_done      (sts_slot_done[1]),
        .sts_subband_cycles (sts_subband_cycles[23:12]),
        .sts_ortho_cycles   (sts_ortho_cycles[15:8]),
        .bist_start         (part_bist_start[1]),
        .bist_skip_in       (part_bist_skip_in[1]),
        .bist_skip_shift    (part_bist_skip_shift[1]),
        .bist_done          (part_bist_done[1]),
        .bist_fail          (part_bist_fail[1]),
        .bist_diag_shift    (part_bist_diag_shift[1]),
        .bist_diag_out      (part_bist_diag_out[1]),
        .scan_in            (scan_in[15:8]),
        .scan_out           (),
        .scan_en            (scan_en),
        .test_mode          (test_mode)
    );

    csi_partition u_part2 (
        .clk                (clk),
        .rst_n              (clk_rst_n),
        .ingest_valid       (ingest_valid[2]),
        .ingest_ready       (ingest_ready[2]),
        .ingest_data        (ingest_data[193:130]),
        .ingest_last        (ingest_data[194]),
        .res_valid          (part_res_valid[2]),
        .res_ready          (part_res_ready[2]),
        .res_data           (part_res_word[209:146]),
        .res_last           (part_res_word[210]),
        .res_subband        (part_res_word[215:211]),
        .res_slot_last      (part_res_word[216]),
        .res_rank           (part_res_word[218:217]),
        .cfg_enable         (ingest_enable[2]),
        .cfg_rank           (ingest_cfg[40:39]),
        .cfg_step           (ingest_cfg[43:41]),
        .cfg_bwp_offset     (ingest_cfg[47:44]),
        .cfg_bwp_size       (ingest_cfg[56:48]),
        .cfg_perf_clear     (cfg_perf_clear[2]),
        .sts_length_error   (),
        .sts_config_error   (),
        .sts_in_slot        (),
        .sts_slot_done      (sts_slot_done[2]),
        .sts_subband_cycles (sts_subband_cycles[35:24]),
        .sts_ortho_cycles   (sts_ortho_cycles[23:16]),
        .bist_start         (part_bist_start[2]),
        .bist_skip_in       (part_bist_skip_in[2]),
        .bist_skip_shift    (part_bist_skip_shift[2]),
        .bist_done          (part_bist_done[2]),
        .bist_fail          (part_bist_fail[2]),
        .bist_diag_shift    (part_bist_diag_shift[2]),
        .bist_diag_out      (part_bist_diag_out[2]),
        .scan_in            (scan_in[23:16]),
        .scan_out           (),
        .scan_en            (scan_en),
        .test_mode          (test_mode)
    );

    csi_partition u_part3 (
        .clk                (clk),
        .rst_n              (clk_rst_n),
        .ingest_valid       (ingest_valid[3]),
        .ingest_ready       (ingest_ready[3]),
        .ingest_data        (ingest_data[258:195]),
        .ingest_last        (ingest_data[259]),
        .res_valid          (part_res_valid[3]),
        .res_ready          (part_res_ready[3]),
        .res_data           (part_res_word[282:219]),
        .res_last           (part_res_word[283]),
        .res_subband        (part_res_word[288:284]),
        .res_slot_last      (part_res_word[289]),
        .res_rank           (part_res_word[291:290]),
        .cfg_enable         (ingest_enable[3]),
        .cfg_rank           (ingest_cfg[59:58]),
        .cfg_step           (ingest_cfg[62:60]),
        .cfg_bwp_offset     (ingest_cfg[66:63]),
        .cfg_bwp_size       (ingest_cfg[75:67]),
        .cfg_perf_clear     (cfg_perf_clear[3]),
        .sts_length_error   (),
        .sts_config_error   (),
        .sts_in_slot        (),
        .sts_slot_done      (sts_slot_done[3]),
        .sts_subband_cycles (sts_subband_cycles[47:36]),
        .sts_ortho_cycles   (sts_ortho_cycles[31:24]),
        .bist_start         (part_bist_start[3]),
        .bist_skip_in       (part_bist_skip_in[3]),
        .bist_skip_shift    (part_bist_skip_shift[3]),
        .bist_done          (part_bist_done[3]),
        .bist_fail          (part_bist_fail[3]),
        .bist_diag_shift    (part_bist_diag_shift[3]),
        .bist_diag_out      (part_bist_diag_out[3]),
        .scan_in            (scan_in[31:24]),
        .scan_out           (),
        .scan_en            (scan_en),
        .test_mode          (test_mode)
    );

    // PMI search
    logic        search_valid;
    logic        search_ready;
    logic [63:0] search_data;
    logic        search_last;

    logic        metric0_bist_sel;
    logic        metric0_bist_ce;
    logic        metric0_bist_we;
    logic [7:0]  metric0_bist_addr;
    logic [63:0] metric0_bist_wdata;
    logic [63:0] metric0_bist_rdata;
    logic        metric1_bist_sel;
    logic        metric1_bist_ce;
    logic        metric1_bist_we;
    logic [7:0]  metric1_bist_addr;
    logic [63:0] metric1_bist_wdata;
    logic [63:0] metric1_bist_rdata;

    csi_pmi_search u_pmi (
        .clk                (clk),
        .rst_n              (clk_rst_n),
        .stop               (tracker_stop),
        .clear              (bist_clear),
        .quiet              (bist_quiet),
        .scan_en            (scan_en),
        .hysteresis         (hysteresis),
        .res_valid          (res_valid),
        .res_ready          (res_ready),
        .res_data           (res_data),
        .res_last           (res_last),
        .res_subband        (res_subband),
        .res_slot_last      (res_slot_last),
        .res_rank           (res_rank),
        .report_valid       (search_valid),
        .report_ready       (search_ready),
        .report_data        (search_data),
        .report_last        (search_last),
        .metric0_bist_sel   (metric0_bist_sel),
        .metric0_bist_ce    (metric0_bist_ce),
        .metric0_bist_we    (metric0_bist_we),
        .metric0_bist_addr  (metric0_bist_addr),
        .metric0_bist_wdata (metric0_bist_wdata),
        .metric0_bist_rdata (metric0_bist_rdata),
        .metric1_bist_sel   (metric1_bist_sel),
        .metric1_bist_ce    (metric1_bist_ce),
        .metric1_bist_we    (metric1_bist_we),
        .metric1_bist_addr  (metric1_bist_addr),
        .metric1_bist_wdata (metric1_bist_wdata),
        .metric1_bist_rdata (metric1_bist_rdata)
    );

    // south edge: report port
    // A BIST launch waits for the record under way, so the slice drains it
    // whatever the launch does.
    csi_reg_slice #(
        .WIDTH (65)
    ) u_report_slice (
        .clk     (clk),
        .rst_n   (clk_rst_n),
        .hold    (1'b0),
        .s_valid (search_valid),
        .s_ready (search_ready),
        .s_data  ({search_last, search_data}),
        .m_valid (report_valid),
        .m_ready (report_ready),
        .m_data  ({report_last, report_data}),
        .m_next  ()
    );

    // west edge: registers
    csi_axi_regs u_axi_regs (
        .aclk               (aclk),
        .aresetn            (aclk_rst_n),
        .clk                (clk),
        .rst_n              (clk_rst_n),
        .clear              (bist_clear),
        .s_axi_awvalid      (s_axi_awvalid),
        .s_axi_awready      (s_axi_awready),
        .s_axi_awaddr       (s_axi_awaddr),
        .s_axi_wvalid       (s_axi_wvalid),
        .s_axi_wready       (s_axi_wready),
        .s_axi_wdata        (s_axi_wdata),
        .s_axi_wstrb        (s_axi_wstrb),
        .s_axi_bvalid       (s_axi_bvalid),
        .s_axi_bready       (s_axi_bready),
        .s_axi_bresp        (s_axi_bresp),
        .s_axi_arvalid      (s_axi_arvalid),
        .s_axi_arready      (s_axi_arready),
        .s_axi_araddr       (s_axi_araddr),
        .s_axi_rvalid       (s_axi_rvalid),
        .s_axi_rready       (s_axi_rready),
        .s_axi_rdata        (s_axi_rdata),
        .s_axi_rresp        (s_axi_rresp),
        .hysteresis         (hysteresis),
        .cfg_enable         (cfg_enable),
        .cfg_rank           (cfg_rank),
        .cfg_step           (cfg_step),
        .cfg_bwp_offset     (cfg_bwp_offset),
        .cfg_bwp_size       (cfg_bwp_size),
        .cfg_perf_clear     (cfg_perf_clear),
        .sts_length_error   (sts_length_error),
        .sts_config_error   (sts_config_error),
        .sts_in_slot        (sts_in_slot),
        .sts_slot_done      (sts_slot_done),
        .sts_subband_cycles (sts_subband_cycles),
        .sts_ortho_cycles   (sts_ortho_cycles)
    );

    // west edge: TAP and BIST
    logic         bist_request;
    logic [7:0]   bist_skip;
    logic [3:0]   bist_memory;
    logic         diag_request;
    logic         bist_done;
    logic         diag_ack;
    logic [31:1]  bist_status;
    logic [149:0] diag_word;
    logic         metric_bist_skip_in;
    logic         metric_bist_skip_shift;
    logic         metric_bist_fail;
    logic         metric_bist_diag_shift;
    logic         metric_bist_diag_out;

    csi_tap u_tap (
        .tck          (tck),
        .trst_n       (trst_n),
        .tms          (tms),
        .tdi          (tdi),
        .tdo          (tdo),
        .bist_request (bist_request),
        .bist_skip    (bist_skip),
        .bist_memory  (bist_memory),
        .diag_request (diag_request),
        .bist_done    (bist_done),
        .diag_ack     (diag_ack),
        .bist_status  (bist_status),
        .diag_word    (diag_word)
    );

    csi_bist_ctrl u_bist_ctrl (
        .clk                    (clk),
        .rst_n                  (clk_rst_n),
        .bist_request           (bist_request),
        .bist_skip              (bist_skip),
        .bist_memory            (bist_memory),
        .diag_request           (diag_request),
        .bist_done              (bist_done),
        .diag_ack               (diag_ack),
        .bist_status            (bist_status),
        .diag_word              (diag_word),
        .quiet                  (bist_quiet),
        .stop                   (bist_stopping),
        .part_bist_start        (part_bist_start),
        .part_bist_skip_in      (part_bist_skip_in),
        .part_bist_skip_shift   (part_bist_skip_shift),
        .part_bist_done         (part_bist_done),
        .part_bist_fail         (part_bist_fail),
        .part_bist_diag_shift   (part_bist_diag_shift),
        .part_bist_diag_out     (part_bist_diag_out),
        .metric_bist_start      (bist_launch),
        .metric_bist_skip_in    (metric_bist_skip_in),
        .metric_bist_skip_shift (metric_bist_skip_shift),
        .metric_bist_done       (metric_bist_done),
        .metric_bist_fail       (metric_bist_fail),
        .metric_bist_diag_shift (metric_bist_diag_shift),
        .metric_bist_diag_out   (metric_bist_diag_out)
    );

    csi_metric_bist u_metric_bist (
        .clk                (clk),
        .rst_n              (clk_rst_n),
        .bist_start         (bist_launch),
        .bist_skip_in       (metric_bist_skip_in),
        .bist_skip_shift    (metric_bist_skip_shift),
        .bist_done          (metric_bist_done),
        .bist_fail          (metric_bist_fail),
        .bist_diag_shift    (metric_bist_diag_shift),
        .bist_diag_out      (metric_bist_diag_out),
        .bist_active        (metric_bist_active),
        .metric0_bist_sel   (metric0_bist_sel),
        .metric0_bist_ce    (metric0_bist_ce),
        .metric0_bist_we    (metric0_bist_we),
        .metric0_bist_addr  (metric0_bist_addr),
        .metric0_bist_wdata (metric0_bist_wdata),
        .metric0_bist_rdata (metric0_bist_rdata),
        .metric1_bist_sel   (metric1_bist_sel),
        .metric1_bist_ce    (metric1_bist_ce),
        .metric1_bist_we    (metric1_bist_we),
        .metric1_bist_addr  (metric1_bist_addr),
        .metric1_bist_wdata (metric1_bist_wdata),
        .metric1_bist_rdata (metric1_bist_rdata)
    );

endmodule
