// ============================================================================
// fft_probe.v : bank latency probe and conflict counter
// ============================================================================
module fft_probe (
    input             clk,
    input             rst_n,

    input      [7:0]  read_request,
    input      [7:0]  write_request,
    output     [7:0]  read_tag,
    output     [7:0]  write_tag,
    input             read_arrival,
    input             write_arrival,

    input             read_conflict,
    input             write_conflict,

    output reg [3:0]  read_cycles,
    output reg [3:0]  read_spread,
    output reg [3:0]  write_cycles,
    output reg [3:0]  write_spread,
    output reg [15:0] conflicts
);

    // ------------------------------------------------------------------------
    // Read token
    // ------------------------------------------------------------------------
    // One token at a time rides with a real access through one bank. The
    // count starts at 1 when the token enters the bank's first register,
    // one edge after the address generation register, and is taken when the
    // token reaches the butterfly input register.
    reg       read_busy;
    reg [2:0] read_bank;
    reg [3:0] read_count;
    reg [3:0] read_least;
    reg       read_seen;

    wire [7:0] read_target = 8'd1 << read_bank;
    wire       read_launch = ~read_busy & |(read_request & read_target);
    wire       read_lost   = read_busy & (read_count == 4'd15);
    wire       read_done   = read_busy & (read_arrival | read_lost);

    assign read_tag = read_busy ? 8'd0 : read_target;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_busy   <= 1'b0;
            read_bank   <= 3'd0;
            read_count  <= 4'd0;
            read_cycles <= 4'd0;
            read_least  <= 4'd15;
            read_seen   <= 1'b0;
        end else if (read_launch) begin
            read_busy  <= 1'b1;
            read_count <= 4'd1;
        end else if (read_done) begin
            read_busy  <= 1'b0;
            read_bank  <= read_bank + 3'd1;
            read_seen  <= 1'b1;
            if (read_count > read_cycles)
                read_cycles <= read_count;
            if (read_count < read_least)
                read_least <= read_count;
        end else if (read_busy) begin
            read_count <= read_count + 4'd1;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            read_spread <= 4'd0;
        else if (read_seen)
            read_spread <= read_cycles - read_least;
    end

    // ------------------------------------------------------------------------
    // Write token
    // ------------------------------------------------------------------------
    // The count starts at 1 in the write crossbar register and is taken from
    // the flop that shares the memory's capture edge.
    reg       write_busy;
    reg [2:0] write_bank;
    reg [3:0] write_count;
    reg [3:0] write_least;
    reg       write_seen;

    wire [7:0] write_target = 8'd1 << write_bank;
    wire       write_launch = ~write_busy & |(write_request & write_target);
    wire       write_lost   = write_busy & (write_count == 4'd15);
    wire       write_done   = write_busy & (write_arrival | write_lost);

    assign write_tag = write_busy ? 8'd0 : write_target;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_busy   <= 1'b0;
            write_bank   <= 3'd0;
            write_count  <= 4'd0;
            write_cycles <= 4'd0;
            write_least  <= 4'd15;
            write_seen   <= 1'b0;
        end else if (write_launch) begin
            write_busy  <= 1'b1;
            write_count <= 4'd1;
        end else if (write_done) begin
            write_busy  <= 1'b0;
            write_bank  <= write_bank + 3'd1;
            write_seen  <= 1'b1;
            if (write_count > write_cycles)
                write_cycles <= write_count;
            if (write_count < write_least)
                write_least <= write_count;
        end else if (write_busy) begin
            write_count <= write_count + 4'd1;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            write_spread <= 4'd0;
        else if (write_seen)
            write_spread <= write_cycles - write_least;
    end

    // ------------------------------------------------------------------------
    // Conflict counter
    // ------------------------------------------------------------------------
    reg conflict_seen;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            conflict_seen <= 1'b0;
            conflicts     <= 16'd0;
        end else begin
            conflict_seen <= read_conflict | write_conflict;
            if (conflict_seen && conflicts != 16'hFFFF)
                conflicts <= conflicts + 16'd1;
        end
    end

endmodule
