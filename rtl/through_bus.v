// ============================================================================
// through_bus.v  Two-stage exposure bus from west edge to east edge
// ============================================================================

module through_bus (
    input  wire         clk_west,
    input  wire         clk_east,
    input  wire [127:0] xbus_i,
    output wire [127:0] xbus_o
);

    reg [127:0] west_stage;
    reg [127:0] east_stage;

    always @(posedge clk_west) begin
        west_stage <= xbus_i;
    end

    // Middle cycle crosses the core in the centre band
    always @(posedge clk_east) begin
        east_stage <= west_stage;
    end

    assign xbus_o = east_stage;

endmodule
