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

    // One sum of four products maps to a single adder tree
    /* verilator lint_off UNUSEDSIGNAL */
    wire [13:0] total = inner_left * taps[7:4] + inner_right * taps[11:8] - outer_left * taps[3:0] - outer_right * taps[15:12];
    /* verilator lint_on UNUSEDSIGNAL */
    reg  [7:0]  sum;

    // Only bits 13 to 6 of the sum are held. Rounding adds 64 and the shift
    // drops everything below bit 7, so the low six bits never reach the pixel.
    always @(posedge clk) begin
        sum <= total[13:6];
    end

    // ------------------------------------------------------------------------
    // Round, shift and clamp to 0..15
    // ------------------------------------------------------------------------
    wire [7:0]        rounded = sum + 8'd1;
    wire signed [6:0] level   = rounded[7:1];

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
