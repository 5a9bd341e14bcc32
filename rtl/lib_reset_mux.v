// ============================================================================
// lib_reset_mux.v : static reset select for test mode
// ============================================================================
module lib_reset_mux (
    input  reset_n0,
    input  reset_n1,
    input  select,
    output reset_n
);

    // A cell of its own, so that synthesis never merges the pin reset into
    // the synchronized one
    sg13g2_mux2_2 u_cell (
        .A0 (reset_n0),
        .A1 (reset_n1),
        .S  (select),
        .X  (reset_n)
    );

endmodule
