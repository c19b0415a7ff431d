--- a/rtl/jc_config.sv
+++ b/rtl/jc_config.sv
@@ -11,6 +11,8 @@
     input  logic        req_c_async,
     input  logic        commit_q,
     input  logic [31:0] estimate,
+    input  logic        limit_event,
+    input  logic        hold_event,
     output logic        ack_u,
     output logic        ack_c,
     output logic [63:0] snapshot,
@@ -124,6 +126,30 @@
     assign cfg_next   = commit_q ? pending_q : active_q;
 
     // ========================================================================
+    // Status bits
+    // ========================================================================
+
+    // The snapshot takes the events of its own cycle as well, so that its
+    // estimate and status agree, and the take clears both bits.
+    logic limit_seen_q;
+    logic hold_seen_q;
+    logic limit_status;
+    logic hold_status;
+
+    assign limit_status = limit_seen_q | limit_event;
+    assign hold_status  = hold_seen_q | hold_event;
+
+    always_ff @(posedge clk) begin
+        if (rst) begin
+            limit_seen_q <= 1'b0;
+            hold_seen_q  <= 1'b0;
+        end else begin
+            limit_seen_q <= limit_status & ~take_c;
+            hold_seen_q  <= hold_status & ~take_c;
+        end
+    end
+
+    // ========================================================================
     // Capture snapshot
     // ========================================================================
 
@@ -141,7 +167,7 @@
         if (rst)
             snapshot_q <= '0;
         else
-            snapshot_q <= {1'b1, pending_written_q, 13'd0,
+            snapshot_q <= {1'b1, pending_written_q, 11'd0, hold_status, limit_status,
                            active_q[42:38], active_q[37], active_q[27:26],
                            active_q[36:28], estimate};
     end
--- a/rtl/jc_phase.sv
+++ b/rtl/jc_phase.sv
@@ -16,7 +16,9 @@
     input  logic [42:0]               cfg_next,
     input  logic [1:0]                run_len_code,
     output logic [4*COPIES*(P+2)-1:0] lane_phase,
-    output logic [31:0]               estimate
+    output logic [31:0]               estimate,
+    output logic                      limit_event,
+    output logic                      hold_event
 );
 
     localparam int W          = P + 2;
@@ -186,6 +188,7 @@
     end
 
     logic               u3_clk;
+    logic               u3_hold_q;
     logic signed [31:0] u3_before_q;
     logic [4:0]         u3_slice_q;
     logic [1:0]         u3_len_q;
@@ -211,6 +214,7 @@
     end
 
     always_ff @(posedge u3_clk) begin
+        u3_hold_q   <= hold;
         u3_before_q <= estimate_copy_q;
         u3_slice_q  <= u2_slice_q;
         u3_len_q    <= u2_len_q;
@@ -225,6 +229,11 @@
 
     assign estimate = estimate_q;
 
+    // Status events of the update, one cycle after its estimate. The copy
+    // carries the limit compares, as for the anti-windup.
+    assign limit_event = u3_valid_q & (estimate_copy_q == PHASE_MAX || estimate_copy_q == PHASE_MIN);
+    assign hold_event  = u3_valid_q & u3_hold_q;
+
     // ========================================================================
     // U4  estimate change
     // ========================================================================
--- a/rtl/parakou_jc.sv
+++ b/rtl/parakou_jc.sv
@@ -173,6 +173,8 @@
     logic [42:0] cfg_active;
     logic [42:0] cfg_next;
     logic [31:0] estimate;
+    logic        limit_event;
+    logic        hold_event;
     logic [1:0]  run_len_code;
     logic        commit_q;
 
@@ -190,7 +192,9 @@
         .cfg_next       (cfg_next),
         .run_len_code   (run_len_code),
         .lane_phase     (lane_phase),
-        .estimate       (estimate)
+        .estimate       (estimate),
+        .limit_event    (limit_event),
+        .hold_event     (hold_event)
     );
 
     // ========================================================================
@@ -246,6 +250,8 @@
         .req_c_async   (req_c),
         .commit_q      (commit_q),
         .estimate      (estimate),
+        .limit_event   (limit_event),
+        .hold_event    (hold_event),
         .ack_u         (ack_u),
         .ack_c         (ack_c),
         .snapshot      (snapshot),
