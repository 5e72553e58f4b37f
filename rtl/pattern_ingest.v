// ============================================================================
// pattern_ingest.v  Pattern stream slave and cache slot bookkeeping
// ============================================================================

module pattern_ingest (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        frame_start,
    input  wire        run,
    input  wire [6:0]  pat_beats_m1,

    // Pattern stream
    input  wire [63:0] pat_tdata,
    input  wire        pat_tvalid,
    input  wire        pat_tlast,
    input  wire        pat_tuser,
    output wire        pat_tready,

    // Rows needed by each ring row, ascending
    input  wire        need_valid,
    input  wire [47:0] need_rows,
    input  wire [3:0]  need_present,
    input  wire [3:0]  need_fresh,
    output reg         need_ready,

    // Slots and progress
    output reg  [7:0]  slot_busy,
    output wire [95:0] slot_rows,
    output reg  [16:0] filled_rows,
    input  wire [16:0] read_rows,

    // Cache writes
    output wire        store_request,
    output wire [2:0]  store_slot,
    output wire [6:0]  store_beat,
    output wire [63:0] store_data,
    input  wire        store_grant,

    output wire        pat_error
);

    // ------------------------------------------------------------------------
    // Row set of the ring row being filled
    // ------------------------------------------------------------------------
    reg  [16:0] set_index;
    reg         set_loaded;
    reg  [11:0] set_rows [0:3];
    reg  [3:0]  set_present;
    reg  [3:0]  pending_alloc;
    reg  [2:0]  pending_fill;
    reg  [16:0] released_rows;
    reg  [11:0] slot_row [0:7];

    wire set_complete = set_loaded & (pending_alloc == 4'd0) & (pending_fill == 3'd0);
    wire advance      = set_complete & (released_rows >= set_index);
    wire load         = ~set_loaded & need_valid;

    // Pass one has left ring row set_index-1, so rows it alone needed go
    wire release_slots = set_loaded & ((released_rows + 17'd1) == set_index) & (read_rows >= set_index);

    // The sequencer sees the load a cycle late, from a register. The set is
    // loaded by then, so the list still offered in that cycle is not taken
    // twice.
    always @(posedge clk) begin
        if (!rst_n || frame_start) begin
            need_ready <= 1'b0;
        end else begin
            need_ready <= load;
        end
    end

    genvar g;
    generate
        for (g = 0; g < 8; g = g + 1) begin : g_slot_rows
            assign slot_rows[12*g +: 12] = slot_row[g];
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Slot allocation, fresh rows in ascending order
    // ------------------------------------------------------------------------
    reg         target_valid;
    reg  [2:0]  target_slot;
    reg  [6:0]  target_count;
    reg         discarding;

    reg  [1:0]  alloc_row;
    reg  [2:0]  alloc_slot;
    reg         slot_found;
    reg  [7:0]  keep;
    integer     i;
    integer     j;

    always @(*) begin
        alloc_row = 2'd0;
        for (i = 3; i >= 0; i = i - 1) begin
            if (pending_alloc[i]) begin
                alloc_row = i[1:0];
            end
        end
        alloc_slot = 3'd0;
        slot_found = 1'b0;
        for (i = 7; i >= 0; i = i - 1) begin
            if (!slot_busy[i]) begin
                alloc_slot = i[2:0];
                slot_found = 1'b1;
            end
        end
        for (i = 0; i < 8; i = i + 1) begin
            keep[i] = 1'b0;
            for (j = 0; j < 4; j = j + 1) begin
                if (set_present[j] && (set_rows[j] == slot_row[i])) begin
                    keep[i] = 1'b1;
                end
            end
        end
    end

    wire allocate = set_loaded & ~target_valid & (pending_alloc != 4'd0) & slot_found;

    // ------------------------------------------------------------------------
    // Beat acceptance and framing
    // ------------------------------------------------------------------------
    // Beats pass through a two-entry queue, so that a beat that loses its
    // macro to the reader waits here. pat_tready is a register of its own,
    // set from the next state of the queue and the target, because the run
    // flag comes from the centre band.
    reg  [74:0] skid [0:1];
    reg         skid_head;
    reg  [1:0]  skid_count;
    reg         stream_ready;
    reg  [1:0]  error_pulse;

    wire accept     = pat_tvalid & pat_tready;
    wire last_beat  = (target_count == pat_beats_m1);
    wire drop       = discarding & ~pat_tuser;
    wire keep_beat  = accept & ~drop;
    wire frame_fail = keep_beat & ((pat_tlast != last_beat) | (pat_tuser & ~discarding));

    wire [74:0] head = skid[skid_head];
    wire        pop  = store_grant;

    wire [1:0]  skid_after   = skid_count + {1'b0, keep_beat} - {1'b0, pop};
    wire        target_after = allocate | (target_valid & ~(keep_beat & last_beat));

    assign pat_tready    = stream_ready;
    assign store_request = (skid_count != 2'd0);
    assign store_slot    = head[73:71];
    assign store_beat    = head[70:64];
    assign store_data    = head[63:0];
    assign pat_error     = (error_pulse != 2'd0);

    // ------------------------------------------------------------------------
    // State
    // ------------------------------------------------------------------------
    always @(posedge clk) begin
        if (!rst_n || frame_start) begin
            set_index     <= 17'd0;
            set_loaded    <= 1'b0;
            set_present   <= 4'd0;
            pending_alloc <= 4'd0;
            pending_fill  <= 3'd0;
            released_rows <= 17'd0;
            slot_busy     <= 8'd0;
            target_valid  <= 1'b0;
            target_count  <= 7'd0;
            discarding    <= 1'b1;
            skid_head     <= 1'b0;
            skid_count    <= 2'd0;
            stream_ready  <= 1'b0;
        end else begin
            stream_ready <= run & target_after & (skid_after != 2'd2);
            if (advance) begin
                set_index  <= set_index + 17'd1;
                set_loaded <= 1'b0;
            end else if (load) begin
                set_loaded    <= 1'b1;
                set_present   <= need_present;
                pending_alloc <= need_fresh & need_present;
                pending_fill  <= {2'd0, need_fresh[0] & need_present[0]} +
                                 {2'd0, need_fresh[1] & need_present[1]} +
                                 {2'd0, need_fresh[2] & need_present[2]} +
                                 {2'd0, need_fresh[3] & need_present[3]};
            end

            if (release_slots) begin
                released_rows <= set_index;
                slot_busy     <= slot_busy & keep;
            end

            if (allocate) begin
                slot_busy[alloc_slot]    <= 1'b1;
                pending_alloc[alloc_row] <= 1'b0;
                target_valid             <= 1'b1;
                target_slot              <= alloc_slot;
                target_count             <= 7'd0;
            end else if (keep_beat) begin
                target_count <= target_count + 7'd1;
                if (last_beat) begin
                    target_valid <= 1'b0;
                end
            end

            if (accept & pat_tuser) begin
                discarding <= 1'b0;
            end

            if (pop) begin
                skid_head <= ~skid_head;
                if (head[74]) begin
                    pending_fill <= pending_fill - 3'd1;
                end
            end
            skid_count <= skid_after;
        end
    end

    // Progress reaches pass one a cycle late, off the completion adder
    always @(posedge clk) begin
        if (!rst_n || frame_start) begin
            filled_rows <= 17'd0;
        end else begin
            filled_rows <= set_index + {16'd0, set_complete};
        end
    end

    always @(posedge clk) begin
        if (load) begin
            set_rows[0] <= need_rows[11:0];
            set_rows[1] <= need_rows[23:12];
            set_rows[2] <= need_rows[35:24];
            set_rows[3] <= need_rows[47:36];
        end
        if (allocate) begin
            slot_row[alloc_slot] <= set_rows[alloc_row];
        end
        if (keep_beat) begin
            skid[skid_head ^ skid_count[0]] <= {last_beat, target_slot, target_count, pat_tdata};
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            error_pulse <= 2'd0;
        end else if (frame_fail) begin
            error_pulse <= 2'd2;
        end else if (error_pulse != 2'd0) begin
            error_pulse <= error_pulse - 2'd1;
        end
    end

endmodule
