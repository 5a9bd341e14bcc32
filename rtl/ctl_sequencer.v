// ============================================================================
// ctl_sequencer.v : pass sequencer for load and iterations
// ============================================================================
module ctl_sequencer #(
    parameter ITERATIONS_WIDTH = 4
) (
    input                        clk_core,
    input                        dp_rst_n,
    input                        hop_end,
    input  [1:0]                 hop_index,
    input  [ITERATIONS_WIDTH-1:0] iterations,
    input                        pass_done,
    output reg                   pass_start,
    output reg [1:0]             pass_kind,
    output reg [2:0]             pass_stage,
    output reg                   pass_first,
    output reg                   load_prev_valid,
    output reg                   load_unload_valid,
    output                       iteration_start,
    output                       iteration_end
);

    localparam [1:0] KIND_LOAD = 2'd0;
    localparam [1:0] KIND_CLIP = 2'd1;
    localparam [1:0] KIND_FFT  = 2'd2;
    localparam [1:0] KIND_IFFT = 2'd3;
    localparam [2:0] LAST_STAGE = 3'd5;

    reg                        busy;
    reg                        load_pending;
    reg [ITERATIONS_WIDTH-1:0] iteration_target;
    reg [ITERATIONS_WIDTH-1:0] iteration_count;

    wire pass_finished = busy && pass_done;
    wire pass_free     = !busy || pass_done;
    wire load_due      = hop_end || load_pending;
    wire last_stage    = pass_stage == LAST_STAGE;

    wire [ITERATIONS_WIDTH-1:0] count_next = iteration_count + 1'b1;

    // A load normally starts with hop_start, when hop_index becomes at least 1.
    // If a pass is still running then, the load waits for its pass_done and
    // the rest of the old block's iterations are dropped.
    wire load_inputs_valid = hop_end ? (hop_index != 2'd0) : hop_index[1];

    assign iteration_start = pass_start && pass_kind == KIND_CLIP;
    assign iteration_end   = pass_finished && pass_kind == KIND_IFFT && last_stage;

    always @(posedge clk_core or negedge dp_rst_n) begin
        if (!dp_rst_n) begin
            busy              <= 1'b0;
            load_pending      <= 1'b0;
            iteration_target  <= {ITERATIONS_WIDTH{1'b0}};
            iteration_count   <= {ITERATIONS_WIDTH{1'b0}};
            pass_start        <= 1'b0;
            pass_kind         <= KIND_LOAD;
            pass_stage        <= 3'd0;
            pass_first        <= 1'b0;
            load_prev_valid   <= 1'b0;
            load_unload_valid <= 1'b0;
        end else begin
            pass_start <= 1'b0;

            if (load_due && pass_free) begin
                busy              <= 1'b1;
                load_pending      <= 1'b0;
                iteration_target  <= iterations;
                iteration_count   <= {ITERATIONS_WIDTH{1'b0}};
                pass_start        <= 1'b1;
                pass_kind         <= KIND_LOAD;
                pass_stage        <= 3'd0;
                pass_first        <= 1'b0;
                load_prev_valid   <= load_inputs_valid;
                load_unload_valid <= load_inputs_valid;
            end else begin
                if (hop_end)
                    load_pending <= 1'b1;

                if (pass_finished) begin
                    case (pass_kind)
                        KIND_LOAD: begin
                            if (iteration_target == {ITERATIONS_WIDTH{1'b0}}) begin
                                busy <= 1'b0;
                            end else begin
                                pass_start <= 1'b1;
                                pass_kind  <= KIND_CLIP;
                                pass_stage <= 3'd0;
                                pass_first <= 1'b1;
                            end
                        end
                        KIND_CLIP: begin
                            pass_start <= 1'b1;
                            pass_kind  <= KIND_FFT;
                            pass_stage <= 3'd0;
                        end
                        KIND_FFT: begin
                            pass_start <= 1'b1;
                            pass_kind  <= last_stage ? KIND_IFFT : KIND_FFT;
                            pass_stage <= last_stage ? 3'd0 : pass_stage + 3'd1;
                        end
                        default: begin
                            if (!last_stage) begin
                                pass_start <= 1'b1;
                                pass_stage <= pass_stage + 3'd1;
                            end else begin
                                iteration_count <= count_next;
                                if (count_next >= iteration_target) begin
                                    busy <= 1'b0;
                                end else begin
                                    pass_start <= 1'b1;
                                    pass_kind  <= KIND_CLIP;
                                    pass_stage <= 3'd0;
                                    pass_first <= 1'b0;
                                end
                            end
                        end
                    endcase
                end
            end
        end
    end

endmodule
