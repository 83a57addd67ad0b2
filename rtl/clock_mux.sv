// ============================================================================
// clock_mux.sv : static test clock select
// ============================================================================

module clock_mux (
    input  logic clock_0,
    input  logic clock_1,
    input  logic select,
    output logic clock_out
);

    logic select_n;

    // Kit cells, so that synthesis cannot merge the select into the clock
    // logic around it and let the unselected clock through.
    INVx2_ASAP7_75t_R u_select_inverter (
        .A (select),
        .Y (select_n)
    );

    AO22x2_ASAP7_75t_R u_select (
        .A1 (select_n),
        .A2 (clock_0),
        .B1 (select),
        .B2 (clock_1),
        .Y  (clock_out)
    );

endmodule
