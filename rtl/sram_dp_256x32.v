// ============================================================================
// sram_dp_256x32.v  Two-port 256x32 macro, read capture, BIST compare
// ============================================================================

module sram_dp_256x32 (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        test_mode,
    input  wire        write_en,
    input  wire [7:0]  write_addr,
    input  wire [31:0] write_data,
    input  wire        read_en,
    input  wire [7:0]  read_addr,
    output wire [31:0] read_data,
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

    wire [31:0] macro_dout;
    reg  [31:0] capture;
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

    // Port A writes and port B reads, both held off in test mode
    wire write_men      = write_en & ~test_mode;
    wire read_men       = read_en & ~test_mode;
    wire bist_write_men = launch_bist_men & launch_bist_wen & ~test_mode;
    wire bist_read_men  = launch_bist_men & launch_bist_ren & ~test_mode;

    // BIST_EN also selects the macro clock pins, so every clock pin takes clk.
    // Port A read data is never used.
    /* verilator lint_off PINCONNECTEMPTY */
    RM_IHPSG13_2P_256x32_c2_bm_bist u_macro (
        .A_CLK       (clk),
        .A_MEN       (write_men),
        .A_WEN       (1'b1),
        .A_REN       (1'b0),
        .A_ADDR      (write_addr),
        .A_DIN       (write_data),
        .A_DLY       (1'b1),
        .A_DOUT      (),
        .A_BM        ({32{1'b1}}),
        .A_BIST_CLK  (clk),
        .A_BIST_EN   (launch_bist_en),
        .A_BIST_MEN  (bist_write_men),
        .A_BIST_WEN  (1'b1),
        .A_BIST_REN  (1'b0),
        .A_BIST_ADDR (launch_bist_addr),
        .A_BIST_DIN  ({32{launch_bist_data}}),
        .A_BIST_BM   ({32{1'b1}}),
        .B_CLK       (clk),
        .B_MEN       (read_men),
        .B_WEN       (1'b0),
        .B_REN       (1'b1),
        .B_ADDR      (read_addr),
        .B_DIN       ({32{1'b0}}),
        .B_DLY       (1'b1),
        .B_DOUT      (macro_dout),
        .B_BM        ({32{1'b1}}),
        .B_BIST_CLK  (clk),
        .B_BIST_EN   (launch_bist_en),
        .B_BIST_MEN  (bist_read_men),
        .B_BIST_WEN  (1'b0),
        .B_BIST_REN  (1'b1),
        .B_BIST_ADDR (launch_bist_addr),
        .B_BIST_DIN  ({32{1'b0}}),
        .B_BIST_BM   ({32{1'b1}})
    );
    /* verilator lint_on PINCONNECTEMPTY */

    // Read capture next to the macro
    wire macro_read = launch_bist_en ? bist_read_men : read_men;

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

    assign read_data = capture;

    // BIST compare and sticky fail
    wire mismatch = |(capture ^ {32{launch_bist_expect}});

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
