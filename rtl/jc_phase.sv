// ----------------------------------------------------------------------------
// jc_phase.sv  PI recursion, linear ramp and lane phase registers
// ----------------------------------------------------------------------------

module jc_phase #(
    parameter int P      = 8,
    parameter int COPIES = 8
) (
    input  logic                      clk,
    input  logic                      rst,
    input  logic                      scan_en,
    input  logic [31:0]               csum_in_data,
    input  logic                      csum_in_valid,
    input  logic                      csum_in_commit,
    output logic                      commit_q,
    input  logic [42:0]               cfg_next,
    input  logic [1:0]                run_len_code,
    output logic [4*COPIES*(P+2)-1:0] lane_phase,
    output logic [31:0]               estimate
);

    localparam int W          = P + 2;
    localparam int SEL_COPIES = 16;
    localparam int SEL_BITS   = 128 / SEL_COPIES;

    localparam logic signed [31:0] PHASE_MAX = 32'sh7fff_ffff;
    localparam logic signed [31:0] PHASE_MIN = 32'sh8000_0000;

    function automatic logic signed [31:0] sat32(input logic signed [42:0] value);
        if (value > 43'sh000_7fff_ffff)
            return PHASE_MAX;
        else if (value < -43'sh000_8000_0000)
            return PHASE_MIN;
        else
            return value[31:0];
    endfunction

    // ========================================================================
    // U1  combined-sum port register
    // ========================================================================

    logic signed [31:0] u1_sum_copy_q [2];
    logic               u1_valid_q;

    always_ff @(posedge clk)
        u1_sum_copy_q <= '{2{csum_in_data}};

    always_ff @(posedge clk) begin
        if (rst) begin
            u1_valid_q <= 1'b0;
            commit_q   <= 1'b0;
        end else begin
            u1_valid_q <= csum_in_valid;
            commit_q   <= csum_in_valid & csum_in_commit;
        end
    end

    // ========================================================================
    // U2  gain products, configuration taken with the sum
    // ========================================================================

    logic signed [8:0]  prop_gain;
    logic signed [8:0]  integ_gain;
    logic signed [40:0] prop_product;
    logic signed [40:0] integ_product;

    assign prop_gain     = {1'b0, cfg_next[7:0]};
    assign integ_gain    = {1'b0, cfg_next[20:13]};
    assign prop_product  = u1_sum_copy_q[0] * prop_gain;
    assign integ_product = u1_sum_copy_q[1] * integ_gain;

    logic               u2_clk;
    logic signed [39:0] u2_prop_q;
    logic signed [39:0] u2_integ_q;
    logic [4:0]         u2_prop_shift_copy_q [4];
    logic [4:0]         u2_integ_shift_copy_q [4];
    logic [4:0]         u2_slice_q;
    logic [1:0]         u2_len_q;
    logic               u2_valid_q;

    jc_clock_gate u_gate_u2 (
        .clk     (clk),
        .en      (u1_valid_q),
        .scan_en (scan_en),
        .gclk    (u2_clk)
    );

    always_ff @(posedge u2_clk) begin
        u2_prop_q             <= prop_product[39:0];
        u2_integ_q            <= integ_product[39:0];
        u2_prop_shift_copy_q  <= '{4{cfg_next[12:8]}};
        u2_integ_shift_copy_q <= '{4{cfg_next[25:21]}};
        u2_slice_q            <= cfg_next[42:38];
        u2_len_q              <= run_len_code;
    end

    // A frozen sum stops here
    always_ff @(posedge clk) begin
        if (rst)
            u2_valid_q <= 1'b0;
        else
            u2_valid_q <= u1_valid_q & ~cfg_next[37];
    end

    // ========================================================================
    // U3  shifts, anti-windup, integrator and estimate
    // ========================================================================

    // The second copy of the estimate feeds the limit sums and compares, so
    // that no bit of the estimate drives more than 24 loads.
    logic signed [31:0] estimate_q;
    logic signed [31:0] estimate_copy_q;
    logic signed [31:0] integ_q;

    logic signed [39:0] prop_step;
    logic signed [39:0] integ_step;

    // Arithmetic shifters, one level per shift bit. Each copy of a shift
    // amount steers ten bits of every level.
    logic [39:0] prop_level [6];
    logic [39:0] integ_level [6];

    assign prop_level[0]  = u2_prop_q;
    assign integ_level[0] = u2_integ_q;

    for (genvar j = 0; j < 5; j++) begin : g_level
        for (genvar b = 0; b < 40; b++) begin : g_bit
            localparam int FROM = (b + (1 << j) > 39) ? 39 : b + (1 << j);

            assign prop_level[j + 1][b]  = u2_prop_shift_copy_q[b / 10][j]
                                         ? prop_level[j][FROM] : prop_level[j][b];
            assign integ_level[j + 1][b] = u2_integ_shift_copy_q[b / 10][j]
                                         ? integ_level[j][FROM] : integ_level[j][b];
        end
    end

    assign prop_step  = prop_level[5];
    assign integ_step = integ_level[5];

    // anti-windup
    logic integ_up;
    logic integ_down;
    logic hold;

    assign integ_up   = ~integ_step[39] & (|integ_step);
    assign integ_down = integ_step[39];
    assign hold       = (estimate_copy_q == PHASE_MAX && integ_up)
                     || (estimate_copy_q == PHASE_MIN && integ_down);

    // integrator
    logic signed [40:0] integ_sum;
    logic               integ_over;
    logic               integ_under;
    logic signed [31:0] integ_next;

    assign integ_sum   = integ_q + integ_step;
    assign integ_over  = integ_sum > 41'sh000_7fff_ffff;
    assign integ_under = integ_sum < -41'sh000_8000_0000;
    assign integ_next  = hold        ? integ_q
                       : integ_over  ? PHASE_MAX
                       : integ_under ? PHASE_MIN
                       :               integ_sum[31:0];

    // Every outcome of the integrator is added to E + p in parallel, so that
    // the select waits only for the integrator's overflow flags.
    logic signed [42:0] est_held;
    logic signed [42:0] est_free;
    logic signed [42:0] est_high;
    logic signed [42:0] est_low;
    logic signed [31:0] est_next;

    assign est_held = estimate_q + prop_step + integ_q;
    assign est_free = estimate_q + prop_step + integ_q + integ_step;
    assign est_high = estimate_copy_q + prop_step + PHASE_MAX;
    assign est_low  = estimate_copy_q + prop_step + PHASE_MIN;

    always_comb begin
        if (hold)
            est_next = sat32(est_held);
        else if (integ_over)
            est_next = sat32(est_high);
        else if (integ_under)
            est_next = sat32(est_low);
        else
            est_next = sat32(est_free);
    end

    logic               u3_clk;
    logic signed [31:0] u3_before_q;
    logic [4:0]         u3_slice_q;
    logic [1:0]         u3_len_q;
    logic               u3_valid_q;

    jc_clock_gate u_gate_u3 (
        .clk     (clk),
        .en      (u2_valid_q | rst),
        .scan_en (scan_en),
        .gclk    (u3_clk)
    );

    always_ff @(posedge u3_clk) begin
        if (rst) begin
            estimate_q      <= '0;
            estimate_copy_q <= '0;
            integ_q         <= '0;
        end else begin
            estimate_q      <= est_next;
            estimate_copy_q <= est_next;
            integ_q         <= integ_next;
        end
    end

    always_ff @(posedge u3_clk) begin
        u3_before_q <= estimate_copy_q;
        u3_slice_q  <= u2_slice_q;
        u3_len_q    <= u2_len_q;
    end

    always_ff @(posedge clk) begin
        if (rst)
            u3_valid_q <= 1'b0;
        else
            u3_valid_q <= u2_valid_q;
    end

    assign estimate = estimate_q;

    // ========================================================================
    // U4  estimate change
    // ========================================================================

    logic               u4_clk;
    logic signed [32:0] u4_delta_q;
    logic signed [31:0] u4_before_q;
    logic signed [31:0] u4_after_q;
    logic [4:0]         u4_slice_q;
    logic [1:0]         u4_len_copy_q [3];
    logic               u4_valid_q;

    jc_clock_gate u_gate_u4 (
        .clk     (clk),
        .en      (u3_valid_q),
        .scan_en (scan_en),
        .gclk    (u4_clk)
    );

    always_ff @(posedge u4_clk) begin
        u4_delta_q    <= estimate_q - u3_before_q;
        u4_before_q   <= u3_before_q;
        u4_after_q    <= estimate_q;
        u4_slice_q    <= u3_slice_q;
        u4_len_copy_q <= '{3{u3_len_q}};
    end

    always_ff @(posedge clk) begin
        if (rst)
            u4_valid_q <= 1'b0;
        else
            u4_valid_q <= u3_valid_q;
    end

    // ========================================================================
    // U5  step per chip sample, rounded toward zero
    // ========================================================================

    logic signed [46:0] delta_scaled;
    logic signed [46:0] round_offset;
    logic signed [46:0] delta_rounded;
    logic signed [22:0] ramp_unit;

    assign delta_scaled = u4_delta_q * 47'sd9362;

    always_comb begin
        case (u4_len_copy_q[0])
            2'd0:    round_offset = 47'h0_00ff_ffff;
            2'd1:    round_offset = 47'h0_01ff_ffff;
            2'd2:    round_offset = 47'h0_03ff_ffff;
            default: round_offset = 47'h0_07ff_ffff;
        endcase
        if (!u4_delta_q[32])
            round_offset = '0;
    end

    assign delta_rounded = delta_scaled + round_offset;

    logic signed [46:0] unit_part [3];

    for (genvar g = 0; g < 3; g++) begin : g_unit
        assign unit_part[g] = delta_rounded >>> (5'd24 + u4_len_copy_q[g]);
    end

    assign ramp_unit = {unit_part[2][22:15], unit_part[1][14:7], unit_part[0][6:0]};

    // Copy 0 of the step feeds the slice rows, copies 1 to 4 one lane each,
    // and copies 5 and 6 the two terms of the per-cycle step
    logic               u5_clk;
    logic signed [22:0] u5_unit_copy_q [7];
    logic signed [31:0] u5_before_q;
    logic signed [31:0] u5_after_q;
    logic [4:0]         u5_slice_q;
    logic [1:0]         u5_len_q;
    logic               u5_valid_q;

    jc_clock_gate u_gate_u5 (
        .clk     (clk),
        .en      (u4_valid_q),
        .scan_en (scan_en),
        .gclk    (u5_clk)
    );

    always_ff @(posedge u5_clk) begin
        u5_unit_copy_q <= '{7{ramp_unit}};
        u5_before_q    <= u4_before_q;
        u5_after_q     <= u4_after_q;
        u5_slice_q     <= u4_slice_q;
        u5_len_q       <= u4_len_copy_q[2];
    end

    always_ff @(posedge clk) begin
        if (rst)
            u5_valid_q <= 1'b0;
        else
            u5_valid_q <= u4_valid_q;
    end

    // ========================================================================
    // U6  lane offsets and the per-cycle step
    // ========================================================================

    // The rows for 4k are shared by the lanes, so that each bit of k drives
    // one row of gates
    logic signed [31:0] slice_row [5];
    logic signed [31:0] slice_part;
    logic signed [31:0] lane_offset [4];
    logic signed [31:0] cycle_step;

    for (genvar j = 0; j < 5; j++) begin : g_slice_row
        assign slice_row[j] = u5_slice_q[j] ? 32'(u5_unit_copy_q[0]) <<< (j + 2) : 32'sd0;
    end

    assign slice_part = slice_row[0] + slice_row[1] + slice_row[2] + slice_row[3] + slice_row[4];

    for (genvar s = 0; s < 4; s++) begin : g_offset
        assign lane_offset[s] = slice_part + 32'(u5_unit_copy_q[1 + s]) * (s + 1);
    end

    // 112 u as 128 u - 16 u
    assign cycle_step = (32'(u5_unit_copy_q[5]) <<< 7) - (32'(u5_unit_copy_q[6]) <<< 4);

    logic                  u6_clk;
    logic signed [31:0]    u6_offset_q [4];
    logic signed [31:0]    u6_step_q;
    logic signed [31:0]    u6_before_q;
    logic signed [31:0]    u6_after_q;
    logic [1:0]            u6_len_q;
    logic [SEL_COPIES-1:0] start_copy_q;
    logic                  ramp_start_q;

    jc_clock_gate u_gate_u6 (
        .clk     (clk),
        .en      (u5_valid_q),
        .scan_en (scan_en),
        .gclk    (u6_clk)
    );

    always_ff @(posedge u6_clk) begin
        u6_offset_q <= lane_offset;
        u6_step_q   <= cycle_step;
        u6_before_q <= u5_before_q;
        u6_after_q  <= u5_after_q;
        u6_len_q    <= u5_len_q;
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            start_copy_q <= '0;
            ramp_start_q <= 1'b0;
        end else begin
            start_copy_q <= {SEL_COPIES{u5_valid_q}};
            ramp_start_q <= u5_valid_q;
        end
    end

    // ========================================================================
    // Ramp control
    // ========================================================================

    // The step and end point are held for the running ramp, because the U6
    // registers may already carry the next sum before its ramp starts.
    logic                  hold_clk;
    logic signed [31:0]    ramp_step_q;
    logic signed [31:0]    ramp_end_q;
    logic [6:0]            ramp_left_q;
    logic                  ramp_run_q;
    logic                  ramp_finish_q;
    logic [SEL_COPIES-1:0] finish_copy_q;
    logic                  finish_next;

    jc_clock_gate u_gate_hold (
        .clk     (clk),
        .en      (ramp_start_q),
        .scan_en (scan_en),
        .gclk    (hold_clk)
    );

    always_ff @(posedge hold_clk) begin
        ramp_step_q <= u6_step_q;
        ramp_end_q  <= u6_after_q;
    end

    assign finish_next = ramp_run_q & ~ramp_start_q & ~ramp_finish_q & (ramp_left_q == 7'd1);

    always_ff @(posedge clk) begin
        if (rst) begin
            ramp_run_q    <= 1'b0;
            ramp_left_q   <= '0;
            ramp_finish_q <= 1'b0;
            finish_copy_q <= '0;
        end else begin
            ramp_finish_q <= finish_next;
            finish_copy_q <= {SEL_COPIES{finish_next}};
            if (ramp_start_q) begin
                ramp_run_q  <= 1'b1;
                ramp_left_q <= 7'((16 << u6_len_q) - 1);
            end else if (ramp_finish_q) begin
                ramp_run_q  <= 1'b0;
            end else if (ramp_run_q) begin
                ramp_left_q <= ramp_left_q - 7'd1;
            end
        end
    end

    // ========================================================================
    // Lane phase registers
    // ========================================================================

    logic               lane_clk;
    logic signed [31:0] lane_acc_q [4];
    logic [W-1:0]       phase_copy_q [4][COPIES];

    jc_clock_gate u_gate_lane (
        .clk     (clk),
        .en      (ramp_start_q | ramp_run_q | rst),
        .scan_en (scan_en),
        .gclk    (lane_clk)
    );

    for (genvar s = 0; s < 4; s++) begin : g_lane
        logic signed [31:0] ramp_first;
        logic signed [31:0] ramp_next;
        logic        [31:0] lane_next;

        assign ramp_first = u6_before_q + u6_offset_q[s];
        assign ramp_next  = lane_acc_q[s] + ramp_step_q;

        // Selects come from the copy that serves each group of bits
        for (genvar b = 0; b < 32; b++) begin : g_bit
            localparam int SEL = (32 * s + b) / SEL_BITS;

            assign lane_next[b] = rst                ? 1'b0
                                : start_copy_q[SEL]  ? ramp_first[b]
                                : finish_copy_q[SEL] ? ramp_end_q[b]
                                :                      ramp_next[b];
        end

        always_ff @(posedge lane_clk)
            lane_acc_q[s] <= lane_next;

        for (genvar c = 0; c < COPIES; c++) begin : g_copy
            always_ff @(posedge lane_clk)
                phase_copy_q[s][c] <= lane_next[31 -: W];

            assign lane_phase[(s * COPIES + c) * W +: W] = phase_copy_q[s][c];
        end
    end

    // ========================================================================
    // Checks
    // ========================================================================

    // A sum accepted in cycle t and not frozen in U1 has its first ramp value
    // in the lane phase registers in cycle t + 7, and nothing else loads one.
    let sum_due = $past(csum_in_valid, 7) && !$past(cfg_next[37], 6)
               && !($past(rst, 7) || $past(rst, 6) || $past(rst, 5) || $past(rst, 4)
                    || $past(rst, 3) || $past(rst, 2) || $past(rst, 1));
    let ramp_loaded = $past(ramp_start_q && !rst);

    sum_reaches_phase : assert property (@(posedge clk) sum_due |-> ramp_loaded);
    phase_follows_sum : assert property (@(posedge clk) ramp_loaded |-> sum_due);

endmodule
