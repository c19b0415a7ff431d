// ----------------------------------------------------------------------------
// parakou_jc.sv  Jitter-canceller slice, top level
// ----------------------------------------------------------------------------

module parakou_jc #(
    parameter int PHASE_FRAC_BITS = 9
) (
    input  logic         clk,
    input  logic         rst_n,
    input  logic [127:0] smp_in_data,
    input  logic         smp_in_valid,
    output logic [127:0] smp_out_data,
    output logic         smp_out_valid,
    input  logic [79:0]  err_in_data,
    input  logic         err_in_valid,
    output logic [23:0]  psum_out_data,
    output logic         psum_out_valid,
    input  logic [31:0]  csum_in_data,
    input  logic         csum_in_valid,
    input  logic         csum_in_commit,
    input  logic [95:0]  west_in_data,
    output logic [95:0]  west_out_data,
    input  logic [95:0]  east_in_data,
    output logic [95:0]  east_out_data,
    input  logic         ring_clk,
    input  logic         ring_rst_n,
    input  logic         ring_in,
    input  logic         ring_shift,
    input  logic         ring_update,
    input  logic         ring_capture,
    output logic         ring_out,
    input  logic         scan_en,
    input  logic [15:0]  scan_in,
    output logic [15:0]  scan_out
);

    localparam int P               = PHASE_FRAC_BITS;
    localparam int COPIES          = 16;
    localparam int LANE_PHASE_BITS = COPIES * (P + 2);

    // ========================================================================
    // Core reset
    // ========================================================================

    // The port register and one stage of copies put the core in reset two
    // cycles after rst_n falls. Each unit has its own copy.
    logic       rst_port_q;
    logic       rst_input_q;
    logic [3:0] rst_lane_q;
    logic       rst_phase_q;
    logic       rst_delay_line_q;
    logic       rst_ted_q;
    logic       rst_config_q;

    always_ff @(posedge clk)
        rst_port_q <= ~rst_n;

    always_ff @(posedge clk) begin
        rst_input_q      <= rst_port_q;
        rst_lane_q       <= {4{rst_port_q}};
        rst_phase_q      <= rst_port_q;
        rst_delay_line_q <= rst_port_q;
        rst_ted_q        <= rst_port_q;
        rst_config_q     <= rst_port_q;
    end

    // ========================================================================
    // Sample input
    // ========================================================================

    logic [127:0] s1_data;
    logic         s1_valid;

    jc_input u_input (
        .clk           (clk),
        .rst           (rst_input_q),
        .smp_in_data   (smp_in_data),
        .smp_in_valid  (smp_in_valid),
        .s1_data       (s1_data),
        .s1_valid      (s1_valid),
        .west_out_data (west_out_data),
        .east_out_data (east_out_data)
    );

    // ========================================================================
    // Lanes
    // ========================================================================

    logic [4*LANE_PHASE_BITS-1:0] lane_phase;
    logic [31:0]                  lane_y [4];
    logic [3:0]                   lane_valid;

    jc_lane #(
        .LANE   (0),
        .P      (P),
        .COPIES (COPIES)
    ) u_lane0 (
        .clk          (clk),
        .rst          (rst_lane_q[0]),
        .scan_en      (scan_en),
        .s1_data      (s1_data),
        .s1_valid     (s1_valid),
        .west_in_data (west_in_data),
        .east_in_data (east_in_data),
        .phase        (lane_phase[0*LANE_PHASE_BITS +: LANE_PHASE_BITS]),
        .y            (lane_y[0]),
        .y_valid      (lane_valid[0])
    );

    jc_lane #(
        .LANE   (1),
        .P      (P),
        .COPIES (COPIES)
    ) u_lane1 (
        .clk          (clk),
        .rst          (rst_lane_q[1]),
        .scan_en      (scan_en),
        .s1_data      (s1_data),
        .s1_valid     (s1_valid),
        .west_in_data (west_in_data),
        .east_in_data (east_in_data),
        .phase        (lane_phase[1*LANE_PHASE_BITS +: LANE_PHASE_BITS]),
        .y            (lane_y[1]),
        .y_valid      (lane_valid[1])
    );

    jc_lane #(
        .LANE   (2),
        .P      (P),
        .COPIES (COPIES)
    ) u_lane2 (
        .clk          (clk),
        .rst          (rst_lane_q[2]),
        .scan_en      (scan_en),
        .s1_data      (s1_data),
        .s1_valid     (s1_valid),
        .west_in_data (west_in_data),
        .east_in_data (east_in_data),
        .phase        (lane_phase[2*LANE_PHASE_BITS +: LANE_PHASE_BITS]),
        .y            (lane_y[2]),
        .y_valid      (lane_valid[2])
    );

    jc_lane #(
        .LANE   (3),
        .P      (P),
        .COPIES (COPIES)
    ) u_lane3 (
        .clk          (clk),
        .rst          (rst_lane_q[3]),
        .scan_en      (scan_en),
        .s1_data      (s1_data),
        .s1_valid     (s1_valid),
        .west_in_data (west_in_data),
        .east_in_data (east_in_data),
        .phase        (lane_phase[3*LANE_PHASE_BITS +: LANE_PHASE_BITS]),
        .y            (lane_y[3]),
        .y_valid      (lane_valid[3])
    );

    // Lane s holds sample s of both polarizations.
    for (genvar lane = 0; lane < 4; lane++) begin : g_out
        assign smp_out_data[16*lane +: 16]    = lane_y[lane][15:0];
        assign smp_out_data[64+16*lane +: 16] = lane_y[lane][31:16];
    end

    assign smp_out_valid = lane_valid[0];

    // ========================================================================
    // Recursion and phase
    // ========================================================================

    logic [42:0] cfg_active;
    logic [42:0] cfg_next;
    logic [31:0] estimate;
    logic [1:0]  run_len_code;
    logic        commit_q;

    jc_phase #(
        .P      (P),
        .COPIES (COPIES)
    ) u_phase (
        .clk            (clk),
        .rst            (rst_phase_q),
        .scan_en        (scan_en),
        .csum_in_data   (csum_in_data),
        .csum_in_valid  (csum_in_valid),
        .csum_in_commit (csum_in_commit),
        .commit_q       (commit_q),
        .cfg_next       (cfg_next),
        .run_len_code   (run_len_code),
        .lane_phase     (lane_phase),
        .estimate       (estimate)
    );

    // ========================================================================
    // Delay line and detector
    // ========================================================================

    logic [127:0] rd_word;
    logic         rd_ok;

    jc_delay_line u_delay_line (
        .clk        (clk),
        .rst        (rst_delay_line_q),
        .scan_en    (scan_en),
        .wr_word    (smp_out_data),
        .delay      (cfg_active[36:28]),
        .delay_next (cfg_next[36:28]),
        .rd_word    (rd_word),
        .rd_ok      (rd_ok)
    );

    jc_ted u_ted (
        .clk            (clk),
        .rst            (rst_ted_q),
        .scan_en        (scan_en),
        .err_in_data    (err_in_data),
        .err_in_valid   (err_in_valid),
        .rd_word        (rd_word),
        .rd_ok          (rd_ok),
        .len_code_next  (cfg_next[27:26]),
        .run_len_code   (run_len_code),
        .psum_out_data  (psum_out_data),
        .psum_out_valid (psum_out_valid)
    );

    // ========================================================================
    // Configuration, core side
    // ========================================================================

    logic        req_u;
    logic        req_c;
    logic [42:0] shadow;
    logic        ack_u;
    logic        ack_c;
    logic [63:0] snapshot;
    logic        core_rst_flag;

    jc_config u_config (
        .clk           (clk),
        .rst           (rst_config_q),
        .scan_en       (scan_en),
        .req_u_async   (req_u),
        .shadow_async  (shadow),
        .req_c_async   (req_c),
        .commit_q      (commit_q),
        .estimate      (estimate),
        .ack_u         (ack_u),
        .ack_c         (ack_c),
        .snapshot      (snapshot),
        .core_rst_flag (core_rst_flag),
        .cfg_active    (cfg_active),
        .cfg_next      (cfg_next)
    );

    // ========================================================================
    // Configuration ring
    // ========================================================================

    jc_ring u_ring (
        .ring_clk       (ring_clk),
        .ring_rst_n     (ring_rst_n),
        .scan_en        (scan_en),
        .ring_in        (ring_in),
        .ring_shift     (ring_shift),
        .ring_update    (ring_update),
        .ring_capture   (ring_capture),
        .ring_out       (ring_out),
        .req_u          (req_u),
        .shadow         (shadow),
        .req_c          (req_c),
        .ack_u_async    (ack_u),
        .ack_c_async    (ack_c),
        .snapshot_async (snapshot),
        .core_rst_async (core_rst_flag)
    );

    // ========================================================================
    // Scan
    // ========================================================================

    // The chains are stitched after synthesis and take over these outputs.
    assign scan_out = '0;

endmodule
