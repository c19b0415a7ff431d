// ----------------------------------------------------------------------------
// jc_ted.sv  Timing-error detector and block partial sum
// ----------------------------------------------------------------------------

module jc_ted (
    input  logic         clk,
    input  logic         rst,
    input  logic         scan_en,
    input  logic [79:0]  err_in_data,
    input  logic         err_in_valid,
    input  logic [127:0] rd_word,
    input  logic         rd_ok,
    input  logic [1:0]   len_code_next,
    output logic [1:0]   run_len_code,
    output logic [23:0]  psum_out_data,
    output logic         psum_out_valid
);

    // ========================================================================
    // Block counter, aligned with the error port
    // ========================================================================

    // A block takes its length from the next configuration, which shows a
    // commit one cycle before the active copy does, so that a block starting
    // in the cycle after the commit takes the new length. The held code is
    // the length of the block of the previous cycle, as the ramp needs it.
    logic [6:0] block_pos_q;
    logic [1:0] block_code_q;
    logic [1:0] end_code_q;
    logic       block_start;
    logic       block_last;
    logic [1:0] block_code;
    logic [6:0] block_end_pos;

    assign block_start   = block_pos_q == 7'd0;
    assign block_code    = block_start ? len_code_next : block_code_q;
    assign block_end_pos = {block_code_q == 2'd3, block_code_q[1], block_code_q != 2'd0, 4'hf};
    assign block_last    = block_pos_q == block_end_pos;

    always_ff @(posedge clk) begin
        if (rst)
            block_pos_q <= 7'd0;
        else if (block_last)
            block_pos_q <= 7'd0;
        else
            block_pos_q <= block_pos_q + 7'd1;
    end

    always_ff @(posedge clk)
        block_code_q <= block_code;

    assign run_len_code = block_code_q;

    // Length of the ending block, held until its sum has been scaled
    always_ff @(posedge clk) begin
        if (block_last)
            end_code_q <= block_code_q;
    end

    // ========================================================================
    // Flags along the pipeline
    // ========================================================================

    // Only the block end needs a reset. A stale start or count before the
    // first block start reaches the accumulator is cleared by that start.
    // At E4 the start and count flags are held in two copies each, one for
    // each half of the accumulator.
    logic       err_valid_q;
    logic       count;
    logic [6:1] stage_last_q;
    logic [3:1] stage_start_q;
    logic [3:2] stage_count_q;
    logic [1:0] clear_copy_q;
    logic [1:0] add_copy_q;

    assign count = err_valid_q & rd_ok;

    always_ff @(posedge clk) begin
        if (rst) begin
            err_valid_q  <= 1'b0;
            stage_last_q <= '0;
        end else begin
            err_valid_q  <= err_in_valid;
            stage_last_q <= {stage_last_q[5:1], block_last};
        end
    end

    always_ff @(posedge clk) begin
        stage_start_q <= {stage_start_q[2:1], block_start};
        stage_count_q <= {stage_count_q[2], count};
        clear_copy_q  <= {2{stage_start_q[3]}};
        add_copy_q    <= {2{stage_count_q[3]}};
    end

    // ========================================================================
    // E1  error port register
    // ========================================================================

    logic [79:0] err_q;

    always_ff @(posedge clk)
        err_q <= err_in_data;

    // ========================================================================
    // E2  slopes
    // ========================================================================

    // Index order is polarization, then part (I, Q).
    logic               e2_clk;
    logic [79:0]        e2_err_q;
    logic signed [10:0] slope0_q [2][2];
    logic signed [11:0] slope1_q [2][2];

    jc_clock_gate u_e2_gate (
        .clk     (clk),
        .en      (count),
        .scan_en (scan_en),
        .gclk    (e2_clk)
    );

    always_ff @(posedge e2_clk)
        e2_err_q <= err_q;

    for (genvar pol = 0; pol < 2; pol++) begin : g_slope_pol
        for (genvar part = 0; part < 2; part++) begin : g_slope_part
            logic signed [7:0]  x0;
            logic signed [7:0]  x1;
            logic signed [7:0]  x2;
            logic signed [7:0]  x3;
            logic signed [10:0] slope0;
            logic signed [11:0] slope1;

            assign x0 = rd_word[16*(4*pol+0)+8*part +: 8];
            assign x1 = rd_word[16*(4*pol+1)+8*part +: 8];
            assign x2 = rd_word[16*(4*pol+2)+8*part +: 8];
            assign x3 = rd_word[16*(4*pol+3)+8*part +: 8];

            assign slope0 = 11'sd4 * x1 - 11'sd3 * x0 - x2;
            assign slope1 = x0 - 12'sd5 * x1 + 12'sd3 * x2 + x3;

            always_ff @(posedge e2_clk) begin
                slope0_q[pol][part] <= slope0;
                slope1_q[pol][part] <= slope1;
            end
        end
    end

    // ========================================================================
    // E3  products
    // ========================================================================

    logic               e3_clk;
    logic signed [19:0] product0_q [2][2];
    logic signed [20:0] product1_q [2][2];

    jc_clock_gate u_e3_gate (
        .clk     (clk),
        .en      (stage_count_q[2]),
        .scan_en (scan_en),
        .gclk    (e3_clk)
    );

    for (genvar pol = 0; pol < 2; pol++) begin : g_product_pol
        for (genvar part = 0; part < 2; part++) begin : g_product_part
            logic signed [9:0] err0;
            logic signed [9:0] err1;

            assign err0 = e2_err_q[20*(2*pol+0)+10*part +: 10];
            assign err1 = e2_err_q[20*(2*pol+1)+10*part +: 10];

            always_ff @(posedge e3_clk) begin
                product0_q[pol][part] <= err0 * slope0_q[pol][part];
                product1_q[pol][part] <= err1 * slope1_q[pol][part];
            end
        end
    end

    // ========================================================================
    // E4  cycle term
    // ========================================================================

    // |T| is at most 4 x 512 x (1020 + 1275) = 4,700,160, inside 24 bits.
    logic               e4_clk;
    logic signed [23:0] term;
    logic signed [23:0] term_q;

    jc_clock_gate u_e4_gate (
        .clk     (clk),
        .en      (stage_count_q[3]),
        .scan_en (scan_en),
        .gclk    (e4_clk)
    );

    assign term = product0_q[0][0] + product0_q[0][1] + product0_q[1][0] + product0_q[1][1]
                + product1_q[0][0] + product1_q[0][1] + product1_q[1][0] + product1_q[1][1];

    always_ff @(posedge e4_clk)
        term_q <= term;

    // ========================================================================
    // E5  block accumulator
    // ========================================================================

    // At most 128 terms, so the sum stays inside 31 bits.
    logic               e5_clk;
    logic signed [30:0] acc_base;
    logic signed [23:0] acc_addend;
    logic signed [30:0] acc_q;

    jc_clock_gate u_e5_gate (
        .clk     (clk),
        .en      (add_copy_q[0] | clear_copy_q[0]),
        .scan_en (scan_en),
        .gclk    (e5_clk)
    );

    assign acc_base[15:0]    = clear_copy_q[0] ? 16'd0 : acc_q[15:0];
    assign acc_base[30:16]   = clear_copy_q[1] ? 15'd0 : acc_q[30:16];
    assign acc_addend[11:0]  = add_copy_q[0] ? term_q[11:0] : 12'd0;
    assign acc_addend[23:12] = add_copy_q[1] ? term_q[23:12] : 12'd0;

    always_ff @(posedge e5_clk)
        acc_q <= acc_base + acc_addend;

    // ========================================================================
    // E6  rounding offset for the division by L
    // ========================================================================

    // Adding L/2, less one for a negative sum, before the arithmetic shift
    // rounds half away from zero.
    logic               e6_clk;
    logic [6:0]         half_length;
    logic signed [7:0]  round_offset;
    logic signed [30:0] rounded_q;

    jc_clock_gate u_e6_gate (
        .clk     (clk),
        .en      (stage_last_q[5]),
        .scan_en (scan_en),
        .gclk    (e6_clk)
    );

    assign half_length  = 7'd8 << end_code_q;
    assign round_offset = {1'b0, half_length - {6'd0, acc_q[30]}};

    always_ff @(posedge e6_clk)
        rounded_q <= acc_q + round_offset;

    // ========================================================================
    // E7  partial sum port register
    // ========================================================================

    // The shift by log2(L) uses a one-hot select that is low outside the
    // block end, so the output register loads zero there. The select is
    // also gated by the reset, so that the output clears in the first reset
    // cycle without a reset on each data bit. The quotient is at most |T|,
    // so it always fits 24 bits and the saturation never acts.
    logic [3:0]  shift_sel_q;
    logic [3:0]  shift_sel;
    logic [23:0] quotient;
    logic [23:0] psum_data_q;
    logic        psum_valid_q;

    always_ff @(posedge clk) begin
        if (rst)
            shift_sel_q <= 4'd0;
        else if (stage_last_q[5])
            shift_sel_q <= 4'd1 << end_code_q;
        else
            shift_sel_q <= 4'd0;
    end

    assign shift_sel = shift_sel_q & {4{~rst}};

    assign quotient = ({24{shift_sel[0]}} & 24'(rounded_q >>> 4))
                    | ({24{shift_sel[1]}} & 24'(rounded_q >>> 5))
                    | ({24{shift_sel[2]}} & 24'(rounded_q >>> 6))
                    | ({24{shift_sel[3]}} & 24'(rounded_q >>> 7));

    always_ff @(posedge clk)
        psum_data_q <= quotient;

    always_ff @(posedge clk) begin
        if (rst)
            psum_valid_q <= 1'b0;
        else
            psum_valid_q <= stage_last_q[6];
    end

    assign psum_out_data  = psum_data_q;
    assign psum_out_valid = psum_valid_q;

endmodule
