--- a/tb/rochefort_tb.sv
+++ b/tb/rochefort_tb.sv
@@ -275,8 +275,10 @@
     end
     compare_case     = name;
     compare_slots    = 0;
+    clip_hops        = 0;
     if (name != "" && slots != 0) begin
       load_expected(name, slots);
+      load_clip_points(name);
       compare_slots = (slots < 0) ? expected_count : slots;
     end
     segment_words    = 0;
@@ -297,6 +299,7 @@
 
   task automatic wait_compare();
     longint limit;
+    clip_check_before(segment_time(longint'(compare_slots) * SLOT_CYCLES));
     limit = longint'(compare_slots) * SLOT_CYCLES + 4 * HOP_CYCLES;
     for (longint count = 0; count < limit && !compare_finished; count++)
       @(posedge clk_core);
@@ -313,6 +316,7 @@
   endfunction
 
   task automatic wait_segment_cycle(longint cycles);
+    clip_check_before(segment_time(cycles));
     wait_until(segment_time(cycles) + 0.3 * core_period);
   endtask
 
@@ -698,6 +702,8 @@
   endtask
 
 
+  bit first_read_clip = 1'b0;
+
   // rst_n low for width, then a segment timed from its release. A caller
   // that has already asserted rst_n sets reset_assert_time.
   task automatic start_by_rst_n(realtime width, string frames_case, string expected_case,
@@ -738,7 +744,12 @@
 
     fork
       begin
-        if (spi_first) begin
+        if (spi_first && first_read_clip) begin
+          spi_frame(1'b1, REG_CLIP_PEAK_POINTS, 16'h0000, value, cs_rise_default);
+          check(value === 16'h0000, $sformatf("first SPI read after rst_n gives CLIP_PEAK_POINTS %0d", value));
+          spi_frame(1'b1, REG_CLIP_FLOOR_POINTS, 16'h0000, value, cs_rise_default);
+          check(value === 16'h0000, $sformatf("second SPI read after rst_n gives CLIP_FLOOR_POINTS %0d", value));
+        end else if (spi_first) begin
           spi_frame(1'b1, REG_ID, 16'h0000, value, cs_rise_default);
           check(value === ID_VALUE, $sformatf("first SPI read after rst_n gives 0x%04h", value));
         end
@@ -763,6 +774,7 @@
     if (edge_time == 0.0)
       edge_time = next_core_edge($realtime + frame_lead + 3.0 * TAKE_CYCLES * core_period)
                   + 0.4 * core_period;
+    clip_check_before(edge_time - frame_lead - 2.5 * TAKE_CYCLES * core_period);
     wait_until(edge_time - frame_lead - 2.5 * TAKE_CYCLES * core_period);
     i2s_stop(1'b0);
     if (frames_case != "")
@@ -773,6 +785,7 @@
     if (frames_case != "")
       i2s_start(frames, 1'b1);
 
+    clip_check_before(edge_time - SPI_SETUP_NS - 31.0 * SPI_PERIOD_NS);
     wait_until(edge_time - SPI_SETUP_NS - 31.0 * SPI_PERIOD_NS);
     restart_at_edge32(expected_case, slots);
     spi_frame(1'b0, REG_CONTROL, CONTROL_SOFT_RESET, unused, cs_rise_default);
@@ -825,6 +838,8 @@
     for (int address = REG_ITERATION_CYCLES; address <= REG_BANK_CONFLICTS; address++)
       if (address != REG_ITERATIONS_MAX)
         reg_check(7'(address), 16'h0000, {what, ", counters in hop 0"});
+    reg_check(REG_CLIP_PEAK_POINTS, 16'h0000, {what, ", counters in hop 0"});
+    reg_check(REG_CLIP_FLOOR_POINTS, 16'h0000, {what, ", counters in hop 0"});
     reg_read(REG_HOP_COUNT, value);
     hop_count_base = int'(value);
     check(value <= 16'd1, $sformatf("%s: HOP_COUNT reads %0d in hop 0", what, value));
@@ -864,6 +879,79 @@
   endtask
 
   // ==========================================================================
+  // Clip activity
+  // ==========================================================================
+  localparam int CLIP_HOP_DEPTH   = 16;
+  localparam int CLIP_READ_OPEN   = 300;
+  localparam int CLIP_READ_CLOSE  = 600;
+  localparam int CLIP_READ_CYCLES = 800;
+
+  logic [31:0] clip_expected [0:CLIP_HOP_DEPTH-1];
+  int          clip_hops = 0;
+  int          clip_next_hop = 0;
+  string       clip_case = "";
+  int          clip_checked = 0;
+  int          clip_missed = 0;
+
+  // Line n holds {CLIP_PEAK_POINTS, CLIP_FLOOR_POINTS} read during hop n
+  task automatic load_clip_points(string name);
+    string path;
+    path = case_file(name, "clip_points.hex");
+    for (int index = 0; index < CLIP_HOP_DEPTH; index++)
+      clip_expected[index] = 32'hFFFF_FFFF;
+    if (!file_exists(path))
+      finish_fail($sformatf("%s is missing", path));
+    $readmemh(path, clip_expected);
+    clip_hops = 0;
+    while (clip_hops < CLIP_HOP_DEPTH && clip_expected[clip_hops] !== 32'hFFFF_FFFF)
+      clip_hops++;
+    if (clip_hops < 3)
+      finish_fail($sformatf("%s holds %0d hops", path, clip_hops));
+    clip_case     = name;
+    clip_next_hop = 0;
+  endtask
+
+  task automatic check_clip_registers(logic [15:0] peak, logic [15:0] floor, string what);
+    logic [15:0] value;
+    reg_read(REG_CLIP_PEAK_POINTS, value);
+    check(value === peak && value <= CLIP_REGION_POINTS,
+          $sformatf("%s: CLIP_PEAK_POINTS reads %0d, expected %0d", what, value, peak));
+    reg_read(REG_CLIP_FLOOR_POINTS, value);
+    check(value === floor && value <= CLIP_REGION_POINTS,
+          $sformatf("%s: CLIP_FLOOR_POINTS reads %0d, expected %0d", what, value, floor));
+  endtask
+
+  // The hops of the running segment are checked in order, each with one read
+  // of both registers that starts at least CLIP_READ_OPEN cycles after the
+  // hop start and CLIP_READ_CLOSE cycles before the next one. A check is
+  // made only where it ends before the deadline, so it never delays the
+  // step that the caller waits for. A hop whose time has gone by is missed.
+  task automatic clip_check_before(realtime deadline);
+    realtime start;
+    realtime close;
+    int      hop;
+    while (clip_hops > 0 && monitor_state == MONITOR_LIVE && clip_next_hop < clip_hops) begin
+      hop   = clip_next_hop;
+      start = segment_time(longint'(hop) * HOP_CYCLES + CLIP_READ_OPEN);
+      close = segment_time(longint'(hop + 1) * HOP_CYCLES - CLIP_READ_CLOSE);
+      if (start < $realtime)
+        start = $realtime;
+      if (start > close) begin
+        clip_missed++;
+        clip_next_hop++;
+        continue;
+      end
+      if (start + CLIP_READ_CYCLES * core_period > deadline)
+        break;
+      wait_until(start);
+      check_clip_registers(clip_expected[hop][31:16], clip_expected[hop][15:0],
+                           $sformatf("%s hop %0d", clip_case, hop));
+      clip_checked++;
+      clip_next_hop++;
+    end
+  endtask
+
+  // ==========================================================================
   // workload
   // ==========================================================================
   // By the end of the first iteration of hop 1 the probe has measured every
@@ -960,6 +1048,7 @@
           $sformatf("bank_write_spread %0d above %0d", write_spread, BANK_WRITE_SPREAD_LIMIT));
     check(conflicts <= BANK_CONFLICTS_LIMIT,
           $sformatf("bank_conflicts %0d above %0d", conflicts, BANK_CONFLICTS_LIMIT));
+    check(clip_checked == 6, $sformatf("clip registers checked in %0d of the 6 hops", clip_checked));
   endtask
 
   // ==========================================================================
@@ -1376,6 +1465,52 @@
     test_mode = 1'b0;
     #(RESET_MIN_NS);
     rst_n = 1'b1;
+
+    clip_reset_sweep();
+  endtask
+
+  // Pin reset and soft reset in each cycle around the hop start that loads
+  // the clip registers with the counts of the first block, each followed by
+  // the first read of both registers. Each position needs a new segment,
+  // which reaches that hop start two hops after its own reset, so the sweep
+  // stops two cycles either side to keep the bench within its time budget.
+  localparam int LOAD_SWEEP_FIRST = -2;
+  localparam int LOAD_SWEEP_LAST  = 2;
+  localparam int SWEEP_SLOTS      = 2 * HOP_SLOTS - 1;
+  localparam int SWEEP_FRAMES     = 2 * 32 + 8;
+
+  task automatic clip_reset_sweep();
+    realtime fall;
+    realtime edge_time;
+    realtime planned_t0;
+    string   what;
+
+    start_by_rst_n(RESET_MIN_NS, "workload", "workload", SWEEP_SLOTS, SWEEP_FRAMES, 1'b0);
+    for (int step = LOAD_SWEEP_FIRST; step <= LOAD_SWEEP_LAST; step++) begin
+      // rst_n falling in cycle step of hop 2
+      wait_compare();
+      fall = segment_time(2 * HOP_CYCLES + step) + 0.4 * core_period;
+      wait_until(fall);
+      monitor_state     = MONITOR_OFF;
+      rst_n             = 1'b0;
+      reset_assert_time = $realtime;
+      first_read_clip   = 1'b1;
+      start_by_rst_n(RESET_MIN_NS, "workload", "workload", SWEEP_SLOTS, SWEEP_FRAMES, 1'b1);
+      first_read_clip   = 1'b0;
+
+      // Soft reset pulse starting in cycle step of hop 2. The pulse ends
+      // soft_latency cycles after the edge that follows edge 32, and T0 is
+      // the first cycle after it.
+      what       = $sformatf("first read after a soft reset starting %0d cycles from the load", step);
+      edge_time  = segment_time(2 * HOP_CYCLES + step + 16 - 1 - soft_latency) + 0.4 * core_period;
+      planned_t0 = segment_time(2 * HOP_CYCLES + step + 16);
+      start_by_soft_reset(edge_time, "workload", "workload", SWEEP_SLOTS, SWEEP_FRAMES);
+      check(same_edge(t0_time, planned_t0), $sformatf("%s: pulse %0.1f core cycles off", what,
+                                                      (t0_time - planned_t0) / core_period));
+      check_clip_registers(16'h0000, 16'h0000, what);
+    end
+    $display("SWEEP clip registers: %0d rst_n and %0d soft reset positions around the load of hop 2",
+             LOAD_SWEEP_LAST - LOAD_SWEEP_FIRST + 1, LOAD_SWEEP_LAST - LOAD_SWEEP_FIRST + 1);
   endtask
 
   // ==========================================================================
@@ -1687,6 +1822,115 @@
   endtask
 
   // ==========================================================================
+  // Reads at the load
+  // ==========================================================================
+  // The read request reaches the core through a synchronizer, so the bench
+  // places edge 8 of the frame and not the core cycle of the request.
+  // LOAD_READ_EDGE is the first position of edge 8, in core cycles from the
+  // hop start, that returns the value loaded there. One cycle earlier the
+  // request meets the load and returns the old value. HOP_COUNT and
+  // ITERATIONS_DONE confirm the position, and the clip registers must switch
+  // between the same two positions, because all load in one cycle.
+  localparam int LOAD_READ_EDGE = -2;
+
+  task automatic read_at_hop_start(int hop, int edge8, logic [6:0] address, output logic [15:0] value);
+    realtime start;
+    start = segment_time(longint'(hop) * HOP_CYCLES + edge8) + 0.4 * core_period
+            - SPI_SETUP_NS - 7.0 * SPI_PERIOD_NS;
+    clip_check_before(start);
+    wait_until(start);
+    reg_read(address, value);
+  endtask
+
+  task automatic check_at_hop_start(int hop, bit meets_load, logic [6:0] address, logic [15:0] want,
+                                    logic [15:0] other, string what);
+    logic [15:0] value;
+    check(want !== other, $sformatf("%s: old and new value are both %0d", what, want));
+    read_at_hop_start(hop, meets_load ? LOAD_READ_EDGE - 1 : LOAD_READ_EDGE, address, value);
+    check(value === want, $sformatf("%s: register 0x%02h reads %0d with edge 8 %0d cycles from the start of hop %0d, expected %0d",
+                                    what, address, value, meets_load ? LOAD_READ_EDGE - 1 : LOAD_READ_EDGE,
+                                    hop, want));
+  endtask
+
+  // ==========================================================================
+  // clip_peak
+  // ==========================================================================
+  // The middle of the first clip pass, which follows the load pass
+  localparam int FIRST_CLIP_MIDDLE = 1800;
+
+  task automatic test_clip_peak();
+    realtime edge_time;
+    realtime planned_t0;
+
+    power_up();
+    reg_write(REG_CLIP_PEAK_POINTS, 16'hFFFF);
+    reg_write(REG_CLIP_FLOOR_POINTS, 16'hFFFF);
+    check_clip_registers(16'h0000, 16'h0000, "clip registers after writes in hop 0");
+    reg_write(REG_CLIP_PEAK, 16'd12000);
+    check_control_registers("clip_peak registers");
+
+    // Sources stop after hop 3, whose raw hop is the last that the checks use
+    start_by_soft_reset(0.0, "clip_peak", "clip_peak", 5 * HOP_SLOTS + 8, 4 * 32 + 4);
+    read_hop_base("clip_peak");
+    check_at_hop_start(2, 1'b1, REG_HOP_COUNT, 16'(hop_count_base + 1), 16'(hop_count_base + 2),
+                       "HOP_COUNT at the load");
+    check_at_hop_start(3, 1'b0, REG_CLIP_PEAK_POINTS, clip_expected[3][31:16], clip_expected[2][31:16],
+                       "CLIP_PEAK_POINTS after the load");
+    check_at_hop_start(4, 1'b1, REG_CLIP_PEAK_POINTS, clip_expected[3][31:16], clip_expected[4][31:16],
+                       "CLIP_PEAK_POINTS at the load");
+    check_at_hop_start(5, 1'b0, REG_HOP_COUNT, 16'(hop_count_base + 5), 16'(hop_count_base + 4),
+                       "HOP_COUNT after the load");
+
+    // soft reset in mid-pass, pulse starting in cycle FIRST_CLIP_MIDDLE of hop 5
+    edge_time  = segment_time(5 * HOP_CYCLES + FIRST_CLIP_MIDDLE + 16 - 1 - soft_latency) + 0.4 * core_period;
+    planned_t0 = segment_time(5 * HOP_CYCLES + FIRST_CLIP_MIDDLE + 16);
+    start_by_soft_reset(edge_time, "clip_peak", "clip_peak", 2 * HOP_SLOTS + 16, 2 * 32 + 8);
+    check(same_edge(t0_time, planned_t0), $sformatf("clip_peak soft reset pulse %0.1f core cycles off",
+                                                    (t0_time - planned_t0) / core_period));
+    check(clip_checked == 6, $sformatf("clip registers checked in %0d of hops 0 to 5", clip_checked));
+
+    // rst_n in mid-pass in hop 2, which restores the workload's registers
+    wait_segment_cycle(2 * HOP_CYCLES + FIRST_CLIP_MIDDLE);
+    check(clip_checked == 9, $sformatf("clip registers checked in %0d of 9 hops", clip_checked));
+    monitor_state     = MONITOR_OFF;
+    rst_n             = 1'b0;
+    reset_assert_time = $realtime;
+    first_read_clip   = 1'b1;
+    start_by_rst_n(RESET_MIN_NS, "workload", "workload", 2 * HOP_SLOTS + 24, 2 * 32 + 8, 1'b1);
+    first_read_clip   = 1'b0;
+    wait_compare();
+    check(clip_checked == 12, $sformatf("clip registers checked in %0d of 12 hops", clip_checked));
+  endtask
+
+  // ==========================================================================
+  // clip_floor
+  // ==========================================================================
+  // The load of hop 3 takes ITERATIONS = 0, so hop 4 reads 0 after a hop
+  // with floor points on each side
+  task automatic test_clip_floor();
+    power_up();
+    reg_write(REG_CLIP_FLOOR, 16'd9000);
+    check_control_registers("clip_floor registers");
+
+    start_by_soft_reset(0.0, "clip_floor", "clip_floor", -1, 6 * 32 + 2);
+    read_hop_base("clip_floor");
+    check_at_hop_start(2, 1'b1, REG_ITERATIONS_DONE, 16'd0, 16'(nmax), "ITERATIONS_DONE at the load");
+    wait_segment_cycle(2 * HOP_CYCLES + 500 * SLOT_CYCLES);
+    reg_write(REG_ITERATIONS, 16'd0);
+    check_at_hop_start(3, 1'b0, REG_CLIP_FLOOR_POINTS, clip_expected[3][15:0], clip_expected[2][15:0],
+                       "CLIP_FLOOR_POINTS after the load");
+    wait_segment_cycle(3 * HOP_CYCLES + 500 * SLOT_CYCLES);
+    reg_write(REG_ITERATIONS, 16'd9);
+    check_at_hop_start(4, 1'b1, REG_CLIP_FLOOR_POINTS, clip_expected[3][15:0], clip_expected[4][15:0],
+                       "CLIP_FLOOR_POINTS at the load");
+    check_at_hop_start(5, 1'b0, REG_ITERATIONS_DONE, 16'd9, 16'd0, "ITERATIONS_DONE after the load");
+    wait_compare();
+    clip_check_before(segment_time(6 * HOP_CYCLES + 2 * CLIP_READ_CYCLES));
+    check(clip_checked == 7, $sformatf("clip registers checked in %0d of the 7 hops", clip_checked));
+    check_no_slip("clip_floor end");
+  endtask
+
+  // ==========================================================================
   // Run
   // ==========================================================================
   initial begin
@@ -1707,10 +1951,14 @@
       "drm_slip":    watchdog_ns = 5.0 * HOP_CYCLES * core_period;
       "soft_reset":  watchdog_ns = 13.0 * HOP_CYCLES * core_period;
       "spi":         watchdog_ns = 3.0 * HOP_CYCLES * core_period;
-      "resets":      watchdog_ns = 15.0 * HOP_CYCLES * core_period;
+      "resets":      watchdog_ns = (19.0 + 4.0 * (LOAD_SWEEP_LAST - LOAD_SWEEP_FIRST + 1)) * HOP_CYCLES
+                                   * core_period;
       "clip_limits": watchdog_ns = 6.0 * HOP_CYCLES * core_period;
       "reset_spi":   watchdog_ns = 8.0 * HOP_CYCLES * core_period;
       "reset_i2s":   watchdog_ns = 60.0 * HOP_CYCLES * core_period;
+      "mute_slip":   watchdog_ns = 11.0 * HOP_CYCLES * core_period;
+      "clip_peak":   watchdog_ns = 13.0 * HOP_CYCLES * core_period;
+      "clip_floor":  watchdog_ns = 9.0 * HOP_CYCLES * core_period;
       default:       finish_fail("unknown test");
     endcase
 
@@ -1737,11 +1985,19 @@
       "clip_limits": test_clip_limits();
       "reset_spi":   test_reset_spi();
       "reset_i2s":   test_reset_i2s();
+      "mute_slip": begin
+        test_mute();
+        test_drm_slip();
+      end
+      "clip_peak":   test_clip_peak();
+      "clip_floor":  test_clip_floor();
       default:       ;
     endcase
 
     i2s_stop(1'b1);
     monitor_stop_compare();
+    $display("test %s: clip registers checked in %0d hops, %0d hops missed", test_name, clip_checked,
+             clip_missed);
     $display("test %s: %0d checks, %0d errors, %0.1f us simulated", test_name, check_count,
              error_count, $realtime / 1000.0);
     if (error_count == 0 && check_count > 0)
--- a/tb/rochefort_tb_pkg.sv
+++ b/tb/rochefort_tb_pkg.sv
@@ -31,6 +31,8 @@
   localparam logic [6:0] REG_BANK_WRITE_SPREAD = 7'h16;
   localparam logic [6:0] REG_BANK_CONFLICTS   = 7'h17;
   localparam logic [6:0] REG_HOP_COUNT        = 7'h18;
+  localparam logic [6:0] REG_CLIP_PEAK_POINTS = 7'h19;
+  localparam logic [6:0] REG_CLIP_FLOOR_POINTS = 7'h1A;
 
   // ==========================================================================
   // Reset values
@@ -76,6 +78,7 @@
   localparam int BANK_WRITE_CYCLES_LIMIT  = 4;
   localparam int BANK_WRITE_SPREAD_LIMIT  = 0;
   localparam int BANK_CONFLICTS_LIMIT     = 0;
+  localparam int CLIP_REGION_POINTS       = 1056;
 
   // ==========================================================================
   // Interface timing, in ns
@@ -90,7 +93,7 @@
   // Register map rules
   // ==========================================================================
   function automatic bit is_listed(logic [6:0] address);
-    return (address <= 7'h0C) || (address >= 7'h10 && address <= 7'h18);
+    return (address <= 7'h0C) || (address >= 7'h10 && address <= 7'h1A);
   endfunction
 
   function automatic bit is_control(logic [6:0] address);
