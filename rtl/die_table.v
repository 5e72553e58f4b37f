// ============================================================================
// die_table.v  Sixteen-entry die table, byte-gated, no reset
// ============================================================================

module die_table (
    input  wire         clk,
    input  wire         scan_en,
    input  wire         write,
    input  wire [5:0]   write_addr,
    input  wire [31:0]  write_data,
    input  wire [3:0]   write_strb,
    input  wire [5:0]   read_addr,
    output wire [31:0]  read_data,
    input  wire [3:0]   entry,
    output wire [127:0] entry_data
);

    // ------------------------------------------------------------------------
    // Defined bits of an entry
    // ------------------------------------------------------------------------
    localparam [31:0]  WORD0_BITS = 32'hFFFF_FFFF;
    localparam [31:0]  WORD1_BITS = 32'h803F_FFFF;
    localparam [31:0]  WORD2_BITS = 32'h0FFF_0FFF;
    localparam [31:0]  WORD3_BITS = 32'h3F3F_3F3F;
    localparam [127:0] ENTRY_BITS = {WORD3_BITS, WORD2_BITS, WORD1_BITS, WORD0_BITS};

    wire [2047:0] contents;

    // ------------------------------------------------------------------------
    // Storage
    // ------------------------------------------------------------------------
    // Every byte lane has its own clock gate, which replaces the hold
    // multiplexer of each stored bit. Every lane holds a defined bit.
    genvar lane;
    genvar bit_index;

    generate
        for (lane = 0; lane < 256; lane = lane + 1) begin : g_lane
            localparam [7:0] LANE      = lane;
            localparam [7:0] LANE_BITS = ENTRY_BITS[8*LANE[3:0] +: 8];
            localparam [5:0] WORD      = LANE[7:2];
            localparam [1:0] BYTE      = LANE[1:0];

            wire lane_clk;

            clock_gate u_gate (
                .clk         (clk),
                .enable      (write & (write_addr == WORD) & write_strb[BYTE]),
                .test_enable (scan_en),
                .gated_clk   (lane_clk)
            );

            for (bit_index = 0; bit_index < 8; bit_index = bit_index + 1) begin : g_bit
                if (LANE_BITS[bit_index]) begin : g_flop
                    reg value;

                    always @(posedge lane_clk) begin
                        value <= write_data[8*BYTE+bit_index];
                    end

                    assign contents[8*lane+bit_index] = value;
                end else begin : g_zero
                    assign contents[8*lane+bit_index] = 1'b0;
                end
            end
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Read ports
    // ------------------------------------------------------------------------
    assign read_data  = contents[32*read_addr +: 32];
    assign entry_data = contents[128*entry +: 128];

endmodule
