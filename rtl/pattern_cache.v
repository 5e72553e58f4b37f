// ============================================================================
// pattern_cache.v  Eight pattern row slots on four single-port macros
// ============================================================================

module pattern_cache (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         test_mode,

    // Pass-one reads, one port per datapath
    input  wire [1:0]   fetch_request,
    input  wire [5:0]   fetch_slot,
    input  wire [13:0]  fetch_beat,
    output wire [1:0]   fetch_grant,
    output wire [127:0] fetch_data,
    output wire [1:0]   fetch_data_valid,

    // Ingest writes
    input  wire         store_request,
    input  wire [2:0]   store_slot,
    input  wire [6:0]   store_beat,
    input  wire [63:0]  store_data,
    output wire         store_grant,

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
    output wire [3:0]   fail
);

    // ------------------------------------------------------------------------
    // Arbitration, reader first
    // ------------------------------------------------------------------------
    // Beat j of slot s lives in macro j mod 4 at address 32s + j/4.
    wire [1:0] macro_a = fetch_beat[1:0];
    wire [1:0] macro_b = fetch_beat[8:7];
    wire [1:0] macro_w = store_beat[1:0];

    wire grant_a = fetch_request[0];
    wire grant_b = fetch_request[1] & ~(grant_a & (macro_a == macro_b));
    wire busy_w  = (grant_a & (macro_a == macro_w)) | (grant_b & (macro_b == macro_w));

    assign fetch_grant = {grant_b, grant_a};
    assign store_grant = store_request & ~busy_w;

    // ------------------------------------------------------------------------
    // Launch registers and macros
    // ------------------------------------------------------------------------
    reg  [3:0]  launch_men;
    reg  [3:0]  launch_wen;
    reg  [7:0]  launch_addr [0:3];
    reg  [63:0] launch_data;
    wire [63:0] read_data [0:3];

    always @(posedge clk) begin
        launch_data <= store_data;
    end

    genvar g;
    generate
        for (g = 0; g < 4; g = g + 1) begin : g_macro
            wire read_a = grant_a & (macro_a == g);
            wire read_b = grant_b & (macro_b == g);
            wire write  = store_grant & (macro_w == g);

            always @(posedge clk) begin
                if (!rst_n) begin
                    launch_men[g] <= 1'b0;
                    launch_wen[g] <= 1'b0;
                end else begin
                    launch_men[g] <= read_a | read_b | write;
                    launch_wen[g] <= ~(read_a | read_b);
                end
            end

            always @(posedge clk) begin
                if (read_a) begin
                    launch_addr[g] <= {fetch_slot[2:0], fetch_beat[6:2]};
                end else if (read_b) begin
                    launch_addr[g] <= {fetch_slot[5:3], fetch_beat[13:9]};
                end else begin
                    launch_addr[g] <= {store_slot, store_beat[6:2]};
                end
            end

            sram_sp_256x64 u_sram (
                .clk         (clk),
                .rst_n       (rst_n),
                .test_mode   (test_mode),
                .men         (launch_men[g]),
                .wen         (launch_wen[g]),
                .addr        (launch_addr[g]),
                .wdata       (launch_data),
                .rdata       (read_data[g]),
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

    // ------------------------------------------------------------------------
    // Read return, three cycles after the grant
    // ------------------------------------------------------------------------
    reg  [2:0] valid_a;
    reg  [2:0] valid_b;
    reg  [1:0] route_a [0:2];
    reg  [1:0] route_b [0:2];

    always @(posedge clk) begin
        if (!rst_n) begin
            valid_a <= 3'd0;
            valid_b <= 3'd0;
        end else begin
            valid_a <= {valid_a[1:0], grant_a};
            valid_b <= {valid_b[1:0], grant_b};
        end
    end

    always @(posedge clk) begin
        route_a[0] <= macro_a;
        route_a[1] <= route_a[0];
        route_a[2] <= route_a[1];
        route_b[0] <= macro_b;
        route_b[1] <= route_b[0];
        route_b[2] <= route_b[1];
    end

    assign fetch_data       = {read_data[route_b[2]], read_data[route_a[2]]};
    assign fetch_data_valid = {valid_b[2], valid_a[2]};

endmodule
