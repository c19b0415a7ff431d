# ----------------------------------------------------------------------------
# tb.patch  Status run of release 1.1, applied to a copy of tb/
# ----------------------------------------------------------------------------

--- a/tb/parakou_jc_tb.sv
+++ b/tb/parakou_jc_tb.sv
@@ -34,6 +34,12 @@
     // ring_shift, ring_in, ring_update, ring_capture and ring_out after it.
     localparam logic [7:0] OP_KIND_SCRIPT = 8'd1;
 
+    // A status op captures and shifts the answer out. Its classes of 72 bits
+    // hold the estimate range, the status bits reported and left, and the
+    // events raised in the cycle that takes the capture.
+    localparam logic [7:0] OP_KIND_STATUS = 8'd2;
+    localparam int         STATUS_CLASS_BITS = 72;
+
     logic [ROW_BITS-1:0] rows [0:MAX_ROWS-1];
 
     // ------------------------------------------------------------------------
@@ -104,6 +110,7 @@
 
     string       test_name;
     string       case_path;
+    int          case_file;
     real         period_ns;
     real         ring_phase_ns;
     int          cycle_count;
@@ -126,6 +133,11 @@
     int          capture_hold;
     logic [63:0] capture_expect;
 
+    // Status bits left by the last status capture, and takes that met an event
+    logic [1:0]  status_carry = 2'b00;
+    int          status_count = 0;
+    int          status_exact [2] = '{0, 0};
+
     // Latency and throughput measurement
     int          first_sample_in;
     int          first_sample_out;
@@ -240,7 +252,14 @@
             test_name = "none";
             finish_fail("no +test=NAME given");
         end
-        case_path = {"tests/cases/", test_name, ".hex"};
+        // A run file of release 1.1 stands in for the one of 1.0
+        case_path = {"eco/cases/", test_name, ".hex"};
+        case_file = $fopen(case_path, "r");
+        if (case_file == 0) begin
+            case_path = {"tests/cases/", test_name, ".hex"};
+        end else begin
+            $fclose(case_file);
+        end
         rows[0] = '0;
         $readmemh(case_path, rows);
         header = rows[0];
@@ -473,6 +492,74 @@
         capture_hold = 0;
     endtask
 
+    // The take cycle of a status capture is free within the handshake, so
+    // the captured estimate picks its class, which gives the status bits.
+    task automatic ring_status(input logic [ROW_BITS-1:0] op, input int index);
+        logic [63:0]                  word;
+        logic [63:0]                  answer;
+        logic [63:0]                  expected;
+        logic [STATUS_CLASS_BITS-1:0] entry;
+        int                           classes;
+        int                           found;
+
+        word         = op[527:464];
+        classes      = int'(op[375:368]);
+        ring_known   = 1'b0;
+        capture_hold = 0;
+
+        // Capture, wait, shift the answer out
+        ring_rst_n   <= 1'b1;
+        ring_shift   <= 1'b0;
+        ring_in      <= 1'b0;
+        ring_update  <= 1'b0;
+        ring_capture <= 1'b1;
+        @(negedge ring_clk);
+        ring_capture <= 1'b0;
+        repeat (RING_WAIT) @(negedge ring_clk);
+        for (int i = 0; i < 64; i++) begin
+            answer[i]  = ring_out;
+            ring_shift <= 1'b1;
+            ring_in    <= word[i];
+            @(negedge ring_clk);
+        end
+        ring_shift  <= 1'b0;
+        ring_expect = word;
+        ring_known  = 1'b1;
+
+        // Class by estimate, first match
+        found = -1;
+        for (int k = classes - 1; k >= 0; k--) begin
+            entry = op[STATUS_CLASS_BITS*k +: STATUS_CLASS_BITS];
+            if (answer[31:0] >= entry[31:0] && answer[31:0] <= entry[63:32]) begin
+                found = k;
+            end
+        end
+        status_count++;
+        if (found < 0) begin
+            mismatch($sformatf("status capture of ring operation %0d: estimate %h in no class",
+                               index, answer[31:0]));
+            status_carry = 2'b00;
+            return;
+        end
+
+        entry           = op[STATUS_CLASS_BITS*found +: STATUS_CLASS_BITS];
+        expected        = {op[463:432], answer[31:0]};
+        expected[50:49] = entry[65:64] | status_carry;
+        if (answer !== expected) begin
+            mismatch($sformatf("status capture of ring operation %0d: word %h, expected %h (class %0d)",
+                               index, answer, expected, found));
+        end
+        status_carry = entry[67:66];
+        if (entry[68]) begin
+            status_exact[0]++;
+        end
+        if (entry[69]) begin
+            status_exact[1]++;
+        end
+        $display("STATUS ring operation %0d: estimate %h, class %0d, status bits %b",
+                 index, answer[31:0], found, answer[50:49]);
+    endtask
+
     task automatic ring_operation(input logic [ROW_BITS-1:0] op, input int index);
         logic [7:0]  flags;
         int          start;
@@ -499,6 +586,15 @@
                                   index, begin_cycle, start));
         end
 
+        if (op[383:376] == OP_KIND_STATUS) begin
+            ring_status(op, index);
+            if (cyc + COMMIT_WAIT > deadline) begin
+                finish_fail($sformatf("ring operation %0d ended at cycle %0d, needed by %0d",
+                                      index, cyc, deadline - COMMIT_WAIT));
+            end
+            return;
+        end
+
         if (op[383:376] == OP_KIND_SCRIPT) begin
             ring_script(op, index);
             if (cyc + COMMIT_WAIT > deadline) begin
@@ -602,6 +698,13 @@
                      script_quarters.sum(), script_quarters[0], script_quarters[1],
                      script_quarters[2], script_quarters[3]);
         end
+        if (status_count > 0) begin
+            $display("STATUS %0d status captures, taken in the cycle of an event: estimate limit %0d, integrator hold %0d",
+                     status_count, status_exact[0], status_exact[1]);
+            if (status_exact[0] == 0 || status_exact[1] == 0) begin
+                finish_fail("no status capture was taken in the cycle of an event of each bit");
+            end
+        end
         $display("FIGURE cycles %0d", cycle_count);
 
         if (error_count > 0) begin
