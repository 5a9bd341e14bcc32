// ============================================================================
// conflict_count_tb.sv : BANK_CONFLICTS counter, unit testbench
// ============================================================================

`timescale 1ns/1ps

module conflict_count_tb;

  logic        clk            = 1'b0;
  logic        rst_n          = 1'b0;
  logic        read_conflict  = 1'b0;
  logic        write_conflict = 1'b0;
  wire  [15:0] conflicts;
  wire  [7:0]  read_tag;
  wire  [7:0]  write_tag;
  wire  [3:0]  read_cycles;
  wire  [3:0]  read_spread;
  wire  [3:0]  write_cycles;
  wire  [3:0]  write_spread;

  always #5 clk = ~clk;

  fft_probe u_probe (
    .clk            (clk),
    .rst_n          (rst_n),
    .read_request   (8'd0),
    .write_request  (8'd0),
    .read_tag       (read_tag),
    .write_tag      (write_tag),
    .read_arrival   (1'b0),
    .write_arrival  (1'b0),
    .read_conflict  (read_conflict),
    .write_conflict (write_conflict),
    .read_cycles    (read_cycles),
    .read_spread    (read_spread),
    .write_cycles   (write_cycles),
    .write_spread   (write_spread),
    .conflicts      (conflicts)
  );

  // ==========================================================================
  // Checks
  // ==========================================================================
  int checks = 0;
  int errors = 0;

  task automatic expect_count(string what, int expected);
    checks++;
    if (conflicts !== 16'(expected)) begin
      errors++;
      $display("%s: BANK_CONFLICTS reads %0d, expected %0d", what, conflicts, expected);
    end
  endtask

  // Conflict flags for a number of cycles, read, write or both, then two
  // quiet cycles so that the registered flag has been counted
  task automatic conflict_cycles(int cycles, logic read, logic write);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      read_conflict  = read;
      write_conflict = write;
    end
    @(negedge clk);
    read_conflict  = 1'b0;
    write_conflict = 1'b0;
    repeat (2) @(negedge clk);
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================
  initial begin
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);
    expect_count("after reset", 0);

    // Odd counts, so that a bit set on every increment cannot cancel out
    conflict_cycles(101, 1'b1, 1'b0);
    expect_count("101 read conflict cycles", 101);
    conflict_cycles(56, 1'b0, 1'b1);
    expect_count("56 write conflict cycles", 157);
    conflict_cycles(33, 1'b1, 1'b1);
    expect_count("33 cycles with both", 190);

    // Count up to one below saturation, then across it
    conflict_cycles(65534 - 190, 1'b1, 1'b0);
    expect_count("one below saturation", 65534);
    conflict_cycles(1, 1'b0, 1'b1);
    expect_count("at saturation", 65535);
    conflict_cycles(1000, 1'b1, 1'b1);
    expect_count("1,000 cycles past saturation", 65535);

    @(negedge clk);
    rst_n = 1'b0;
    @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);
    expect_count("after a second reset", 0);
    conflict_cycles(7, 1'b1, 1'b0);
    expect_count("7 cycles after the reset", 7);

    if (checks == 0 || errors != 0) begin
      $display("CONFLICT COUNT FAIL %0d of %0d", errors, checks);
      $fatal(1, "conflict_count_tb: %0d mismatches", errors);
    end
    $display("CONFLICT COUNT PASS %0d checks", checks);
    $finish;
  end

endmodule
