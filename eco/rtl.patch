--- a/rtl/clip_lane.v
+++ b/rtl/clip_lane.v
@@ -16,7 +16,9 @@
     input      [31:0] rd_data,
     output reg        wr_valid,
     output reg [10:0] wr_point,
-    output reg [31:0] wr_data
+    output reg [31:0] wr_data,
+    output reg        peak_hit,
+    output reg        floor_hit
 );
 
     localparam MODE_PASS  = 2'd0;
@@ -100,6 +102,7 @@
     reg        [30:0] square_q_1;
     reg               taper_1;
     reg               clip_1;
+    reg               first_1;
 
     always @(posedge pipe_clk or negedge dp_rst_n) begin
         if (!dp_rst_n) begin
@@ -110,6 +113,7 @@
             square_q_1 <= 31'd0;
             taper_1    <= 1'b0;
             clip_1     <= 1'b0;
+            first_1    <= 1'b0;
         end else begin
             point_1    <= point_0;
             data_i_1   <= read_i;
@@ -118,6 +122,7 @@
             square_q_1 <= read_q_square[30:0];
             taper_1    <= first_0 & ((point_0[10:8] == 3'd0) | (point_0[10:8] == 3'd7));
             clip_1     <= (point_0 >= 11'd512) & (point_0 <= 11'd1567);
+            first_1    <= first_0;
         end
     end
 
@@ -130,6 +135,7 @@
     reg        [31:0] magnitude_2;
     reg               taper_2;
     reg               clip_2;
+    reg               first_2;
 
     always @(posedge pipe_clk or negedge dp_rst_n) begin
         if (!dp_rst_n) begin
@@ -139,6 +145,7 @@
             magnitude_2 <= 32'd0;
             taper_2     <= 1'b0;
             clip_2      <= 1'b0;
+            first_2     <= 1'b0;
         end else begin
             point_2     <= point_1;
             data_i_2    <= data_i_1;
@@ -146,6 +153,7 @@
             magnitude_2 <= {1'b0, square_i_1} + {1'b0, square_q_1};
             taper_2     <= taper_1;
             clip_2      <= clip_1;
+            first_2     <= first_1;
         end
     end
 
@@ -184,6 +192,23 @@
         end
     end
 
+    // ------------------------------------------------------------------------
+    // Clip decisions of the first iteration
+    // ------------------------------------------------------------------------
+    // The flags follow next_mode's priority and are cleared by the drain
+    // cycles that keep the pipeline clock running after the last point.
+    wire counted = valid_2 & first_2 & ~taper_2 & clip_2;
+
+    always @(posedge pipe_clk or negedge dp_rst_n) begin
+        if (!dp_rst_n) begin
+            peak_hit  <= 1'b0;
+            floor_hit <= 1'b0;
+        end else begin
+            peak_hit  <= counted & above_peak;
+            floor_hit <= counted & ~above_peak & below_floor;
+        end
+    end
+
     wire [15:0] rsqrt_value;
 
     clip_rsqrt_rom u_rsqrt_rom (
--- a/rtl/clip_unit.v
+++ b/rtl/clip_unit.v
@@ -18,7 +18,9 @@
     input  [32*CLIP_LANES-1:0]  rd_data,
     output [CLIP_LANES-1:0]     wr_valid,
     output [11*CLIP_LANES-1:0]  wr_point,
-    output [32*CLIP_LANES-1:0]  wr_data
+    output [32*CLIP_LANES-1:0]  wr_data,
+    output [CLIP_LANES-1:0]     peak_hits,
+    output [CLIP_LANES-1:0]     floor_hits
 );
 
     // ------------------------------------------------------------------------
@@ -109,7 +111,9 @@
                 .rd_data      (rd_data[32*lane +: 32]),
                 .wr_valid     (wr_valid[lane]),
                 .wr_point     (wr_point[11*lane +: 11]),
-                .wr_data      (wr_data[32*lane +: 32])
+                .wr_data      (wr_data[32*lane +: 32]),
+                .peak_hit     (peak_hits[lane]),
+                .floor_hit    (floor_hits[lane])
             );
         end
     endgenerate
--- a/rtl/ctl_control.v
+++ b/rtl/ctl_control.v
@@ -43,6 +43,8 @@
     input  [3:0]  write_cycles,
     input  [3:0]  write_spread,
     input  [15:0] conflicts,
+    input  [CLIP_LANES-1:0] clip_peak_hits,
+    input  [CLIP_LANES-1:0] clip_floor_hits,
 
     input         slip_am,
     input         slip_drm,
@@ -178,6 +180,8 @@
     wire [15:0]                 iteration_cycles;
     wire [7:0]                  iterations_done;
     wire [15:0]                 hop_count;
+    wire [10:0]                 clip_peak_points;
+    wire [10:0]                 clip_floor_points;
 
     ctl_sequencer #(
         .ITERATIONS_WIDTH (ITERATIONS_WIDTH)
@@ -198,16 +202,22 @@
         .iteration_end     (iteration_end)
     );
 
-    ctl_counters u_counters (
+    ctl_counters #(
+        .CLIP_LANES (CLIP_LANES)
+    ) u_counters (
         .clk_core         (clk_core),
         .dp_rst_n         (dp_rst_n),
         .scan_en          (scan_en),
         .hop_end          (hop_end),
         .iteration_start  (iteration_start),
         .iteration_end    (iteration_end),
+        .peak_hits        (clip_peak_hits),
+        .floor_hits       (clip_floor_hits),
         .iteration_cycles (iteration_cycles),
         .iterations_done  (iterations_done),
-        .hop_count        (hop_count)
+        .hop_count        (hop_count),
+        .peak_points      (clip_peak_points),
+        .floor_points     (clip_floor_points)
     );
 
     // ------------------------------------------------------------------------
@@ -234,6 +244,8 @@
         .iteration_cycles   (iteration_cycles),
         .iterations_done    (iterations_done),
         .hop_count          (hop_count),
+        .clip_peak_points   (clip_peak_points),
+        .clip_floor_points  (clip_floor_points),
         .read_cycles        (read_cycles),
         .read_spread        (read_spread),
         .write_cycles       (write_cycles),
--- a/rtl/ctl_counters.v
+++ b/rtl/ctl_counters.v
@@ -1,16 +1,22 @@
 // ============================================================================
 // ctl_counters.v : iteration length, iteration and hop counters
 // ============================================================================
-module ctl_counters (
-    input             clk_core,
-    input             dp_rst_n,
-    input             scan_en,
-    input             hop_end,
-    input             iteration_start,
-    input             iteration_end,
-    output reg [15:0] iteration_cycles,
-    output reg [7:0]  iterations_done,
-    output reg [15:0] hop_count
+module ctl_counters #(
+    parameter CLIP_LANES = 2
+) (
+    input                  clk_core,
+    input                  dp_rst_n,
+    input                  scan_en,
+    input                  hop_end,
+    input                  iteration_start,
+    input                  iteration_end,
+    input [CLIP_LANES-1:0] peak_hits,
+    input [CLIP_LANES-1:0] floor_hits,
+    output reg [15:0]      iteration_cycles,
+    output reg [7:0]       iterations_done,
+    output reg [15:0]      hop_count,
+    output reg [10:0]      peak_points,
+    output reg [10:0]      floor_points
 );
 
     // ------------------------------------------------------------------------
@@ -47,6 +53,40 @@
     wire [15:0] iteration_length = (timer == 16'hFFFF) ? timer : timer + 16'd1;
 
     // ------------------------------------------------------------------------
+    // Clip decision counts
+    // ------------------------------------------------------------------------
+    // At most 1,056 points are counted in a hop, so 11 bits never wrap. The
+    // running counts use the free-running clock, because they count in cycles
+    // that neither the timer gate nor the event gate enables.
+    reg [10:0] peak_running;
+    reg [10:0] floor_running;
+    reg [10:0] peak_next;
+    reg [10:0] floor_next;
+    integer    lane;
+
+    always @(*) begin
+        peak_next  = peak_running;
+        floor_next = floor_running;
+        for (lane = 0; lane < CLIP_LANES; lane = lane + 1) begin
+            peak_next  = peak_next + {10'd0, peak_hits[lane]};
+            floor_next = floor_next + {10'd0, floor_hits[lane]};
+        end
+    end
+
+    always @(posedge clk_core or negedge dp_rst_n) begin
+        if (!dp_rst_n) begin
+            peak_running  <= 11'd0;
+            floor_running <= 11'd0;
+        end else if (hop_end) begin
+            peak_running  <= 11'd0;
+            floor_running <= 11'd0;
+        end else begin
+            peak_running  <= peak_next;
+            floor_running <= floor_next;
+        end
+    end
+
+    // ------------------------------------------------------------------------
     // Event counters
     // ------------------------------------------------------------------------
     reg  [7:0] hop_iterations;
@@ -65,6 +105,8 @@
             iterations_done  <= 8'd0;
             hop_iterations   <= 8'd0;
             hop_count        <= 16'd0;
+            peak_points      <= 11'd0;
+            floor_points     <= 11'd0;
         end else begin
             if (iteration_end && iteration_length > iteration_cycles)
                 iteration_cycles <= iteration_length;
@@ -73,6 +115,8 @@
                 iterations_done <= hop_iterations + {7'd0, iteration_end};
                 hop_iterations  <= 8'd0;
                 hop_count       <= hop_count + 16'd1;
+                peak_points     <= peak_next;
+                floor_points    <= floor_next;
             end else if (iteration_end) begin
                 hop_iterations <= hop_iterations + 8'd1;
             end
--- a/rtl/ctl_registers.v
+++ b/rtl/ctl_registers.v
@@ -25,6 +25,8 @@
     input      [15:0]                 iteration_cycles,
     input      [7:0]                  iterations_done,
     input      [15:0]                 hop_count,
+    input      [10:0]                 clip_peak_points,
+    input      [10:0]                 clip_floor_points,
     input      [3:0]                  read_cycles,
     input      [3:0]                  read_spread,
     input      [3:0]                  write_cycles,
@@ -70,6 +72,8 @@
     localparam [6:0] ADDRESS_WRITE_SPREAD     = 7'h16;
     localparam [6:0] ADDRESS_CONFLICTS        = 7'h17;
     localparam [6:0] ADDRESS_HOP_COUNT        = 7'h18;
+    localparam [6:0] ADDRESS_CLIP_PEAK_POINTS  = 7'h19;
+    localparam [6:0] ADDRESS_CLIP_FLOOR_POINTS = 7'h1A;
 
     localparam [15:0] CHIP_ID          = 16'h5243;
     localparam [15:0] DELAY_LIMIT      = 16'd512;
@@ -220,6 +224,8 @@
             ADDRESS_WRITE_SPREAD:     read_value = {12'd0, write_spread};
             ADDRESS_CONFLICTS:        read_value = conflicts;
             ADDRESS_HOP_COUNT:        read_value = hop_count;
+            ADDRESS_CLIP_PEAK_POINTS:  read_value = {5'd0, clip_peak_points};
+            ADDRESS_CLIP_FLOOR_POINTS: read_value = {5'd0, clip_floor_points};
             default:                  read_value = 16'd0;
         endcase
     end
--- a/rtl/rochefort_core.v
+++ b/rtl/rochefort_core.v
@@ -66,6 +66,8 @@
     wire        slip_drm;
     wire        overload_src;
     wire        overload_pol;
+    wire [CLIP_LANES-1:0] clip_peak_hits;
+    wire [CLIP_LANES-1:0] clip_floor_hits;
 
     ctl_control #(
         .CLIP_LANES (CLIP_LANES)
@@ -105,6 +107,8 @@
         .write_cycles      (write_cycles),
         .write_spread      (write_spread),
         .conflicts         (conflicts),
+        .clip_peak_hits    (clip_peak_hits),
+        .clip_floor_hits   (clip_floor_hits),
         .slip_am           (slip_am),
         .slip_drm          (slip_drm),
         .overload_src      (overload_src),
@@ -231,7 +235,9 @@
         .rd_data     (rd_data[32*CLIP_LANES-1:0]),
         .wr_valid    (clip_wr_valid),
         .wr_point    (clip_wr_point),
-        .wr_data     (clip_wr_data)
+        .wr_data     (clip_wr_data),
+        .peak_hits   (clip_peak_hits),
+        .floor_hits  (clip_floor_hits)
     );
 
     // ------------------------------------------------------------------------
