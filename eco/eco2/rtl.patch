diff -ruN a/rtl/ctl_control.v b/rtl/ctl_control.v
--- a/rtl/ctl_control.v	2026-12-25 04:43:57.231039191 +0000
+++ b/rtl/ctl_control.v	2026-12-25 04:43:57.504875640 +0000
@@ -238,6 +238,7 @@
         .write_address      (write_address),
         .write_data         (write_data),
         .hop_event          (hop_start),
+        .hop_loaded         (hop_index[1]),
         .overload           (overload_src || overload_pol),
         .slip_am            (slip_am),
         .slip_drm           (slip_drm),
diff -ruN a/rtl/ctl_registers.v b/rtl/ctl_registers.v
--- a/rtl/ctl_registers.v	2026-12-25 04:43:57.231193903 +0000
+++ b/rtl/ctl_registers.v	2026-12-25 04:43:57.504457190 +0000
@@ -18,6 +18,7 @@
     input      [15:0]                 write_data,
 
     input                             hop_event,
+    input                             hop_loaded,
     input                             overload,
     input                             slip_am,
     input                             slip_drm,
@@ -177,6 +178,31 @@
     end
 
     // ------------------------------------------------------------------------
+    // ITERATIONS_LOW (release 2.1)
+    // ------------------------------------------------------------------------
+    // STATUS bit 4 and IRQ_ENABLE bit 4 run on the free-running core clock
+    // with a feedback enable, so that each fits a spare scan flop. The bit is
+    // set at a hop start at which ITERATIONS_DONE loads fewer than eight
+    // iterations for a hop that loaded a block: hop_loaded is high in the
+    // hop start cycle that ends hop 1 or a later hop, and low in those of the
+    // datapath reset and of the end of hop 0.
+    reg  status_low;
+    reg  irq_enable_low;
+    wire low_set       = hop_event && hop_loaded && iterations_done < 8'd8;
+    wire low_clear     = write_pulse && write_address == ADDRESS_STATUS && write_data[4];
+    wire low_enable_wr = write_pulse && write_address == ADDRESS_IRQ_ENABLE;
+
+    always @(posedge clk_core or negedge core_rst_n) begin
+        if (!core_rst_n) begin
+            status_low     <= 1'b0;
+            irq_enable_low <= 1'b0;
+        end else begin
+            status_low     <= (status_low & ~low_clear) | low_set;
+            irq_enable_low <= low_enable_wr ? write_data[4] : irq_enable_low;
+        end
+    end
+
+    // ------------------------------------------------------------------------
     // Status and flags
     // ------------------------------------------------------------------------
     reg  [3:0] status;
@@ -190,7 +216,7 @@
             flag_irq <= 1'b0;
         end else begin
             status   <= (status & ~status_clear) | status_set;
-            flag_irq <= |(status & irq_enable);
+            flag_irq <= |(status & irq_enable) | (status_low & irq_enable_low);
         end
     end
 
@@ -204,8 +230,8 @@
     always @(*) begin
         case (read_address)
             ADDRESS_ID:               read_value = CHIP_ID;
-            ADDRESS_STATUS:           read_value = {12'd0, status};
-            ADDRESS_IRQ_ENABLE:       read_value = {12'd0, irq_enable};
+            ADDRESS_STATUS:           read_value = {11'd0, status_low, status};
+            ADDRESS_IRQ_ENABLE:       read_value = {11'd0, irq_enable_low, irq_enable};
             ADDRESS_ITERATIONS:       read_value = {{(16 - ITERATIONS_WIDTH){1'b0}}, iterations};
             ADDRESS_CARRIER_LEVEL:    read_value = carrier_level;
             ADDRESS_AM_DEPTH:         read_value = am_depth;
