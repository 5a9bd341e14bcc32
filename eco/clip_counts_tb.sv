// ============================================================================
// clip_counts_tb.sv : clip decision flags and counts, unit testbench
// ============================================================================

`timescale 1ns/1ps

module clip_counts_tb #(
  parameter int LANES = 1
);

  localparam int REPORT_LIMIT = 20;

  // ==========================================================================
  // Design
  // ==========================================================================
  logic                clk         = 1'b0;
  logic                dp_rst_n    = 1'b1;
  logic                clip_active = 1'b0;
  logic                pass_first  = 1'b0;
  logic                hop_end     = 1'b0;
  logic [14:0]         clip_peak   = '0;
  logic [14:0]         clip_floor  = '0;
  logic [LANES-1:0]    rd_valid    = '0;
  logic [11*LANES-1:0] rd_point    = '0;
  logic [32*LANES-1:0] rd_data     = '0;

  wire  [LANES-1:0]    wr_valid;
  wire  [11*LANES-1:0] wr_point;
  wire  [32*LANES-1:0] wr_data;
  wire  [LANES-1:0]    peak_hits;
  wire  [LANES-1:0]    floor_hits;
  wire  [15:0]         iteration_cycles;
  wire  [7:0]          iterations_done;
  wire  [15:0]         hop_count;
  wire  [10:0]         peak_points;
  wire  [10:0]         floor_points;

  always #5 clk = ~clk;

  clip_unit #(
    .CLIP_LANES (LANES)
  ) u_clip (
    .clk         (clk),
    .dp_rst_n    (dp_rst_n),
    .scan_en     (1'b0),
    .clip_active (clip_active),
    .pass_first  (pass_first),
    .clip_peak   (clip_peak),
    .clip_floor  (clip_floor),
    .rd_valid    (rd_valid),
    .rd_point    (rd_point),
    .rd_data     (rd_data),
    .wr_valid    (wr_valid),
    .wr_point    (wr_point),
    .wr_data     (wr_data),
    .peak_hits   (peak_hits),
    .floor_hits  (floor_hits)
  );

  ctl_counters #(
    .CLIP_LANES (LANES)
  ) u_counters (
    .clk_core         (clk),
    .dp_rst_n         (dp_rst_n),
    .scan_en          (1'b0),
    .hop_end          (hop_end),
    .iteration_start  (1'b0),
    .iteration_end    (1'b0),
    .peak_hits        (peak_hits),
    .floor_hits       (floor_hits),
    .iteration_cycles (iteration_cycles),
    .iterations_done  (iterations_done),
    .hop_count        (hop_count),
    .peak_points      (peak_points),
    .floor_points     (floor_points)
  );

  // ==========================================================================
  // Checks
  // ==========================================================================
  int    checks = 0;
  int    errors = 0;
  int    cycle  = 0;
  string label;

  function automatic void compare(string name, logic [15:0] got, logic [15:0] expected);
    checks++;
    if (got !== expected) begin
      errors++;
      if (errors <= REPORT_LIMIT)
        $display("cycle %0d %s: %s is %0h, expected %0h", cycle, label, name, got, expected);
    end
  endfunction

  // ==========================================================================
  // Vectors
  // ==========================================================================
  // Each line is one cycle. The outputs are compared and the inputs driven
  // at the falling edge, so the next rising edge samples them.
  int    file;
  int    fields;
  int    lanes;
  int    cycles;
  int    rst, active, first, hop, peak, floor;
  int    valid  [LANES];
  int    point  [LANES];
  int    data_i [LANES];
  int    data_q [LANES];
  int    expect_peak_hits, expect_floor_hits, expect_peak_points, expect_floor_points;
  string path;

  initial begin
    if (!$value$plusargs("vectors=%s", path))
      $fatal(1, "clip_counts_tb: +vectors=FILE is required");
    file = $fopen(path, "r");
    if (file == 0)
      $fatal(1, "clip_counts_tb: cannot open %s", path);
    fields = $fscanf(file, "%d %d\n", lanes, cycles);
    if (fields != 2 || lanes != LANES)
      $fatal(1, "clip_counts_tb: %s is for %0d lanes, the bench has %0d", path, lanes, LANES);

    // Reset from a falling edge, so that the gated registers clear too
    #1 dp_rst_n = 1'b0;

    while (cycle < cycles) begin
      fields = $fscanf(file, "%d %d %d %d %d %d", rst, active, first, hop, peak, floor);
      if (fields != 6)
        break;
      for (int lane = 0; lane < LANES; lane++)
        fields = $fscanf(file, "%d %d %d %d", valid[lane], point[lane], data_i[lane], data_q[lane]);
      fields = $fscanf(file, "%d %d %d %d %s\n", expect_peak_hits, expect_floor_hits,
                       expect_peak_points, expect_floor_points, label);
      if (fields != 5)
        break;

      @(negedge clk);
      compare("peak_hits", peak_hits, expect_peak_hits[15:0]);
      compare("floor_hits", floor_hits, expect_floor_hits[15:0]);
      compare("peak_points", peak_points, expect_peak_points[15:0]);
      compare("floor_points", floor_points, expect_floor_points[15:0]);

      dp_rst_n    = !rst;
      clip_active = active[0];
      pass_first  = first[0];
      hop_end     = hop[0];
      clip_peak   = peak[14:0];
      clip_floor  = floor[14:0];
      for (int lane = 0; lane < LANES; lane++) begin
        rd_valid[lane]          = valid[lane][0];
        rd_point[11*lane +: 11] = point[lane][10:0];
        rd_data[32*lane +: 32]  = {data_i[lane][15:0], data_q[lane][15:0]};
      end
      cycle++;
    end
    $fclose(file);

    if (cycle != cycles) begin
      errors++;
      $display("clip_counts_tb: %s ends at cycle %0d of %0d", path, cycle, cycles);
    end

    if (checks == 0 || errors != 0) begin
      $display("CLIP COUNTS FAIL %0d of %0d, LANES %0d", errors, checks, LANES);
      $fatal(1, "clip_counts_tb: %0d mismatches", errors);
    end
    $display("CLIP COUNTS PASS %0d checks, LANES %0d", checks, LANES);
    $finish;
  end

endmodule
