// ============================================================================
// fft_address_generator.v : read groups of every pass kind
// ============================================================================
module fft_address_generator #(
    parameter CLIP_LANES = 2
) (
    input             clk,
    input             rst_n,

    input             pass_start,
    input      [1:0]  kind,
    input      [2:0]  stage,
    input             unload_valid,
    input             load_hold,

    output reg [3:0]  lane_valid,
    output reg [43:0] lane_point,
    output reg        load_issue,
    output reg [8:0]  load_group,
    output reg        last_issue
);

    localparam [1:0] KIND_LOAD = 2'd0;
    localparam [1:0] KIND_CLIP = 2'd1;
    localparam [1:0] KIND_FFT  = 2'd2;
    localparam [1:0] KIND_IFFT = 2'd3;

    // Three lanes use the two-lane grouping, because only 1, 2 and 4 points
    // a cycle have a conflict-free order.
    localparam [10:0] CLIP_GROUPS = (CLIP_LANES == 1) ? 11'd2047 :
                                    (CLIP_LANES >= 4) ? 11'd511 : 11'd1023;

    // ------------------------------------------------------------------------
    // Group counter
    // ------------------------------------------------------------------------
    reg        issuing;
    reg [10:0] group;

    wire [10:0] last_group = (kind == KIND_CLIP) ? CLIP_GROUPS : 11'd511;
    wire        advance    = issuing & ~(kind == KIND_LOAD & load_hold);
    wire        final_group = group == last_group;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            issuing <= 1'b0;
            group   <= 11'd0;
        end else if (pass_start) begin
            issuing <= 1'b1;
            group   <= 11'd0;
        end else if (advance) begin
            if (final_group)
                issuing <= 1'b0;
            group <= group + 11'd1;
        end
    end

    // ------------------------------------------------------------------------
    // Points of the group
    // ------------------------------------------------------------------------
    wire       radix2_pass = (kind == KIND_FFT  && stage == 3'd5) ||
                             (kind == KIND_IFFT && stage == 3'd0);
    wire [2:0] forward_stage = (kind == KIND_IFFT) ? 3'd5 - stage : stage;
    wire [8:0] g = group[8:0];

    reg [10:0] point0;
    reg [10:0] point1;
    reg [10:0] point2;
    reg [10:0] point3;
    reg [3:0]  valid;

    always @(*) begin
        point0 = {1'b0, g, 1'b0};
        point1 = {1'b0, g, 1'b1};
        point2 = {1'b1, g, 1'b0};
        point3 = {1'b1, g, 1'b1};
        valid  = 4'b1111;

        case (kind)
            KIND_LOAD: begin
                // Result points 512..1535, and 1536..1567 for the cross-fade store
                point0 = 11'd512 + {1'b0, g, 1'b0};
                point1 = 11'd513 + {1'b0, g, 1'b0};
                point2 = 11'd1536 + {1'b0, g, 1'b0};
                point3 = 11'd1537 + {1'b0, g, 1'b0};
                valid  = {{2{unload_valid & (group < 11'd16)}}, {2{unload_valid}}};
            end
            KIND_CLIP: begin
                if (CLIP_LANES == 1) begin
                    point0 = group;
                    valid  = 4'b0001;
                end else if (CLIP_LANES < 4) begin
                    point0 = {group[9:0], 1'b0};
                    point1 = {group[9:0], 1'b1};
                    valid  = 4'b0011;
                end
            end
            default: begin
                if (!radix2_pass) begin
                    case (forward_stage)
                        3'd0: begin
                            point0 = {2'd0, g};
                            point1 = {2'd1, g};
                            point2 = {2'd2, g};
                            point3 = {2'd3, g};
                        end
                        3'd1: begin
                            point0 = {g[8:7], 2'd0, g[6:0]};
                            point1 = {g[8:7], 2'd1, g[6:0]};
                            point2 = {g[8:7], 2'd2, g[6:0]};
                            point3 = {g[8:7], 2'd3, g[6:0]};
                        end
                        3'd2: begin
                            point0 = {g[8:5], 2'd0, g[4:0]};
                            point1 = {g[8:5], 2'd1, g[4:0]};
                            point2 = {g[8:5], 2'd2, g[4:0]};
                            point3 = {g[8:5], 2'd3, g[4:0]};
                        end
                        3'd3: begin
                            point0 = {g[8:3], 2'd0, g[2:0]};
                            point1 = {g[8:3], 2'd1, g[2:0]};
                            point2 = {g[8:3], 2'd2, g[2:0]};
                            point3 = {g[8:3], 2'd3, g[2:0]};
                        end
                        default: begin
                            point0 = {g[8:1], 2'd0, g[0]};
                            point1 = {g[8:1], 2'd1, g[0]};
                            point2 = {g[8:1], 2'd2, g[0]};
                            point3 = {g[8:1], 2'd3, g[0]};
                        end
                    endcase
                end
            end
        endcase
    end

    // ------------------------------------------------------------------------
    // Address generation register
    // ------------------------------------------------------------------------
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            lane_valid <= 4'd0;
            lane_point <= 44'd0;
            load_issue <= 1'b0;
            load_group <= 9'd0;
            last_issue <= 1'b0;
        end else begin
            lane_valid <= advance ? valid : 4'd0;
            load_issue <= advance & (kind == KIND_LOAD);
            last_issue <= advance & final_group;
            if (advance) begin
                lane_point <= {point3, point2, point1, point0};
                load_group <= g;
            end
        end
    end

endmodule
