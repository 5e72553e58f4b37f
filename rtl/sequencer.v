// ============================================================================
// sequencer.v  Frame control and die-table walks for every pass
// ============================================================================

module sequencer (
    input  wire         clk,
    input  wire         clk_table,
    input  wire         rst_n,

    // Configuration and status
    input  wire         start,
    input  wire [15:0]  config_frame_rows,
    input  wire [6:0]   config_pat_beats_m1,
    input  wire         bist_busy,
    input  wire         buffers_ready,
    input  wire         frame_end,
    output reg          run,
    output reg          frame_start,
    output reg  [15:0]  frame_rows,
    output reg  [6:0]   pat_beats_m1,
    output wire         core_ready,
    output wire         frame_done,

    // Die table, reserved bits unused
    output wire [3:0]   entry,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [127:0] entry_data,
    /* verilator lint_on UNUSEDSIGNAL */

    // Pattern rows needed by each ring row
    output reg          need_valid,
    output reg  [47:0]  need_rows,
    output reg  [3:0]   need_present,
    output reg  [3:0]   need_fresh,
    input  wire         need_ready,

    // Pass-one segments, each to the datapath that frees first
    output wire [1:0]   pass_one_valid,
    output wire [87:0]  pass_one_desc,
    input  wire [1:0]   pass_one_ready,
    output wire [17:0]  pass_one_bound,

    // Owned segments for passes two and three
    output wire         pass_two_valid,
    output wire [86:0]  pass_two_desc,
    input  wire         pass_two_ready
);

    // ------------------------------------------------------------------------
    // Frame control
    // ------------------------------------------------------------------------
    reg  [1:0] done_pulse;

    wire accept = start & ~run & buffers_ready & ~bist_busy & (config_frame_rows != 16'd0);

    assign core_ready = buffers_ready & ~run;
    assign frame_done = (done_pulse != 2'd0);

    always @(posedge clk) begin
        if (!rst_n) begin
            run          <= 1'b0;
            frame_start  <= 1'b0;
            frame_rows   <= 16'd0;
            pat_beats_m1 <= 7'd0;
            done_pulse   <= 2'd0;
        end else begin
            frame_start <= accept;
            if (accept) begin
                run          <= 1'b1;
                frame_rows   <= config_frame_rows;
                pat_beats_m1 <= config_pat_beats_m1;
            end else if (frame_end) begin
                run <= 1'b0;
            end
            if (run & frame_end) begin
                done_pulse <= 2'd2;
            end else if (done_pulse != 2'd0) begin
                done_pulse <= done_pulse - 2'd1;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Scanners
    // ------------------------------------------------------------------------
    // Three walks share the table port: the pattern rows each ring row
    // needs, the pass-one segments of each ring row, and the owned segments
    // of each output row. Each walk has one entry in flight at a time.
    localparam NEED  = 0;
    localparam ONE   = 1;
    localparam TWO   = 2;

    reg  [16:0] scan_row   [0:2];
    reg  [4:0]  scan_entry [0:2];
    reg  [2:0]  in_flight;
    wire [1:0]  one_room;
    wire        two_room;

    reg  [16:0] ring_rows;

    // Pass-one datapath that frees first
    // Each value is the word after the datapath's last covered word in the
    // row, 0 for none. The pick rests on these alone, so it is known before
    // the entry is read.
    reg  [8:0]  one_free [0:1];
    wire        pick = (one_free[1] < one_free[0]);

    // A ring row with no segment has both values at 0. Its marker sets bit
    // 1, and both datapaths and the ring writer pass the row unwritten.
    wire        one_blank = (one_free[0] == 9'd0) & (one_free[1] == 9'd0);

    // Lower bound on the first word of each datapath's next segment
    reg  [8:0]  one_bound [0:1];
    reg  [1:0]  one_drained;

    // An entry read while its queue was full is read again
    reg         one_held;

    // A ring row that no owned output row reads takes no segment. The walk
    // of each ring row finds whether the next one is read (rows r-3 to r+3
    // of a die's owned window read ring row r).
    reg         one_read;
    reg         one_read_next;

    // Owned segments of the output row so far, and a die owning a later row
    reg         two_owned;
    reg         two_later;

    wire [2:0]  scan_active;
    wire [2:0]  scan_want;
    wire [2:0]  scan_finish;

    // The walks wait out the frame_start cycle, so the registered bound is
    // in place before they read it.
    always @(posedge clk) begin
        ring_rows <= {1'b0, frame_rows} + 17'd6;
    end

    assign scan_active[NEED] = run & (scan_row[NEED] < ring_rows);
    assign scan_active[ONE]  = run & (scan_row[ONE] < ring_rows);
    assign scan_active[TWO]  = run & (scan_row[TWO] < {1'b0, frame_rows});

    assign scan_want[NEED] = scan_active[NEED] & ~in_flight[NEED] & ~scan_entry[NEED][4];
    assign scan_want[ONE]  = scan_active[ONE] & ~in_flight[ONE] & ~scan_entry[ONE][4] & (one_room[pick] | ~one_held);
    assign scan_want[TWO]  = scan_active[TWO] & ~in_flight[TWO] & ~scan_entry[TWO][4] & two_room;

    wire one_walked = scan_active[ONE] & ~in_flight[ONE] & scan_entry[ONE][4];

    assign scan_finish[NEED] = scan_active[NEED] & ~in_flight[NEED] & scan_entry[NEED][4] & ~need_valid;
    assign scan_finish[ONE]  = one_walked & (one_room == 2'b11);
    assign scan_finish[TWO]  = scan_active[TWO] & ~in_flight[TWO] & scan_entry[TWO][4] & two_room;

    // The owned walk goes first. Pass one passes ring rows that no owned row
    // reads in one walk each, back to back, and the owned walk would wait
    // behind them. Each walk has one entry in flight, so the pass-one walk
    // still gets every second read while both walk.
    wire [1:0] grant = scan_want[TWO] ? 2'd2 : scan_want[ONE] ? 2'd1 : 2'd0;
    wire       grant_valid = |scan_want;

    // ------------------------------------------------------------------------
    // Stage 1: table index
    // ------------------------------------------------------------------------
    reg         s1_valid;
    reg  [1:0]  s1_owner;
    reg  [3:0]  s1_entry;
    reg  [16:0] s1_row;

    assign entry = s1_entry;

    always @(posedge clk_table) begin
        if (!rst_n || frame_start) begin
            s1_valid <= 1'b0;
        end else begin
            s1_valid <= grant_valid;
        end
    end

    always @(posedge clk_table) begin
        s1_owner <= grant;
        s1_entry <= scan_entry[grant][3:0];
        s1_row   <= scan_row[grant];
    end

    // ------------------------------------------------------------------------
    // Stage 2: entry fields
    // ------------------------------------------------------------------------
    reg                s2_valid;
    reg  [1:0]         s2_owner;
    reg  [16:0]        s2_row;
    reg  [7:0]         s2_x0;
    reg  [7:0]         s2_wm1;
    reg  [15:0]        s2_y0;
    reg  [11:0]        s2_hm1;
    reg  signed [5:0]  s2_sx;
    reg  signed [3:0]  s2_sy;
    reg                s2_enabled;
    reg  signed [11:0] s2_sh;
    reg  signed [11:0] s2_sv;
    reg  [5:0]         s2_ol;
    reg  [5:0]         s2_or;
    reg  [5:0]         s2_ot;
    reg  [5:0]         s2_ob;

    always @(posedge clk_table) begin
        if (!rst_n || frame_start) begin
            s2_valid <= 1'b0;
        end else begin
            s2_valid <= s1_valid;
        end
    end

    always @(posedge clk_table) begin
        s2_owner   <= s1_owner;
        s2_row     <= s1_row;
        s2_x0      <= entry_data[7:0];
        s2_wm1     <= entry_data[15:8];
        s2_y0      <= entry_data[31:16];
        s2_hm1     <= entry_data[43:32];
        s2_sx      <= entry_data[49:44];
        s2_sy      <= entry_data[53:50];
        s2_enabled <= entry_data[63];
        s2_sh      <= entry_data[75:64];
        s2_sv      <= entry_data[91:80];
        s2_ol      <= entry_data[101:96];
        s2_or      <= entry_data[109:104];
        s2_ot      <= entry_data[117:112];
        s2_ob      <= entry_data[125:120];
    end

    // ------------------------------------------------------------------------
    // Stage 3: row test and multiplier operands
    // ------------------------------------------------------------------------
    // Ring row index i stands for panel row i-3; output rows count from 0.
    wire               owned_walk  = (s2_owner == TWO);
    wire signed [17:0] panel_row   = owned_walk ? $signed({1'b0, s2_row}) : $signed({1'b0, s2_row}) - 18'sd3;
    wire signed [17:0] local_row   = panel_row - $signed({2'b00, s2_y0});
    wire signed [17:0] row_low     = owned_walk ? $signed({12'd0, s2_ot}) : 18'sd0;
    wire signed [17:0] row_high    = owned_walk ? $signed({6'd0, s2_hm1}) - $signed({12'd0, s2_ob}) : $signed({6'd0, s2_hm1});
    wire signed [17:0] owned_low   = $signed({12'd0, s2_ot});
    wire signed [17:0] owned_high  = $signed({6'd0, s2_hm1}) - $signed({12'd0, s2_ob});
    wire [11:0]        half_height = {1'b0, s2_hm1[11:1]} + {11'd0, s2_hm1[0]};
    wire signed [12:0] centred     = local_row[12:0] - $signed({1'b0, half_height});
    wire [8:0]         width       = {1'b0, s2_wm1} + 9'd1;
    wire signed [12:0] column_from = $signed({7'd0, s2_ol[5:3], 3'b000}) - 13'sd8 - $signed({2'b00, width, 2'b00});

    // Widest owned segment of the next output row, less one word
    wire               next_owned  = s2_valid & owned_walk & s2_enabled &
                                     (local_row + 18'sd1 >= row_low) & (local_row + 18'sd1 <= row_high);
    wire [7:0]         next_span   = s2_wm1 - {5'd0, s2_ol[5:3]} - {5'd0, s2_or[5:3]};
    reg  [7:0]         two_next_span;

    reg                s3_valid;
    reg  [1:0]         s3_owner;
    reg                s3_take;
    reg                s3_later;
    reg                s3_read_next;
    reg  [11:0]        s3_pattern_row;
    reg  signed [12:0] s3_centred;
    reg  signed [12:0] s3_column;
    reg  [7:0]         s3_x0;
    reg  [7:0]         s3_wm1;
    reg  [7:0]         s3_first;
    reg  [7:0]         s3_last;
    reg  [7:0]         s3_box_last;
    reg  [2:0]         s3_left;
    reg  [2:0]         s3_right;
    reg  signed [5:0]  s3_sx;
    reg  signed [3:0]  s3_sy;
    reg  signed [11:0] s3_sh;
    reg  signed [11:0] s3_sv;

    always @(posedge clk_table) begin
        if (!rst_n || frame_start) begin
            s3_valid <= 1'b0;
        end else begin
            s3_valid <= s2_valid;
        end
    end

    always @(posedge clk_table) begin
        s3_owner       <= s2_owner;
        s3_take        <= s2_enabled & (local_row >= row_low) & (local_row <= row_high);
        s3_later       <= s2_enabled & (local_row < row_high);
        s3_read_next   <= s2_enabled & (local_row + 18'sd4 >= owned_low) & (local_row - 18'sd2 <= owned_high);
        s3_pattern_row <= local_row[11:0];
        s3_centred     <= centred;
        s3_column      <= column_from;
        s3_x0          <= s2_x0;
        s3_wm1         <= s2_wm1;
        s3_first       <= s2_x0 + {5'd0, s2_ol[5:3]};
        s3_last        <= s2_x0 + s2_wm1 - {5'd0, s2_or[5:3]};
        s3_box_last    <= s2_x0 + s2_wm1;
        s3_left        <= s2_ol[2:0];
        s3_right       <= s2_or[2:0];
        s3_sx          <= s2_sx;
        s3_sy          <= s2_sy;
        s3_sh          <= s2_sh;
        s3_sv          <= s2_sv;
    end

    // ------------------------------------------------------------------------
    // Stage 4: partial products
    // ------------------------------------------------------------------------
    // Each 12 x 13 product is split at bit 7 of the second operand, so that
    // one stage holds only a 12 x 7 array.
    reg                s4_valid;
    reg  [1:0]         s4_owner;
    reg                s4_take;
    reg                s4_later;
    reg                s4_read_next;
    reg  [11:0]        s4_pattern_row;
    reg  [7:0]         s4_x0;
    reg  [7:0]         s4_wm1;
    reg  [7:0]         s4_first;
    reg  [7:0]         s4_last;
    reg  [7:0]         s4_box_last;
    reg  [2:0]         s4_left;
    reg  [2:0]         s4_right;
    reg  signed [5:0]  s4_sx;
    reg  signed [3:0]  s4_sy;
    reg  signed [11:0] s4_sv;
    reg  signed [12:0] s4_shear_low;     // bits 19:7 of the low partial product
    reg  signed [17:0] s4_shear_high;
    reg  signed [19:0] s4_column_low;
    reg  signed [17:0] s4_column_high;

    always @(posedge clk) begin
        if (!rst_n || frame_start) begin
            s4_valid <= 1'b0;
        end else begin
            s4_valid <= s3_valid;
        end
    end

    // Only bits 16 and up of the shear product are used, and the low seven
    // bits of the low partial product meet zeros in the sum, so they never
    // carry into it: they are not registered.
    wire signed [19:0] shear_low_full = s3_sh * $signed({1'b0, s3_centred[6:0]});

    always @(posedge clk) begin
        s4_owner       <= s3_owner;
        s4_take        <= s3_take;
        s4_pattern_row <= s3_pattern_row;
        s4_wm1         <= s3_wm1;
        s4_first       <= s3_first;
        s4_last        <= s3_last;
        s4_box_last    <= s3_box_last;
        s4_left        <= s3_left;
        s4_right       <= s3_right;
        s4_sy          <= s3_sy;
        s4_sv          <= s3_sv;
        s4_shear_low   <= shear_low_full[19:7];
        s4_shear_high  <= s3_sh * $signed(s3_centred[12:7]);
        s4_column_low  <= s3_sv * $signed({1'b0, s3_column[6:0]});
        s4_column_high <= s3_sv * $signed(s3_column[12:7]);
    end

    always @(posedge clk_table) begin
        s4_sx        <= s3_sx;
        s4_x0        <= s3_x0;
        s4_later     <= s3_later;
        s4_read_next <= s3_read_next;
    end

    // ------------------------------------------------------------------------
    // Stage 5: shear terms, offsets and phases
    // ------------------------------------------------------------------------
    /* verilator lint_off UNUSEDSIGNAL */
    wire signed [24:0] shear_product  = {s4_shear_high, 7'd0} + {{5{s4_shear_low[12]}}, s4_shear_low, 7'd0};
    wire signed [24:0] column_product = {s4_column_high, 7'd0} + {{5{s4_column_low[19]}}, s4_column_low};
    /* verilator lint_on UNUSEDSIGNAL */
    wire signed [9:0]  shear          = {shear_product[24], shear_product[24:16]};
    wire signed [9:0]  pass_one_sum   = -(shear + {{4{s4_sx[5]}}, s4_sx});
    wire signed [9:0]  pass_three_sum = -shear;
    wire [6:0]         pass_one_shift;
    wire [6:0]         pass_three_shift;

    assign pass_one_shift   = (pass_one_sum < -10'sd64) ? 7'b1000000 :
                              (pass_one_sum > 10'sd63)  ? 7'b0111111 :
                              pass_one_sum[6:0];
    assign pass_three_shift = (pass_three_sum < -10'sd64) ? 7'b1000000 :
                              (pass_three_sum > 10'sd63)  ? 7'b0111111 :
                              pass_three_sum[6:0];

    wire [43:0] pass_one_entry = {pass_one_shift[3:0], pass_one_shift[6:4], s4_pattern_row,
                                  s4_wm1, s4_box_last, s4_x0, 1'b0};
    wire [86:0] pass_two_entry = {pass_three_shift[3:0], pass_three_shift[6:4], column_product,
                                  s4_sv, s4_sy, s4_right, s4_left, s4_box_last, s4_x0,
                                  s4_last, s4_first, 1'b0};

    wire [8:0]  segment_end = {1'b0, s4_box_last} + 9'd1;

    wire done_need = s4_valid & (s4_owner == NEED);
    wire done_one  = s4_valid & (s4_owner == ONE);
    wire done_two  = s4_valid & (s4_owner == TWO);

    // The walk reads an entry without waiting for room in its queue, since
    // most entries do not take part in the row. An entry that does take
    // part but finds the queue full is read again once there is room.
    wire one_taken = done_one & s4_take & one_read & one_room[pick];
    wire one_retry = done_one & s4_take & one_read & ~one_room[pick];

    // ------------------------------------------------------------------------
    // Sorted list of the rows a ring row needs
    // ------------------------------------------------------------------------
    reg  [11:0] list_rows [0:3];
    reg  [3:0]  list_present;
    reg  [11:0] prior_rows [0:3];
    reg  [3:0]  prior_present;
    reg  [3:0]  fresh;
    reg         duplicate;
    reg  [2:0]  place;
    reg  [11:0] list_next [0:3];
    integer     k;
    integer     n;

    always @(*) begin
        duplicate = 1'b0;
        place     = 3'd0;
        for (k = 0; k < 4; k = k + 1) begin
            if (list_present[k] && (list_rows[k] == s4_pattern_row)) begin
                duplicate = 1'b1;
            end
            if (list_present[k] && (list_rows[k] < s4_pattern_row)) begin
                place = place + 3'd1;
            end
        end
        for (k = 0; k < 4; k = k + 1) begin
            if (k[2:0] == place) begin
                list_next[k] = s4_pattern_row;
            end else if ((k[2:0] > place) && (k > 0)) begin
                list_next[k] = list_rows[k - 1];
            end else begin
                list_next[k] = list_rows[k];
            end
        end
        for (k = 0; k < 4; k = k + 1) begin
            fresh[k] = list_present[k];
            for (n = 0; n < 4; n = n + 1) begin
                if (prior_present[n] && (prior_rows[n] == list_rows[k])) begin
                    fresh[k] = 1'b0;
                end
            end
        end
    end

    wire insert = done_need & s4_take & ~duplicate & ~list_present[3];

    // ------------------------------------------------------------------------
    // Walk state and outputs
    // ------------------------------------------------------------------------
    always @(posedge clk) begin
        if (!rst_n || frame_start) begin
            scan_row[NEED]   <= 17'd0;
            scan_row[ONE]    <= 17'd0;
            scan_row[TWO]    <= 17'd0;
            scan_entry[NEED] <= 5'd0;
            scan_entry[ONE]  <= 5'd0;
            scan_entry[TWO]  <= 5'd0;
            in_flight      <= 3'd0;
            one_free[0]    <= 9'd0;
            one_free[1]    <= 9'd0;
            one_held       <= 1'b0;
            one_bound[0]   <= 9'd0;
            one_bound[1]   <= 9'd0;
            list_present   <= 4'd0;
            prior_present  <= 4'd0;
            need_valid     <= 1'b0;
        end else begin
            if (grant_valid) begin
                in_flight[grant]  <= 1'b1;
                scan_entry[grant] <= scan_entry[grant] + 5'd1;
            end
            if (s4_valid) begin
                in_flight[s4_owner] <= 1'b0;
            end

            // Pattern rows
            if (need_ready) begin
                need_valid <= 1'b0;
            end
            if (insert) begin
                list_rows[0] <= list_next[0];
                list_rows[1] <= list_next[1];
                list_rows[2] <= list_next[2];
                list_rows[3] <= list_next[3];
                list_present <= {list_present[2:0], 1'b1};
            end
            if (scan_finish[NEED]) begin
                need_valid      <= 1'b1;
                need_rows       <= {list_rows[3], list_rows[2], list_rows[1], list_rows[0]};
                need_present    <= list_present;
                need_fresh      <= fresh;
                prior_rows[0]    <= list_rows[0];
                prior_rows[1]    <= list_rows[1];
                prior_rows[2]    <= list_rows[2];
                prior_rows[3]    <= list_rows[3];
                prior_present    <= list_present;
                list_present     <= 4'd0;
                scan_row[NEED]   <= scan_row[NEED] + 17'd1;
                scan_entry[NEED] <= 5'd0;
            end

            // Pass-one segments, then a marker in both queues
            if (one_taken & (segment_end > one_free[pick])) begin
                one_free[pick] <= segment_end;
            end
            if (scan_want[ONE]) begin
                one_held <= 1'b0;
            end
            if (one_retry) begin
                one_held        <= 1'b1;
                scan_entry[ONE] <= scan_entry[ONE] - 5'd1;
            end
            if (scan_finish[ONE]) begin
                one_free[0]     <= 9'd0;
                one_free[1]     <= 9'd0;
                scan_row[ONE]   <= scan_row[ONE] + 17'd1;
                scan_entry[ONE] <= 5'd0;
            end

            // Entries that share a row stand in ascending X0, so a segment
            // sent to one datapath starts no later than any segment that the
            // other can still get in the row. Once the walk has passed the
            // last entry, neither gets another segment before the marker.
            // A ring row without a segment keeps the bound at 0, because
            // its datapaths write no word.
            if (scan_finish[ONE]) begin
                one_bound[0] <= 9'd0;
                one_bound[1] <= 9'd0;
            end else if (one_walked & ~one_blank) begin
                one_bound[0] <= 9'd256;
                one_bound[1] <= 9'd256;
            end else if (one_taken) begin
                one_bound[~pick] <= {1'b0, s4_x0};
            end

            // Owned segments, then a marker
            if (scan_finish[TWO]) begin
                scan_row[TWO]   <= scan_row[TWO] + 17'd1;
                scan_entry[TWO] <= 5'd0;
            end
        end
    end

    // Ring rows read by owned rows, and owned rows of each output row
    always @(posedge clk) begin
        if (!rst_n || frame_start) begin
            one_read      <= 1'b1;
            one_read_next <= 1'b0;
            two_owned     <= 1'b0;
            two_later     <= 1'b0;
        end else begin
            if (scan_finish[ONE]) begin
                one_read      <= one_read_next;
                one_read_next <= 1'b0;
            end else if (done_one) begin
                one_read_next <= one_read_next | s4_read_next;
            end
            if (scan_finish[TWO]) begin
                two_owned <= 1'b0;
                two_later <= 1'b0;
            end else if (done_two) begin
                two_owned <= two_owned | s4_take;
                two_later <= two_later | s4_later;
            end
        end
    end

    // The span takes group 3's clock with the table walk, to keep the scan
    // groups equal.
    always @(posedge clk_table) begin
        if (!rst_n || frame_start || scan_finish[TWO]) begin
            two_next_span <= 8'd0;
        end else if (next_owned & (next_span > two_next_span)) begin
            two_next_span <= next_span;
        end
    end

    // ------------------------------------------------------------------------
    // Two-entry segment queues
    // ------------------------------------------------------------------------
    // A second entry lets a walk scan past the next row's first segment
    // while its consumer still works on the current row.
    wire [1:0]  one_push;
    wire [87:0] one_entry = {2{scan_finish[ONE] ? {42'd0, one_blank, 1'b1} : pass_one_entry}};

    assign one_push[0] = scan_finish[ONE] | (one_taken & ~pick);
    assign one_push[1] = scan_finish[ONE] | (one_taken & pick);

    genvar q;
    generate
        for (q = 0; q < 2; q = q + 1) begin : g_one_queue
            reg        head_valid;
            reg        tail_valid;
            reg [43:0] head;
            reg [43:0] tail;

            wire [43:0] incoming = one_entry[44*q +: 44];
            wire        shift    = pass_one_ready[q] & tail_valid;
            wire        to_head  = one_push[q] & (~head_valid | (pass_one_ready[q] & ~tail_valid));
            wire        to_tail  = one_push[q] & ~to_head;

            always @(posedge clk) begin
                if (!rst_n || frame_start) begin
                    head_valid <= 1'b0;
                    tail_valid <= 1'b0;
                end else begin
                    head_valid <= to_head | shift | (head_valid & ~pass_one_ready[q]);
                    tail_valid <= to_tail | (tail_valid & ~pass_one_ready[q]);
                end
            end

            always @(posedge clk) begin
                if (to_head) begin
                    head <= incoming;
                end else if (shift) begin
                    head <= tail;
                end
                if (to_tail) begin
                    tail <= incoming;
                end
            end

            // A bound holds for the datapath only once every segment pushed
            // before it has left this queue, so it is passed on from the
            // cycle after the queue was seen empty.
            always @(posedge clk) begin
                if (!rst_n || frame_start) begin
                    one_drained[q] <= 1'b0;
                end else begin
                    one_drained[q] <= ~head_valid & ~tail_valid & ~one_push[q];
                end
            end

            assign pass_one_valid[q]         = head_valid;
            assign pass_one_desc[44*q +: 44] = head;
            assign pass_one_bound[9*q +: 9]  = one_bound[q] & {9{one_drained[q]}};
            assign one_room[q]               = ~tail_valid;
        end
    endgenerate

    reg         two_head_valid;
    reg         two_tail_valid;
    reg  [86:0] two_head;
    reg  [86:0] two_tail;

    wire        two_push     = scan_finish[TWO] | (done_two & s4_take);
    // The marker of a row without an owned window sets bit 1 when a later
    // row has one, so that the stream follows pass two on that row.
    // Bits 4:2 give the words by which the widest owned segment of the next
    // row, with its two margin words, exceeds the 252 that the merge's hold
    // covers (up to 6). The merge holds the marker that much longer, so that
    // a wide row after it starts within its bound.
    wire        two_paced    = ~two_owned & two_later;
    /* verilator lint_off UNUSEDSIGNAL */
    wire [7:0]  next_excess  = two_next_span - 8'd249;
    /* verilator lint_on UNUSEDSIGNAL */
    wire [2:0]  two_lag      = (two_paced & (two_next_span > 8'd249)) ? next_excess[2:0] : 3'd0;
    wire [86:0] two_incoming = scan_finish[TWO] ? {82'd0, two_lag, two_paced, 1'b1} : pass_two_entry;
    wire        two_shift    = pass_two_ready & two_tail_valid;
    wire        two_to_head  = two_push & (~two_head_valid | (pass_two_ready & ~two_tail_valid));
    wire        two_to_tail  = two_push & ~two_to_head;

    always @(posedge clk) begin
        if (!rst_n || frame_start) begin
            two_head_valid <= 1'b0;
            two_tail_valid <= 1'b0;
        end else begin
            two_head_valid <= two_to_head | two_shift | (two_head_valid & ~pass_two_ready);
            two_tail_valid <= two_to_tail | (two_tail_valid & ~pass_two_ready);
        end
    end

    always @(posedge clk) begin
        if (two_to_head) begin
            two_head <= two_incoming;
        end else if (two_shift) begin
            two_head <= two_tail;
        end
        if (two_to_tail) begin
            two_tail <= two_incoming;
        end
    end

    assign pass_two_valid = two_head_valid;
    assign pass_two_desc  = two_head;
    assign two_room       = ~two_tail_valid;

endmodule
