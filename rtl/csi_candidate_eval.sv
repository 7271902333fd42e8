// Holds the 16 beams' power and cross terms and evaluates every Type I
// candidate of the rank from them, one candidate a cycle in index order.
// The beams shift in from the correlator, and during the evaluation the store
// rotates by one beam a cycle, so the first beam l sits in entry 0 and the
// second beam l' in entry 4, 8 or 12 for the whole pass over i1,3.
module csi_candidate_eval (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        beam_valid,
    input  logic [22:0] beam_power,
    input  logic [22:0] beam_cross_re,
    input  logic [22:0] beam_cross_im,
    input  logic        start,
    input  logic [1:0]  rank,
    output logic        rotating,
    output logic        ahead_valid,
    output logic [5:0]  ahead_index,
    output logic        result_valid,
    output logic        result_last,
    output logic [5:0]  result_index,
    output logic [18:0] result_metric,
    output logic [1:0]  result_i2
);

    // beam store
    logic [68:0] store [16];
    logic        store_clk;

    csi_clock_gate u_store_gate (
        .clk         (clk),
        .enable      (beam_valid || rotating),
        .test_enable (scan_en),
        .gated_clk   (store_clk)
    );

    always_ff @(posedge store_clk) begin
        for (int entry = 0; entry < 15; entry++) begin
            store[entry] <= store[entry+1];
        end
        store[15] <= rotating ? store[0] : {beam_power, beam_cross_re, beam_cross_im};
    end

    // pass and step counters
    // Rank 1 has 16 candidates, rank 2 has 64 and ranks 3 and 4 have 48.
    logic [1:0] eval_rank;
    logic [3:0] step;
    logic [1:0] pass;
    logic [1:0] last_pass;
    logic       final_step;

    assign last_pass = (eval_rank == 2'd0) ? 2'd0 : (eval_rank == 2'd1) ? 2'd3 : 2'd2;
    assign final_step = rotating && (step == 4'd15) && (pass == last_pass);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            rotating <= 1'b0;
            step <= '0;
            pass <= '0;
            eval_rank <= '0;
        end
        else if (start) begin
            rotating <= 1'b1;
            step <= '0;
            pass <= '0;
            eval_rank <= rank;
        end
        else if (rotating) begin
            step <= step + 4'd1;
            if (step == 4'd15) begin
                pass <= pass + 2'd1;
            end
            if (final_step) begin
                rotating <= 1'b0;
            end
        end
    end

    // stage 1: beam pair
    // Second beam l' = l + 4 i1,3 at rank 2 and l + 4 i1,3 + 4 at ranks 3 and 4.
    logic [1:0]  second_entry;
    logic [68:0] second;

    assign second_entry = (eval_rank == 2'd1) ? pass : pass + 2'd1;
    assign second = store[{second_entry, 2'b00}];

    // Every metric is base + 2 Re(conj(j^n) D), with D = C(l) at rank 1,
    // C(l) - C(l') at rank 2, C(l') at rank 3 and zero at rank 4. The rank
    // picks the operands here, so that stage 2 only adds.
    logic [22:0]        power;
    logic signed [22:0] cross_re;
    logic signed [22:0] cross_im;
    logic [22:0]        power2;
    logic signed [22:0] cross2_re;
    logic signed [22:0] cross2_im;

    assign {power, cross_re, cross_im} = store[0];
    assign {power2, cross2_re, cross2_im} = second;

    logic               e1_valid;
    logic               e1_last;
    logic [5:0]         e1_index;
    logic [23:0]        e1_base_a;
    logic [23:0]        e1_base_b;
    logic signed [22:0] e1_cross_a_re;
    logic signed [22:0] e1_cross_a_im;
    logic signed [22:0] e1_cross_b_re;
    logic signed [22:0] e1_cross_b_im;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            e1_valid <= 1'b0;
        end
        else begin
            e1_valid <= rotating;
        end
    end

    always_ff @(posedge clk) begin
        e1_last <= final_step;
        e1_index <= {pass, step};
        case (eval_rank)
            2'd0: begin
                e1_base_a <= {1'b0, power};
                e1_base_b <= '0;
                e1_cross_a_re <= cross_re;
                e1_cross_a_im <= cross_im;
                e1_cross_b_re <= '0;
                e1_cross_b_im <= '0;
            end
            2'd1: begin
                e1_base_a <= {1'b0, power};
                e1_base_b <= {1'b0, power2};
                e1_cross_a_re <= cross_re;
                e1_cross_a_im <= cross_im;
                e1_cross_b_re <= cross2_re;
                e1_cross_b_im <= cross2_im;
            end
            2'd2: begin
                e1_base_a <= {power, 1'b0};
                e1_base_b <= {1'b0, power2};
                e1_cross_a_re <= cross2_re;
                e1_cross_a_im <= cross2_im;
                e1_cross_b_re <= '0;
                e1_cross_b_im <= '0;
            end
            default: begin
                e1_base_a <= {power, 1'b0};
                e1_base_b <= {power2, 1'b0};
                e1_cross_a_re <= '0;
                e1_cross_a_im <= '0;
                e1_cross_b_re <= '0;
                e1_cross_b_im <= '0;
            end
        endcase
    end

    // stage 2: beam powers and the co-phased cross term
    logic               e2_valid;
    logic               e2_last;
    logic [5:0]         e2_index;
    logic [25:0]        e2_base;
    logic signed [23:0] e2_cross_re;
    logic signed [23:0] e2_cross_im;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            e2_valid <= 1'b0;
        end
        else begin
            e2_valid <= e1_valid;
        end
    end

    always_ff @(posedge clk) begin
        e2_last <= e1_last;
        e2_index <= e1_index;
        e2_base <= 26'(e1_base_a) + 26'(e1_base_b);
        e2_cross_re <= 24'(e1_cross_a_re) - 24'(e1_cross_b_re);
        e2_cross_im <= 24'(e1_cross_a_im) - 24'(e1_cross_b_im);
    end

    // stage 3: the four co-phasings
    logic signed [26:0] base_signed;
    logic signed [26:0] twice_re;
    logic signed [26:0] twice_im;

    assign base_signed = signed'(27'(e2_base));
    assign twice_re = 27'(e2_cross_re) <<< 1;
    assign twice_im = 27'(e2_cross_im) <<< 1;

    logic               e3_valid;
    logic               e3_last;
    logic [5:0]         e3_index;
    logic signed [26:0] e3_metric [4];

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            e3_valid <= 1'b0;
        end
        else begin
            e3_valid <= e2_valid;
        end
    end

    always_ff @(posedge clk) begin
        e3_last <= e2_last;
        e3_index <= e2_index;
        e3_metric[0] <= base_signed + twice_re;
        e3_metric[1] <= base_signed + twice_im;
        e3_metric[2] <= base_signed - twice_re;
        e3_metric[3] <= base_signed - twice_im;
    end

    assign ahead_valid = e3_valid;
    assign ahead_index = e3_index;

    // stage 4: clamp to 0 to 2^19 - 1, then the best of each co-phasing pair
    // with the lower n on a tie
    function automatic logic [18:0] clamp(input logic signed [26:0] value);
        if (value < 0) begin
            clamp = '0;
        end
        else if (value > 27'sd524287) begin
            clamp = 19'd524287;
        end
        else begin
            clamp = 19'(value);
        end
    endfunction

    logic [18:0] clamped [4];

    always_comb begin
        for (int n = 0; n < 4; n++) begin
            clamped[n] = clamp(e3_metric[n]);
        end
    end

    logic        e4_valid;
    logic        e4_last;
    logic [5:0]  e4_index;
    logic [18:0] e4_low_metric;
    logic        e4_low_n;
    logic [18:0] e4_high_metric;
    logic        e4_high_n;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            e4_valid <= 1'b0;
        end
        else begin
            e4_valid <= e3_valid;
        end
    end

    always_ff @(posedge clk) begin
        e4_last <= e3_last;
        e4_index <= e3_index;
        e4_low_n <= clamped[1] > clamped[0];
        e4_low_metric <= (clamped[1] > clamped[0]) ? clamped[1] : clamped[0];
        e4_high_n <= clamped[3] > clamped[2];
        e4_high_metric <= (clamped[3] > clamped[2]) ? clamped[3] : clamped[2];
    end

    // stage 5: best i2, n = 2 and 3 only at rank 1
    logic high_wins;

    assign high_wins = (eval_rank == 2'd0) && (e4_high_metric > e4_low_metric);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            result_valid <= 1'b0;
        end
        else begin
            result_valid <= e4_valid;
        end
    end

    always_ff @(posedge clk) begin
        result_last <= e4_last;
        result_index <= e4_index;
        result_metric <= high_wins ? e4_high_metric : e4_low_metric;
        result_i2 <= high_wins ? {1'b1, e4_high_n} : {1'b0, e4_low_n};
    end

endmodule
