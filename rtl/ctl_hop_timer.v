// ============================================================================
// ctl_hop_timer.v : hop, slot and phase counters
// ============================================================================
module ctl_hop_timer (
    input            clk_core,
    input            dp_rst_n,
    output reg       hop_start,
    output reg [9:0] slot,
    output reg [6:0] phase,
    output reg       take_tick,
    output reg [1:0] hop_index,
    output           hop_end
);

    localparam [6:0] LAST_PHASE = 7'd74;
    localparam [9:0] LAST_SLOT  = 10'd1023;

    wire slot_end = phase == LAST_PHASE;

    assign hop_end = slot_end && slot == LAST_SLOT;

    // The reset state is the first cycle of hop 0, so the cycle in which
    // dp_rst_n releases already carries hop_start and the first take.
    always @(posedge clk_core or negedge dp_rst_n) begin
        if (!dp_rst_n) begin
            phase     <= 7'd0;
            slot      <= 10'd0;
            hop_start <= 1'b1;
            take_tick <= 1'b1;
            hop_index <= 2'd0;
        end else begin
            phase     <= slot_end ? 7'd0 : phase + 7'd1;
            hop_start <= hop_end;
            take_tick <= slot_end && slot[4:0] == 5'd31;
            if (slot_end)
                slot <= slot + 10'd1;
            if (hop_end && hop_index != 2'd3)
                hop_index <= hop_index + 2'd1;
        end
    end

endmodule
