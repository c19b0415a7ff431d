// ----------------------------------------------------------------------------
// jc_window.sv  Tap selection for one lane
// ----------------------------------------------------------------------------

module jc_window #(
    parameter int LANE   = 0,
    parameter int P      = 8,
    parameter int COPIES = 8
) (
    input  logic                       clk,
    input  logic                       scan_en,
    input  logic [127:0]               s1_data,
    input  logic                       s1_valid,
    input  logic [95:0]                west_in_data,
    input  logic [95:0]                east_in_data,
    input  logic [COPIES*(P+2)-1:0]    phase,
    output logic [127:0]               s2_taps,
    output logic [4*P-1:0]             s2_mu
);

    localparam int PHASE_WIDTH = P + 2;

    logic         s2_clk;
    logic [7:0]   window [4][10];
    logic [127:0] taps;
    logic [127:0] s2_taps_q;
    logic [P-1:0] s2_mu_q [4];

    // ========================================================================
    // Window of positions -3 to 6
    // ========================================================================

    // Interpolator k is part k%2 (I, Q) of polarization k/2, and window
    // index w holds sample position w-3.
    for (genvar k = 0; k < 4; k++) begin : g_window
        for (genvar w = 0; w < 3; w++) begin : g_west
            assign window[k][w] = west_in_data[16*(3*(k/2)+w) + 8*(k%2) +: 8];
        end
        for (genvar w = 3; w < 7; w++) begin : g_own
            assign window[k][w] = s1_data[16*(4*(k/2)+w-3) + 8*(k%2) +: 8];
        end
        for (genvar w = 7; w < 10; w++) begin : g_east
            assign window[k][w] = east_in_data[16*(3*(k/2)+w-7) + 8*(k%2) +: 8];
        end
    end

    // ========================================================================
    // Tap multiplexers
    // ========================================================================

    // Each phase copy drives the selects of a fixed group of 128 / COPIES tap
    // bits. The integer part i (-2 to 1) picks positions LANE + i - 1 onward.
    for (genvar k = 0; k < 4; k++) begin : g_interp
        for (genvar j = 0; j < 4; j++) begin : g_tap
            localparam int COPY = (4*k + j) * COPIES / 16;

            logic [1:0] integer_part;
            logic [7:0] tap;

            assign integer_part = phase[COPY*PHASE_WIDTH + P +: 2];

            always_comb begin
                case (integer_part)
                    2'b10:   tap = window[k][LANE + j];
                    2'b11:   tap = window[k][LANE + j + 1];
                    2'b00:   tap = window[k][LANE + j + 2];
                    default: tap = window[k][LANE + j + 3];
                endcase
            end

            assign taps[32*k + 8*j +: 8] = tap;
        end
    end

    // ========================================================================
    // S2 registers
    // ========================================================================

    jc_clock_gate u_s2_gate (
        .clk     (clk),
        .en      (s1_valid),
        .scan_en (scan_en),
        .gclk    (s2_clk)
    );

    always_ff @(posedge s2_clk) begin
        s2_taps_q <= taps;
    end

    // One copy of mu per interpolator, each from its own phase copy
    for (genvar k = 0; k < 4; k++) begin : g_mu
        localparam int COPY = k * COPIES / 4;

        always_ff @(posedge s2_clk) begin
            s2_mu_q[k] <= phase[COPY*PHASE_WIDTH +: P];
        end

        assign s2_mu[k*P +: P] = s2_mu_q[k];
    end

    assign s2_taps = s2_taps_q;

endmodule
