// ============================================================================
// scan_shift_tb.v  Shift test of the four scan chains
// ============================================================================

`timescale 1ns/1ps

module scan_shift_tb;

    localparam CHAINS     = 4;
    localparam LENGTH_MAX = 4096;

    // Scan shift runs at 25 MHz on the core clock pad
    localparam real PERIOD_NS = 40.0;

    // ------------------------------------------------------------------------
    // Pins
    // ------------------------------------------------------------------------
    reg         clk_core      = 1'b0;
    reg         rst_n         = 1'b1;
    reg         test_mode     = 1'b1;
    reg         scan_en       = 1'b1;
    reg  [3:0]  scan_in       = 4'h0;
    reg         i2s_am_bclk   = 1'b0;
    reg         i2s_am_lrclk  = 1'b0;
    reg         i2s_am_sdata  = 1'b0;
    reg         i2s_drm_bclk  = 1'b0;
    reg         i2s_drm_lrclk = 1'b0;
    reg         i2s_drm_sdata = 1'b0;
    reg         mute          = 1'b0;
    reg         spi_sclk      = 1'b0;
    reg         spi_cs_n      = 1'b1;
    reg         spi_mosi      = 1'b0;

    wire [3:0]  scan_out;
    wire [13:0] out_data;
    wire        out_clk;
    wire        out_strobe;
    wire        out_sel;
    wire        spi_miso;
    wire        flag_overload;
    wire        flag_irq;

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

    // ------------------------------------------------------------------------
    // Expected lengths and patterns
    // ------------------------------------------------------------------------
    integer expected [0:CHAINS-1];
    integer measured [0:CHAINS-1];
    integer errors   [0:CHAINS-1];
    reg     pattern  [0:CHAINS-1][0:2*LENGTH_MAX-1];
    reg     [30:0] lfsr;

    integer chain;
    integer index;
    integer cycle;
    integer length;
    integer longest;
    integer total_errors;
    integer x_count;
    reg     bit_out;
    reg     bit_in;

    // Pattern bit 0 is a 1 that marks the head after a flush of zeros, the
    // rest comes from one LFSR (x^31 + x^28 + 1) seeded per chain
    task make_patterns;
        begin
            for (chain = 0; chain < CHAINS; chain = chain + 1) begin
                lfsr = 31'h1234567 + 31'h0badcafe * chain;
                pattern[chain][0] = 1'b1;
                for (index = 1; index < 2 * LENGTH_MAX; index = index + 1) begin
                    lfsr = {lfsr[29:0], lfsr[30] ^ lfsr[27]};
                    pattern[chain][index] = lfsr[0];
                end
            end
        end
    endtask

    // Inputs change a quarter period after the rising edge, outputs are
    // sampled a quarter period before it
    task shift_cycle;
        input [3:0] value;
        begin
            #(0.25 * PERIOD_NS);
            scan_in = value;
            #(0.25 * PERIOD_NS);
            clk_core = 1'b0;
            #(0.25 * PERIOD_NS);
        end
    endtask

    task clock_edge;
        begin
            #(0.25 * PERIOD_NS);
            clk_core = 1'b1;
        end
    endtask

    // ------------------------------------------------------------------------
    // Run
    // ------------------------------------------------------------------------
    reg [3:0] value;

    initial begin
        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
            expected[chain] = 0;
            measured[chain] = -1;
            errors[chain]   = 0;
        end
        if ($value$plusargs("length0=%d", length))
            expected[0] = length;
        if ($value$plusargs("length1=%d", length))
            expected[1] = length;
        if ($value$plusargs("length2=%d", length))
            expected[2] = length;
        if ($value$plusargs("length3=%d", length))
            expected[3] = length;

        longest = 0;
        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
            if (expected[chain] < 1 || expected[chain] > LENGTH_MAX) begin
                $display("SCAN FAIL: +length%0d gives %0d, outside 1..%0d", chain, expected[chain],
                         LENGTH_MAX);
                $finish;
            end
            if (expected[chain] > longest)
                longest = expected[chain];
        end
        make_patterns;

        // Reset pulse with the clock stopped, then shift mode throughout
        rst_n = 1'b0;
        #(2.0 * PERIOD_NS);
        rst_n = 1'b1;
        #(2.0 * PERIOD_NS);

        // Flush every chain with zeros
        for (cycle = 0; cycle < longest + 8; cycle = cycle + 1) begin
            shift_cycle(4'h0);
            clock_edge;
        end

        // Pattern in, each chain's 2 x length bits followed by zeros, and
        // every bit checked at its expected cycle on the way out
        x_count = 0;
        for (cycle = 0; cycle < 3 * longest + 8; cycle = cycle + 1) begin
            for (chain = 0; chain < CHAINS; chain = chain + 1)
                value[chain] = (cycle < 2 * expected[chain]) ? pattern[chain][cycle] : 1'b0;
            shift_cycle(value);

            for (chain = 0; chain < CHAINS; chain = chain + 1) begin
                bit_out = scan_out[chain];
                if (bit_out !== 1'b0 && bit_out !== 1'b1)
                    x_count = x_count + 1;
                if (bit_out === 1'b1 && measured[chain] < 0)
                    measured[chain] = cycle;
                index  = cycle - expected[chain];
                bit_in = (index >= 0 && index < 2 * expected[chain]) ? pattern[chain][index] : 1'b0;
                if (bit_out !== bit_in) begin
                    errors[chain] = errors[chain] + 1;
                    if (errors[chain] <= 4)
                        $display("chain %0d: cycle %0d scan_out %b, expected %b (pattern bit %0d)",
                                 chain, cycle, bit_out, bit_in, index);
                end
            end
            clock_edge;
        end

        total_errors = 0;
        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
            $display("chain %0d: length %0d, head seen after %0d cycles, %0d of %0d bits wrong",
                     chain, expected[chain], measured[chain], errors[chain], 3 * longest + 8);
            if (measured[chain] != expected[chain])
                errors[chain] = errors[chain] + 1;
            total_errors = total_errors + errors[chain];
        end
        $display("%0d unknown output samples, %0d cycles shifted", x_count, 4 * longest + 16);
        if (total_errors == 0 && x_count == 0)
            $display("SCAN PASS");
        else
            $display("SCAN FAIL");
        $finish;
    end

endmodule
