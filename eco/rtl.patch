--- a/rtl/deint_registers.sv
+++ b/rtl/deint_registers.sv
@@ -57,6 +57,8 @@
   layer_param_t override_a;
   layer_param_t override_b;
   logic override_partial;
+  logic locked_previous;
+  logic lock_lost;  // ERRORS[8]
 
   deint_sync u_sync_request (
     .clock(clock),
@@ -125,6 +127,22 @@
     end
   end
 
+  // LOCK LOSS
+  // A fall of the lock flag in the cycle of the clearing strobe sets the bit, as a tag gap does.
+  always_ff @(posedge clock or negedge reset_n) begin
+    if (!reset_n) begin
+      locked_previous <= 1'b0;
+      lock_lost <= 1'b0;
+    end else begin
+      locked_previous <= tmcc_current.locked;
+      if (locked_previous & ~tmcc_current.locked) begin
+        lock_lost <= 1'b1;
+      end else if (errors_clear) begin
+        lock_lost <= 1'b0;
+      end
+    end
+  end
+
   assign config_current.mode = control_mode;
   assign config_current.three_segment = control_three_segment;
   assign config_current.override_enable = control_override;
@@ -146,7 +164,7 @@
       ADDRESS_TMCC_FLAGS: read_value = {15'd0, tmcc_current.set.partial};
       ADDRESS_STATUS: read_value = {13'd0, symbol_active, clearing, link_up};
       ADDRESS_SYMBOLS: read_value = symbol_count;
-      ADDRESS_ERRORS: read_value = {8'd0, tag_gap_count};
+      ADDRESS_ERRORS: read_value = {7'd0, lock_lost, tag_gap_count};
       default: read_value = 16'd0;
     endcase
   end
