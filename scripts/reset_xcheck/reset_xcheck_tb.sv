// ----------------------------------------------------------------------------
// reset_xcheck_tb.sv  Four-state check of the outputs after reset
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module reset_xcheck_tb;

    localparam real CLK_HALF      = 0.4445;
    localparam real RING_HALF     = 5.0;
    localparam real RING_OFFSET   = 1.3;

    // rst_n low in cycle 0 puts the core in reset in cycle 2, and its
    // registers take their reset values at edge 3, so the outputs are judged
    // from cycle 3 on.
    localparam int  RESET_LATENCY = 3;

    // Power-up as the integration notes give it: both resets low from the
    // start, ring_rst_n for 3 ring_clk edges, and rst_n for at least 1 clk
    // cycle and until 1 ring_clk edge has sampled ring_rst_n low. rst_n is
    // released at the first falling clk edge that the rule allows. Released
    // before that ring edge, the core samples ring requests that are still
    // unknown, and the pessimism of four states clocks the pending copy.
    localparam int  CORE_RESET_CYCLES = 1;
    localparam int  CORE_RESET_EDGES  = 1;
    localparam int  RING_RESET        = 3;
    localparam int  RING_WAIT         = 8;

    // Fresh, decision delay 4, every other field 0
    localparam logic [63:0] CAPTURE_RESET = 64'h8000_0004_0000_0000;

    // ------------------------------------------------------------------------
    // Design under test
    // ------------------------------------------------------------------------

    logic         clk = 1'b0;
    logic         rst_n = 1'b0;
    logic [127:0] smp_in_data = 'x;
    logic         smp_in_valid = 1'b0;
    logic [127:0] smp_out_data;
    logic         smp_out_valid;
    logic [79:0]  err_in_data = 'x;
    logic         err_in_valid = 1'b0;
    logic [23:0]  psum_out_data;
    logic         psum_out_valid;
    logic [31:0]  csum_in_data = 'x;
    logic         csum_in_valid = 1'b0;
    logic         csum_in_commit = 1'b0;
    logic [95:0]  west_in_data = 'x;
    logic [95:0]  west_out_data;
    logic [95:0]  east_in_data = 'x;
    logic [95:0]  east_out_data;
    logic         ring_clk = 1'b0;
    logic         ring_rst_n = 1'b0;
    logic         ring_in = 1'b0;
    logic         ring_shift = 1'b0;
    logic         ring_update = 1'b0;
    logic         ring_capture = 1'b0;
    logic         ring_out;
    logic         scan_en = 1'b0;
    logic [15:0]  scan_in = 'x;
    logic [15:0]  scan_out;

    parakou_jc dut (
        .clk            (clk),
        .rst_n          (rst_n),
        .smp_in_data    (smp_in_data),
        .smp_in_valid   (smp_in_valid),
        .smp_out_data   (smp_out_data),
        .smp_out_valid  (smp_out_valid),
        .err_in_data    (err_in_data),
        .err_in_valid   (err_in_valid),
        .psum_out_data  (psum_out_data),
        .psum_out_valid (psum_out_valid),
        .csum_in_data   (csum_in_data),
        .csum_in_valid  (csum_in_valid),
        .csum_in_commit (csum_in_commit),
        .west_in_data   (west_in_data),
        .west_out_data  (west_out_data),
        .east_in_data   (east_in_data),
        .east_out_data  (east_out_data),
        .ring_clk       (ring_clk),
        .ring_rst_n     (ring_rst_n),
        .ring_in        (ring_in),
        .ring_shift     (ring_shift),
        .ring_update    (ring_update),
        .ring_capture   (ring_capture),
        .ring_out       (ring_out),
        .scan_en        (scan_en),
        .scan_in        (scan_in),
        .scan_out       (scan_out)
    );

    // ------------------------------------------------------------------------
    // Clocks
    // ------------------------------------------------------------------------

    always #(CLK_HALF) clk = ~clk;

    initial begin
        #(RING_OFFSET);
        forever #(RING_HALF) ring_clk = ~ring_clk;
    end

    // ------------------------------------------------------------------------
    // Output checks
    // ------------------------------------------------------------------------

    int   failures = 0;
    int   core_cycle = 0;
    int   samples_seen = 0;
    logic check_core = 1'b0;
    logic check_ring = 1'b0;

    // The first failure of each output is printed, the rest only counted.
    int failures_of [string];

    task automatic fail(input string output_name, input string what);
        failures++;
        if (!failures_of.exists(output_name))
            failures_of[output_name] = 0;
        if (failures_of[output_name] == 0)
            $display("FAIL  %0t ps  %s %s", $time, output_name, what);
        failures_of[output_name]++;
    endtask

    always @(posedge clk) begin
        core_cycle++;
        if (core_cycle == RESET_LATENCY)
            check_core = 1'b1;
    end

    // Outputs are judged in the middle of each cycle.
    always @(negedge clk) begin
        if (check_core) begin
            if ($isunknown(smp_out_valid))
                fail("smp_out_valid", "is unknown");
            else if (!smp_out_valid && smp_out_data !== '0)
                fail("smp_out_data", $sformatf("is %h while smp_out_valid is low", smp_out_data));
            else if (smp_out_valid && $isunknown(smp_out_data))
                fail("smp_out_data", $sformatf("is %h while smp_out_valid is high", smp_out_data));
            if (smp_out_valid === 1'b1)
                samples_seen++;

            if ($isunknown(psum_out_valid))
                fail("psum_out_valid", "is unknown");
            else if (!psum_out_valid && psum_out_data !== '0)
                fail("psum_out_data", $sformatf("is %h while psum_out_valid is low", psum_out_data));
            else if (psum_out_valid && $isunknown(psum_out_data))
                fail("psum_out_data", $sformatf("is %h while psum_out_valid is high", psum_out_data));
        end
    end

    always @(negedge ring_clk)
        if (check_ring && $isunknown(ring_out))
            fail("ring_out", "is unknown");

    // ------------------------------------------------------------------------
    // Ring master
    // ------------------------------------------------------------------------

    task automatic ring_cycles(input int count);
        repeat (count) @(negedge ring_clk);
    endtask

    task automatic capture_and_check(input string when);
        logic [63:0] word;

        @(negedge ring_clk);
        ring_capture = 1'b1;
        @(negedge ring_clk);
        ring_capture = 1'b0;
        ring_cycles(RING_WAIT);

        // ring_out shows bit 0 first
        for (int bit_index = 0; bit_index < 64; bit_index++) begin
            word[bit_index] = ring_out;
            ring_shift = 1'b1;
            @(negedge ring_clk);
        end
        ring_shift = 1'b0;

        if ($isunknown(word))
            fail({"capture ", when}, $sformatf("is %b (estimate %h, status %h)", word, word[31:0], word[63:32]));
        else if (word !== CAPTURE_RESET)
            fail({"capture ", when}, $sformatf("is %h, not %h", word, CAPTURE_RESET));
        else
            $display("capture %s: %h", when, word);
    endtask

    // ------------------------------------------------------------------------
    // Core inputs
    // ------------------------------------------------------------------------

    task automatic core_cycles(input int count);
        repeat (count) @(negedge clk);
    endtask

    // Data inputs are unknown during reset and zero when idle. The first
    // sample word after idle reads the idle word before it as its window.
    task automatic idle_inputs();
        smp_in_data  = '0;
        err_in_data  = '0;
        csum_in_data = '0;
        west_in_data = '0;
        east_in_data = '0;
        scan_in      = '0;
    endtask

    // A combined sum with a commit of the unwritten pending copy: the gains
    // stay zero, so the estimate holds unless the integrator is unknown.
    task automatic combined_sum();
        @(negedge clk);
        csum_in_data   = 32'h0123_4567;
        csum_in_valid  = 1'b1;
        csum_in_commit = 1'b1;
        @(negedge clk);
        csum_in_data   = '0;
        csum_in_valid  = 1'b0;
        csum_in_commit = 1'b0;
    endtask

    task automatic sample_words(input int count);
        for (int word = 0; word < count; word++) begin
            @(negedge clk);
            for (int part = 0; part < 16; part++)
                smp_in_data[8*part +: 8] = 8'(word * 7 + part * 13 - 64);
            west_in_data = {12{8'(word + 1)}};
            east_in_data = {12{8'(word - 1)}};
            smp_in_valid = 1'b1;
        end
        @(negedge clk);
        smp_in_data  = '0;
        west_in_data = '0;
        east_in_data = '0;
        smp_in_valid = 1'b0;
    endtask

    // ------------------------------------------------------------------------
    // Sequence
    // ------------------------------------------------------------------------

    initial begin
        fork
            begin
                ring_cycles(RING_RESET);
                ring_rst_n = 1'b1;
            end
            begin
                fork
                    core_cycles(CORE_RESET_CYCLES);
                    repeat (CORE_RESET_EDGES) @(posedge ring_clk);
                join
                @(negedge clk);
                idle_inputs();
                rst_n = 1'b1;
            end
            begin
                @(posedge ring_clk);
                @(negedge ring_clk);
                check_ring = 1'b1;
            end
        join

        // Idle after both resets, then the first capture
        core_cycles(20);
        ring_cycles(4);
        capture_and_check("after reset");

        combined_sum();
        core_cycles(20);
        capture_and_check("after a combined sum");

        sample_words(40);
        core_cycles(40);
        if (samples_seen == 0)
            fail("smp_out_valid", "never rose after the sample words");

        if (failures != 0) begin
            foreach (failures_of[output_name])
                $display("FAIL  %s wrong in %0d checks", output_name, failures_of[output_name]);
            $display("RESET XCHECK FAIL: %0d unknown or wrong outputs", failures);
            $error("reset check failed");
        end else begin
            $display("RESET XCHECK PASS: %0d core cycles, %0d valid sample words", core_cycle, samples_seen);
        end
        $finish;
    end

    initial begin
        #20us;
        $display("RESET XCHECK FAIL: watchdog");
        $error("watchdog");
        $finish;
    end

endmodule
