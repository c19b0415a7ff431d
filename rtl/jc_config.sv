// ----------------------------------------------------------------------------
// jc_config.sv  Core side of the ring crossing, configuration copies
// ----------------------------------------------------------------------------

module jc_config (
    input  logic        clk,
    input  logic        rst,
    input  logic        scan_en,
    input  logic        req_u_async,
    input  logic [42:0] shadow_async,
    input  logic        req_c_async,
    input  logic        commit_q,
    input  logic [31:0] estimate,
    output logic        ack_u,
    output logic        ack_c,
    output logic [63:0] snapshot,
    output logic        core_rst_flag,
    output logic [42:0] cfg_active,
    output logic [42:0] cfg_next
);

    // D = 4, every other field 0
    localparam logic [42:0] CFG_RESET = 43'h000_4000_0000;

    // ========================================================================
    // Request synchronizers
    // ========================================================================

    // The synchronizers have no reset, so that the first low seen after a
    // core reset is a real sample of the request and not a cleared flop.
    logic req_u;
    logic req_c;

    jc_sync u_sync_req_u (
        .clk (clk),
        .rst (1'b0),
        .d   (req_u_async),
        .q   (req_u)
    );

    jc_sync u_sync_req_c (
        .clk (clk),
        .rst (1'b0),
        .d   (req_c_async),
        .q   (req_c)
    );

    // ========================================================================
    // Handshakes
    // ========================================================================

    logic armed_u_q;
    logic armed_c_q;
    logic ack_u_q;
    logic ack_c_q;
    logic take_u;
    logic take_c;

    assign take_u = req_u & armed_u_q & ~ack_u_q & ~rst;
    assign take_c = req_c & armed_c_q & ~ack_c_q & ~rst;

    always_ff @(posedge clk) begin
        if (rst) begin
            armed_u_q <= 1'b0;
            armed_c_q <= 1'b0;
            ack_u_q   <= 1'b0;
            ack_c_q   <= 1'b0;
        end else begin
            armed_u_q <= armed_u_q | ~req_u;
            armed_c_q <= armed_c_q | ~req_c;
            ack_u_q   <= req_u & (ack_u_q | take_u);
            ack_c_q   <= req_c & (ack_c_q | take_c);
        end
    end

    assign ack_u = ack_u_q;
    assign ack_c = ack_c_q;

    always_ff @(posedge clk)
        core_rst_flag <= rst;

    // ========================================================================
    // Pending and active copies
    // ========================================================================

    logic        pending_clk;
    logic        active_clk;
    logic [42:0] pending_q;
    logic [42:0] active_q;
    logic        pending_written_q;

    jc_clock_gate u_gate_pending (
        .clk     (clk),
        .en      (take_u | rst),
        .scan_en (scan_en),
        .gclk    (pending_clk)
    );

    always_ff @(posedge pending_clk) begin
        if (rst) begin
            pending_q         <= CFG_RESET;
            pending_written_q <= 1'b0;
        end else begin
            pending_q         <= shadow_async;
            pending_written_q <= 1'b1;
        end
    end

    jc_clock_gate u_gate_active (
        .clk     (clk),
        .en      (commit_q | rst),
        .scan_en (scan_en),
        .gclk    (active_clk)
    );

    always_ff @(posedge active_clk) begin
        if (rst)
            active_q <= CFG_RESET;
        else
            active_q <= pending_q;
    end

    assign cfg_active = active_q;
    assign cfg_next   = commit_q ? pending_q : active_q;

    // ========================================================================
    // Capture snapshot
    // ========================================================================

    logic        snapshot_clk;
    logic [63:0] snapshot_q;

    jc_clock_gate u_gate_snapshot (
        .clk     (clk),
        .en      (take_c | rst),
        .scan_en (scan_en),
        .gclk    (snapshot_clk)
    );

    always_ff @(posedge snapshot_clk) begin
        if (rst)
            snapshot_q <= '0;
        else
            snapshot_q <= {1'b1, pending_written_q, 13'd0,
                           active_q[42:38], active_q[37], active_q[27:26],
                           active_q[36:28], estimate};
    end

    assign snapshot = snapshot_q;

endmodule
