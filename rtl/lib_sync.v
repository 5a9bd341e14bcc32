// ============================================================================
// lib_sync.v : two-flop synchronizer
// ============================================================================
module lib_sync #(
    parameter WIDTH       = 1,
    parameter RESET_VALUE = 0
) (
    input              clk,
    input              reset_n,
    input  [WIDTH-1:0] d,
    output [WIDTH-1:0] q
);

    reg [WIDTH-1:0] stage1;
    reg [WIDTH-1:0] stage2;

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            stage1 <= RESET_VALUE[WIDTH-1:0];
            stage2 <= RESET_VALUE[WIDTH-1:0];
        end else begin
            stage1 <= d;
            stage2 <= stage1;
        end
    end

    assign q = stage2;

endmodule
