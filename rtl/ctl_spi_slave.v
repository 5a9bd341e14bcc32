// ============================================================================
// ctl_spi_slave.v : SPI mode 0 slave and register handshakes
// ============================================================================
module ctl_spi_slave (
    input             spi_sclk,
    input             clk_core,
    input             test_mode,
    input             rst_n,
    input             spi_cs_n,
    input             spi_mosi,
    output reg        spi_miso,
    output reg        read_request,
    output reg [6:0]  read_address,
    input      [15:0] read_hold,
    input             read_ack,
    output reg        write_toggle,
    output reg [6:0]  write_address,
    output reg [15:0] write_data
);

    // ------------------------------------------------------------------------
    // Clock and resets
    // ------------------------------------------------------------------------
    wire spi_clock;
    wire frame_rst_n;
    wire ack_synced;

    lib_clock_mux u_clock_mux (
        .clk0   (spi_sclk),
        .clk1   (clk_core),
        .select (test_mode),
        .clk    (spi_clock)
    );

    // SCLK only runs inside a frame, so the frame state is released without a
    // synchronizer while the clock is idle. The handshake toggles and their held
    // data stay on rst_n alone, so raising spi_cs_n never makes a second write.
    // In test mode rst_n alone resets the frame state, as it does every flop.
    assign frame_rst_n = rst_n & (~spi_cs_n | test_mode);

    lib_sync u_ack_sync (
        .clk     (spi_clock),
        .reset_n (rst_n),
        .d       (read_ack),
        .q       (ack_synced)
    );

    // ------------------------------------------------------------------------
    // Edge counter and input shift
    // ------------------------------------------------------------------------
    reg [5:0]  edge_count;
    reg [7:0]  command;
    reg [14:0] data_shift;
    reg [14:0] read_shift;

    wire command_edge = edge_count < 6'd8;
    wire data_edge    = edge_count >= 6'd16 && edge_count <= 6'd30;
    wire address_done = edge_count == 6'd7;
    wire read_load    = edge_count == 6'd15;
    wire read_out     = edge_count >= 6'd16 && edge_count <= 6'd31;
    wire frame_done   = edge_count == 6'd31;
    wire read_ready   = ack_synced == read_request;

    always @(posedge spi_clock or negedge frame_rst_n) begin
        if (!frame_rst_n) begin
            edge_count <= 6'd0;
            command    <= 8'd0;
            data_shift <= 15'd0;
        end else begin
            if (edge_count != 6'd32)
                edge_count <= edge_count + 6'd1;
            if (command_edge)
                command <= {command[6:0], spi_mosi};
            if (data_edge)
                data_shift <= {data_shift[13:0], spi_mosi};
        end
    end

    // ------------------------------------------------------------------------
    // Read data out
    // ------------------------------------------------------------------------
    // Bit 15 goes out after edge 16 and bit 0 after edge 31; the shift at edge
    // 32 leaves MISO low for the rest of the frame.
    always @(posedge spi_clock or negedge frame_rst_n) begin
        if (!frame_rst_n) begin
            spi_miso   <= 1'b0;
            read_shift <= 15'd0;
        end else if (read_load) begin
            if (command[7] && read_ready)
                {spi_miso, read_shift} <= read_hold;
            else
                {spi_miso, read_shift} <= 16'd0;
        end else if (read_out) begin
            {spi_miso, read_shift} <= {read_shift, 1'b0};
        end
    end

    // ------------------------------------------------------------------------
    // Core handshakes
    // ------------------------------------------------------------------------
    always @(posedge spi_clock or negedge rst_n) begin
        if (!rst_n) begin
            read_request  <= 1'b0;
            read_address  <= 7'd0;
            write_toggle  <= 1'b0;
            write_address <= 7'd0;
            write_data    <= 16'd0;
        end else begin
            if (address_done && command[6]) begin
                read_request <= ~read_request;
                read_address <= {command[5:0], spi_mosi};
            end
            if (frame_done && !command[7]) begin
                write_toggle  <= ~write_toggle;
                write_address <= command[6:0];
                write_data    <= {data_shift, spi_mosi};
            end
        end
    end

endmodule
