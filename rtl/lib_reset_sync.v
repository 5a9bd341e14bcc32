// ============================================================================
// lib_reset_sync.v : reset synchronizer, asynchronous assert
// ============================================================================
module lib_reset_sync (
    input  clk,
    input  reset_n,
    input  test_mode,
    output reset_n_out
);

    reg stage1;
    reg stage2;

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            stage1 <= 1'b0;
            stage2 <= 1'b0;
        end else begin
            stage1 <= 1'b1;
            stage2 <= stage1;
        end
    end

    // Scan controls the reset directly from the pin
    lib_reset_mux u_select (
        .reset_n0 (stage2),
        .reset_n1 (reset_n),
        .select   (test_mode),
        .reset_n  (reset_n_out)
    );

endmodule
