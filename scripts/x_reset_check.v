// ============================================================================
// x_reset_check.v  Four-state check of control outputs after reset
// ============================================================================

`timescale 1ns / 1ps

module x_reset_check;

    localparam real PERIOD       = 7.518;
    localparam      RESET_CYCLES = 8;
    localparam      SYNC_CYCLES  = 4;
    localparam      AFTER_CYCLES = 50;
    localparam      XBUS_CYCLES  = 2;

    // Core and configuration cycles are counted in clk cycles
    localparam CORE_FROM   = SYNC_CYCLES;
    localparam CONFIG_FROM = 2 * SYNC_CYCLES;
    localparam RELEASE     = 2 * RESET_CYCLES;
    localparam CORE_TO     = RELEASE + AFTER_CYCLES;
    localparam CONFIG_TO   = RELEASE + 2 * AFTER_CYCLES;

    // ------------------------------------------------------------------------
    // Ports of the design
    // ------------------------------------------------------------------------
    reg          clk         = 1'b0;
    reg          clk_cfg     = 1'b0;
    reg          rst_n       = 1'b0;
    reg          rst_cfg_n   = 1'b0;
    reg  [63:0]  pat_tdata   = 64'd0;
    reg          pat_tvalid  = 1'b0;
    reg          pat_tlast   = 1'b0;
    reg          pat_tuser   = 1'b0;
    wire         pat_tready;
    wire [31:0]  pix_tdata;
    wire         pix_tvalid;
    wire         pix_tlast;
    wire         pix_tuser;
    reg          pix_tready  = 1'b0;
    reg  [127:0] xbus_i      = 128'd0;
    wire [127:0] xbus_o;
    reg          cfg_awvalid = 1'b0;
    wire         cfg_awready;
    reg  [11:0]  cfg_awaddr  = 12'd0;
    reg  [2:0]   cfg_awprot  = 3'd0;
    reg          cfg_wvalid  = 1'b0;
    wire         cfg_wready;
    reg  [31:0]  cfg_wdata   = 32'd0;
    reg  [3:0]   cfg_wstrb   = 4'd0;
    wire         cfg_bvalid;
    reg          cfg_bready  = 1'b0;
    wire [1:0]   cfg_bresp;
    reg          cfg_arvalid = 1'b0;
    wire         cfg_arready;
    reg  [11:0]  cfg_araddr  = 12'd0;
    reg  [2:0]   cfg_arprot  = 3'd0;
    wire         cfg_rvalid;
    reg          cfg_rready  = 1'b0;
    wire [31:0]  cfg_rdata;
    wire [1:0]   cfg_rresp;
    wire         cfg_irq;
    reg          test_mode   = 1'b0;
    reg          scan_en     = 1'b0;
    reg  [15:0]  scan_in     = 16'd0;
    wire [15:0]  scan_out;
    reg          clk_scan0   = 1'b0;
    reg          clk_scan1   = 1'b0;
    reg          clk_scan2   = 1'b0;
    reg          clk_scan3   = 1'b0;

    limestone dut (
        .clk         (clk),
        .rst_n       (rst_n),
        .clk_cfg     (clk_cfg),
        .rst_cfg_n   (rst_cfg_n),
        .pat_tdata   (pat_tdata),
        .pat_tvalid  (pat_tvalid),
        .pat_tlast   (pat_tlast),
        .pat_tuser   (pat_tuser),
        .pat_tready  (pat_tready),
        .pix_tdata   (pix_tdata),
        .pix_tvalid  (pix_tvalid),
        .pix_tlast   (pix_tlast),
        .pix_tuser   (pix_tuser),
        .pix_tready  (pix_tready),
        .xbus_i      (xbus_i),
        .xbus_o      (xbus_o),
        .cfg_awvalid (cfg_awvalid),
        .cfg_awready (cfg_awready),
        .cfg_awaddr  (cfg_awaddr),
        .cfg_awprot  (cfg_awprot),
        .cfg_wvalid  (cfg_wvalid),
        .cfg_wready  (cfg_wready),
        .cfg_wdata   (cfg_wdata),
        .cfg_wstrb   (cfg_wstrb),
        .cfg_bvalid  (cfg_bvalid),
        .cfg_bready  (cfg_bready),
        .cfg_bresp   (cfg_bresp),
        .cfg_arvalid (cfg_arvalid),
        .cfg_arready (cfg_arready),
        .cfg_araddr  (cfg_araddr),
        .cfg_arprot  (cfg_arprot),
        .cfg_rvalid  (cfg_rvalid),
        .cfg_rready  (cfg_rready),
        .cfg_rdata   (cfg_rdata),
        .cfg_rresp   (cfg_rresp),
        .cfg_irq     (cfg_irq),
        .test_mode   (test_mode),
        .scan_en     (scan_en),
        .scan_in     (scan_in),
        .scan_out    (scan_out),
        .clk_scan0   (clk_scan0),
        .clk_scan1   (clk_scan1),
        .clk_scan2   (clk_scan2),
        .clk_scan3   (clk_scan3)
    );

    // ------------------------------------------------------------------------
    // Clocks
    // ------------------------------------------------------------------------
    // clk_cfg toggles in the time step of every clk rise, so it rises on
    // every second clk edge with no skew between the two. The cycle count is
    // the number of clk rising edges so far.
    integer cycle = 0;

    initial begin
        forever begin
            #(PERIOD / 2.0);
            clk     = 1'b1;
            clk_cfg = ~clk_cfg;
            cycle   = cycle + 1;
            #(PERIOD / 2.0);
            clk     = 1'b0;
        end
    end

    // ------------------------------------------------------------------------
    // Stimulus
    // ------------------------------------------------------------------------
    // The through bus carries a changing pattern, since a constant one would
    // hide an unknown select in front of equal inputs.
    always @(negedge clk) begin
        xbus_i <= {4{cycle}};
        if (cycle == RELEASE) begin
            rst_n     <= 1'b1;
            rst_cfg_n <= 1'b1;
            $display("XCHECK release %0d ns", $time);
        end
    end

    // ------------------------------------------------------------------------
    // Checks, sampled mid-cycle
    // ------------------------------------------------------------------------
    integer core_samples   = 0;
    integer config_samples = 0;
    integer xbus_samples   = 0;
    integer errors         = 0;
    integer pix_data_x     = 0;
    integer read_data_x    = 0;

    task check;
        input [8*16-1:0] name;
        input [127:0]    value;
        begin
            if (^value === 1'bx) begin
                errors = errors + 1;
                $display("XCHECK unknown %0s = %h at %0d ns, cycle %0d", name, value, $time, cycle);
            end
        end
    endtask

    always @(negedge clk) begin
        #(PERIOD / 4.0);

        // Core domain
        if (cycle >= CORE_FROM && cycle <= CORE_TO) begin
            core_samples = core_samples + 1;
            check("pat_tready", pat_tready);
            check("pix_tvalid", pix_tvalid);
            check("pix_tlast",  pix_tlast);
            check("pix_tuser",  pix_tuser);
            check("scan_out",   scan_out);
            if (^pix_tdata === 1'bx) begin
                pix_data_x = pix_data_x + 1;
            end
        end

        // Configuration domain
        if (cycle >= CONFIG_FROM && cycle <= CONFIG_TO) begin
            config_samples = config_samples + 1;
            check("cfg_awready", cfg_awready);
            check("cfg_wready",  cfg_wready);
            check("cfg_bvalid",  cfg_bvalid);
            check("cfg_arready", cfg_arready);
            check("cfg_rvalid",  cfg_rvalid);
            check("cfg_irq",     cfg_irq);
            if (cfg_bvalid === 1'b1) begin
                check("cfg_bresp", cfg_bresp);
            end
            if (cfg_rvalid === 1'b1) begin
                check("cfg_rresp", cfg_rresp);
            end
            if (^cfg_rdata === 1'bx) begin
                read_data_x = read_data_x + 1;
            end
        end

        // Through bus, two edges after its first known input
        if (cycle >= XBUS_CYCLES && cycle <= CONFIG_TO) begin
            xbus_samples = xbus_samples + 1;
            check("xbus_o", xbus_o);
        end

        if (cycle == CONFIG_TO) begin
            $display("XCHECK info pix_tdata unknown in %0d of %0d samples", pix_data_x, core_samples);
            $display("XCHECK info cfg_rdata unknown in %0d of %0d samples", read_data_x, config_samples);
            $display("XCHECK samples core %0d config %0d xbus %0d errors %0d",
                     core_samples, config_samples, xbus_samples, errors);
            $finish;
        end
    end

endmodule
