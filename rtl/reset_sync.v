// ============================================================================
// reset_sync.v  Two-flop reset synchronizer with test bypass
// ============================================================================

module reset_sync (
    input  wire clk,
    input  wire reset_pin_n,
    input  wire test_mode,
    output wire rst_n
);

    reg first_stage;
    reg second_stage;

    always @(posedge clk) begin
        first_stage  <= reset_pin_n;
        second_stage <= first_stage;
    end

    // Pin drives the registers directly in test mode
    assign rst_n = test_mode ? reset_pin_n : second_stage;

endmodule
