diff -ruN a/tb/rochefort_tb.sv b/tb/rochefort_tb.sv
--- a/tb/rochefort_tb.sv	2026-12-25 05:18:48.041283052 +0000
+++ b/tb/rochefort_tb.sv	2026-12-25 05:37:25.899211270 +0000
@@ -79,6 +79,19 @@
   int      error_count = 0;
   int      check_count = 0;
 
+  // Core cycles are numbered by their rising edge
+  longint  core_cycle = 0;
+  realtime core_edge_time = 0.0;
+
+  always @(posedge clk_core) begin
+    core_cycle++;
+    core_edge_time = $realtime;
+  end
+
+  function automatic realtime cycle_time(longint cycle);
+    return core_edge_time + real'(cycle - core_cycle) * core_period;
+  endfunction
+
   function automatic void finish_fail(string reason);
     $display("BENCH FAIL %s: %s (%0d errors)", test_name, reason, error_count);
     $error("test %s failed", test_name);
@@ -124,6 +137,7 @@
   int          quiet_count;
   longint      relative_cycle;
   realtime     t0_time;
+  longint      t0_cycle;
   string       compare_case = "";
   int          compare_slots = 0;
   int          expected_count = 0;
@@ -219,6 +233,7 @@
       MONITOR_ARMED: begin
         if (out_clk === 1'b1) begin
           t0_time        = $realtime - core_half - 2.0 * core_period;
+          t0_cycle       = core_cycle - 2;
           relative_cycle = 2;
           monitor_state  = MONITOR_LIVE;
           check_output_cycle(1'b1);
@@ -526,6 +541,7 @@
   // SPI master
   // ==========================================================================
   realtime spi_edge32;
+  longint  spi_edge32_cycle;
   bit      spi_abort = 1'b0;
   bit      spi_aborted;
   event    spi_edge32_event;
@@ -582,7 +598,8 @@
       end
       spi_sclk = 1'b1;
       if (edge_number == 32) begin
-        spi_edge32 = $realtime;
+        spi_edge32       = $realtime;
+        spi_edge32_cycle = core_cycle;
         -> spi_edge32_event;
       end
 
@@ -703,6 +720,7 @@
 
 
   bit first_read_clip = 1'b0;
+  bit first_read_low  = 1'b0;
 
   // rst_n low for width, then a segment timed from its release. A caller
   // that has already asserted rst_n sets reset_assert_time.
@@ -744,7 +762,12 @@
 
     fork
       begin
-        if (spi_first && first_read_clip) begin
+        if (spi_first && first_read_low) begin
+          spi_frame(1'b1, REG_STATUS, 16'h0000, value, cs_rise_default);
+          check(value === STATUS_HOP, $sformatf("first SPI read after rst_n gives STATUS 0x%04h", value));
+          spi_frame(1'b1, REG_IRQ_ENABLE, 16'h0000, value, cs_rise_default);
+          check(value === 16'h0000, $sformatf("second SPI read after rst_n gives IRQ_ENABLE 0x%04h", value));
+        end else if (spi_first && first_read_clip) begin
           spi_frame(1'b1, REG_CLIP_PEAK_POINTS, 16'h0000, value, cs_rise_default);
           check(value === 16'h0000, $sformatf("first SPI read after rst_n gives CLIP_PEAK_POINTS %0d", value));
           spi_frame(1'b1, REG_CLIP_FLOOR_POINTS, 16'h0000, value, cs_rise_default);
@@ -761,6 +784,8 @@
     i2s_base = t0_time;
   endtask
 
+  bit soft_read_low = 1'b0;
+
   // Soft reset write with edge 32 at edge_time, or as early as the I2S
   // sources allow when edge_time is 0. The sources restart so that frame 0
   // completes first_frame cycles after T0.
@@ -768,6 +793,7 @@
                                      int slots, int frames, int first_frame = FRAME_CYCLES);
     realtime predicted;
     realtime frame_lead;
+    realtime write_edge;
     logic [15:0] unused;
 
     frame_lead = (56.5 * BIT_PER_CORE - first_frame + soft_latency + 20) * core_period;
@@ -789,8 +815,13 @@
     wait_until(edge_time - SPI_SETUP_NS - 31.0 * SPI_PERIOD_NS);
     restart_at_edge32(expected_case, slots);
     spi_frame(1'b0, REG_CONTROL, CONTROL_SOFT_RESET, unused, cs_rise_default);
-    wait_t0(predicted, "soft reset");
-    soft_latency = int'($rtoi((t0_time - next_core_edge(spi_edge32)) / core_period + 0.5));
+    write_edge = spi_edge32;
+    fork
+      if (soft_read_low)
+        check_low_kept("reads right after a soft reset");
+      wait_t0(predicted, "soft reset");
+    join
+    soft_latency = int'($rtoi((t0_time - next_core_edge(write_edge)) / core_period + 0.5));
     $display("[%0.1f ns] T0 %0d cycles after the soft reset write", $realtime, soft_latency);
     i2s_base          = t0_time;
     first_frame_shift = 0.0;
@@ -879,6 +910,76 @@
   endtask
 
   // ==========================================================================
+  // ITERATIONS_LOW and flag_irq
+  // ==========================================================================
+  localparam logic [15:0] LOW_AND_HOP = STATUS_ITERATIONS_LOW | STATUS_HOP;
+
+  // Bits of STATUS under mask, and bits 15 to 5, which read 0
+  task automatic check_status(logic [15:0] mask, logic [15:0] want, string what);
+    logic [15:0] value;
+    reg_read(REG_STATUS, value);
+    check((value & mask) == want && (value & ~STATUS_BITS) == 16'h0000,
+          $sformatf("%s: STATUS reads 0x%04h, expected 0x%04h under mask 0x%04h", what, value, want, mask));
+  endtask
+
+  task automatic check_low(bit set, string what);
+    check_status(STATUS_ITERATIONS_LOW, set ? STATUS_ITERATIONS_LOW : 16'h0000, what);
+  endtask
+
+  // Both bit 4s set
+  task automatic check_low_kept(string what);
+    logic [15:0] value;
+    check_low(1'b1, what);
+    reg_read(REG_IRQ_ENABLE, value);
+    check(value === shadow[REG_IRQ_ENABLE] && (value & STATUS_ITERATIONS_LOW) != 16'h0000,
+          $sformatf("%s: IRQ_ENABLE reads 0x%04h, expected 0x%04h with bit 4 set", what, value,
+                    shadow[REG_IRQ_ENABLE]));
+  endtask
+
+  // flag_irq is sampled on the falling core edge, and each change keeps the
+  // number of the cycle in which it was first seen
+  longint irq_rise_cycle = -1;
+  longint irq_fall_cycle = -1;
+  int     irq_falls      = 0;
+  logic   irq_seen       = 1'b0;
+
+  always @(negedge clk_core) begin
+    if (flag_irq === 1'b1 && irq_seen !== 1'b1)
+      irq_rise_cycle = core_cycle;
+    if (flag_irq === 1'b0 && irq_seen === 1'b1) begin
+      irq_fall_cycle = core_cycle;
+      irq_falls++;
+    end
+    irq_seen = flag_irq;
+  end
+
+  // Edge 32 of the write lies 0.4 core periods after the rising edge of
+  // cycle, so the core takes it a fixed number of cycles later
+  task automatic write_at_cycle(longint cycle, logic [6:0] address, logic [15:0] data);
+    realtime start;
+    start = cycle_time(cycle) + 0.4 * core_period - SPI_SETUP_NS - 31.0 * SPI_PERIOD_NS;
+    if (start < $realtime)
+      finish_fail($sformatf("write to 0x%02h placed %0.1f ns in the past", address, $realtime - start));
+    wait_until(start);
+    reg_write(address, data);
+    if (spi_edge32_cycle != cycle)
+      fail($sformatf("write to 0x%02h: edge 32 in cycle %0d, placed in cycle %0d", address, spi_edge32_cycle,
+                     cycle));
+  endtask
+
+  // Cycles from edge 32 of a write to the rise or fall of flag_irq that it
+  // causes, 0 if the flag did not change
+  task automatic irq_latency(logic [6:0] address, logic [15:0] data, bit rise, output int latency);
+    longint cycle;
+    longint change;
+    cycle = core_cycle + 400;
+    write_at_cycle(cycle, address, data);
+    repeat (4) @(posedge clk_core);
+    change  = rise ? irq_rise_cycle : irq_fall_cycle;
+    latency = (change > cycle) ? int'(change - cycle) : 0;
+  endtask
+
+  // ==========================================================================
   // Clip activity
   // ==========================================================================
   localparam int CLIP_HOP_DEPTH   = 16;
@@ -1013,6 +1114,7 @@
     end
     wait_compare();
     check_no_slip("workload end");
+    check_low(1'b0, "workload end, ITERATIONS at NMAX");
 
     reg_read(REG_ITERATION_CYCLES, iteration_cycles);
     reg_read(REG_ITERATIONS_DONE, iterations_done);
@@ -1096,6 +1198,7 @@
     logic [15:0] value;
     int          first_count;
     int          planned;
+    int          falls;
     realtime     edge_time;
 
     power_up();
@@ -1114,19 +1217,33 @@
       reg_check(REG_ITERATIONS_DONE, 16'h0000, $sformatf("bypass ITERATIONS_DONE in hop %0d", hop));
       reg_check(REG_ITERATION_CYCLES, 16'h0000, $sformatf("bypass ITERATION_CYCLES in hop %0d", hop));
       check_hop_count(hop, "bypass");
+      check_low(hop == 2, $sformatf("bypass hop %0d", hop));
+      if (hop == 2) begin
+        reg_write(REG_STATUS, STATUS_ITERATIONS_LOW);
+        check_low(1'b0, "bypass hop 2, ITERATIONS_LOW cleared");
+      end
     end
     wait_compare();
+    check_low(1'b1, "bypass hop 3");
 
-    // iter_change
+    // iter_change, from a soft reset with both bit 4s set
     reg_write(REG_ITERATIONS, 16'd10);
     first_count = int'(shadow[REG_ITERATIONS]);
+    reg_write(REG_IRQ_ENABLE, STATUS_ITERATIONS_LOW);
+    falls = irq_falls;
+    soft_read_low = 1'b1;
     start_by_soft_reset(0.0, "iter_change", "iter_change", -1, 5 * 32 + 2);
+    soft_read_low = 1'b0;
+    check(irq_falls == falls && flag_irq === 1'b1, "flag_irq fell in a soft reset with ITERATIONS_LOW enabled");
+    reg_write(REG_STATUS, STATUS_ITERATIONS_LOW);
+    reg_write(REG_IRQ_ENABLE, 16'h0000);
     read_hop_base("iter_change");
     for (int hop = 1; hop < 5; hop++) begin
       wait_segment_cycle(hop * HOP_CYCLES + 100 * SLOT_CYCLES);
       planned = (hop == 1) ? 0 : (hop <= 3) ? first_count : 3;
       reg_check(REG_ITERATIONS_DONE, 16'(planned), $sformatf("iter_change ITERATIONS_DONE in hop %0d", hop));
       check_hop_count(hop, "iter_change");
+      check_low(planned < 8 && hop > 1, $sformatf("iter_change hop %0d", hop));
       if (hop == 2) begin
         edge_time = segment_time(2 * HOP_CYCLES + 500 * SLOT_CYCLES);
         wait_until(edge_time - SPI_SETUP_NS - 31.0 * SPI_PERIOD_NS);
@@ -1137,6 +1254,113 @@
       end
     end
     wait_compare();
+    short_hops();
+  endtask
+
+  // Soft reset with ITERATIONS at 7, the value applying to the loads of hops
+  // 1 and 2, and 8 to that of hop 3. The outputs are not compared.
+  task automatic short_hops();
+    logic [15:0] value;
+    longint      hop_rise;
+    longint      low_rise;
+    longint      last_rise;
+    int          clear_hop;
+    int          clear_low;
+    int          enable_hop;
+    int          enable_low;
+    int          disable_hop;
+    int          disable_low;
+    int          falls;
+
+    reg_write(REG_ITERATIONS, 16'd7);
+    reg_write(REG_IRQ_ENABLE, STATUS_HOP);
+    start_by_soft_reset(0.0, "workload", "", 0, 4 * 32 + 8);
+
+    // hop 0: all bits cleared at once
+    check_status(LOW_AND_HOP, LOW_AND_HOP, "short hops, hop 0, ITERATIONS_LOW kept");
+    reg_write(REG_STATUS, 16'hFFFF);
+    check_status(16'hFFFF, 16'h0000, "short hops, STATUS after writing all ones");
+    reg_write(REG_IRQ_ENABLE, 16'hFFFF);
+    reg_check(REG_IRQ_ENABLE, STATUS_BITS, "short hops, IRQ_ENABLE after writing all ones");
+    reg_write(REG_IRQ_ENABLE, STATUS_HOP);
+
+    // hop 1: the end of hop 0 sets HOP alone
+    wait_segment_cycle(HOP_CYCLES + 100 * SLOT_CYCLES);
+    hop_rise = irq_rise_cycle;
+    check(hop_rise - t0_cycle >= HOP_CYCLES && hop_rise - t0_cycle <= HOP_CYCLES + 4,
+          $sformatf("short hops: flag_irq rose %0d cycles after T0 with HOP enabled", hop_rise - t0_cycle));
+    reg_check(REG_ITERATIONS_DONE, 16'h0000, "short hops, ITERATIONS_DONE in hop 1");
+    check_status(LOW_AND_HOP, STATUS_HOP, "short hops, end of hop 0 with ITERATIONS at 7");
+    irq_latency(REG_STATUS, STATUS_HOP, 1'b0, clear_hop);
+    check(clear_hop > 0, "short hops: flag_irq did not fall on clearing HOP");
+    reg_write(REG_IRQ_ENABLE, STATUS_ITERATIONS_LOW);
+    check(flag_irq === 1'b0, "short hops: flag_irq set with ITERATIONS_LOW enabled and clear");
+
+    // hop 2: ITERATIONS_LOW sets in the cycle of HOP, and flag_irq follows
+    // one cycle later as it does for HOP
+    wait_segment_cycle(2 * HOP_CYCLES + 100 * SLOT_CYCLES);
+    low_rise = irq_rise_cycle;
+    if (low_rise <= hop_rise)
+      finish_fail("short hops: flag_irq did not rise at the end of hop 1 with ITERATIONS_LOW enabled");
+    check(low_rise == hop_rise + HOP_CYCLES,
+          $sformatf("short hops: flag_irq rose %0d cycles after the hop start with ITERATIONS_LOW enabled, %0d with HOP",
+                    low_rise - t0_cycle - 2 * HOP_CYCLES, hop_rise - t0_cycle - HOP_CYCLES));
+    reg_check(REG_ITERATIONS_DONE, 16'd7, "short hops, ITERATIONS_DONE in hop 2");
+    check_status(LOW_AND_HOP, LOW_AND_HOP, "short hops, end of hop 1 with ITERATIONS at 7");
+
+    // Enable and disable, timed against HOP
+    irq_latency(REG_IRQ_ENABLE, 16'h0000, 1'b0, disable_low);
+    irq_latency(REG_IRQ_ENABLE, STATUS_HOP, 1'b1, enable_hop);
+    irq_latency(REG_IRQ_ENABLE, 16'h0000, 1'b0, disable_hop);
+    irq_latency(REG_IRQ_ENABLE, STATUS_ITERATIONS_LOW, 1'b1, enable_low);
+    check(enable_hop > 0 && enable_low == enable_hop,
+          $sformatf("short hops: flag_irq rose %0d cycles after edge 32 enabling ITERATIONS_LOW, %0d enabling HOP",
+                    enable_low, enable_hop));
+    check(disable_hop > 0 && disable_low == disable_hop,
+          $sformatf("short hops: flag_irq fell %0d cycles after edge 32 disabling ITERATIONS_LOW, %0d disabling HOP",
+                    disable_low, disable_hop));
+    $display("[%0.1f ns] short hops: flag_irq %0d cycles after the hop start, after edge 32 %0d to clear, %0d to enable, %0d to disable",
+             $realtime, hop_rise - t0_cycle - HOP_CYCLES, clear_hop, enable_hop, disable_hop);
+
+    // Writes that keep ITERATIONS_LOW
+    falls = irq_falls;
+    reg_write(REG_STATUS, 16'h0000);
+    check_status(LOW_AND_HOP, LOW_AND_HOP, "short hops, STATUS after writing 0");
+    reg_write(REG_STATUS, STATUS_BITS & ~STATUS_ITERATIONS_LOW);
+    check_status(LOW_AND_HOP, STATUS_ITERATIONS_LOW, "short hops, STATUS after clearing bits 3 to 0");
+    check(irq_falls == falls && flag_irq === 1'b1, "short hops: flag_irq fell on a write that keeps ITERATIONS_LOW");
+
+    // Other enables only
+    reg_write(REG_IRQ_ENABLE, STATUS_BITS & ~STATUS_ITERATIONS_LOW);
+    check(flag_irq === 1'b0, "short hops: flag_irq set with ITERATIONS_LOW set and its enable clear");
+    reg_write(REG_IRQ_ENABLE, STATUS_ITERATIONS_LOW);
+    check(flag_irq === 1'b1, "short hops: flag_irq clear with ITERATIONS_LOW set and enabled");
+    reg_write(REG_ITERATIONS, 16'd8);
+
+    // hop 3: a clearing write taken in the cycle of the set. Alone it would
+    // drop flag_irq in the cycle in which the set raises it. The bit is set
+    // beforehand, so a write one cycle early or late also shows as a drop.
+    falls = irq_falls;
+    write_at_cycle(low_rise + HOP_CYCLES - clear_hop, REG_STATUS, STATUS_ITERATIONS_LOW);
+    repeat (8) @(posedge clk_core);
+    check(irq_falls == falls && flag_irq === 1'b1,
+          $sformatf("short hops: flag_irq fell in cycle %0d after the hop start, clearing write in the cycle of the set",
+                    irq_fall_cycle - t0_cycle - 3 * HOP_CYCLES));
+    check_status(LOW_AND_HOP, LOW_AND_HOP, "short hops, hop 3 after a clearing write in the cycle of the set");
+
+    // ITERATIONS_LOW cleared alone
+    irq_latency(REG_STATUS, STATUS_ITERATIONS_LOW, 1'b0, clear_low);
+    check(clear_hop > 0 && clear_low == clear_hop,
+          $sformatf("short hops: flag_irq fell %0d cycles after edge 32 clearing ITERATIONS_LOW, %0d clearing HOP",
+                    clear_low, clear_hop));
+    check_status(LOW_AND_HOP, STATUS_HOP, "short hops, STATUS after clearing ITERATIONS_LOW");
+
+    // hop 4: eight iterations leave it clear
+    last_rise = irq_rise_cycle;
+    wait_segment_cycle(4 * HOP_CYCLES + 100 * SLOT_CYCLES);
+    reg_check(REG_ITERATIONS_DONE, 16'd8, "short hops, ITERATIONS_DONE in hop 4");
+    check_status(LOW_AND_HOP, STATUS_HOP, "short hops, end of hop 3 with ITERATIONS at 8");
+    check(irq_rise_cycle == last_rise && flag_irq === 1'b0, "short hops: flag_irq rose at the end of hop 3");
   endtask
 
   task automatic read_hop_base(string what);
@@ -1238,6 +1462,7 @@
     wait_compare();
     check_no_slip("odd_frames end");
     check_control_registers("registers after four soft resets");
+    check_low(1'b0, "soft_reset end, ITERATIONS at NMAX");
   endtask
 
   // ==========================================================================
@@ -1262,6 +1487,12 @@
     shadow_reset();
     check_reset_values("spi");
 
+    // bits 15 to 5 of STATUS and IRQ_ENABLE
+    reg_write(REG_IRQ_ENABLE, 16'hFFFF);
+    reg_check(REG_IRQ_ENABLE, STATUS_BITS, "IRQ_ENABLE after writing all ones");
+    reg_write(REG_STATUS, 16'hFFFF);
+    reg_check(REG_STATUS, 16'h0000, "STATUS after writing all ones");
+
     // back-to-back writes, spi_cs_n raised right after edge 32
     cs_rise_default = 5.0;
     foreach (written[index])
@@ -1304,6 +1535,11 @@
     check(flag_irq === 1'b1, "flag_irq clear after the next hop start");
     reg_read(REG_STATUS, value);
     check((value & STATUS_HOP) != 16'h0000, $sformatf("HOP clear after a hop start, STATUS 0x%04h", value));
+    check(next_hop == 1 && shadow[REG_ITERATIONS] < 16'd8,
+          $sformatf("hop %0d with ITERATIONS %0d, expected the end of hop 0 below 8", next_hop,
+                    shadow[REG_ITERATIONS]));
+    check((value & STATUS_ITERATIONS_LOW) == 16'h0000,
+          $sformatf("ITERATIONS_LOW set at the end of hop 0 after rst_n, STATUS 0x%04h", value));
     reg_write(REG_IRQ_ENABLE, 16'h0000);
     check(flag_irq === 1'b0, "flag_irq set with IRQ_ENABLE = 0");
 
@@ -1338,6 +1574,22 @@
   realtime test_release;
   int      test_latency;
 
+  // Both bit 4s set for the next reset. The load of hop 2 takes ITERATIONS
+  // at 0, so the hop start that ends hop 2 sets ITERATIONS_LOW. That block
+  // plays in hop 3, after the compare, and its clip counts differ from the
+  // case's, so the clip checks stop with the compare.
+  task automatic raise_low_bits(string what);
+    wait_segment_cycle(HOP_CYCLES + 200 * SLOT_CYCLES);
+    reg_write(REG_ITERATIONS, 16'h0000);
+    reg_write(REG_IRQ_ENABLE, STATUS_ITERATIONS_LOW);
+    wait_compare();
+    clip_hops = clip_next_hop;
+    reg_write(REG_ITERATIONS, 16'(nmax));
+    wait_segment_cycle(3 * HOP_CYCLES + 10);
+    check_low_kept(what);
+    check(flag_irq === 1'b1, {what, ": flag_irq clear with ITERATIONS_LOW set and enabled"});
+  endtask
+
   task automatic test_resets();
     logic [15:0] unused;
     logic [15:0] value;
@@ -1369,7 +1621,7 @@
 
     // chip works afterwards
     start_by_rst_n(RESET_MIN_NS, "workload", "workload", compare, 3 * 32, 1'b1);
-    wait_compare();
+    raise_low_bits("before rst_n alone");
 
     // rst_n alone in mid-traffic, cutting an SPI read, the first frame after
     // it with spi_cs_n still low
@@ -1386,19 +1638,24 @@
     join
     spi_abort = 1'b0;
     check(spi_aborted && spi_cs_n === 1'b0, "SPI frame was not in progress at rst_n");
+    first_read_low = 1'b1;
     start_by_rst_n(RESET_MIN_NS, "workload", "workload", compare, 3 * 32, 1'b1);
+    first_read_low = 1'b0;
     check_control_registers("after rst_n alone");
-    wait_compare();
+    raise_low_bits("before soft reset alone");
 
     // soft reset alone in mid-traffic, frame 0 completing just after it
+    soft_read_low = 1'b1;
     start_by_soft_reset(0.0, "workload", "workload", compare, 3 * 32, 16);
+    soft_read_low = 1'b0;
     read_hop_base("after soft reset alone");
     reg_write(REG_IRQ_ENABLE, 16'h0003);
     reg_check(REG_IRQ_ENABLE, 16'h0003, "IRQ_ENABLE after soft reset alone");
-    reg_write(REG_IRQ_ENABLE, 16'h0000);
+    reg_write(REG_IRQ_ENABLE, STATUS_ITERATIONS_LOW);
     wait_compare();
 
     // soft reset, spi_cs_n and rst_n together
+    check_low_kept("before all resets together");
     reg_write(REG_CLIP_FLOOR, 16'd900);
     fork
       begin
@@ -1414,7 +1671,9 @@
     spi_frame(1'b0, REG_CONTROL, CONTROL_SOFT_RESET, unused, cs_rise_default);
     cs_rise_default = 60.0;
     check(rst_n === 1'b0 && spi_cs_n === 1'b1, "resets not asserted together");
+    first_read_low = 1'b1;
     start_by_rst_n(RESET_MIN_NS, "workload", "workload", compare, 3 * 32, 1'b1);
+    first_read_low = 1'b0;
     check_control_registers("after all resets together");
     wait_compare();
 
@@ -1947,11 +2206,11 @@
       "workload":    watchdog_ns = 7.0 * HOP_CYCLES * core_period;
       "delay":       watchdog_ns = 8.0 * HOP_CYCLES * core_period;
       "mute":        watchdog_ns = 6.0 * HOP_CYCLES * core_period;
-      "iterations":  watchdog_ns = 10.0 * HOP_CYCLES * core_period;
+      "iterations":  watchdog_ns = 15.0 * HOP_CYCLES * core_period;
       "drm_slip":    watchdog_ns = 5.0 * HOP_CYCLES * core_period;
       "soft_reset":  watchdog_ns = 13.0 * HOP_CYCLES * core_period;
       "spi":         watchdog_ns = 3.0 * HOP_CYCLES * core_period;
-      "resets":      watchdog_ns = (19.0 + 4.0 * (LOAD_SWEEP_LAST - LOAD_SWEEP_FIRST + 1)) * HOP_CYCLES
+      "resets":      watchdog_ns = (21.0 + 4.0 * (LOAD_SWEEP_LAST - LOAD_SWEEP_FIRST + 1)) * HOP_CYCLES
                                    * core_period;
       "clip_limits": watchdog_ns = 6.0 * HOP_CYCLES * core_period;
       "reset_spi":   watchdog_ns = 8.0 * HOP_CYCLES * core_period;
diff -ruN a/tb/rochefort_tb_pkg.sv b/tb/rochefort_tb_pkg.sv
--- a/tb/rochefort_tb_pkg.sv	2026-12-25 05:18:48.041566934 +0000
+++ b/tb/rochefort_tb_pkg.sv	2026-12-25 05:19:02.748463012 +0000
@@ -49,10 +49,12 @@
   // ==========================================================================
   // STATUS and IRQ_ENABLE bits
   // ==========================================================================
-  localparam logic [15:0] STATUS_OVERLOAD = 16'h0001;
-  localparam logic [15:0] STATUS_SLIP_AM  = 16'h0002;
-  localparam logic [15:0] STATUS_SLIP_DRM = 16'h0004;
-  localparam logic [15:0] STATUS_HOP      = 16'h0008;
+  localparam logic [15:0] STATUS_OVERLOAD       = 16'h0001;
+  localparam logic [15:0] STATUS_SLIP_AM        = 16'h0002;
+  localparam logic [15:0] STATUS_SLIP_DRM       = 16'h0004;
+  localparam logic [15:0] STATUS_HOP            = 16'h0008;
+  localparam logic [15:0] STATUS_ITERATIONS_LOW = 16'h0010;
+  localparam logic [15:0] STATUS_BITS           = 16'h001F;
   localparam logic [15:0] CONTROL_SOFT_RESET = 16'h0001;
 
   // ==========================================================================
@@ -120,7 +122,7 @@
   function automatic logic [15:0] written_value(logic [6:0] address, logic [15:0] data, int nmax);
     int value;
     case (address)
-      REG_IRQ_ENABLE:     return data & 16'h000F;
+      REG_IRQ_ENABLE:     return data & STATUS_BITS;
       REG_ITERATIONS:     return (int'(data) > nmax) ? 16'(nmax) : data;
       REG_CLIP_PEAK,
       REG_CLIP_FLOOR:     return data & 16'h7FFF;
