--- a/rtl/register_file.sv
+++ b/rtl/register_file.sv
@@ -98,6 +98,13 @@
   logic        safe_open_sync;
   logic        fast_lost_sync;
   logic        safe_lost_sync;
+  logic        fast_seen_core;
+  logic        safe_seen_core;
+  logic        fast_armed;
+  logic        safe_armed;
+  logic        fast_loss_seen;
+  logic        safe_loss_seen;
+  logic        loss_clear;
   logic [31:0] status_word;
   logic [31:0] csr_read;
   logic        csr_error;
@@ -123,6 +130,35 @@
 
   assign on_safe_sync = safe_enabled_sync && (safe_open_sync || fast_lost_sync);
 
+  // LATCHED LOSS FLAGS
+
+  // Armed from a synchronizer that resets to "not seen", because the monitors
+  // still report the loss that they assume in reset for a few cycles after
+  // rst_n. The clk_safe flag also waits for clk_fast, whose domain holds
+  // random state until clk_fast has run since rst_n.
+  sync_2ff #(
+    .WIDTH (2)
+  ) loss_seen_synchronizer (
+    .clk      (clk),
+    .reset    (reset),
+    .data_in  ({!safe_lost, !fast_lost}),
+    .data_out ({safe_seen_core, fast_seen_core})
+  );
+
+  always_ff @(posedge clk) begin
+    if (reset) begin
+      fast_armed <= 1'b0;
+      safe_armed <= 1'b0;
+      fast_loss_seen <= 1'b0;
+      safe_loss_seen <= 1'b0;
+    end else begin
+      fast_armed <= fast_armed || fast_seen_core;
+      safe_armed <= safe_armed || (fast_armed && safe_seen_core);
+      fast_loss_seen <= (fast_loss_seen && !loss_clear) || (fast_armed && !fast_seen_core);
+      safe_loss_seen <= (safe_loss_seen && !loss_clear) || (safe_armed && !safe_seen_core);
+    end
+  end
+
   assign drop_sum = {2'd0, drop_count[0]} + {2'd0, drop_count[1]} + {2'd0, drop_count[2]} + {2'd0, drop_count[3]};
 
   always_ff @(posedge clk) begin
@@ -143,7 +179,7 @@
     end
   end
 
-  assign status_word = {error_count, micro_pc, 5'd0, start_pending, fail, capture_fault, alarm, analysis_busy, fft_busy, capture_busy, safe_lost_sync, fast_lost_sync, on_safe_sync, halted};
+  assign status_word = {error_count, micro_pc, 3'd0, safe_loss_seen, fast_loss_seen, start_pending, fail, capture_fault, alarm, analysis_busy, fft_busy, capture_busy, safe_lost_sync, fast_lost_sync, on_safe_sync, halted};
 
   // DECODE
 
@@ -185,6 +221,7 @@
       start_set <= 1'b0;
       alarm_clear <= 1'b0;
       fault_clear <= 1'b0;
+      loss_clear <= 1'b0;
       monitor_mode <= 1'b0;
       entry <= 8'd0;
       band <= 8'd0;
@@ -217,6 +254,7 @@
       start_set <= 1'b0;
       alarm_clear <= 1'b0;
       fault_clear <= 1'b0;
+      loss_clear <= 1'b0;
       ucode_request <= 1'b0;
       coef_request <= 1'b0;
       limits_request <= 1'b0;
@@ -282,6 +320,7 @@
                 start_set <= bus_write_data[3];
                 alarm_clear <= bus_write_data[4];
                 fault_clear <= bus_write_data[5];
+                loss_clear <= bus_write_data[6];
                 entry <= bus_write_data[15:8];
                 band <= bus_write_data[23:16];
               end
