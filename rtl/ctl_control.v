// ============================================================================
// ctl_control.v : control unit top
// ============================================================================
module ctl_control #(
    parameter CLIP_LANES = 2
) (
    input         clk_core,
    input         rst_n,
    input         test_mode,
    input         scan_en,
    output        core_rst_n,
    output        dp_rst_n,

    input         spi_sclk,
    input         spi_cs_n,
    input         spi_mosi,
    output        spi_miso,

    output        hop_start,
    output [9:0]  slot,
    output [6:0]  phase,
    output        take_tick,
    output [1:0]  hop_index,

    output [15:0] carrier_level,
    output [15:0] am_depth,
    output [15:0] drm_level,
    output [14:0] clip_peak,
    output [14:0] clip_floor,
    output [11:0] mask_low,
    output [11:0] mask_high,
    output [10:0] delay,

    output        pass_start,
    output [1:0]  pass_kind,
    output [2:0]  pass_stage,
    output        pass_first,
    output        load_prev_valid,
    output        load_unload_valid,
    input         pass_done,
    input  [3:0]  read_cycles,
    input  [3:0]  read_spread,
    input  [3:0]  write_cycles,
    input  [3:0]  write_spread,
    input  [15:0] conflicts,

    input         slip_am,
    input         slip_drm,
    input         overload_src,
    input         overload_pol,
    output        flag_overload,
    output        flag_irq
);

    // ------------------------------------------------------------------------
    // Iteration limit
    // ------------------------------------------------------------------------
    // Iteration lengths in core cycles for 1 to 4 clip lanes (lane count 1 in
    // the low field), as the transform engine runs them with a clip latency of
    // 7. Three lanes use the two-lane grouping.
    localparam [63:0] ITERATION_LENGTHS = {16'd6891, 16'd7403, 16'd7403, 16'd8427};
    localparam        HOP_CYCLES        = 76800;
    localparam        LOAD_CYCLES       = 800;
    localparam        ITERATIONS_FLOOR  = 8;

    function integer iteration_limit;
        input integer lanes;
        integer length;
        begin
            length          = {16'd0, ITERATION_LENGTHS[16*(lanes-1) +: 16]};
            iteration_limit = (HOP_CYCLES - LOAD_CYCLES) / length;
            if (iteration_limit < ITERATIONS_FLOOR)
                iteration_limit = ITERATIONS_FLOOR;
        end
    endfunction

    function integer bit_width;
        input integer value;
        integer i;
        begin
            bit_width = 1;
            for (i = 1; i < 31; i = i + 1)
                if (value >= (1 << i))
                    bit_width = i + 1;
        end
    endfunction

    localparam ITERATIONS_MAX   = iteration_limit(CLIP_LANES);
    localparam ITERATIONS_WIDTH = bit_width(ITERATIONS_MAX);

    // ------------------------------------------------------------------------
    // Resets
    // ------------------------------------------------------------------------
    wire soft_reset_request;
    reg  [4:0] soft_reset_count;
    reg  dp_released;

    lib_reset_sync u_core_reset_sync (
        .clk         (clk_core),
        .reset_n     (rst_n),
        .test_mode   (test_mode),
        .reset_n_out (core_rst_n)
    );

    // Soft reset pulse of 16 cycles
    always @(posedge clk_core or negedge core_rst_n) begin
        if (!core_rst_n) begin
            soft_reset_count <= 5'd0;
            dp_released      <= 1'b0;
        end else begin
            if (soft_reset_request)
                soft_reset_count <= 5'd16;
            else if (soft_reset_count != 5'd0)
                soft_reset_count <= soft_reset_count - 5'd1;
            dp_released <= soft_reset_count == 5'd0;
        end
    end

    // Test mode takes the datapath reset from the core reset, so the soft
    // reset is off and scan shifting never resets the datapath.
    lib_reset_mux u_dp_reset_select (
        .reset_n0 (dp_released),
        .reset_n1 (core_rst_n),
        .select   (test_mode),
        .reset_n  (dp_rst_n)
    );

    // ------------------------------------------------------------------------
    // SPI slave
    // ------------------------------------------------------------------------
    wire        read_request;
    wire [6:0]  read_address;
    wire [15:0] read_hold;
    wire        read_ack;
    wire        write_toggle;
    wire [6:0]  write_address;
    wire [15:0] write_data;

    ctl_spi_slave u_spi_slave (
        .spi_sclk      (spi_sclk),
        .clk_core      (clk_core),
        .test_mode     (test_mode),
        .rst_n         (rst_n),
        .spi_cs_n      (spi_cs_n),
        .spi_mosi      (spi_mosi),
        .spi_miso      (spi_miso),
        .read_request  (read_request),
        .read_address  (read_address),
        .read_hold     (read_hold),
        .read_ack      (read_ack),
        .write_toggle  (write_toggle),
        .write_address (write_address),
        .write_data    (write_data)
    );

    // ------------------------------------------------------------------------
    // Hop timer
    // ------------------------------------------------------------------------
    wire hop_end;

    ctl_hop_timer u_hop_timer (
        .clk_core  (clk_core),
        .dp_rst_n  (dp_rst_n),
        .hop_start (hop_start),
        .slot      (slot),
        .phase     (phase),
        .take_tick (take_tick),
        .hop_index (hop_index),
        .hop_end   (hop_end)
    );

    // ------------------------------------------------------------------------
    // Sequencer and counters
    // ------------------------------------------------------------------------
    wire [ITERATIONS_WIDTH-1:0] iterations;
    wire                        iteration_start;
    wire                        iteration_end;
    wire [15:0]                 iteration_cycles;
    wire [7:0]                  iterations_done;
    wire [15:0]                 hop_count;

    ctl_sequencer #(
        .ITERATIONS_WIDTH (ITERATIONS_WIDTH)
    ) u_sequencer (
        .clk_core          (clk_core),
        .dp_rst_n          (dp_rst_n),
        .hop_end           (hop_end),
        .hop_index         (hop_index),
        .iterations        (iterations),
        .pass_done         (pass_done),
        .pass_start        (pass_start),
        .pass_kind         (pass_kind),
        .pass_stage        (pass_stage),
        .pass_first        (pass_first),
        .load_prev_valid   (load_prev_valid),
        .load_unload_valid (load_unload_valid),
        .iteration_start   (iteration_start),
        .iteration_end     (iteration_end)
    );

    ctl_counters u_counters (
        .clk_core         (clk_core),
        .dp_rst_n         (dp_rst_n),
        .scan_en          (scan_en),
        .hop_end          (hop_end),
        .iteration_start  (iteration_start),
        .iteration_end    (iteration_end),
        .iteration_cycles (iteration_cycles),
        .iterations_done  (iterations_done),
        .hop_count        (hop_count)
    );

    // ------------------------------------------------------------------------
    // Register file
    // ------------------------------------------------------------------------
    ctl_registers #(
        .ITERATIONS_MAX   (ITERATIONS_MAX),
        .ITERATIONS_WIDTH (ITERATIONS_WIDTH)
    ) u_registers (
        .clk_core           (clk_core),
        .core_rst_n         (core_rst_n),
        .scan_en            (scan_en),
        .read_request       (read_request),
        .read_address       (read_address),
        .read_hold          (read_hold),
        .read_ack           (read_ack),
        .write_toggle       (write_toggle),
        .write_address      (write_address),
        .write_data         (write_data),
        .hop_event          (hop_start),
        .overload           (overload_src || overload_pol),
        .slip_am            (slip_am),
        .slip_drm           (slip_drm),
        .iteration_cycles   (iteration_cycles),
        .iterations_done    (iterations_done),
        .hop_count          (hop_count),
        .read_cycles        (read_cycles),
        .read_spread        (read_spread),
        .write_cycles       (write_cycles),
        .write_spread       (write_spread),
        .conflicts          (conflicts),
        .soft_reset_request (soft_reset_request),
        .iterations         (iterations),
        .carrier_level      (carrier_level),
        .am_depth           (am_depth),
        .drm_level          (drm_level),
        .clip_peak          (clip_peak),
        .clip_floor         (clip_floor),
        .mask_low           (mask_low),
        .mask_high          (mask_high),
        .delay              (delay),
        .flag_overload      (flag_overload),
        .flag_irq           (flag_irq)
    );

endmodule
