// ============================================================================
// lib_clock_mux.v : static clock select between two sources
// ============================================================================
module lib_clock_mux (
    input  clk0,
    input  clk1,
    input  select,
    output clk
);

    // The select only changes with the chip in reset, so no glitch-free switch is needed
    sg13g2_mux2_2 u_cell (
        .A0 (clk0),
        .A1 (clk1),
        .S  (select),
        .X  (clk)
    );

endmodule
