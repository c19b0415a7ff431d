// ----------------------------------------------------------------------------
// jc_ring.sv  Configuration ring, shadow copy and ring-side handshakes
// ----------------------------------------------------------------------------

module jc_ring (
    input  logic        ring_clk,
    input  logic        ring_rst_n,
    input  logic        scan_en,
    input  logic        ring_in,
    input  logic        ring_shift,
    input  logic        ring_update,
    input  logic        ring_capture,
    output logic        ring_out,
    output logic        req_u,
    output logic [42:0] shadow,
    output logic        req_c,
    input  logic        ack_u_async,
    input  logic        ack_c_async,
    input  logic [63:0] snapshot_async,
    input  logic        core_rst_async
);

    // D = 4, every other field 0
    localparam logic [63:0] WORD_RESET = 64'h0000_0000_4000_0000;
    // The wait count starts at 0 in the first request cycle, so 5 ends the
    // sixth ring cycle of a request
    localparam logic [2:0]  WAIT_LAST  = 3'd5;

    logic ring_rst;

    assign ring_rst = ~ring_rst_n;

    // ========================================================================
    // Synchronizers
    // ========================================================================

    // These synchronizers have no reset, so that after a ring reset the ring
    // side still sees an acknowledge that the core has not dropped yet, and
    // the true reset state of the core.
    logic ack_u;
    logic ack_c;
    logic core_rst;

    jc_sync u_sync_ack_u (
        .clk (ring_clk),
        .rst (1'b0),
        .d   (ack_u_async),
        .q   (ack_u)
    );

    jc_sync u_sync_ack_c (
        .clk (ring_clk),
        .rst (1'b0),
        .d   (ack_c_async),
        .q   (ack_c)
    );

    jc_sync u_sync_core_rst (
        .clk (ring_clk),
        .rst (1'b0),
        .d   (core_rst_async),
        .q   (core_rst)
    );

    // ========================================================================
    // Commands
    // ========================================================================

    logic       req_u_q;
    logic       req_c_q;
    logic [2:0] wait_u_q;
    logic [2:0] wait_c_q;

    logic busy_u;
    logic busy_c;
    logic take_update;
    logic take_capture;
    logic stale_now;
    logic answer;
    logic withdraw_u;
    logic withdraw_c;

    // A handshake is busy until the core's acknowledge has dropped again
    assign busy_u       = req_u_q | ack_u;
    assign busy_c       = req_c_q | ack_c;

    assign take_update  = ring_update & ~busy_u & ~core_rst & ~ring_rst;
    assign take_capture = ring_capture & ~busy_c & ~core_rst & ~ring_rst;
    assign stale_now    = ring_capture & ~busy_c & core_rst & ~ring_rst;

    assign answer       = req_c_q & ack_c;
    assign withdraw_u   = req_u_q & ~ack_u & (wait_u_q == WAIT_LAST);
    assign withdraw_c   = req_c_q & ~ack_c & (wait_c_q == WAIT_LAST);

    always_ff @(posedge ring_clk) begin
        if (ring_rst) begin
            req_u_q  <= 1'b0;
            req_c_q  <= 1'b0;
            wait_u_q <= '0;
            wait_c_q <= '0;
        end else begin
            if (take_update) begin
                req_u_q  <= 1'b1;
                wait_u_q <= '0;
            end else if (req_u_q) begin
                req_u_q  <= ~ack_u & ~withdraw_u;
                wait_u_q <= wait_u_q + 3'd1;
            end

            if (take_capture) begin
                req_c_q  <= 1'b1;
                wait_c_q <= '0;
            end else if (req_c_q) begin
                req_c_q  <= ~ack_c & ~withdraw_c;
                wait_c_q <= wait_c_q + 3'd1;
            end
        end
    end

    assign req_u = req_u_q;
    assign req_c = req_c_q;

    // ========================================================================
    // Shift register
    // ========================================================================

    // A loaded word wins over a shift in the same cycle
    logic        shift_clk;
    logic [63:0] shift_q;
    logic        load_stale;

    assign load_stale = stale_now | withdraw_c;

    jc_clock_gate u_gate_shift (
        .clk     (ring_clk),
        .en      (ring_shift | answer | load_stale | ring_rst),
        .scan_en (scan_en),
        .gclk    (shift_clk)
    );

    always_ff @(posedge shift_clk) begin
        if (ring_rst)
            shift_q <= WORD_RESET;
        else if (answer)
            shift_q <= snapshot_async;
        else if (load_stale)
            shift_q <= '0;
        else
            shift_q <= {ring_in, shift_q[63:1]};
    end

    assign ring_out = shift_q[0];

    // ========================================================================
    // Shadow copy
    // ========================================================================

    logic        shadow_clk;
    logic [42:0] shadow_q;
    logic [8:0]  word_delay;
    logic [4:0]  word_slice;
    logic [8:0]  delay_clamped;
    logic [4:0]  slice_clamped;

    assign word_delay    = shift_q[36:28];
    assign word_slice    = shift_q[42:38];
    assign delay_clamped = (word_delay < 9'd4)   ? 9'd4
                         : (word_delay > 9'd480) ? 9'd480
                         :                         word_delay;
    assign slice_clamped = (word_slice > 5'd27) ? 5'd27 : word_slice;

    jc_clock_gate u_gate_shadow (
        .clk     (ring_clk),
        .en      (take_update | ring_rst),
        .scan_en (scan_en),
        .gclk    (shadow_clk)
    );

    always_ff @(posedge shadow_clk) begin
        if (ring_rst)
            shadow_q <= WORD_RESET[42:0];
        else
            shadow_q <= {slice_clamped, shift_q[37], delay_clamped, shift_q[27:0]};
    end

    assign shadow = shadow_q;

endmodule
