// ----------------------------------------------------------------------------
// scan_shift_tb.sv  Shift patterns through every scan chain
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module scan_shift_tb;

    localparam int  CHAINS   = 16;
    localparam int  SEGMENT  = 1024;
    localparam int  SEGMENTS = 4;
    localparam int  PATTERN  = SEGMENTS * SEGMENT;
    localparam real PERIOD   = 10.0;

    // Segments of every chain's input stream
    localparam int FLUSH       = 0;
    localparam int WALKING     = 1;
    localparam int ALTERNATING = 2;
    localparam int RANDOM      = 3;

    // ------------------------------------------------------------------------
    // Design under test
    // ------------------------------------------------------------------------

    logic         clk = 1'b0;
    logic         ring_clk = 1'b0;
    logic         scan_en = 1'b1;
    logic [15:0]  scan_in = '0;
    logic [15:0]  scan_out;

    logic [127:0] smp_out_data;
    logic         smp_out_valid;
    logic [23:0]  psum_out_data;
    logic         psum_out_valid;
    logic [95:0]  west_out_data;
    logic [95:0]  east_out_data;
    logic         ring_out;

    parakou_jc dut (
        .clk            (clk),
        .rst_n          (1'b1),
        .smp_in_data    (128'd0),
        .smp_in_valid   (1'b0),
        .smp_out_data   (smp_out_data),
        .smp_out_valid  (smp_out_valid),
        .err_in_data    (80'd0),
        .err_in_valid   (1'b0),
        .psum_out_data  (psum_out_data),
        .psum_out_valid (psum_out_valid),
        .csum_in_data   (32'd0),
        .csum_in_valid  (1'b0),
        .csum_in_commit (1'b0),
        .west_in_data   (96'd0),
        .west_out_data  (west_out_data),
        .east_in_data   (96'd0),
        .east_out_data  (east_out_data),
        .ring_clk       (ring_clk),
        .ring_rst_n     (1'b1),
        .ring_in        (1'b0),
        .ring_shift     (1'b0),
        .ring_update    (1'b0),
        .ring_capture   (1'b0),
        .ring_out       (ring_out),
        .scan_en        (scan_en),
        .scan_in        (scan_in),
        .scan_out       (scan_out)
    );

    // ------------------------------------------------------------------------
    // Chains and patterns
    // ------------------------------------------------------------------------

    int          length [CHAINS];
    logic        inverting [CHAINS];
    logic        pattern [CHAINS][PATTERN];

    function automatic logic stimulus(input int chain, input int cycle);
        if (cycle < 0 || cycle >= PATTERN)
            return 1'b0;
        return pattern[chain][cycle];
    endfunction

    task automatic make_patterns();
        logic [15:0] lfsr;
        for (int chain = 0; chain < CHAINS; chain++) begin
            // Each chain has its own seed, so that crossed chains differ.
            lfsr = 16'hace1 ^ 16'(chain * 16'h1357);
            for (int cycle = 0; cycle < PATTERN; cycle++) begin
                case (cycle / SEGMENT)
                    FLUSH:       pattern[chain][cycle] = 1'b0;
                    WALKING:     pattern[chain][cycle] = (cycle % SEGMENT) == 0;
                    ALTERNATING: pattern[chain][cycle] = cycle[0];
                    RANDOM: begin
                        pattern[chain][cycle] = lfsr[0];
                        lfsr = {1'b0, lfsr[15:1]} ^ (lfsr[0] ? 16'hb400 : 16'h0000);
                    end
                    default:     pattern[chain][cycle] = 1'b0;
                endcase
            end
        end
    endtask

    // ------------------------------------------------------------------------
    // Shift
    // ------------------------------------------------------------------------

    int   mismatches [CHAINS];
    int   first_mismatch [CHAINS];
    int   seen_length [CHAINS];
    logic seen_inverting [CHAINS];

    initial begin
        int    longest;
        int    failed;
        logic  expected;
        logic  observed;

        // The generated package gives one word a chain: bit 16 inverting,
        // bits 15:0 the flop count.
        longest = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            length[chain]         = int'(scan_chains::WORDS[chain][15:0]);
            inverting[chain]      = scan_chains::WORDS[chain][16];
            mismatches[chain]     = 0;
            first_mismatch[chain] = -1;
            seen_length[chain]    = -1;
            if (length[chain] >= SEGMENT) begin
                $display("SCAN SHIFT FAIL: chain %0d has %0d flops, more than the testbench's %0d", chain, length[chain], SEGMENT - 1);
                $fatal(1);
            end
            if (length[chain] > longest)
                longest = length[chain];
        end
        make_patterns();

        // Inputs change while both clocks are low. The outputs are sampled
        // just ahead of each rising edge, which moves every chain one place.
        for (int cycle = 0; cycle < PATTERN + longest + 2; cycle++) begin
            for (int chain = 0; chain < CHAINS; chain++)
                scan_in[chain] = stimulus(chain, cycle);
            #(PERIOD / 2 - 0.1);

            // A chain full of zeros shows its inversion, and the single one
            // that follows comes out after its length.
            for (int chain = 0; chain < CHAINS; chain++) begin
                observed = scan_out[chain];
                if (cycle == SEGMENT - 1)
                    seen_inverting[chain] = observed;
                if (cycle >= SEGMENT && seen_length[chain] < 0 && observed != seen_inverting[chain])
                    seen_length[chain] = cycle - SEGMENT;
                if (cycle >= length[chain]) begin
                    expected = stimulus(chain, cycle - length[chain]) ^ inverting[chain];
                    if (observed !== expected) begin
                        if (mismatches[chain] == 0)
                            first_mismatch[chain] = cycle;
                        mismatches[chain]++;
                    end
                end
            end

            #0.1;
            clk      = 1'b1;
            ring_clk = 1'b1;
            #(PERIOD / 2);
            clk      = 1'b0;
            ring_clk = 1'b0;
        end

        // Report
        failed = 0;
        $display("chain  flops  seen  inverting  seen  mismatches  first");
        for (int chain = 0; chain < CHAINS; chain++) begin
            $display("%5d  %5d  %4d  %9d  %4d  %10d  %5d", chain, length[chain], seen_length[chain],
                     inverting[chain], seen_inverting[chain], mismatches[chain], first_mismatch[chain]);
            if (mismatches[chain] != 0 || seen_length[chain] != length[chain] || seen_inverting[chain] !== inverting[chain]) begin
                $display("FAIL  chain %0d: %0d flops stated, %0d seen, inverting %0d stated, %0d seen, %0d of %0d bits wrong",
                         chain, length[chain], seen_length[chain], inverting[chain], seen_inverting[chain],
                         mismatches[chain], PATTERN + longest + 2 - length[chain]);
                failed++;
            end
        end
        if (failed != 0) begin
            $display("SCAN SHIFT FAIL: %0d of %0d chains", failed, CHAINS);
            $fatal(1);
        end
        $display("SCAN SHIFT PASS: %0d chains, %0d bits each", CHAINS, PATTERN);
        $finish;
    end

endmodule
