// ============================================================================
// sram_sp_256x64.v  Single-port 256x64 macro, read capture, BIST compare
// ============================================================================

module sram_sp_256x64 (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        test_mode,
    input  wire        men,
    input  wire        wen,
    input  wire [7:0]  addr,
    input  wire [63:0] wdata,
    output wire [63:0] rdata,
    input  wire        bist_en,
    input  wire        bist_men,
    input  wire        bist_wen,
    input  wire        bist_ren,
    input  wire [7:0]  bist_addr,
    input  wire        bist_data,
    input  wire        bist_check,
    input  wire        bist_expect,
    input  wire        bist_clear,
    output wire        fail
);

    wire [63:0] macro_dout;
    reg  [63:0] capture;
    reg         read_issued;
    reg         fail_flag;

    // ------------------------------------------------------------------------
    // BIST launch registers
    // ------------------------------------------------------------------------
    // The BIST bus is broadcast from the south band to all fourteen macros.
    // Every signal of it is registered here, so the whole bus arrives one
    // cycle later and each compare still follows its read by two cycles.
    reg       launch_bist_en;
    reg       launch_bist_men;
    reg       launch_bist_wen;
    reg       launch_bist_ren;
    reg [7:0] launch_bist_addr;
    reg       launch_bist_data;
    reg       launch_bist_check;
    reg       launch_bist_expect;
    reg       launch_bist_clear;

    always @(posedge clk) begin
        if (!rst_n) begin
            launch_bist_en    <= 1'b0;
            launch_bist_men   <= 1'b0;
            launch_bist_check <= 1'b0;
            launch_bist_clear <= 1'b0;
        end else begin
            launch_bist_en    <= bist_en;
            launch_bist_men   <= bist_men;
            launch_bist_check <= bist_check;
            launch_bist_clear <= bist_clear;
        end
    end

    always @(posedge clk) begin
        launch_bist_wen    <= bist_wen;
        launch_bist_ren    <= bist_ren;
        launch_bist_addr   <= bist_addr;
        launch_bist_data   <= bist_data;
        launch_bist_expect <= bist_expect;
    end

    // Macro enables, held off in test mode
    wire macro_men      = men & ~test_mode;
    wire macro_bist_men = launch_bist_men & ~test_mode;

    // BIST_EN also selects the macro clock pin, so both clock pins take clk.
    RM_IHPSG13_1P_256x64_c2_bm_bist u_macro (
        .A_CLK       (clk),
        .A_MEN       (macro_men),
        .A_WEN       (wen),
        .A_REN       (~wen),
        .A_ADDR      (addr),
        .A_DIN       (wdata),
        .A_DLY       (1'b1),
        .A_DOUT      (macro_dout),
        .A_BM        ({64{1'b1}}),
        .A_BIST_CLK  (clk),
        .A_BIST_EN   (launch_bist_en),
        .A_BIST_MEN  (macro_bist_men),
        .A_BIST_WEN  (launch_bist_wen),
        .A_BIST_REN  (launch_bist_ren),
        .A_BIST_ADDR (launch_bist_addr),
        .A_BIST_DIN  ({64{launch_bist_data}}),
        .A_BIST_BM   ({64{1'b1}})
    );

    // Read capture next to the macro
    wire functional_read = macro_men & ~wen;
    wire bist_read       = macro_bist_men & launch_bist_ren;
    wire macro_read      = launch_bist_en ? bist_read : functional_read;

    always @(posedge clk) begin
        if (!rst_n) begin
            read_issued <= 1'b0;
        end else begin
            read_issued <= macro_read;
        end
    end

    always @(posedge clk) begin
        if (read_issued) begin
            capture <= macro_dout;
        end
    end

    assign rdata = capture;

    // BIST compare and sticky fail
    wire mismatch = |(capture ^ {64{launch_bist_expect}});

    always @(posedge clk) begin
        if (!rst_n) begin
            fail_flag <= 1'b0;
        end else if (launch_bist_clear) begin
            fail_flag <= 1'b0;
        end else if (launch_bist_check && mismatch) begin
            fail_flag <= 1'b1;
        end
    end

    assign fail = fail_flag;

endmodule
