// ============================================================================
// src_input_fifo.v : frame handover and four-entry input FIFO
// ============================================================================
module src_input_fifo #(
    parameter WIDTH = 16
) (
    input                  clk,
    input                  core_rst_n,
    input                  dp_rst_n,
    input                  scan_en,
    input                  frame_toggle,
    input      [WIDTH-1:0] frame_data,
    input                  take,
    output reg [WIDTH-1:0] sample,
    output reg             slip
);

    // ------------------------------------------------------------------------
    // Frame handover
    // ------------------------------------------------------------------------
    wire toggle_synced;
    reg  toggle_seen;

    lib_sync u_toggle_sync (
        .clk     (clk),
        .reset_n (core_rst_n),
        .d       (frame_toggle),
        .q       (toggle_synced)
    );

    // Kept out of the datapath reset so that a frame in flight is never seen twice
    always @(posedge clk or negedge core_rst_n) begin
        if (!core_rst_n)
            toggle_seen <= 1'b0;
        else
            toggle_seen <= toggle_synced;
    end

    // Frames reported during a datapath reset are dropped
    wire arrival = (toggle_synced ^ toggle_seen) & dp_rst_n;

    // ------------------------------------------------------------------------
    // Queue state
    // ------------------------------------------------------------------------
    reg [1:0] write_pointer;
    reg [1:0] read_pointer;
    reg [2:0] count;
    reg       primed;
    reg [WIDTH-1:0] storage [0:3];

    wire full  = count[2];
    wire empty = count == 3'd0;
    wire write = arrival & ~full;
    wire pop   = take & primed & ~empty;

    always @(posedge clk or negedge dp_rst_n) begin
        if (!dp_rst_n) begin
            write_pointer <= 2'd0;
            read_pointer  <= 2'd0;
            count         <= 3'd0;
            primed        <= 1'b0;
            slip          <= 1'b0;
            sample        <= {WIDTH{1'b0}};
        end else begin
            if (write)
                write_pointer <= write_pointer + 2'd1;
            if (pop)
                read_pointer <= read_pointer + 2'd1;
            if (write & ~pop)
                count <= count + 3'd1;
            else if (pop & ~write)
                count <= count - 3'd1;
            if (count[1])
                primed <= 1'b1;
            slip <= (arrival & full) | (take & primed & empty);
            if (pop)
                sample <= storage[read_pointer];
        end
    end

    // ------------------------------------------------------------------------
    // Storage
    // ------------------------------------------------------------------------
    wire storage_clk;

    lib_clock_gate u_storage_gate (
        .clk         (clk),
        .enable      (write),
        .test_enable (scan_en),
        .gated_clk   (storage_clk)
    );

    always @(posedge storage_clk)
        storage[write_pointer] <= frame_data;

endmodule
