// ============================================================================
// rochefort_xcheck_tb.sv  Unknown-free control outputs after reset
// ============================================================================

`timescale 1ns/1ps

module rochefort_xcheck_tb;

  localparam int HOP_CYCLES = 76800;

  // ==========================================================================
  // Pins
  // ==========================================================================
  logic        clk_core      = 1'b0;
  logic        rst_n;
  logic        i2s_am_bclk   = 1'b0;
  logic        i2s_am_lrclk  = 1'b1;
  logic        i2s_am_sdata  = 1'b0;
  logic        i2s_drm_bclk  = 1'b0;
  logic        i2s_drm_lrclk = 1'b1;
  logic        i2s_drm_sdata = 1'b0;
  logic        mute          = 1'b0;
  logic        spi_sclk      = 1'b0;
  logic        spi_cs_n      = 1'b1;
  logic        spi_mosi      = 1'b0;
  logic        test_mode     = 1'b0;
  logic        scan_en       = 1'b0;
  logic [3:0]  scan_in       = 4'h0;

  wire         spi_miso;
  wire  [13:0] out_data;
  wire         out_clk;
  wire         out_strobe;
  wire         out_sel;
  wire         flag_overload;
  wire         flag_irq;
  wire  [3:0]  scan_out;

  rochefort_chip dut (
    .clk_core      (clk_core),
    .rst_n         (rst_n),
    .i2s_am_bclk   (i2s_am_bclk),
    .i2s_am_lrclk  (i2s_am_lrclk),
    .i2s_am_sdata  (i2s_am_sdata),
    .i2s_drm_bclk  (i2s_drm_bclk),
    .i2s_drm_lrclk (i2s_drm_lrclk),
    .i2s_drm_sdata (i2s_drm_sdata),
    .mute          (mute),
    .spi_sclk      (spi_sclk),
    .spi_cs_n      (spi_cs_n),
    .spi_mosi      (spi_mosi),
    .spi_miso      (spi_miso),
    .out_data      (out_data),
    .out_clk       (out_clk),
    .out_strobe    (out_strobe),
    .out_sel       (out_sel),
    .flag_overload (flag_overload),
    .flag_irq      (flag_irq),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // ==========================================================================
  // Clocks
  // ==========================================================================
  real     period_ns = 8.6806;
  real     hops = 2.6;
  realtime core_half;
  bit      checking = 1'b0;
  bit      skip_reset = 1'b0;
  longint  unknown_cycles = 0;
  longint  checked_cycles = 0;
  longint  clock_edges = 0;
  longint  strobe_edges = 0;

  // I2S bit clocks run with silent frames, so the receivers leave reset
  task automatic i2s_frames(realtime bit_half);
    forever begin
      for (int index = 0; index < 64; index++) begin
        #(bit_half);
        i2s_am_bclk   = 1'b0;
        i2s_drm_bclk  = 1'b0;
        i2s_am_lrclk  = (index >= 32);
        i2s_drm_lrclk = (index >= 32);
        #(bit_half);
        i2s_am_bclk  = 1'b1;
        i2s_drm_bclk = 1'b1;
      end
    end
  endtask

  task automatic spi_read(logic [6:0] address);
    logic [31:0] word;
    word     = {1'b1, address, 24'h0};
    spi_cs_n = 1'b0;
    for (int index = 0; index < 32; index++) begin
      spi_mosi = word[31 - index];
      #50 spi_sclk = 1'b1;
      #50 spi_sclk = 1'b0;
    end
    #50 spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
  endtask

  // ==========================================================================
  // Unknown check on every falling core edge
  // ==========================================================================
  always @(negedge clk_core) begin
    if (checking) begin
      checked_cycles++;
      if ($isunknown({out_strobe, out_sel, out_clk, spi_miso, flag_overload, flag_irq, out_data})) begin
        unknown_cycles++;
        if (unknown_cycles <= 5)
          $display("[%0.1f ns] unknown output: strobe %b sel %b clk %b miso %b overload %b irq %b data %b",
                   $realtime, out_strobe, out_sel, out_clk, spi_miso, flag_overload, flag_irq, out_data);
      end
    end
  end

  // Outputs held at a constant level would pass the unknown check, so the
  // forwarded clock and the strobe must also be seen to rise from 0 to 1
  logic clock_last = 1'bx;
  logic strobe_last = 1'bx;
  always @(negedge clk_core) begin
    if (checking && clock_last === 1'b0 && out_clk === 1'b1)
      clock_edges++;
    if (checking && strobe_last === 1'b0 && out_strobe === 1'b1)
      strobe_edges++;
    clock_last  = out_clk;
    strobe_last = out_strobe;
  end

  // ==========================================================================
  // Run
  // ==========================================================================
  initial begin
    void'($value$plusargs("hops=%f", hops));
    skip_reset = $test$plusargs("skip_reset");
    void'($value$plusargs("period_ns=%f", period_ns));
    core_half = period_ns / 2.0;

    fork
      forever #(core_half) clk_core = ~clk_core;
      i2s_frames(18.75 * period_ns);
    join_none

    // With skip_reset, rst_n goes from unknown straight to 1 and no reset acts
    rst_n = skip_reset;
    #100;
    checking = 1'b1;
    #1000;
    rst_n = 1'b1;

    #5000;
    spi_read(7'h00);
    spi_read(7'h02);
    #(hops * HOP_CYCLES * period_ns);

    $display("%0d cycles checked, %0d with an unknown control output", checked_cycles, unknown_cycles);
    $display("%0d rising edges of out_clk, %0d of out_strobe", clock_edges, strobe_edges);
    if (unknown_cycles != 0 || checked_cycles == 0) begin
      $display("FOUR STATE FAIL");
      $error("unknown control outputs after reset");
    end else if (clock_edges == 0 || strobe_edges == 0) begin
      $display("FOUR STATE FAIL");
      $error("out_clk or out_strobe never rises");
    end else begin
      $display("FOUR STATE PASS");
    end
    $finish;
  end

endmodule
