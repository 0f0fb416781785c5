--- a/rtl/pnie_clock_reset.v
+++ b/rtl/pnie_clock_reset.v
@@ -107,9 +107,12 @@
         end else begin
             if (div_count == 2'd3) begin
                 divider_ready <= 1'b1;
+                // revision 1.3: the datapath reset is asserted and released only at
+                // the edge where the divider wraps (clk_div4 falls), so the decoder
+                // bus changes only at a dec_clk edge
+                dp_run <= divider_ready & ~(dp_reset_bit | bist_hold);
             end
 
-            dp_run <= divider_ready & ~(dp_reset_bit | bist_hold);
             sample_core_run <= dp_run & ~sample_reset_bit;
         end
     end
--- a/rtl/pnie_spi_regs.v
+++ b/rtl/pnie_spi_regs.v
@@ -205,9 +205,13 @@
     wire read_strobe = read_toggle_sync ^ read_toggle_seen;
     wire read_done_strobe = read_done_toggle_sync ^ read_done_toggle_seen;
 
+    // revision 1.3: a datapath reset or a BIST run ends the lock, which the sequencer
+    // sees only as its own reset: raise the loss event while the status still shows locked
+    wire lock_lost_on_hold = status_locked & (dp_reset_bit | bist_running);
+
     // register file clock request
     assign busy = write_strobe | read_strobe | read_done_strobe | spi_bist_start |
-                  event_frame_sent | event_lock_acquired | event_lock_lost |
+                  event_frame_sent | event_lock_acquired | event_lock_lost | lock_lost_on_hold |
                   (bist_done != bist_done_last) | (irq != |(irq_status & irq_enable)) |
                   spi_spec_req | spi_cir_req | (spec_pipe != 2'd0) | (cir_pipe != 2'd0);
 
@@ -217,7 +221,7 @@
     assign sample_reset_bit = control[2];
     assign passes_pn420 = passes_pn420_reg;
     assign passes_pn945 = passes_pn945_reg;
-    assign irq_events = {bist_done & ~bist_done_last, event_lock_lost, event_lock_acquired, event_frame_sent};
+    assign irq_events = {bist_done & ~bist_done_last, event_lock_lost | lock_lost_on_hold, event_lock_acquired, event_frame_sent};
 
     always @(posedge gclk or negedge core_rst_n) begin
         if (!core_rst_n) begin
