// ============================================================================
// interpolator.v  Four-tap interpolator lane, two pipeline stages
// ============================================================================

module interpolator (
    input  wire        clk,
    input  wire [15:0] taps,
    input  wire [23:0] coefficients,
    output reg  [3:0]  pixel
);

    // ------------------------------------------------------------------------
    // Multiply-accumulate
    // ------------------------------------------------------------------------
    // The outer coefficients are never positive and the inner ones never
    // negative, so the lane takes the outer ones as magnitudes and subtracts.
    wire [3:0]  outer_left  = coefficients[3:0];
    wire [7:0]  inner_left  = coefficients[11:4];
    wire [7:0]  inner_right = coefficients[19:12];
    wire [3:0]  outer_right = coefficients[23:20];

    reg  signed [13:0] sum;

    // One sum of four products maps to a single adder tree
    always @(posedge clk) begin
        sum <= inner_left * taps[7:4] + inner_right * taps[11:8] - outer_left * taps[3:0] - outer_right * taps[15:12];
    end

    // ------------------------------------------------------------------------
    // Round, shift and clamp to 0..15
    // ------------------------------------------------------------------------
    /* verilator lint_off UNUSEDSIGNAL */
    wire signed [13:0] rounded = sum + 14'sd64;
    /* verilator lint_on UNUSEDSIGNAL */
    wire signed [6:0]  level   = rounded[13:7];

    always @(posedge clk) begin
        if (level < 7'sd0) begin
            pixel <= 4'd0;
        end else if (level > 7'sd15) begin
            pixel <= 4'd15;
        end else begin
            pixel <= level[3:0];
        end
    end

endmodule
