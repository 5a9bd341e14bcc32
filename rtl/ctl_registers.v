// ============================================================================
// ctl_registers.v : register file, status and SPI core side
// ============================================================================
module ctl_registers #(
    parameter ITERATIONS_MAX   = 10,
    parameter ITERATIONS_WIDTH = 4
) (
    input                             clk_core,
    input                             core_rst_n,
    input                             scan_en,

    input                             read_request,
    input      [6:0]                  read_address,
    output reg [15:0]                 read_hold,
    output reg                        read_ack,
    input                             write_toggle,
    input      [6:0]                  write_address,
    input      [15:0]                 write_data,

    input                             hop_event,
    input                             overload,
    input                             slip_am,
    input                             slip_drm,

    input      [15:0]                 iteration_cycles,
    input      [7:0]                  iterations_done,
    input      [15:0]                 hop_count,
    input      [3:0]                  read_cycles,
    input      [3:0]                  read_spread,
    input      [3:0]                  write_cycles,
    input      [3:0]                  write_spread,
    input      [15:0]                 conflicts,

    output                            soft_reset_request,
    output reg [ITERATIONS_WIDTH-1:0] iterations,
    output reg [15:0]                 carrier_level,
    output reg [15:0]                 am_depth,
    output reg [15:0]                 drm_level,
    output reg [14:0]                 clip_peak,
    output reg [14:0]                 clip_floor,
    output reg [11:0]                 mask_low,
    output reg [11:0]                 mask_high,
    output reg [10:0]                 delay,
    output                            flag_overload,
    output reg                        flag_irq
);

    // ------------------------------------------------------------------------
    // Register addresses
    // ------------------------------------------------------------------------
    localparam [6:0] ADDRESS_ID               = 7'h00;
    localparam [6:0] ADDRESS_CONTROL          = 7'h01;
    localparam [6:0] ADDRESS_STATUS           = 7'h02;
    localparam [6:0] ADDRESS_IRQ_ENABLE       = 7'h03;
    localparam [6:0] ADDRESS_ITERATIONS       = 7'h04;
    localparam [6:0] ADDRESS_CARRIER_LEVEL    = 7'h05;
    localparam [6:0] ADDRESS_AM_DEPTH         = 7'h06;
    localparam [6:0] ADDRESS_DRM_LEVEL        = 7'h07;
    localparam [6:0] ADDRESS_CLIP_PEAK        = 7'h08;
    localparam [6:0] ADDRESS_CLIP_FLOOR       = 7'h09;
    localparam [6:0] ADDRESS_MASK_LOW         = 7'h0A;
    localparam [6:0] ADDRESS_MASK_HIGH        = 7'h0B;
    localparam [6:0] ADDRESS_DELAY            = 7'h0C;
    localparam [6:0] ADDRESS_ITERATION_CYCLES = 7'h10;
    localparam [6:0] ADDRESS_ITERATIONS_DONE  = 7'h11;
    localparam [6:0] ADDRESS_ITERATIONS_MAX   = 7'h12;
    localparam [6:0] ADDRESS_READ_CYCLES      = 7'h13;
    localparam [6:0] ADDRESS_READ_SPREAD      = 7'h14;
    localparam [6:0] ADDRESS_WRITE_CYCLES     = 7'h15;
    localparam [6:0] ADDRESS_WRITE_SPREAD     = 7'h16;
    localparam [6:0] ADDRESS_CONFLICTS        = 7'h17;
    localparam [6:0] ADDRESS_HOP_COUNT        = 7'h18;

    localparam [15:0] CHIP_ID          = 16'h5243;
    localparam [15:0] DELAY_LIMIT      = 16'd512;
    localparam [15:0] ITERATIONS_LIMIT = ITERATIONS_MAX;

    // ------------------------------------------------------------------------
    // Handshake synchronizers
    // ------------------------------------------------------------------------
    wire write_synced;
    wire read_synced;
    reg  write_seen;
    reg  read_seen;

    lib_sync u_write_sync (
        .clk     (clk_core),
        .reset_n (core_rst_n),
        .d       (write_toggle),
        .q       (write_synced)
    );

    lib_sync u_read_sync (
        .clk     (clk_core),
        .reset_n (core_rst_n),
        .d       (read_request),
        .q       (read_synced)
    );

    always @(posedge clk_core or negedge core_rst_n) begin
        if (!core_rst_n) begin
            write_seen <= 1'b0;
            read_seen  <= 1'b0;
            read_ack   <= 1'b0;
        end else begin
            write_seen <= write_synced;
            read_seen  <= read_synced;
            if (read_synced != read_seen)
                read_ack <= ~read_ack;
        end
    end

    // The address and data registers on the SPI side are held from the toggle
    // until the next frame's last edge, so the core reads them directly.
    wire write_pulse = write_synced != write_seen;
    wire read_pulse  = read_synced != read_seen;

    assign soft_reset_request = write_pulse && write_address == ADDRESS_CONTROL && write_data[0];

    // ------------------------------------------------------------------------
    // Write clamps
    // ------------------------------------------------------------------------
    wire [ITERATIONS_WIDTH-1:0] iterations_clamped;
    wire [10:0]                 delay_clamped;

    assign iterations_clamped = (write_data > ITERATIONS_LIMIT) ? ITERATIONS_LIMIT[ITERATIONS_WIDTH-1:0]
                                                                : write_data[ITERATIONS_WIDTH-1:0];

    assign delay_clamped = ($signed(write_data) > $signed(DELAY_LIMIT))  ? 11'sd512  :
                           ($signed(write_data) < -$signed(DELAY_LIMIT)) ? -11'sd512 :
                                                                           write_data[10:0];

    // ------------------------------------------------------------------------
    // Settings, clocked only on writes
    // ------------------------------------------------------------------------
    wire      settings_clock;
    reg [3:0] irq_enable;

    lib_clock_gate u_settings_gate (
        .clk         (clk_core),
        .enable      (write_pulse),
        .test_enable (scan_en),
        .gated_clk   (settings_clock)
    );

    always @(posedge settings_clock or negedge core_rst_n) begin
        if (!core_rst_n) begin
            irq_enable    <= 4'd0;
            iterations    <= ITERATIONS_LIMIT[ITERATIONS_WIDTH-1:0];
            carrier_level <= 16'd12000;
            am_depth      <= 16'd52429;
            drm_level     <= 16'd16384;
            clip_peak     <= 15'd20000;
            clip_floor    <= 15'd1200;
            mask_low      <= 12'hFF6;
            mask_high     <= 12'd24;
            delay         <= 11'd0;
        end else if (write_pulse) begin
            case (write_address)
                ADDRESS_IRQ_ENABLE:    irq_enable    <= write_data[3:0];
                ADDRESS_ITERATIONS:    iterations    <= iterations_clamped;
                ADDRESS_CARRIER_LEVEL: carrier_level <= write_data;
                ADDRESS_AM_DEPTH:      am_depth      <= write_data;
                ADDRESS_DRM_LEVEL:     drm_level     <= write_data;
                ADDRESS_CLIP_PEAK:     clip_peak     <= write_data[14:0];
                ADDRESS_CLIP_FLOOR:    clip_floor    <= write_data[14:0];
                ADDRESS_MASK_LOW:      mask_low      <= write_data[11:0];
                ADDRESS_MASK_HIGH:     mask_high     <= write_data[11:0];
                ADDRESS_DELAY:         delay         <= delay_clamped;
                default:               ;
            endcase
        end
    end

    // ------------------------------------------------------------------------
    // Status and flags
    // ------------------------------------------------------------------------
    reg  [3:0] status;
    wire [3:0] status_set   = {hop_event, slip_drm, slip_am, overload};
    wire [3:0] status_clear = (write_pulse && write_address == ADDRESS_STATUS) ? write_data[3:0] : 4'd0;

    // An event in the cycle of a clearing write stays set, so none is lost
    always @(posedge clk_core or negedge core_rst_n) begin
        if (!core_rst_n) begin
            status   <= 4'd0;
            flag_irq <= 1'b0;
        end else begin
            status   <= (status & ~status_clear) | status_set;
            flag_irq <= |(status & irq_enable);
        end
    end

    assign flag_overload = status[0];

    // ------------------------------------------------------------------------
    // Read mux and holding register
    // ------------------------------------------------------------------------
    reg [15:0] read_value;

    always @(*) begin
        case (read_address)
            ADDRESS_ID:               read_value = CHIP_ID;
            ADDRESS_STATUS:           read_value = {12'd0, status};
            ADDRESS_IRQ_ENABLE:       read_value = {12'd0, irq_enable};
            ADDRESS_ITERATIONS:       read_value = {{(16 - ITERATIONS_WIDTH){1'b0}}, iterations};
            ADDRESS_CARRIER_LEVEL:    read_value = carrier_level;
            ADDRESS_AM_DEPTH:         read_value = am_depth;
            ADDRESS_DRM_LEVEL:        read_value = drm_level;
            ADDRESS_CLIP_PEAK:        read_value = {1'b0, clip_peak};
            ADDRESS_CLIP_FLOOR:       read_value = {1'b0, clip_floor};
            ADDRESS_MASK_LOW:         read_value = {{4{mask_low[11]}}, mask_low};
            ADDRESS_MASK_HIGH:        read_value = {{4{mask_high[11]}}, mask_high};
            ADDRESS_DELAY:            read_value = {{5{delay[10]}}, delay};
            ADDRESS_ITERATION_CYCLES: read_value = iteration_cycles;
            ADDRESS_ITERATIONS_DONE:  read_value = {8'd0, iterations_done};
            ADDRESS_ITERATIONS_MAX:   read_value = ITERATIONS_LIMIT;
            ADDRESS_READ_CYCLES:      read_value = {12'd0, read_cycles};
            ADDRESS_READ_SPREAD:      read_value = {12'd0, read_spread};
            ADDRESS_WRITE_CYCLES:     read_value = {12'd0, write_cycles};
            ADDRESS_WRITE_SPREAD:     read_value = {12'd0, write_spread};
            ADDRESS_CONFLICTS:        read_value = conflicts;
            ADDRESS_HOP_COUNT:        read_value = hop_count;
            default:                  read_value = 16'd0;
        endcase
    end

    wire hold_clock;

    lib_clock_gate u_hold_gate (
        .clk         (clk_core),
        .enable      (read_pulse),
        .test_enable (scan_en),
        .gated_clk   (hold_clock)
    );

    always @(posedge hold_clock or negedge core_rst_n) begin
        if (!core_rst_n)
            read_hold <= 16'd0;
        else if (read_pulse)
            read_hold <= read_value;
    end

endmodule
