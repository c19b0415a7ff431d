// ----------------------------------------------------------------------------
// jc_farrow.sv  Lagrange coefficients and Horner steps
// ----------------------------------------------------------------------------

module jc_farrow #(
    parameter int P = 8
) (
    input  logic         clk,
    input  logic         rst,
    input  logic         scan_en,
    input  logic [9:2]   stage_valid,
    input  logic [31:0]  s2_taps,
    input  logic [P-1:0] s2_mu,
    output logic [7:0]   y
);

    // The upper digit of mu is its top ceil(P/2) bits.
    localparam int UPPER = (P + 1) / 2;
    localparam int LOWER = P - UPPER;

    // Every width below is the smallest that holds its value for all taps
    // and phases.

    // Each digit is held twice in every stage, so that the low SPLIT columns
    // of a product take it from one register and the rest from the other.
    // This keeps every bit of the phase broadcast within 24 loads.
    localparam int SPLIT = 8;

    logic [9:3] stage_clk;

    // ========================================================================
    // Stage clock gates
    // ========================================================================

    for (genvar k = 3; k < 9; k++) begin : g_gate
        jc_clock_gate u_gate (
            .clk     (clk),
            .en      (stage_valid[k-1]),
            .scan_en (scan_en),
            .gclk    (stage_clk[k])
        );
    end

    // The output register also loads while its own word is valid and during
    // reset, so that it returns to zero behind the last valid word.
    logic s9_enable;

    assign s9_enable = stage_valid[8] | stage_valid[9] | rst;

    jc_clock_gate u_s9_gate (
        .clk     (clk),
        .en      (s9_enable),
        .scan_en (scan_en),
        .gclk    (stage_clk[9])
    );

    // ========================================================================
    // S3  Coefficients
    // ========================================================================

    // C1 and C3 are formed as one sum over 64 and floored once. The constant
    // 63 turns the floor of the subtracted term into a floor of the whole.
    logic signed [7:0]  t0;
    logic signed [7:0]  t1;
    logic signed [7:0]  t2;
    logic signed [7:0]  t3;
    logic signed [20:0] c1_scaled;
    logic signed [20:0] c3_scaled;
    logic signed [9:0]  c2_scaled;

    assign t0 = s2_taps[7:0];
    assign t1 = s2_taps[15:8];
    assign t2 = s2_taps[23:16];
    assign t3 = s2_taps[31:24];

    assign c1_scaled = 21'sd4096 * t2 - 21'sd2048 * t1 - 21'sd1366 * t0 - 21'sd683 * t3 + 21'sd63;
    assign c3_scaled = 21'sd683 * t3 - 21'sd683 * t0 + 21'sd2048 * t1 - 21'sd2048 * t2;
    assign c2_scaled = 10'(t0) - 10'sd2 * 10'(t1) + 10'(t2);

    // C0 travels as t1 and C2 as C2 / 32.
    logic signed [7:0]  s3_t1_q;
    logic signed [14:0] s3_c1_q;
    logic signed [9:0]  s3_c2_q;
    logic signed [14:0] s3_c3_q;
    logic [P-1:0]       s3_mu_q;
    logic [UPPER-1:0]   s3_upper_copy_q;

    always_ff @(posedge stage_clk[3]) begin
        s3_t1_q         <= t1;
        s3_c1_q         <= c1_scaled[20:6];
        s3_c2_q         <= c2_scaled;
        s3_c3_q         <= c3_scaled[20:6];
        s3_mu_q         <= s2_mu;
        s3_upper_copy_q <= s2_mu[P-1:LOWER];
    end

    // ========================================================================
    // S4  H1, upper digit
    // ========================================================================

    logic signed [UPPER:0]       s3_mu_upper;
    logic signed [UPPER:0]       s3_mu_upper_copy;
    logic signed [14+UPPER:0]    h1_upper_sum;

    assign s3_mu_upper      = $signed({1'b0, s3_mu_q[P-1:LOWER]});
    assign s3_mu_upper_copy = $signed({1'b0, s3_upper_copy_q});
    assign h1_upper_sum     = $signed({s3_c2_q, {(5 + UPPER){1'b0}}})
                            + s3_mu_upper * $signed({1'b0, s3_c3_q[SPLIT-1:0]})
                            + ((s3_mu_upper_copy * $signed(s3_c3_q[14:SPLIT])) <<< SPLIT);

    logic signed [14+UPPER:0]    s4_h1_part_q;
    logic signed [14:0]          s4_c3_q;
    logic signed [14:0]          s4_c1_q;
    logic signed [7:0]           s4_t1_q;
    logic [P-1:0]                s4_mu_q;
    logic [LOWER-1:0]            s4_lower_copy_q;

    always_ff @(posedge stage_clk[4]) begin
        s4_h1_part_q    <= h1_upper_sum;
        s4_c3_q         <= s3_c3_q;
        s4_c1_q         <= s3_c1_q;
        s4_t1_q         <= s3_t1_q;
        s4_mu_q         <= s3_mu_q;
        s4_lower_copy_q <= s3_mu_q[LOWER-1:0];
    end

    // ========================================================================
    // S5  H1, lower digit
    // ========================================================================

    logic signed [LOWER:0]       s4_mu_lower;
    logic signed [LOWER:0]       s4_mu_lower_copy;
    logic signed [14+P:0]        h1_full;

    assign s4_mu_lower      = $signed({1'b0, s4_mu_q[LOWER-1:0]});
    assign s4_mu_lower_copy = $signed({1'b0, s4_lower_copy_q});
    assign h1_full          = $signed({s4_h1_part_q, {LOWER{1'b0}}})
                            + s4_mu_lower * $signed({1'b0, s4_c3_q[SPLIT-1:0]})
                            + ((s4_mu_lower_copy * $signed(s4_c3_q[14:SPLIT])) <<< SPLIT);

    logic signed [14:0]          s5_h1_q;
    logic signed [14:0]          s5_c1_q;
    logic signed [7:0]           s5_t1_q;
    logic [P-1:0]                s5_mu_q;
    logic [UPPER-1:0]            s5_upper_copy_q;

    always_ff @(posedge stage_clk[5]) begin
        s5_h1_q         <= h1_full[14+P:P];
        s5_c1_q         <= s4_c1_q;
        s5_t1_q         <= s4_t1_q;
        s5_mu_q         <= s4_mu_q;
        s5_upper_copy_q <= s4_mu_q[P-1:LOWER];
    end

    // ========================================================================
    // S6  H2, upper digit
    // ========================================================================

    logic signed [UPPER:0]       s5_mu_upper;
    logic signed [UPPER:0]       s5_mu_upper_copy;
    logic signed [15+UPPER:0]    h2_upper_sum;

    assign s5_mu_upper      = $signed({1'b0, s5_mu_q[P-1:LOWER]});
    assign s5_mu_upper_copy = $signed({1'b0, s5_upper_copy_q});
    assign h2_upper_sum     = $signed({s5_c1_q, {UPPER{1'b0}}})
                            + s5_mu_upper * $signed({1'b0, s5_h1_q[SPLIT-1:0]})
                            + ((s5_mu_upper_copy * $signed(s5_h1_q[14:SPLIT])) <<< SPLIT);

    logic signed [15+UPPER:0]    s6_h2_part_q;
    logic signed [14:0]          s6_h1_q;
    logic signed [7:0]           s6_t1_q;
    logic [P-1:0]                s6_mu_q;
    logic [LOWER-1:0]            s6_lower_copy_q;

    always_ff @(posedge stage_clk[6]) begin
        s6_h2_part_q    <= h2_upper_sum;
        s6_h1_q         <= s5_h1_q;
        s6_t1_q         <= s5_t1_q;
        s6_mu_q         <= s5_mu_q;
        s6_lower_copy_q <= s5_mu_q[LOWER-1:0];
    end

    // ========================================================================
    // S7  H2, lower digit
    // ========================================================================

    logic signed [LOWER:0]       s6_mu_lower;
    logic signed [LOWER:0]       s6_mu_lower_copy;
    logic signed [15+P:0]        h2_full;

    assign s6_mu_lower      = $signed({1'b0, s6_mu_q[LOWER-1:0]});
    assign s6_mu_lower_copy = $signed({1'b0, s6_lower_copy_q});
    assign h2_full          = $signed({s6_h2_part_q, {LOWER{1'b0}}})
                            + s6_mu_lower * $signed({1'b0, s6_h1_q[SPLIT-1:0]})
                            + ((s6_mu_lower_copy * $signed(s6_h1_q[14:SPLIT])) <<< SPLIT);

    logic signed [15:0]          s7_h2_q;
    logic signed [7:0]           s7_t1_q;
    logic [P-1:0]                s7_mu_q;
    logic [UPPER-1:0]            s7_upper_copy_q;

    always_ff @(posedge stage_clk[7]) begin
        s7_h2_q         <= h2_full[15+P:P];
        s7_t1_q         <= s6_t1_q;
        s7_mu_q         <= s6_mu_q;
        s7_upper_copy_q <= s6_mu_q[P-1:LOWER];
    end

    // ========================================================================
    // S8  Y, upper digit
    // ========================================================================

    // C0 and the rounding constant enter as (64 t1 + 32) scaled by the
    // upper digit. The product alone can overflow the register width, but
    // the sum always fits, and the arithmetic wraps.
    logic signed [UPPER:0]       s7_mu_upper;
    logic signed [UPPER:0]       s7_mu_upper_copy;
    logic signed [14+UPPER:0]    y_upper_sum;

    assign s7_mu_upper      = $signed({1'b0, s7_mu_q[P-1:LOWER]});
    assign s7_mu_upper_copy = $signed({1'b0, s7_upper_copy_q});
    assign y_upper_sum      = $signed({s7_t1_q, 1'b1, {(5 + UPPER){1'b0}}})
                            + s7_mu_upper * $signed({1'b0, s7_h2_q[SPLIT-1:0]})
                            + ((s7_mu_upper_copy * $signed(s7_h2_q[15:SPLIT])) <<< SPLIT);

    logic signed [14+UPPER:0]    s8_y_part_q;
    logic signed [15:0]          s8_h2_q;
    logic [LOWER-1:0]            s8_mu_lower_q;
    logic [LOWER-1:0]            s8_lower_copy_q;

    always_ff @(posedge stage_clk[8]) begin
        s8_y_part_q     <= y_upper_sum;
        s8_h2_q         <= s7_h2_q;
        s8_mu_lower_q   <= s7_mu_q[LOWER-1:0];
        s8_lower_copy_q <= s7_mu_q[LOWER-1:0];
    end

    // ========================================================================
    // S9  Y, lower digit, rounding and saturation
    // ========================================================================

    logic signed [LOWER:0]       s8_mu_lower;
    logic signed [LOWER:0]       s8_mu_lower_copy;
    logic signed [14+P:0]        y_full;
    logic signed [14:0]          y_offset;
    logic signed [8:0]           y_floor;
    logic                        negative_tie;
    logic signed [9:0]           y_rounded;
    logic [7:0]                  y_saturated;
    logic [7:0]                  y_d;

    assign s8_mu_lower      = $signed({1'b0, s8_mu_lower_q});
    assign s8_mu_lower_copy = $signed({1'b0, s8_lower_copy_q});
    assign y_full           = $signed({s8_y_part_q, {LOWER{1'b0}}})
                            + s8_mu_lower * $signed({1'b0, s8_h2_q[SPLIT-1:0]})
                            + ((s8_mu_lower_copy * $signed(s8_h2_q[15:SPLIT])) <<< SPLIT);

    // y_offset is Y + 32, so its floor over 64 rounds half up. A negative
    // exact half must round away from zero and is taken one step down.
    assign y_offset     = y_full[14+P:P];
    assign y_floor      = y_offset[14:6];
    assign negative_tie = (y_offset[5:0] == 6'd0) && (y_floor <= 9'sd0);
    assign y_rounded    = y_floor - $signed({9'd0, negative_tie});

    always_comb begin
        if (y_rounded > 10'sd127) begin
            y_saturated = 8'h7f;
        end else if (y_rounded < -10'sd128) begin
            y_saturated = 8'h80;
        end else begin
            y_saturated = y_rounded[7:0];
        end
    end

    assign y_d = (stage_valid[8] && !rst) ? y_saturated : 8'd0;

    logic [7:0] y_q;

    always_ff @(posedge stage_clk[9]) begin
        y_q <= y_d;
    end

    assign y = y_q;

endmodule
