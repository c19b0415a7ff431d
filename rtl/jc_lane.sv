// ----------------------------------------------------------------------------
// jc_lane.sv  One resampling lane, both polarizations
// ----------------------------------------------------------------------------

module jc_lane #(
    parameter int LANE   = 0,
    parameter int P      = 8,
    parameter int COPIES = 8
) (
    input  logic                    clk,
    input  logic                    rst,
    input  logic                    scan_en,
    input  logic [127:0]            s1_data,
    input  logic                    s1_valid,
    input  logic [95:0]             west_in_data,
    input  logic [95:0]             east_in_data,
    input  logic [COPIES*(P+2)-1:0] phase,
    output logic [31:0]             y,
    output logic                    y_valid
);

    logic [127:0]   s2_taps;
    logic [4*P-1:0] s2_mu;
    logic [9:2]     stage_valid_q;

    // Window select
    jc_window #(
        .LANE   (LANE),
        .P      (P),
        .COPIES (COPIES)
    ) u_window (
        .clk          (clk),
        .scan_en      (scan_en),
        .s1_data      (s1_data),
        .s1_valid     (s1_valid),
        .west_in_data (west_in_data),
        .east_in_data (east_in_data),
        .phase        (phase),
        .s2_taps      (s2_taps),
        .s2_mu        (s2_mu)
    );

    // Valid pipeline
    always_ff @(posedge clk) begin
        if (rst) begin
            stage_valid_q <= '0;
        end else begin
            stage_valid_q <= {stage_valid_q[8:2], s1_valid};
        end
    end

    // Interpolators (X I, X Q, Y I, Y Q)
    for (genvar k = 0; k < 4; k++) begin : g_interp
        jc_farrow #(
            .P (P)
        ) u_farrow (
            .clk         (clk),
            .rst         (rst),
            .scan_en     (scan_en),
            .stage_valid (stage_valid_q),
            .s2_taps     (s2_taps[32*k +: 32]),
            .s2_mu       (s2_mu[P*k +: P]),
            .y           (y[8*k +: 8])
        );
    end

    assign y_valid = stage_valid_q[9];

endmodule
