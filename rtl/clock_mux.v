// ============================================================================
// clock_mux.v  Functional or scan clock select for a group
// ============================================================================

module clock_mux (
    input  wire clk_func,
    input  wire clk_scan,
    input  wire test_mode,
    output wire clk_out
);

    sg13g2_mux2_2 u_mux (
        .A0 (clk_func),
        .A1 (clk_scan),
        .S  (test_mode),
        .X  (clk_out)
    );

endmodule
