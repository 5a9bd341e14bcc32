// ============================================================================
// src_i2s_receiver.v : I2S frame receiver on its own bit clock
// ============================================================================
module src_i2s_receiver (
    input             bclk,
    input             reset_n,
    input             lrclk,
    input             sdata,
    output reg        frame_toggle,
    output reg [31:0] frame_data
);

    reg        lrclk_last;
    reg [4:0]  bit_count;
    reg [15:0] shift;
    reg [15:0] left_sample;
    reg        left_valid;

    wire slot_start = lrclk != lrclk_last;
    wire data_bit   = bit_count < 5'd16;
    wire slot_done  = bit_count == 5'd23;

    // Slot position
    // The count waits at 31 after reset, so nothing is shifted before the first word clock edge.
    always @(posedge bclk or negedge reset_n) begin
        if (!reset_n) begin
            lrclk_last <= 1'b0;
            bit_count  <= 5'd31;
        end else begin
            lrclk_last <= lrclk;
            if (slot_start)
                bit_count <= 5'd0;
            else if (bit_count != 5'd31)
                bit_count <= bit_count + 5'd1;
        end
    end

    // Top 16 of the 24 data bits
    always @(posedge bclk or negedge reset_n) begin
        if (!reset_n)
            shift <= 16'd0;
        else if (!slot_start && data_bit)
            shift <= {shift[14:0], sdata};
    end

    // Frame assembly
    // A right slot only completes a frame after a whole left slot, so no torn frame leaves.
    always @(posedge bclk or negedge reset_n) begin
        if (!reset_n) begin
            left_sample  <= 16'd0;
            left_valid   <= 1'b0;
            frame_toggle <= 1'b0;
            frame_data   <= 32'd0;
        end else if (slot_start) begin
            if (!lrclk)
                left_valid <= 1'b0;
        end else if (slot_done) begin
            if (!lrclk_last) begin
                left_sample <= shift;
                left_valid  <= 1'b1;
            end else if (left_valid) begin
                frame_data   <= {left_sample, shift};
                frame_toggle <= ~frame_toggle;
                left_valid   <= 1'b0;
            end
        end
    end

endmodule
