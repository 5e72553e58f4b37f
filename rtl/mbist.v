// ============================================================================
// mbist.v  March C- controller for all fourteen macros
// ============================================================================

module mbist (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        start,
    output wire        busy,
    output wire        done,
    output wire        bist_en,
    output wire        bist_men,
    output wire        bist_wen,
    output wire        bist_ren,
    output wire [7:0]  bist_addr,
    output wire        bist_data,
    output wire        bist_check,
    output wire        bist_expect,
    output wire        bist_clear,
    input  wire [13:0] fail,
    output wire [13:0] result,
    output wire        result_valid
);

    // ------------------------------------------------------------------------
    // States
    // ------------------------------------------------------------------------
    localparam [3:0] IDLE   = 4'd0;
    localparam [3:0] CLEAR  = 4'd1;
    localparam [3:0] ENTER  = 4'd2;
    localparam [3:0] RUN    = 4'd3;
    localparam [3:0] DRAIN1 = 4'd4;
    localparam [3:0] DRAIN2 = 4'd5;
    localparam [3:0] DRAIN3 = 4'd6;
    localparam [3:0] EXIT   = 4'd7;
    localparam [3:0] DONE1  = 4'd8;
    localparam [3:0] DONE2  = 4'd9;

    reg  [3:0]  state;
    reg  [2:0]  element;
    reg  [7:0]  address;
    reg         second;
    reg         enable_port;
    reg  [1:0]  check_pipe;
    reg  [1:0]  expect_pipe;
    reg  [13:0] result_bits;
    reg         result_seen;

    // ------------------------------------------------------------------------
    // Clock gate, open while running, starting or in reset
    // ------------------------------------------------------------------------
    wire idle = (state == IDLE);
    wire bist_clk;

    clock_gate u_gate (
        .clk         (clk),
        .enable      (start | ~idle | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (bist_clk)
    );

    // ------------------------------------------------------------------------
    // March C- sequence
    // ------------------------------------------------------------------------
    // Elements 0 to 5 are up(w0), up(r0,w1), up(r1,w0), down(r0,w1),
    // down(r1,w0) and up(r0). Element bit 0 gives the written value, and its
    // complement the value expected on a read.
    wire running      = (state == RUN);
    wire descending   = (element == 3'd3) | (element == 3'd4);
    wire paired       = (element != 3'd0) & (element != 3'd5);
    wire write_op     = (element == 3'd0) | second;
    wire step_address = ~paired | second;
    wire last_address = descending ? (address == 8'd0) : (address == 8'd255);
    wire element_end  = step_address & last_address;
    wire run_end      = element_end & (element == 3'd5);
    wire next_down    = (element == 3'd2) | (element == 3'd3);

    always @(posedge bist_clk) begin
        if (!rst_n) begin
            state <= IDLE;
        end else begin
            case (state)
                IDLE: begin
                    if (start) begin
                        state <= CLEAR;
                    end
                end
                CLEAR:   state <= ENTER;
                ENTER:   state <= RUN;
                RUN: begin
                    if (run_end) begin
                        state <= DRAIN1;
                    end
                end
                DRAIN1:  state <= DRAIN2;
                DRAIN2:  state <= DRAIN3;
                DRAIN3:  state <= EXIT;
                EXIT:    state <= DONE1;
                DONE1:   state <= DONE2;
                default: state <= IDLE;
            endcase
        end
    end

    always @(posedge bist_clk) begin
        if (state == ENTER) begin
            element <= 3'd0;
            address <= 8'd0;
            second  <= 1'b0;
        end else if (running) begin
            second <= paired & ~second;
            if (element_end) begin
                element <= element + 3'd1;
                address <= next_down ? 8'd255 : 8'd0;
            end else if (step_address) begin
                address <= descending ? address - 8'd1 : address + 8'd1;
            end
        end
    end

    // BIST_EN rises after the clear cycle and falls after the last compare,
    // so the macros are idle for a cycle on either side of each change.
    always @(posedge bist_clk) begin
        if (!rst_n) begin
            enable_port <= 1'b0;
        end else if (state == CLEAR) begin
            enable_port <= 1'b1;
        end else if (state == DRAIN2) begin
            enable_port <= 1'b0;
        end
    end

    // ------------------------------------------------------------------------
    // Compare two cycles after each read
    // ------------------------------------------------------------------------
    always @(posedge bist_clk) begin
        if (!rst_n) begin
            check_pipe <= 2'b00;
        end else begin
            check_pipe <= {check_pipe[0], running & ~write_op};
        end
    end

    always @(posedge bist_clk) begin
        expect_pipe <= {expect_pipe[0], ~element[0]};
    end

    // ------------------------------------------------------------------------
    // Result of the completed run
    // ------------------------------------------------------------------------
    always @(posedge bist_clk) begin
        if (!rst_n) begin
            result_bits <= 14'd0;
            result_seen <= 1'b0;
        end else if (state == EXIT) begin
            result_bits <= fail;
            result_seen <= 1'b1;
        end
    end

    // ------------------------------------------------------------------------
    // Outputs
    // ------------------------------------------------------------------------
    assign busy         = ~idle;
    assign done         = (state == DONE1) | (state == DONE2);
    assign bist_en      = enable_port;
    assign bist_men     = running;
    assign bist_wen     = running & write_op;
    assign bist_ren     = running & ~write_op;
    assign bist_addr    = address;
    assign bist_data    = element[0];
    assign bist_check   = check_pipe[1];
    assign bist_expect  = expect_pipe[1];
    assign bist_clear   = (state == CLEAR);
    assign result       = result_bits;
    assign result_valid = result_seen;

endmodule
