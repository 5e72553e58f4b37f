// ============================================================================
// line_buffer.v  Ring of eight pass-one rows on two-port macros
// ============================================================================

module line_buffer (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         test_mode,

    // Pass-one writes, port A
    input  wire         write_en,
    input  wire [2:0]   write_buffer,
    input  wire [7:0]   write_addr,
    input  wire [31:0]  write_data,

    // Pass-two reads, port B, one address for all rows
    input  wire [7:0]   read_en,
    input  wire [7:0]   read_addr,
    output wire [255:0] read_data,

    // BIST
    input  wire         bist_en,
    input  wire         bist_men,
    input  wire         bist_wen,
    input  wire         bist_ren,
    input  wire [7:0]   bist_addr,
    input  wire         bist_data,
    input  wire         bist_check,
    input  wire         bist_expect,
    input  wire         bist_clear,
    output wire [7:0]   fail
);

    // ------------------------------------------------------------------------
    // Write launch registers
    // ------------------------------------------------------------------------
    reg  [7:0]  launch_en;
    reg  [7:0]  launch_addr;
    reg  [31:0] launch_data;

    genvar g;
    generate
        for (g = 0; g < 8; g = g + 1) begin : g_launch
            always @(posedge clk) begin
                if (!rst_n) begin
                    launch_en[g] <= 1'b0;
                end else begin
                    launch_en[g] <= write_en & (write_buffer == g);
                end
            end
        end
    endgenerate

    always @(posedge clk) begin
        launch_addr <= write_addr;
        launch_data <= write_data;
    end

    // ------------------------------------------------------------------------
    // Macros
    // ------------------------------------------------------------------------
    generate
        for (g = 0; g < 8; g = g + 1) begin : g_macro
            sram_dp_256x32 u_sram (
                .clk         (clk),
                .rst_n       (rst_n),
                .test_mode   (test_mode),
                .write_en    (launch_en[g]),
                .write_addr  (launch_addr),
                .write_data  (launch_data),
                .read_en     (read_en[g]),
                .read_addr   (read_addr),
                .read_data   (read_data[32*g +: 32]),
                .bist_en     (bist_en),
                .bist_men    (bist_men),
                .bist_wen    (bist_wen),
                .bist_ren    (bist_ren),
                .bist_addr   (bist_addr),
                .bist_data   (bist_data),
                .bist_check  (bist_check),
                .bist_expect (bist_expect),
                .bist_clear  (bist_clear),
                .fail        (fail[g])
            );
        end
    endgenerate

endmodule
