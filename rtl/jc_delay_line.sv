// ----------------------------------------------------------------------------
// jc_delay_line.sv  Sample store for the detector, four SRAMs
// ----------------------------------------------------------------------------

module jc_delay_line (
    input  logic         clk,
    input  logic         rst,
    input  logic         scan_en,
    input  logic [127:0] wr_word,
    input  logic [8:0]   delay,
    input  logic [8:0]   delay_next,
    output logic [127:0] rd_word,
    output logic         rd_ok
);

    localparam int SEL_COPIES = 8;
    localparam int SEL_BITS   = 128 / SEL_COPIES;

    // ========================================================================
    // Schedule
    // ========================================================================

    // Bit 0 of the cycle count is high in odd cycles, which write. Even
    // cycles read.
    logic [8:0] cycle_q;

    always_ff @(posedge clk) begin
        if (rst)
            cycle_q <= 9'd0;
        else
            cycle_q <= cycle_q + 9'd1;
    end

    // Read address offset, 2 - ceil(D/2)
    logic [7:0] half_delay;
    logic [7:0] read_offset_q;

    assign half_delay = delay[8:1] + {7'd0, delay[0]};

    always_ff @(posedge clk)
        read_offset_q <= 8'd2 - half_delay;

    // ========================================================================
    // SRAM controls, set up one cycle ahead
    // ========================================================================

    logic [7:0] sram_addr_q;
    logic       sram_we_q;
    logic       sram_ce_q;

    always_ff @(posedge clk) begin
        if (cycle_q[0])
            sram_addr_q <= cycle_q[8:1] + read_offset_q;
        else
            sram_addr_q <= cycle_q[8:1];
    end

    always_ff @(posedge clk)
        sram_we_q <= ~cycle_q[0];

    always_ff @(posedge clk) begin
        if (rst)
            sram_ce_q <= 1'b0;
        else
            sram_ce_q <= 1'b1;
    end

    // ========================================================================
    // Write staging
    // ========================================================================

    // The even cycle's word waits here and is written with the odd one.
    logic         staging_clk;
    logic [127:0] staging_q;

    jc_clock_gate u_staging_gate (
        .clk     (clk),
        .en      (~cycle_q[0]),
        .scan_en (scan_en),
        .gclk    (staging_clk)
    );

    always_ff @(posedge staging_clk)
        staging_q <= wr_word;

    // ========================================================================
    // SRAMs
    // ========================================================================

    logic [63:0] sram_wd [4];
    logic [63:0] sram_rd [4];

    for (genvar lane = 0; lane < 4; lane++) begin : g_lane
        assign sram_wd[lane] = {wr_word[64+16*lane +: 16], wr_word[16*lane +: 16],
                                staging_q[64+16*lane +: 16], staging_q[16*lane +: 16]};
    end

    jc_sram u_sram0 (
        .clk  (clk),
        .ce   (sram_ce_q),
        .we   (sram_we_q),
        .addr (sram_addr_q),
        .wd   (sram_wd[0]),
        .rd   (sram_rd[0])
    );

    jc_sram u_sram1 (
        .clk  (clk),
        .ce   (sram_ce_q),
        .we   (sram_we_q),
        .addr (sram_addr_q),
        .wd   (sram_wd[1]),
        .rd   (sram_rd[1])
    );

    jc_sram u_sram2 (
        .clk  (clk),
        .ce   (sram_ce_q),
        .we   (sram_we_q),
        .addr (sram_addr_q),
        .wd   (sram_wd[2]),
        .rd   (sram_rd[2])
    );

    jc_sram u_sram3 (
        .clk  (clk),
        .ce   (sram_ce_q),
        .we   (sram_we_q),
        .addr (sram_addr_q),
        .wd   (sram_wd[3]),
        .rd   (sram_rd[3])
    );

    // ========================================================================
    // Read registers
    // ========================================================================

    // Read data are on the SRAM outputs in odd cycles only. The odd half of
    // the previous read is kept for even delays.
    logic         read_clk;
    logic [255:0] read_q;
    logic [127:0] prev_q;

    jc_clock_gate u_read_gate (
        .clk     (clk),
        .en      (cycle_q[0]),
        .scan_en (scan_en),
        .gclk    (read_clk)
    );

    for (genvar lane = 0; lane < 4; lane++) begin : g_read
        always_ff @(posedge read_clk) begin
            read_q[64*lane +: 64] <= sram_rd[lane];
            prev_q[32*lane +: 32] <= read_q[64*lane+32 +: 32];
        end
    end

    // ========================================================================
    // Word select
    // ========================================================================

    // Odd D takes the even half of the read register in even cycles and the
    // odd half in odd cycles. Even D takes the previous odd half in even
    // cycles and the even half in odd cycles. The selects are one-hot and
    // held in clones of one sample (16 bits) each.
    logic                  next_even;
    logic [SEL_COPIES-1:0] sel_even_q;
    logic [SEL_COPIES-1:0] sel_odd_q;
    logic [SEL_COPIES-1:0] sel_prev_q;

    assign next_even = cycle_q[0];

    for (genvar copy = 0; copy < SEL_COPIES; copy++) begin : g_sel
        always_ff @(posedge clk) begin
            sel_even_q[copy] <= delay[0] ~^ next_even;
            sel_odd_q[copy]  <= delay[0] & ~next_even;
            sel_prev_q[copy] <= ~delay[0] & next_even;
        end
    end

    for (genvar pol = 0; pol < 2; pol++) begin : g_pol
        for (genvar lane = 0; lane < 4; lane++) begin : g_word
            localparam int SAMPLE = 4 * pol + lane;
            logic [15:0] even_sample;
            logic [15:0] odd_sample;
            logic [15:0] prev_sample;

            assign even_sample = read_q[64*lane+16*pol +: 16];
            assign odd_sample  = read_q[64*lane+32+16*pol +: 16];
            assign prev_sample = prev_q[32*lane+16*pol +: 16];

            assign rd_word[SEL_BITS*SAMPLE +: SEL_BITS] = ({SEL_BITS{sel_even_q[SAMPLE]}} & even_sample)
                                                        | ({SEL_BITS{sel_odd_q[SAMPLE]}}  & odd_sample)
                                                        | ({SEL_BITS{sel_prev_q[SAMPLE]}} & prev_sample);
        end
    end

    // ========================================================================
    // Fill rule
    // ========================================================================

    // A reset or a change of D restarts the fill wait, and the error of
    // cycle r + D + 5 is the first to count after a restart in cycle r. The
    // change is taken from the next configuration, so that it shows in the
    // cycle after the commit. The seen copy resets to the reset value of D,
    // so the first cycle out of reset is no change. The wait loads a cycle
    // after the restart to keep the compare off the load path.
    logic [8:0] delay_seen_q;
    logic       restart;
    logic       restart_q;
    logic [8:0] fill_wait_q;
    logic       rd_ok_q;

    always_ff @(posedge clk) begin
        if (rst)
            delay_seen_q <= 9'd4;
        else
            delay_seen_q <= delay_next;
    end

    assign restart = rst | (delay_next != delay_seen_q);

    always_ff @(posedge clk)
        restart_q <= restart;

    always_ff @(posedge clk) begin
        if (restart_q)
            fill_wait_q <= delay_next + 9'd3;
        else if (fill_wait_q != 9'd0)
            fill_wait_q <= fill_wait_q - 9'd1;
    end

    always_ff @(posedge clk) begin
        if (rst)
            rd_ok_q <= 1'b0;
        else
            rd_ok_q <= ~restart & ~restart_q & (fill_wait_q == 9'd0);
    end

    assign rd_ok = rd_ok_q;

endmodule
