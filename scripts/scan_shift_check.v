// ============================================================================
// scan_shift_check.v  Random-pattern shift through every scan chain
// ============================================================================

`timescale 1ns / 1ps

module scan_shift_check;

    localparam CHAINS       = 16;
    localparam GROUPS       = 4;
    localparam PERIOD       = 40.0;
    localparam STAGGER      = 2.5;
    localparam MAX_LENGTH   = 4096;

    reg [GROUPS-1:0] clk_scan = 0;

    // Ports of the design under test, all low unless driven below
    `include "scan_shift_ports.vh"

    integer lengths [0:CHAINS-1];
    reg     pattern [0:CHAINS-1][0:2*MAX_LENGTH-1];
    integer longest;
    integer chain;
    integer slot;
    integer seed;
    integer checked;
    integer errors;

    // Scan clocks, rising edges STAGGER apart
    genvar g;
    generate
        for (g = 0; g < GROUPS; g = g + 1) begin : g_clock
            initial begin
                #(STAGGER * g);
                forever begin
                    clk_scan[g] = 1'b1;
                    #(PERIOD / 2);
                    clk_scan[g] = 1'b0;
                    #(PERIOD / 2);
                end
            end
        end
    endgenerate

    initial begin
        test_mode = 1'b1;
        scan_en   = 1'b1;
        rst_n     = 1'b1;
        rst_cfg_n = 1'b1;
        checked   = 0;
        errors    = 0;
        if (!$value$plusargs("seed=%d", seed)) seed = 1;
        void'($urandom(seed));

        longest = 0;
        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
            if (!$value$plusargs($sformatf("length%0d=%%d", chain), lengths[chain])) begin
                $display("SCAN SHIFT FAIL no length given for chain %0d", chain);
                $finish;
            end
            if (lengths[chain] > longest) longest = lengths[chain];
        end
        if (longest > MAX_LENGTH) begin
            $display("SCAN SHIFT FAIL chain of %0d flops exceeds %0d", longest, MAX_LENGTH);
            $finish;
        end

        // Load and unload, sampling ahead of the next rising edges
        #(PERIOD * 0.75);
        for (slot = 0; slot < 2 * longest; slot = slot + 1) begin
            for (chain = 0; chain < CHAINS; chain = chain + 1) begin
                if (slot >= lengths[chain]) begin
                    checked = checked + 1;
                    if (scan_out[chain] !== pattern[chain][slot - lengths[chain]]) begin
                        errors = errors + 1;
                        if (errors <= 10)
                            $display("mismatch chain %0d shift %0d: scan_out %b, expected %b",
                                     chain, slot, scan_out[chain], pattern[chain][slot - lengths[chain]]);
                    end
                end
                pattern[chain][slot] = $urandom % 2;
                scan_in[chain] = pattern[chain][slot];
            end
            #(PERIOD);
        end

        // Outputs held low outside test mode
        test_mode = 1'b0;
        #(PERIOD);
        checked = checked + 1;
        if (scan_out !== 16'd0) begin
            errors = errors + 1;
            $display("mismatch scan_out %h with test_mode low", scan_out);
        end

        $display("shifted %0d cycles, %0d bits compared, %0d mismatches", 2 * longest, checked, errors);
        if (errors == 0)
            $display("SCAN SHIFT PASS");
        else
            $display("SCAN SHIFT FAIL");
        $finish;
    end

endmodule
