// Deliberately broken copy of cfg_regs.v, in which the write response has no reset
// ============================================================================
// x_reset_bad.v  cfg_regs without the write response reset
// ============================================================================

module cfg_regs (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        cfg_awvalid,
    output wire        cfg_awready,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [11:0] cfg_awaddr,
    input  wire [2:0]  cfg_awprot,
    /* verilator lint_on UNUSEDSIGNAL */
    input  wire        cfg_wvalid,
    output wire        cfg_wready,
    input  wire [31:0] cfg_wdata,
    input  wire [3:0]  cfg_wstrb,
    output wire        cfg_bvalid,
    input  wire        cfg_bready,
    output wire [1:0]  cfg_bresp,
    input  wire        cfg_arvalid,
    output wire        cfg_arready,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [11:0] cfg_araddr,
    input  wire [2:0]  cfg_arprot,
    /* verilator lint_on UNUSEDSIGNAL */
    output wire        cfg_rvalid,
    input  wire        cfg_rready,
    output wire [31:0] cfg_rdata,
    output wire [1:0]  cfg_rresp,
    output wire        cfg_irq,
    output wire        table_write,
    output wire [5:0]  table_write_addr,
    output wire [31:0] table_write_data,
    output wire [3:0]  table_write_strb,
    output wire [5:0]  table_read_addr,
    input  wire [31:0] table_read_data,
    output wire        start,
    output wire        bist_start,
    output wire [15:0] frame_rows,
    output wire [6:0]  pat_beats_m1,
    input  wire        core_busy,
    input  wire        core_ready,
    input  wire        frame_done,
    input  wire        pat_error,
    input  wire        bist_busy,
    input  wire        bist_done,
    input  wire [13:0] bist_result,
    input  wire        bist_result_valid
);

    // ------------------------------------------------------------------------
    // Register map, word addresses
    // ------------------------------------------------------------------------
    localparam [9:0] CTRL        = 10'h000;
    localparam [9:0] STATUS      = 10'h001;
    localparam [9:0] IRQ_STATUS  = 10'h002;
    localparam [9:0] IRQ_ENABLE  = 10'h003;
    localparam [9:0] FRAME_ROWS  = 10'h004;
    localparam [9:0] PAT_BEATS   = 10'h005;
    localparam [9:0] BIST_RESULT = 10'h006;

    reg        write_ready;
    reg        write_response;
    reg        write_error;
    reg        read_ready;
    reg        read_response;
    reg        read_error;
    reg [31:0] read_value;
    reg [3:0]  irq_status;
    reg [3:0]  irq_enable;
    reg        irq_line;
    reg [15:0] frame_rows_value;
    reg [6:0]  pat_beats_value;
    reg        frame_pending;
    reg        bist_pending;
    reg        start_pulse;
    reg        bist_start_pulse;
    reg        pat_error_seen;

    // ------------------------------------------------------------------------
    // Status
    // ------------------------------------------------------------------------
    // A start counts as running from the CTRL write until the core shows it
    // busy, so STATUS and the die-table guard cover the crossing cycles.
    wire frame_running = core_busy | frame_pending;
    wire bist_running  = bist_busy | bist_pending;
    wire ready         = core_ready & ~frame_running & ~bist_running;

    // ------------------------------------------------------------------------
    // Write channel
    // ------------------------------------------------------------------------
    // Both ready signals rise together for one cycle once address and data
    // are present, and only with no response outstanding.
    always @(posedge clk) begin
        if (!rst_n) begin
            write_ready <= 1'b0;
        end else begin
            write_ready <= cfg_awvalid & cfg_wvalid & ~write_ready & ~write_response;
        end
    end

    // The address is taken while ready is low. A master holds it stable
    // until the handshake, so the decode starts from a register rather
    // than behind the 6 ns input budget.
    reg  [9:0] write_word;
    reg  [3:0] write_strb;

    always @(posedge clk) begin
        if (!write_ready) begin
            write_word <= cfg_awaddr[11:2];
            write_strb <= cfg_wstrb;
        end
    end

    wire       write_fire  = write_ready & cfg_awvalid & cfg_wvalid;
    wire       write_table = (write_word[9:6] == 4'h1);
    wire       write_reg   = (write_word <= BIST_RESULT);

    wire table_open    = ~frame_running & ~bist_running;
    wire table_refused = write_fire & write_table & ~table_open;
    wire write_bad     = ~(write_table | write_reg) | (write_table & ~table_open);

    always @(posedge clk) begin
        if (write_fire) begin
            write_response <= 1'b1;
            write_error    <= write_bad;
        end else if (cfg_bready) begin
            write_response <= 1'b0;
        end
    end

    wire write_ctrl       = write_fire & (write_word == CTRL);
    wire write_irq_status = write_fire & (write_word == IRQ_STATUS);
    wire write_irq_enable = write_fire & (write_word == IRQ_ENABLE);
    wire write_frame_rows = write_fire & (write_word == FRAME_ROWS);
    wire write_pat_beats  = write_fire & (write_word == PAT_BEATS);

    // ------------------------------------------------------------------------
    // Die table write port
    // ------------------------------------------------------------------------
    assign table_write      = write_fire & write_table & table_open;
    assign table_write_addr = write_word[5:0];
    assign table_write_data = cfg_wdata;
    assign table_write_strb = write_strb;

    // ------------------------------------------------------------------------
    // Frame parameters
    // ------------------------------------------------------------------------
    always @(posedge clk) begin
        if (!rst_n) begin
            frame_rows_value <= 16'd0;
        end else if (write_frame_rows) begin
            if (cfg_wstrb[0]) begin
                frame_rows_value[7:0] <= cfg_wdata[7:0];
            end
            if (cfg_wstrb[1]) begin
                frame_rows_value[15:8] <= cfg_wdata[15:8];
            end
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            pat_beats_value <= 7'h7F;
        end else if (write_pat_beats && cfg_wstrb[0]) begin
            pat_beats_value <= cfg_wdata[6:0];
        end
    end

    assign frame_rows   = frame_rows_value;
    assign pat_beats_m1 = pat_beats_value;

    // ------------------------------------------------------------------------
    // Start requests
    // ------------------------------------------------------------------------
    // START wins when both bits are written, and the BIST is then not started
    // even if the frame is refused.
    wire start_bit  = write_ctrl & cfg_wstrb[0] & cfg_wdata[0];
    wire bist_bit   = write_ctrl & cfg_wstrb[0] & cfg_wdata[1];
    wire frame_go   = start_bit & ready & (frame_rows_value != 16'd0);
    wire bist_go    = bist_bit & ~start_bit & ready;

    always @(posedge clk) begin
        if (!rst_n) begin
            start_pulse      <= 1'b0;
            bist_start_pulse <= 1'b0;
        end else begin
            start_pulse      <= frame_go;
            bist_start_pulse <= bist_go;
        end
    end

    // A pending start ends when the core shows it running, or when the core
    // is no longer ready and so has dropped it.
    always @(posedge clk) begin
        if (!rst_n) begin
            frame_pending <= 1'b0;
        end else if (frame_go) begin
            frame_pending <= 1'b1;
        end else if (core_busy || !core_ready) begin
            frame_pending <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            bist_pending <= 1'b0;
        end else if (bist_go) begin
            bist_pending <= 1'b1;
        end else if (bist_busy || !core_ready) begin
            bist_pending <= 1'b0;
        end
    end

    assign start      = start_pulse;
    assign bist_start = bist_start_pulse;

    // ------------------------------------------------------------------------
    // Interrupt
    // ------------------------------------------------------------------------
    // The done pulses last two clk cycles and meet exactly one clk_cfg edge.
    // The pattern error is taken on its rising edge in case it is longer.
    always @(posedge clk) begin
        if (!rst_n) begin
            pat_error_seen <= 1'b0;
        end else begin
            pat_error_seen <= pat_error;
        end
    end

    wire [3:0] irq_events = {table_refused, pat_error & ~pat_error_seen, bist_done, frame_done};
    wire [3:0] irq_clear  = (write_irq_status && cfg_wstrb[0]) ? cfg_wdata[3:0] : 4'd0;

    // A new event on the edge of a W1C write stays set
    wire [3:0] irq_status_next = (irq_status & ~irq_clear) | irq_events;
    wire [3:0] irq_enable_next = (write_irq_enable && cfg_wstrb[0]) ? cfg_wdata[3:0] : irq_enable;

    always @(posedge clk) begin
        if (!rst_n) begin
            irq_status <= 4'd0;
            irq_enable <= 4'd0;
            irq_line   <= 1'b0;
        end else begin
            irq_status <= irq_status_next;
            irq_enable <= irq_enable_next;
            irq_line   <= |(irq_status_next & irq_enable_next);
        end
    end

    assign cfg_irq = irq_line;

    // ------------------------------------------------------------------------
    // Read channel
    // ------------------------------------------------------------------------
    always @(posedge clk) begin
        if (!rst_n) begin
            read_ready <= 1'b0;
        end else begin
            read_ready <= cfg_arvalid & ~read_ready & ~read_response;
        end
    end

    // Registered address, as on the write channel
    reg  [9:0] read_word;

    always @(posedge clk) begin
        if (!read_ready) begin
            read_word <= cfg_araddr[11:2];
        end
    end

    wire       read_fire  = read_ready & cfg_arvalid;
    wire       read_table = (read_word[9:6] == 4'h1);

    assign table_read_addr = read_word[5:0];

    // Values before any write on the same edge
    reg [31:0] read_mux;
    reg        read_bad;

    always @(*) begin
        read_mux = 32'd0;
        read_bad = 1'b0;
        if (read_table) begin
            read_mux = table_read_data;
        end else begin
            case (read_word)
                CTRL:        read_mux = 32'd0;
                STATUS:      read_mux = {29'd0, ready, bist_running, frame_running};
                IRQ_STATUS:  read_mux = {28'd0, irq_status};
                IRQ_ENABLE:  read_mux = {28'd0, irq_enable};
                FRAME_ROWS:  read_mux = {16'd0, frame_rows_value};
                PAT_BEATS:   read_mux = {25'd0, pat_beats_value};
                BIST_RESULT: read_mux = {15'd0, bist_result_valid, 2'd0, bist_result};
                default:     read_bad = 1'b1;
            endcase
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            read_response <= 1'b0;
            read_error    <= 1'b0;
            read_value    <= 32'd0;
        end else if (read_fire) begin
            read_response <= 1'b1;
            read_error    <= read_bad;
            read_value    <= read_mux;
        end else if (cfg_rready) begin
            read_response <= 1'b0;
        end
    end

    // ------------------------------------------------------------------------
    // Outputs
    // ------------------------------------------------------------------------
    assign cfg_awready = write_ready;
    assign cfg_wready  = write_ready;
    assign cfg_bvalid  = write_response;
    assign cfg_bresp   = {write_error, 1'b0};
    assign cfg_arready = read_ready;
    assign cfg_rvalid  = read_response;
    assign cfg_rdata   = read_value;
    assign cfg_rresp   = {read_error, 1'b0};

endmodule
