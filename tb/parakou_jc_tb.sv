// ----------------------------------------------------------------------------
// parakou_jc_tb.sv  Self-checking testbench of the slice
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module parakou_jc_tb;

    // ------------------------------------------------------------------------
    // Run file layout
    // ------------------------------------------------------------------------

    localparam int          ROW_BITS   = 600;
    localparam int          MAX_ROWS   = 65536;
    localparam logic [31:0] FILE_MAGIC = 32'h4a43_5442;

    localparam logic [63:0] RING_RESET_WORD = 64'h0000_0000_4000_0000;
    localparam int          SUM_DEPTH       = 8;
    localparam int          MAX_ERRORS      = 20;
    localparam int          RING_WAIT       = 8;
    localparam int          COMMIT_WAIT     = 4;

    localparam real FILE_GAP_NS = 20.0;

    // Ring operation flags
    localparam int OP_RESET               = 0;
    localparam int OP_CAPTURE             = 1;
    localparam int OP_SHIFT               = 2;
    localparam int OP_UPDATE              = 3;
    localparam int OP_UPDATE_ON_LAST      = 4;
    localparam int OP_REPEAT_UPDATE       = 5;
    localparam int OP_CAPTURE_WITH_UPDATE = 6;
    localparam int OP_CAPTURE_AT_ONCE     = 7;

    // A script op gives its ring edges one by one: 6 bits an edge, ring_rst_n,
    // ring_shift, ring_in, ring_update, ring_capture and ring_out after it.
    localparam logic [7:0] OP_KIND_SCRIPT = 8'd1;

    logic [ROW_BITS-1:0] rows [0:MAX_ROWS-1];

    // ------------------------------------------------------------------------
    // Design under test
    // ------------------------------------------------------------------------

    logic         clk;
    logic         rst_n;
    logic [127:0] smp_in_data;
    logic         smp_in_valid;
    logic [127:0] smp_out_data;
    logic         smp_out_valid;
    logic [79:0]  err_in_data;
    logic         err_in_valid;
    logic [23:0]  psum_out_data;
    logic         psum_out_valid;
    logic [31:0]  csum_in_data;
    logic         csum_in_valid;
    logic         csum_in_commit;
    logic [95:0]  west_in_data;
    logic [95:0]  west_out_data;
    logic [95:0]  east_in_data;
    logic [95:0]  east_out_data;
    logic         ring_clk;
    logic         ring_rst_n;
    logic         ring_in;
    logic         ring_shift;
    logic         ring_update;
    logic         ring_capture;
    logic         ring_out;
    logic         scan_en;
    logic [15:0]  scan_in;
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
    // Run state
    // ------------------------------------------------------------------------

    string       test_name;
    string       case_path;
    real         period_ns;
    real         ring_phase_ns;
    int          cycle_count;
    int          op_count;
    logic [7:0]  run_flags;
    int          error_count = 0;
    int          cyc         = -1;
    bit          loaded      = 1'b0;
    bit          core_done   = 1'b0;
    bit          ring_done   = 1'b0;

    // Run files played in turn, each from its own time zero
    string       file_names [$];
    int          file_index;
    int          total_cycles = 0;
    realtime     file_deadline;
    bit          clk_running  = 1'b0;
    bit          ring_running = 1'b0;

    // SRAM pins expected in the next cycle, read by jc_sram_watch
    logic        sram_check_next = 1'b0;
    logic        sram_enable_next;
    logic        sram_write_next;

    // Ring shift register as the bench expects it
    logic [63:0] ring_expect;
    bit          ring_known;
    int          capture_hold;
    logic [63:0] capture_expect;

    // Latency and throughput measurement
    int          first_sample_in;
    int          first_sample_out;
    int          last_error_in;
    int          first_psum_after;
    int          first_sum_in;
    int          first_moved_out;
    int          valid_first;
    int          valid_last;
    int          valid_count;
    logic [127:0] previous_out;

    // ------------------------------------------------------------------------
    // Failure reporting
    // ------------------------------------------------------------------------

    bit failed = 1'b0;

    task automatic finish_fail(input string why);
        $display("BENCH FAIL %s: %s", test_name, why);
        $error("%s", why);
        failed = 1'b1;
        $finish;
    endtask

    task automatic mismatch(input string what);
        error_count++;
        $display("MISMATCH cycle %0d: %s", cyc, what);
        if (error_count >= MAX_ERRORS) begin
            finish_fail($sformatf("%0d mismatches", error_count));
        end
    endtask

    // ------------------------------------------------------------------------
    // Clocks
    // ------------------------------------------------------------------------

    // The high phase is rounded to whole picoseconds, so an odd period
    // keeps its length and only loses the half-picosecond symmetry. Both
    // clocks start again with each run file, at the same offsets from its
    // load, and stop low at the end of a period once it has passed.
    initial begin
        real high_ns;
        clk = 1'b0;
        forever begin
            wait (loaded);
            clk_running = 1'b1;
            high_ns = $floor(period_ns * 500.0 + 0.5) / 1000.0;
            while (loaded) begin
                #(period_ns - high_ns) clk = 1'b1;
                #(high_ns) clk = 1'b0;
            end
            clk_running = 1'b0;
        end
    end

    initial begin
        ring_clk = 1'b0;
        forever begin
            wait (loaded);
            ring_running = 1'b1;
            #(ring_phase_ns);
            while (loaded) begin
                #5.0 ring_clk = 1'b1;
                #5.0 ring_clk = 1'b0;
            end
            ring_running = 1'b0;
        end
    end

    always @(posedge clk) begin
        cyc <= cyc + 1;
    end

    // Phase of the first edge of each ring script against the clk edge
    // before it, in quarters of the clk period
    realtime last_clk_rise = 0.0;
    int      script_pending = -1;
    int      script_quarters [4] = '{0, 0, 0, 0};

    always @(posedge clk) begin
        last_clk_rise = $realtime;
    end

    always @(posedge ring_clk) begin
        if (script_pending >= 0) begin
            real after_ns;
            int  quarter;
            after_ns = $realtime - last_clk_rise;
            quarter  = int'($floor(4.0 * after_ns / period_ns));
            quarter  = quarter < 0 ? 0 : quarter > 3 ? 3 : quarter;
            script_quarters[quarter]++;
            $display("HANDSHAKE ring operation %0d: first edge %0.3f ns after a clk edge",
                     script_pending, after_ns);
            script_pending = -1;
        end
    end

    // ------------------------------------------------------------------------
    // Run files
    // ------------------------------------------------------------------------

    task automatic idle_inputs();
        rst_n          = 1'b0;
        smp_in_data    = '0;
        smp_in_valid   = 1'b0;
        err_in_data    = '0;
        err_in_valid   = 1'b0;
        csum_in_data   = '0;
        csum_in_valid  = 1'b0;
        csum_in_commit = 1'b0;
        west_in_data   = '0;
        east_in_data   = '0;
        scan_en        = 1'b0;
        scan_in        = '0;
        ring_rst_n     = 1'b0;
        ring_in        = 1'b0;
        ring_shift     = 1'b0;
        ring_update    = 1'b0;
        ring_capture   = 1'b0;
    endtask

    // +test=A+B plays A, then B. A later name without a folder is read from
    // the folder of the first.
    task automatic split_names(input string list);
        string folder;
        int    from;

        from = 0;
        for (int i = 0; i <= list.len(); i++) begin
            if (i == list.len() || list[i] == "+") begin
                file_names.push_back(i > from ? list.substr(from, i - 1) : "");
                from = i + 1;
            end
        end

        folder = "";
        for (int i = file_names[0].len() - 1; i >= 0; i--) begin
            if (folder.len() == 0 && file_names[0][i] == "/") begin
                folder = file_names[0].substr(0, i);
            end
        end
        for (int k = 1; k < file_names.size(); k++) begin
            bit has_folder;
            has_folder = 1'b0;
            for (int i = 0; i < file_names[k].len(); i++) begin
                has_folder |= file_names[k][i] == "/";
            end
            if (!has_folder && file_names[k].len() > 0) begin
                file_names[k] = {folder, file_names[k]};
            end
        end
    endtask

    // Rows past the end of a short file keep the fill of all ones, which
    // no cycle row holds.
    task automatic load_file(input string name);
        logic [ROW_BITS-1:0] header;

        for (int i = 0; i < MAX_ROWS; i++) begin
            rows[i] = '1;
        end
        test_name = name;
        if (test_name.len() == 0) begin
            test_name = "none";
            finish_fail("no +test=NAME given");
        end
        case_path = {"tests/cases/", test_name, ".hex"};
        rows[0] = '0;
        $readmemh(case_path, rows);
        header = rows[0];
        if (header[599:568] != FILE_MAGIC) begin
            finish_fail({"cannot read ", case_path});
        end
        cycle_count = int'(header[567:536]);
        op_count    = int'(header[535:504]);
        run_flags   = header[503:496];
        if (cycle_count < 1 || 1 + op_count + cycle_count > MAX_ROWS) begin
            finish_fail("bad header");
        end else if (rows[op_count + cycle_count] === '1) begin
            finish_fail("the file holds fewer rows than its header counts");
        end
        if (failed) begin
            return;
        end

        $display("FILE %0d/%0d %s: %0d cycles, %0d ring operations",
                 file_index + 1, file_names.size(), test_name, cycle_count, op_count);
        file_deadline = $realtime + (cycle_count + 4000) * period_ns + 2000.0;
        loaded = 1'b1;
    endtask

    // The next file starts as a run of its own would, from inputs at their
    // time-zero levels and both clocks stopped. Only the design's own state
    // carries over.
    task automatic next_file();
        loaded = 1'b0;
        wait (!clk_running && !ring_running);
        idle_inputs();
        cyc             = -1;
        core_done       = 1'b0;
        ring_done       = 1'b0;
        script_pending  = -1;
        script_quarters = '{0, 0, 0, 0};
        #(FILE_GAP_NS);
    endtask

    // ------------------------------------------------------------------------
    // Watchdog
    // ------------------------------------------------------------------------

    // Each file's deadline lies past the one before, so the wait always
    // ends at the deadline of the file being played.
    initial begin
        int index;
        while (!failed) begin
            wait (loaded);
            index = file_index;
            #(file_deadline - $realtime);
            if (loaded && file_index == index) begin
                finish_fail($sformatf("watchdog at cycle %0d, core done %0d, ring done %0d",
                                      cyc, core_done, ring_done));
            end
        end
    end

    // ------------------------------------------------------------------------
    // Core side: drive each row, compare every output in every cycle
    // ------------------------------------------------------------------------

    // Inputs and outputs are handled at the falling edge, which keeps the
    // bench free of races with zero-delay netlists and clock gates.
    task automatic drive_row(input logic [ROW_BITS-1:0] row);
        rst_n          <= row[592];
        smp_in_valid   <= row[593];
        err_in_valid   <= row[594];
        csum_in_valid  <= row[595];
        csum_in_commit <= row[596];
        smp_in_data    <= row[591:464];
        west_in_data   <= row[463:368];
        east_in_data   <= row[367:272];
        err_in_data    <= row[271:192];
        csum_in_data   <= row[191:160];

        sram_check_next  <= row[597];
        sram_enable_next <= row[154];
        sram_write_next  <= row[155];
    endtask

    task automatic check_edges(input logic [127:0] sent);
        logic [95:0] west_expect;
        logic [95:0] east_expect;
        for (int pol = 0; pol < 2; pol++) begin
            for (int pos = 0; pos < 3; pos++) begin
                west_expect[16*(3*pol+pos) +: 16] = sent[16*(4*pol+pos) +: 16];
                east_expect[16*(3*pol+pos) +: 16] = sent[16*(4*pol+pos+1) +: 16];
            end
        end
        if (west_out_data !== west_expect) begin
            mismatch($sformatf("west_out_data %h, expected %h", west_out_data, west_expect));
        end
        if (east_out_data !== east_expect) begin
            mismatch($sformatf("east_out_data %h, expected %h", east_out_data, east_expect));
        end
    endtask

    task automatic check_outputs(input logic [ROW_BITS-1:0] row);
        if (smp_out_valid !== row[152]) begin
            mismatch($sformatf("smp_out_valid %b, expected %b", smp_out_valid, row[152]));
        end
        if (smp_out_data !== row[151:24]) begin
            mismatch($sformatf("smp_out_data %h, expected %h", smp_out_data, row[151:24]));
        end
        if (psum_out_valid !== row[153]) begin
            mismatch($sformatf("psum_out_valid %b, expected %b", psum_out_valid, row[153]));
        end
        if (psum_out_data !== row[23:0]) begin
            mismatch($sformatf("psum_out_data %h, expected %h", psum_out_data, row[23:0]));
        end
    endtask

    task automatic measure(input logic [ROW_BITS-1:0] row, input int j);
        if (row[593] && first_sample_in < 0) begin
            first_sample_in = j;
        end
        if (row[594]) begin
            last_error_in = j;
            first_psum_after = -1;
        end
        if (row[595] && first_sum_in < 0) begin
            first_sum_in = j;
        end
    endtask

    task automatic observe(input int j);
        if (smp_out_valid === 1'b1) begin
            if (first_sample_in >= 0 && first_sample_out < 0) begin
                first_sample_out = j;
            end
            if (valid_first < 0) begin
                valid_first = j;
            end
            valid_last = j;
            valid_count++;
        end
        if (psum_out_valid === 1'b1 && last_error_in >= 0 && first_psum_after < 0) begin
            first_psum_after = j;
        end
        if (first_sum_in >= 0 && first_moved_out < 0 && j > first_sum_in
                && smp_out_data !== previous_out) begin
            first_moved_out = j;
        end
        previous_out = smp_out_data;
    endtask

    task automatic play_core();
        logic [ROW_BITS-1:0] row;
        logic [127:0]        sent;

        first_sample_in  = -1;
        first_sample_out = -1;
        last_error_in    = -1;
        first_psum_after = -1;
        first_sum_in     = -1;
        first_moved_out  = -1;
        valid_first      = -1;
        valid_last       = -1;
        valid_count      = 0;
        previous_out     = '0;
        sent             = '0;

        for (int j = 0; j <= cycle_count; j++) begin
            @(negedge clk);
            if (cyc != j) begin
                finish_fail($sformatf("cycle count %0d at row %0d", cyc, j));
            end

            // Outputs of cycle j answer the row of cycle j - 1
            if (j >= 1) begin
                row = rows[op_count + j];
                if (row[597]) begin
                    check_outputs(row);
                end
                check_edges(sent);
                observe(j);
            end

            if (j < cycle_count) begin
                row = rows[1 + op_count + j];
                drive_row(row);
                measure(row, j);
                sent = row[591:464];
            end else begin
                sram_check_next <= 1'b0;
            end
        end
        core_done = 1'b1;
    endtask

    // ------------------------------------------------------------------------
    // Ring side
    // ------------------------------------------------------------------------

    // One ring cycle: drive the commands, pass the rising edge that samples
    // them, then check ring_out against the expected shift register. A
    // capture is answered at some edge of the wait that follows it, unless
    // it is refused at once.
    task automatic ring_step(input logic reset_n, input logic shift, input logic data,
                             input logic update, input logic capture,
                             input logic at_once = 1'b0);
        ring_rst_n   <= reset_n;
        ring_shift   <= shift;
        ring_in      <= data;
        ring_update  <= update;
        ring_capture <= capture;
        @(negedge ring_clk);
        if (!reset_n) begin
            ring_expect = RING_RESET_WORD;
            ring_known  = 1'b1;
        end else if (shift) begin
            ring_expect = {data, ring_expect[63:1]};
        end
        if (capture && reset_n && at_once) begin
            ring_expect = capture_expect;
        end else if (capture && reset_n) begin
            capture_hold = RING_WAIT + 1;
        end
        if (capture_hold > 0) begin
            capture_hold--;
            if (capture_hold == 0) begin
                ring_expect = capture_expect;
            end
        end
        if (ring_known && capture_hold == 0 && ring_out !== ring_expect[0]) begin
            mismatch($sformatf("ring_out %b, expected %b (ring word %h)",
                               ring_out, ring_expect[0], ring_expect));
        end
    endtask

    task automatic ring_idle(input int count);
        for (int i = 0; i < count; i++) begin
            ring_step(1'b1, 1'b0, 1'b0, 1'b0, 1'b0);
        end
    endtask

    // Every edge of a script has its expected ring_out, and the word left in
    // the shift register is the op's expected word.
    task automatic ring_script(input logic [ROW_BITS-1:0] op, input int index);
        int         steps;
        logic [5:0] step;

        steps = int'(op[375:368]);
        script_pending = index;
        for (int i = 0; i < steps; i++) begin
            step = op[6*i +: 6];
            ring_rst_n   <= step[0];
            ring_shift   <= step[1];
            ring_in      <= step[2];
            ring_update  <= step[3];
            ring_capture <= step[4];
            @(negedge ring_clk);
            if (ring_out !== step[5]) begin
                mismatch($sformatf("ring_out %b, expected %b at edge %0d of ring operation %0d",
                                   ring_out, step[5], i, index));
            end
        end
        ring_expect  = op[463:400];
        ring_known   = 1'b1;
        capture_hold = 0;
    endtask

    task automatic ring_operation(input logic [ROW_BITS-1:0] op, input int index);
        logic [7:0]  flags;
        int          start;
        int          deadline;
        logic [63:0] word;
        int          reset_cycles;
        int          shift_bits;
        int          begin_cycle;

        flags          = op[599:592];
        start          = int'(op[591:560]);
        deadline       = int'(op[559:528]);
        word           = op[527:464];
        capture_expect = op[463:400];
        reset_cycles   = int'(op[399:392]);
        shift_bits     = op[391:384] == 8'd0 ? 64 : int'(op[391:384]);

        while (cyc < start) begin
            ring_idle(1);
        end
        begin_cycle = cyc;
        if (begin_cycle > start + 13) begin
            finish_fail($sformatf("ring operation %0d began at cycle %0d, planned %0d",
                                  index, begin_cycle, start));
        end

        if (op[383:376] == OP_KIND_SCRIPT) begin
            ring_script(op, index);
            if (cyc + COMMIT_WAIT > deadline) begin
                finish_fail($sformatf("ring operation %0d ended at cycle %0d, needed by %0d",
                                      index, cyc, deadline - COMMIT_WAIT));
            end
            return;
        end

        if (flags[OP_RESET]) begin
            for (int i = 0; i < reset_cycles; i++) begin
                ring_step(1'b0, 1'b0, 1'b0, 1'b0, 1'b0);
            end
        end

        if (flags[OP_CAPTURE_AT_ONCE]) begin
            ring_step(1'b1, 1'b0, 1'b0, 1'b0, 1'b1, 1'b1);
        end else if (flags[OP_CAPTURE]) begin
            ring_step(1'b1, 1'b0, 1'b0, 1'b0, 1'b1);
            ring_idle(RING_WAIT);
        end

        if (flags[OP_SHIFT]) begin
            for (int i = 0; i < shift_bits; i++) begin
                ring_step(1'b1, 1'b1, word[i], flags[OP_UPDATE_ON_LAST] && i == shift_bits - 1,
                          1'b0);
            end
        end

        if (flags[OP_UPDATE] && !flags[OP_UPDATE_ON_LAST]) begin
            ring_step(1'b1, 1'b0, 1'b0, 1'b1, flags[OP_CAPTURE_WITH_UPDATE]);
        end

        if (flags[OP_UPDATE] || flags[OP_UPDATE_ON_LAST]) begin
            if (flags[OP_REPEAT_UPDATE]) begin
                // A shift and a second update while the first is still in
                // flight: the second must be ignored.
                ring_step(1'b1, 1'b1, 1'b1, 1'b0, 1'b0);
                ring_step(1'b1, 1'b0, 1'b0, 1'b1, 1'b0);
                ring_idle(RING_WAIT - 2);
            end else begin
                ring_idle(RING_WAIT);
            end
        end

        if (deadline > 0 && cyc + COMMIT_WAIT > deadline) begin
            finish_fail($sformatf("ring operation %0d ended at cycle %0d, needed by %0d",
                                  index, cyc, deadline - COMMIT_WAIT));
        end
    endtask

    task automatic play_ring();
        ring_expect  = '0;
        ring_known   = 1'b0;
        capture_hold = 0;

        @(negedge ring_clk);
        for (int i = 0; i < 4; i++) begin
            ring_step(1'b0, 1'b0, 1'b0, 1'b0, 1'b0);
        end
        for (int i = 0; i < op_count; i++) begin
            ring_operation(rows[1 + i], i);
        end
        while (!core_done) begin
            ring_idle(1);
        end
        ring_done = 1'b1;
    endtask

    // ------------------------------------------------------------------------
    // Figures and verdict
    // ------------------------------------------------------------------------

    task automatic file_verdict();
        if (run_flags[0]) begin
            if (valid_count == 0) begin
                finish_fail("no valid output to measure throughput");
            end
            $display("FIGURE samples_per_cycle %0.3f",
                     8.0 * valid_count / (valid_last - valid_first + 1));
        end
        if (run_flags[1]) begin
            if (first_sample_out < 0 || first_psum_after < 0 || first_moved_out < 0) begin
                finish_fail("a latency could not be measured");
            end
            $display("FIGURE sample_latency_cycles %0d", first_sample_out - first_sample_in);
            $display("FIGURE error_latency_cycles %0d", first_psum_after - last_error_in);
            $display("FIGURE sum_latency_cycles %0d", first_moved_out - first_sum_in - SUM_DEPTH);
        end
        if (script_quarters.sum() > 0) begin
            $display("HANDSHAKE %0d ring scripts, first edges by quarter of the clk period: %0d %0d %0d %0d",
                     script_quarters.sum(), script_quarters[0], script_quarters[1],
                     script_quarters[2], script_quarters[3]);
        end
        $display("FIGURE cycles %0d", cycle_count);

        if (error_count > 0) begin
            finish_fail($sformatf("%0d mismatches", error_count));
        end
        if (!failed) begin
            $display("FILE %0d/%0d %s passed", file_index + 1, file_names.size(), test_name);
        end
    endtask

    // ------------------------------------------------------------------------
    // Run
    // ------------------------------------------------------------------------

    // A run passes only once its last file has passed. The cycles figure of
    // a run of several files is their sum.
    initial begin
        string list;

        idle_inputs();
        if (!$value$plusargs("period_ns=%f", period_ns)) begin
            period_ns = 0.889;
        end
        if (!$value$plusargs("ring_phase_ns=%f", ring_phase_ns)) begin
            ring_phase_ns = 3.27;
        end
        if (!$value$plusargs("test=%s", list)) begin
            list = "";
        end
        split_names(list);

        for (file_index = 0; file_index < file_names.size() && !failed; file_index++) begin
            if (file_index > 0) begin
                next_file();
            end
            load_file(file_names[file_index]);
            if (!failed) begin
                fork
                    play_core();
                    play_ring();
                join
                file_verdict();
                total_cycles += cycle_count;
            end
        end

        if (!failed) begin
            if (file_names.size() > 1) begin
                $display("FIGURE cycles %0d", total_cycles);
            end
            $display("BENCH PASS");
            $finish;
        end
    end

endmodule
