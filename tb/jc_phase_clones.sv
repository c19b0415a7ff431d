// ----------------------------------------------------------------------------
// jc_phase_clones.sv  Copies in jc_phase equal to their originals
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

// Bound into jc_phase of the RTL by the project's own runs of the testbench,
// since the sign-off bench may not look inside the design. A flattened
// netlist has no jc_phase, and the equivalence check stands for it there.
// Each group is compared from the first rising edge that loaded it, because
// copies without a reset start unequal from a random state.
module jc_phase_clones #(
    parameter int P      = 8,
    parameter int COPIES = 8
) (
    input logic                     clk,
    input logic                     rst,
    input logic [P+1:0]             phase_copy_q [4][COPIES],
    input logic signed [31:0]       lane_acc_q [4],
    input logic                     ramp_start_q,
    input logic                     ramp_run_q,
    input logic signed [31:0]       estimate_q,
    input logic signed [31:0]       estimate_copy_q,
    input logic                     u2_valid_q,
    input logic signed [31:0]       u1_sum_copy_q [2],
    input logic                     u1_valid_q,
    input logic [4:0]               u2_prop_shift_copy_q [4],
    input logic [4:0]               u2_integ_shift_copy_q [4],
    input logic                     u3_valid_q,
    input logic [1:0]               u4_len_copy_q [3],
    input logic                     u4_valid_q,
    input logic signed [22:0]       u5_unit_copy_q [7],
    input logic [15:0]              start_copy_q,
    input logic [15:0]              finish_copy_q,
    input logic                     ramp_finish_q
);

    localparam int W = P + 2;

    // ========================================================================
    // Loaded groups
    // ========================================================================

    // Each flag rises after the first edge at which the group's clock gate
    // was open.
    logic lane_loaded     = 1'b0;
    logic estimate_loaded = 1'b0;
    logic every_loaded    = 1'b0;
    logic u2_loaded       = 1'b0;
    logic u4_loaded       = 1'b0;
    logic u5_loaded       = 1'b0;

    always @(posedge clk) begin
        lane_loaded     <= lane_loaded | ramp_start_q | ramp_run_q | rst;
        estimate_loaded <= estimate_loaded | u2_valid_q | rst;
        every_loaded    <= 1'b1;
        u2_loaded       <= u2_loaded | u1_valid_q;
        u4_loaded       <= u4_loaded | u3_valid_q;
        u5_loaded       <= u5_loaded | u4_valid_q;
    end

    // ========================================================================
    // Compares
    // ========================================================================

    // Cycles compared, by group: lane phases, estimate, every-cycle copies,
    // gain shifts, ramp lengths, ramp steps
    int checks [6] = '{0, 0, 0, 0, 0, 0};

    task automatic differ(input string what);
        $display("BENCH FAIL clone %s", what);
        $error("clone %s", what);
    endtask

    always @(negedge clk) begin
        if (lane_loaded) begin
            checks[0]++;
            for (int s = 0; s < 4; s++) begin
                for (int c = 0; c < COPIES; c++) begin
                    lane_phase_copy : assert (phase_copy_q[s][c] === lane_acc_q[s][31 -: W])
                        else differ($sformatf("lane %0d phase copy %0d is %h, lane register %h",
                                              s, c, phase_copy_q[s][c], lane_acc_q[s][31 -: W]));
                end
            end
        end

        if (estimate_loaded) begin
            checks[1]++;
            estimate_copy : assert (estimate_copy_q === estimate_q)
                else differ($sformatf("estimate copy %h, estimate %h", estimate_copy_q, estimate_q));
        end

        if (every_loaded) begin
            checks[2]++;
            sum_copy : assert (u1_sum_copy_q[1] === u1_sum_copy_q[0])
                else differ($sformatf("combined-sum copy %h, first %h", u1_sum_copy_q[1], u1_sum_copy_q[0]));
            start_copy : assert (start_copy_q === {16{ramp_start_q}})
                else differ($sformatf("ramp start copies %h, ramp start %b", start_copy_q, ramp_start_q));
            finish_copy : assert (finish_copy_q === {16{ramp_finish_q}})
                else differ($sformatf("ramp finish copies %h, ramp finish %b", finish_copy_q, ramp_finish_q));
        end

        if (u2_loaded) begin
            checks[3]++;
            for (int c = 1; c < 4; c++) begin
                shift_copy : assert (u2_prop_shift_copy_q[c] === u2_prop_shift_copy_q[0]
                                     && u2_integ_shift_copy_q[c] === u2_integ_shift_copy_q[0])
                    else differ($sformatf("gain shift copy %0d is %h %h, first %h %h", c,
                                          u2_prop_shift_copy_q[c], u2_integ_shift_copy_q[c],
                                          u2_prop_shift_copy_q[0], u2_integ_shift_copy_q[0]));
            end
        end

        if (u4_loaded) begin
            checks[4]++;
            for (int c = 1; c < 3; c++) begin
                length_copy : assert (u4_len_copy_q[c] === u4_len_copy_q[0])
                    else differ($sformatf("ramp length copy %0d is %h, first %h", c,
                                          u4_len_copy_q[c], u4_len_copy_q[0]));
            end
        end

        if (u5_loaded) begin
            checks[5]++;
            for (int c = 1; c < 7; c++) begin
                step_copy : assert (u5_unit_copy_q[c] === u5_unit_copy_q[0])
                    else differ($sformatf("ramp step copy %0d is %h, first %h", c,
                                          u5_unit_copy_q[c], u5_unit_copy_q[0]));
            end
        end
    end

    // The counts are given when the testbench has driven its last row, ahead
    // of its verdict. The lane phase copies load in every reset, so every
    // run must have compared them, while the other groups load only with
    // combined sums.
    always @(posedge parakou_jc_tb.core_done) begin
        $display("CLONES %m compared in cycles: lane phases %0d, estimate %0d, every cycle %0d, gain shifts %0d, ramp lengths %0d, ramp steps %0d",
                 checks[0], checks[1], checks[2], checks[3], checks[4], checks[5]);
        if (checks[0] == 0) begin
            $display("BENCH FAIL %m never compared the lane phase copies");
            $error("lane phase copies never compared");
        end
    end

endmodule

bind jc_phase jc_phase_clones #(
    .P      (P),
    .COPIES (COPIES)
) u_clones (.*);
