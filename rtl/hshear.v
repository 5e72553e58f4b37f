// ============================================================================
// hshear.v  Horizontal shear, pass one and pass three
// ============================================================================

module hshear #(
    parameter PASS = 1
) (
    input  wire         clk,
    input  wire         clk_second,
    input  wire         rst_n,
    input  wire         frame_start,

    // Each pass leaves the other pass's ports unused
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [15:0]  frame_rows,

    // Pass one: segments of each ring row, one queue per datapath
    input  wire [1:0]   segment_valid,
    input  wire [87:0]  segment_desc,
    output wire [1:0]   segment_ready,
    input  wire [17:0]  segment_bound,

    // Pass one: cache slots and fill progress
    input  wire [7:0]   slot_busy,
    input  wire [95:0]  slot_rows,
    input  wire [16:0]  filled_rows,
    output wire [16:0]  read_rows,

    // Pass one: cache reads, data three cycles after the grant
    output wire [1:0]   fetch_request,
    output wire [5:0]   fetch_slot,
    output wire [13:0]  fetch_beat,
    input  wire [1:0]   fetch_grant,
    input  wire [127:0] fetch_data,
    input  wire [1:0]   fetch_data_valid,

    // Pass one: ring writes
    output wire         ring_write_en,
    output wire [2:0]   ring_write_buffer,
    output wire [7:0]   ring_write_addr,
    output wire [31:0]  ring_write_data,
    output wire [16:0]  written_rows,
    output wire [7:0]   ring_blank,
    input  wire [16:0]  vertical_rows,

    // Pass three: pass-two words
    input  wire         word_valid,
    input  wire [31:0]  word_data,
    input  wire         word_emit,
    input  wire         word_marker,
    input  wire [7:0]   word_addr,
    input  wire [7:0]   word_mask,
    input  wire [2:0]   word_offset,
    input  wire [3:0]   word_phase,
    /* verilator lint_on UNUSEDSIGNAL */

    // Pass three: owned words to the merge
    output wire         merge_valid,
    output wire         merge_marker,
    output wire [7:0]   merge_addr,
    output wire [7:0]   merge_mask,
    output wire [31:0]  merge_data
);

    // ------------------------------------------------------------------------
    // Parameters
    // ------------------------------------------------------------------------
    localparam DATAPATHS = (PASS == 1) ? 2 : 1;
    localparam TAGS      = 17;

    // ------------------------------------------------------------------------
    // Coefficient table, {-K3, K2, K1, -K0}
    // ------------------------------------------------------------------------
    function [23:0] kernel;
        input [3:0] phase;
        begin
            case (phase)
                4'd0:    kernel = {4'd0,  8'd0,   8'd128, 4'd0};
                4'd1:    kernel = {4'd0,  8'd5,   8'd127, 4'd4};
                4'd2:    kernel = {4'd1,  8'd12,  8'd123, 4'd6};
                4'd3:    kernel = {4'd2,  8'd20,  8'd118, 4'd8};
                4'd4:    kernel = {4'd3,  8'd29,  8'd111, 4'd9};
                4'd5:    kernel = {4'd4,  8'd39,  8'd102, 4'd9};
                4'd6:    kernel = {4'd6,  8'd50,  8'd93,  4'd9};
                4'd7:    kernel = {4'd7,  8'd61,  8'd83,  4'd9};
                4'd8:    kernel = {4'd8,  8'd72,  8'd72,  4'd8};
                4'd9:    kernel = {4'd9,  8'd83,  8'd61,  4'd7};
                4'd10:   kernel = {4'd9,  8'd93,  8'd50,  4'd6};
                4'd11:   kernel = {4'd9,  8'd102, 8'd39,  4'd4};
                4'd12:   kernel = {4'd9,  8'd111, 8'd29,  4'd3};
                4'd13:   kernel = {4'd8,  8'd118, 8'd20,  4'd2};
                4'd14:   kernel = {4'd6,  8'd123, 8'd12,  4'd1};
                default: kernel = {4'd4,  8'd127, 8'd5,   4'd0};
            endcase
        end
    endfunction

    // ------------------------------------------------------------------------
    // Jobs into the resampling datapaths
    // ------------------------------------------------------------------------
    // A job is a window of three words (left, centre, right), the integer
    // offset and phase of its segment, and tags that ride along.
    wire [DATAPATHS-1:0]      job_valid;
    wire [96*DATAPATHS-1:0]   job_window;
    wire [3*DATAPATHS-1:0]    job_offset;
    wire [4*DATAPATHS-1:0]    job_phase;
    wire [TAGS*DATAPATHS-1:0] job_tags;
    wire [DATAPATHS-1:0]      result_valid;
    wire [32*DATAPATHS-1:0]   result_pixels;
    /* verilator lint_off UNUSEDSIGNAL */
    wire [TAGS*DATAPATHS-1:0] result_tags;
    /* verilator lint_on UNUSEDSIGNAL */

    genvar d;
    genvar lane;

    // ------------------------------------------------------------------------
    // Funnel shift, coefficients and interpolators
    // ------------------------------------------------------------------------
    generate
        for (d = 0; d < DATAPATHS; d = d + 1) begin : g_resample

            // Datapath 1 runs on its own group clock
            wire datapath_clk = (d == 0) ? clk : clk_second;

            reg             funnel_valid;
            reg  [43:0]     funnel_taps;
            reg  [23:0]     funnel_coefficients;
            reg  [TAGS-1:0] funnel_tags;
            reg             mac_valid;
            reg  [TAGS-1:0] mac_tags;
            reg             out_valid;
            reg  [TAGS-1:0] out_tags;

            // Taps of pixel i start at window pixel i + offset + 7
            wire [2:0]  offset       = job_offset[3*d +: 3];
            wire [3:0]  start        = {offset[2], offset} + 4'd7;
            wire [23:0] coefficients = kernel(job_phase[4*d +: 4]);

            always @(posedge datapath_clk) begin
                if (!rst_n || frame_start) begin
                    funnel_valid <= 1'b0;
                    mac_valid    <= 1'b0;
                    out_valid    <= 1'b0;
                end else begin
                    funnel_valid <= job_valid[d];
                    mac_valid    <= funnel_valid;
                    out_valid    <= mac_valid;
                end
            end

            always @(posedge datapath_clk) begin
                funnel_taps         <= job_window[96*d + 4*start +: 44];
                funnel_coefficients <= coefficients;
                funnel_tags         <= job_tags[TAGS*d +: TAGS];
                mac_tags            <= funnel_tags;
                out_tags            <= mac_tags;
            end

            for (lane = 0; lane < 8; lane = lane + 1) begin : g_lane
                interpolator u_interpolator (
                    .clk          (datapath_clk),
                    .taps         (funnel_taps[4*lane +: 16]),
                    .coefficients (funnel_coefficients),
                    .pixel        (result_pixels[32*d + 4*lane +: 4])
                );
            end

            assign result_valid[d]               = out_valid;
            assign result_tags[TAGS*d +: TAGS]   = out_tags;
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Pass one
    // ------------------------------------------------------------------------
    generate
        if (PASS == 1) begin : g_pass_one

            localparam [3:0] RESULT_CREDITS = 4'd8;
            localparam       JOBS           = 6;
            localparam [2:0] JOBS_FULL      = 3'd6;
            localparam [2:0] JOBS_LAST      = 3'd5;

            reg  [16:0] total_rows;
            reg  [16:0] ring_limit;
            wire [16:0] walked_rows [0:1];
            wire [1:0]  result_ready;
            wire [63:0] result_head;
            wire        assemble;
            reg         skip;
            wire [1:0]  blank_wait;
            wire [1:0]  reads;
            wire [1:0]  stand_back;
            wire [3:0]  flight [0:1];

            for (d = 0; d < 2; d = d + 1) begin : g_datapath

            // Datapath 1 runs on its own group clock
            wire datapath_clk = (d == 0) ? clk : clk_second;


                // ------------------------------------------------------------
                // Landing queue for segment descriptors
                // ------------------------------------------------------------
                // Descriptors from the sequencer land in a two-entry queue
                // here, and the ready it sees is a register, so no walker
                // decision travels back to the centre band in the same cycle.
                reg  [43:0] landed [0:1];
                reg         land_read;
                reg         land_write;
                reg  [1:0]  land_count;
                reg         land_ready;
                wire        land_pop;

                wire       land_push  = segment_valid[d] & land_ready;
                wire       head_valid = (land_count != 2'd0);
                wire [1:0] land_after = land_count + {1'b0, land_push} - {1'b0, land_pop};

                always @(posedge datapath_clk) begin
                    if (!rst_n || frame_start) begin
                        land_read  <= 1'b0;
                        land_write <= 1'b0;
                        land_count <= 2'd0;
                        land_ready <= 1'b1;
                    end else begin
                        land_read  <= land_read ^ land_pop;
                        land_write <= land_write ^ land_push;
                        land_count <= land_after;
                        land_ready <= (land_after != 2'd2);
                    end
                end

                always @(posedge datapath_clk) begin
                    if (land_push) begin
                        landed[land_write] <= segment_desc[44*d +: 44];
                    end
                end

                assign segment_ready[d] = land_ready;

                // ------------------------------------------------------------
                // Segment descriptor at the landing queue head
                // ------------------------------------------------------------
                wire [43:0] head         = landed[land_read];
                wire        head_marker  = head[0];
                wire        head_blank   = head[1];
                wire [7:0]  head_first   = head[8:1];
                wire [7:0]  head_last    = head[16:9];
                wire [7:0]  head_width   = head[24:17];
                wire [11:0] head_row     = head[36:25];
                wire [2:0]  head_offset  = head[39:37];
                wire [3:0]  head_phase   = head[43:40];

                reg  [2:0]  head_slot;
                integer     s;

                always @(*) begin
                    head_slot = 3'd0;
                    for (s = 0; s < 8; s = s + 1) begin
                        if (slot_busy[s] && (slot_rows[12*s +: 12] == head_row)) begin
                            head_slot = s[2:0];
                        end
                    end
                end

                // ------------------------------------------------------------
                // Walker state
                // ------------------------------------------------------------
                // The current segment and the next one in this datapath's
                // order each keep a pattern window context, so that a word
                // covered by both is resampled twice, once per context.
                reg  [16:0] row_index;
                reg  [16:0] row_after;
                reg  [16:0] row_step;
                reg  [8:0]  word;
                reg  [8:0]  current_local;
                reg  [8:0]  next_local;
                reg         second;
                reg         current_valid;
                reg         current_context;
                reg  [7:0]  current_last;
                reg  [7:0]  current_width;
                reg  [2:0]  current_slot;
                reg  [2:0]  current_offset;
                reg  [3:0]  current_phase;
                reg         next_known;
                reg         next_valid;
                reg         next_end;
                reg         next_blank;
                reg         waiting;
                reg  [7:0]  next_last;
                reg  [7:0]  next_width;
                reg  [2:0]  next_slot;
                reg  [2:0]  next_offset;
                reg  [3:0]  next_phase;

                reg          row_ok;
                reg          next_row_ok;
                reg  [8:0]   next_bound;
                wire         row_ready     = (filled_rows > row_index) & (row_index < total_rows);
                wire         next_ready    = (filled_rows > row_after) & (row_after < total_rows);
                wire         in_row        = ~word[8];
                wire         below_next    = ~next_known & ~head_valid & (word < next_bound);
                wire         next_settled  = next_known & (current_valid | ~next_valid);
                wire         settled       = row_ok & in_row & ~next_blank & (next_settled | below_next);
                wire         promote       = row_ok & in_row & ~current_valid & next_known & next_valid;
                wire         tail_end      = row_ok & ~in_row & next_known & next_end;
                wire         drop          = row_ok & ~in_row & next_known & next_valid;

                // Each context keeps the word less its first word, with a
                // sign bit, so that no subtractor sits before the cache
                // arbitration.
                wire [7:0]   local_word    = second ? next_local[7:0] : current_local[7:0];
                wire [7:0]   select_width  = second ? next_width : current_width;
                wire [2:0]   select_slot   = second ? next_slot : current_slot;
                wire [2:0]   select_offset = second ? next_offset : current_offset;
                wire [3:0]   select_phase  = second ? next_phase : current_phase;

                wire         covered       = second | (current_valid & ~current_local[8]);
                wire         next_covered  = next_valid & ~next_local[8];
                wire         split         = ~second & next_covered;
                wire         first_word    = (local_word == 8'd0);
                wire         last_word     = (local_word == select_width);
                wire         fetch         = covered & (first_word | (local_word[0] & ~last_word));
                wire         zero_new      = covered & local_word[0] & last_word;
                wire [6:0]   beat          = local_word[7:1] + {6'd0, local_word[0]};

                // ------------------------------------------------------------
                // Job queue with the fetched beats
                // ------------------------------------------------------------
                // Six entries cover the four cycles from issue to pop, and
                // two more absorb a lost cache arbitration.
                reg  [15:0]     job_info [0:JOBS-1];
                reg  [63:0]     job_beat [0:JOBS-1];
                reg  [JOBS-1:0] job_arrived;
                reg  [2:0]      job_write;
                reg  [2:0]      job_read;
                reg  [2:0]      job_count;
                reg  [2:0]      beat_pending;
                reg  [2:0]      beat_index [0:2];

                wire job_space    = (job_count != JOBS_FULL);
                wire job_ready    = settled & job_space;
                wire issue        = job_ready & (~fetch | fetch_grant[d]);
                wire advance      = issue & ~split;

                // A row ends with its last word when the marker is already in
                // hand, and the next row's first segment loads in that cycle.
                wire row_end      = tail_end | (advance & (word[7:0] == 8'd255) & next_end) | skip;
                wire take_next    = row_end & next_row_ok & head_valid;

                wire current_end  = advance & current_valid & (word[7:0] == current_last);
                wire next_end_now = advance & second & (word[7:0] == next_last);
                wire vacate       = promote | (current_end & next_valid & ~next_end_now) | next_end_now | drop;
                wire fill         = row_ok & ~row_end & (vacate | ~next_known);
                wire take         = fill & head_valid;
                wire promote_next = promote | (current_end & next_valid & ~next_end_now);

                wire [8:0] step_local   = {8'd0, advance};
                wire [8:0] head_local   = word - {1'b0, head_first};
                wire [8:0] head_stepped = head_local + 9'd1;

                assign land_pop = take | take_next;

                // The row count steps from a register rather than through an
                // adder behind the late row end. Row ends are a row apart, so
                // the step is always current.
                always @(posedge datapath_clk) begin
                    if (!rst_n || frame_start) begin
                        row_step <= 17'd2;
                    end else begin
                        row_step <= row_after + 17'd1;
                    end
                end

                // With the next segment still on its way, a word below the
                // sequencer's bound is settled, since that segment cannot
                // cover it. The bound is registered here, so it lands no
                // earlier than the descriptors pushed before it.
                always @(posedge datapath_clk) begin
                    if (!rst_n || frame_start) begin
                        next_bound <= 9'd0;
                    end else begin
                        next_bound <= segment_bound[9*d +: 9];
                    end
                end

                // Both row tests are registered, so a filled row is seen a
                // cycle late. The next-row test is never read in the cycle
                // after a row end, which lets it clear there.
                always @(posedge datapath_clk) begin
                    if (!rst_n || frame_start) begin
                        row_ok      <= 1'b0;
                        next_row_ok <= 1'b0;
                    end else if (row_end) begin
                        row_ok      <= next_ready;
                        next_row_ok <= 1'b0;
                    end else begin
                        row_ok      <= row_ready;
                        next_row_ok <= next_ready;
                    end
                end

                // A row without a segment waits here until the ring writer
                // passes it with the other datapath. The wait is registered
                // and drops with the row end, so row ends stay two cycles
                // apart for the row step.
                always @(posedge datapath_clk) begin
                    if (!rst_n || frame_start) begin
                        waiting <= 1'b0;
                    end else begin
                        waiting <= row_ok & next_known & next_blank & ~row_end;
                    end
                end

                assign blank_wait[d]          = waiting;
                assign reads[d]               = job_ready & fetch;
                assign fetch_request[d]       = reads[d] & ~stand_back[d];
                assign fetch_slot[3*d +: 3]   = select_slot;
                assign fetch_beat[7*d +: 7]   = beat;
                assign walked_rows[d]         = row_index;

                always @(posedge datapath_clk) begin
                    if (!rst_n || frame_start) begin
                        row_index       <= 17'd0;
                        row_after       <= 17'd1;
                        word            <= 9'd0;
                        second          <= 1'b0;
                        current_valid   <= 1'b0;
                        current_context <= 1'b0;
                        next_known      <= 1'b0;
                        next_valid      <= 1'b0;
                        next_end        <= 1'b0;
                        next_blank      <= 1'b0;
                    end else if (row_end) begin
                        row_index     <= row_after;
                        row_after     <= row_step;
                        word          <= 9'd0;
                        next_local    <= 9'd0 - {1'b0, head_first};
                        second        <= 1'b0;
                        current_valid <= 1'b0;
                        next_known    <= take_next;
                        next_valid    <= take_next & ~head_marker;
                        next_end      <= take_next & head_marker;
                        next_blank    <= take_next & head_marker & head_blank;
                        next_last     <= head_last;
                        next_width    <= head_width;
                        next_slot     <= head_slot;
                        next_offset   <= head_offset;
                        next_phase    <= head_phase;
                    end else begin
                        if (issue) begin
                            second <= split;
                        end
                        if (advance) begin
                            word <= word + 9'd1;
                        end

                        if (promote_next) begin
                            current_local <= next_local + step_local;
                        end else begin
                            current_local <= current_local + step_local;
                        end
                        if (take) begin
                            next_local <= advance ? head_stepped : head_local;
                        end else begin
                            next_local <= next_local + step_local;
                        end

                        // Current segment retires at its last word
                        if (promote_next) begin
                            current_valid   <= 1'b1;
                            current_context <= ~current_context;
                            current_last    <= next_last;
                            current_width   <= next_width;
                            current_slot    <= next_slot;
                            current_offset  <= next_offset;
                            current_phase   <= next_phase;
                        end else if (current_end) begin
                            current_valid <= 1'b0;
                        end

                        // Next segment from the queue head
                        if (take) begin
                            next_known  <= 1'b1;
                            next_valid  <= ~head_marker;
                            next_end    <= head_marker;
                            next_blank  <= head_marker & head_blank;
                            next_last   <= head_last;
                            next_width  <= head_width;
                            next_slot   <= head_slot;
                            next_offset <= head_offset;
                            next_phase  <= head_phase;
                        end else if (fill) begin
                            next_known <= 1'b0;
                            next_valid <= 1'b0;
                            next_blank <= 1'b0;
                        end
                    end
                end

                // Beat data lands in its job three cycles after the grant
                wire beat_lands = fetch_data_valid[d] & beat_pending[2];
                wire pop;

                always @(posedge datapath_clk) begin
                    if (!rst_n || frame_start) begin
                        job_write    <= 3'd0;
                        job_read     <= 3'd0;
                        job_count    <= 3'd0;
                        job_arrived  <= {JOBS{1'b0}};
                        beat_pending <= 3'd0;
                    end else begin
                        beat_pending <= {beat_pending[1:0], issue & fetch};
                        if (issue) begin
                            job_write <= (job_write == JOBS_LAST) ? 3'd0 : job_write + 3'd1;
                        end
                        if (pop) begin
                            job_read <= (job_read == JOBS_LAST) ? 3'd0 : job_read + 3'd1;
                        end
                        if (issue & ~pop) begin
                            job_count <= job_count + 3'd1;
                        end else if (~issue & pop) begin
                            job_count <= job_count - 3'd1;
                        end
                        if (issue) begin
                            job_arrived[job_write] <= 1'b0;
                        end
                        if (beat_lands) begin
                            job_arrived[beat_index[2]] <= 1'b1;
                        end
                    end
                end

                always @(posedge datapath_clk) begin
                    beat_index[0] <= job_write;
                    beat_index[1] <= beat_index[0];
                    beat_index[2] <= beat_index[1];
                    if (issue) begin
                        job_info[job_write] <= {second ? ~current_context : current_context,
                                                covered, fetch, zero_new, first_word, last_word,
                                                local_word[0], select_offset, select_phase,
                                                ~second, ~split};
                    end
                    if (beat_lands) begin
                        job_beat[beat_index[2]] <= fetch_data[64*d +: 64];
                    end
                end

                // ------------------------------------------------------------
                // Window contexts
                // ------------------------------------------------------------
                wire [15:0] info          = job_info[job_read];
                wire        info_context  = info[15];
                wire        info_cover    = info[14];
                wire        info_fetch    = info[13];
                wire        info_zero     = info[12];
                wire        info_first    = info[11];
                wire        info_last     = info[10];
                wire        info_odd      = info[9];
                wire [2:0]  info_offset   = info[8:6];
                wire [3:0]  info_phase    = info[5:2];
                wire        info_opens    = info[1];
                wire        info_closes   = info[0];

                // The funnel reads window bits 12 to 83 at every offset. The
                // three outer pixels at each end of the window are therefore
                // not registered, nor the three low pixels of an older beat,
                // which reach only those.
                reg  [3:0]   words_in_flight;
                reg  [63:12] older [0:1];
                reg  [63:0]  newer [0:1];
                reg          window_valid;
                reg  [83:12] window;
                reg  [2:0]   window_offset;
                reg  [3:0]   window_phase;
                reg  [2:0]   window_tags;

                wire head_ok  = (job_count != 3'd0) & (~info_fetch | job_arrived[job_read]);
                assign pop    = head_ok & (words_in_flight < RESULT_CREDITS);

                assign flight[d] = words_in_flight;

                wire [63:12] old_beat = info_fetch ? (info_first ? 52'd0 : newer[info_context][63:12]) :
                                        info_zero  ? newer[info_context][63:12] :
                                        older[info_context];
                wire [63:0]  new_beat = info_fetch ? job_beat[job_read] :
                                        info_zero  ? 64'd0 :
                                        newer[info_context];

                // Pattern words outside the die's columns read as zero
                wire [31:12] left_word   = info_odd ? old_beat[31:12] : old_beat[63:44];
                wire [31:0]  centre_word = info_odd ? old_beat[63:32] : new_beat[31:0];
                wire [19:0]  right_word  = (info_odd ? new_beat[19:0] : new_beat[51:32]) & {20{~info_last}};

                always @(posedge datapath_clk) begin
                    if (pop) begin
                        older[info_context] <= old_beat;
                        newer[info_context] <= new_beat;
                    end
                end

                always @(posedge datapath_clk) begin
                    if (!rst_n || frame_start) begin
                        window_valid <= 1'b0;
                    end else begin
                        window_valid <= pop;
                    end
                end

                always @(posedge datapath_clk) begin
                    window        <= {right_word, centre_word, left_word};
                    window_offset <= info_offset;
                    window_tags   <= {info_cover, info_opens, info_closes};
                end

                // Both phases take the first clock, so that the scan groups
                // hold equal flop counts.
                always @(posedge clk) begin
                    window_phase <= info_phase;
                end

                assign job_valid[d]              = window_valid;
                assign job_window[96*d +: 96]    = {12'd0, window, 12'd0};
                assign job_offset[3*d +: 3]      = window_offset;
                assign job_phase[4*d +: 4]       = window_phase;
                assign job_tags[TAGS*d +: TAGS]  = {14'd0, window_tags};

                // ------------------------------------------------------------
                // Larger level of the jobs of one word, result queue
                // ------------------------------------------------------------
                wire [2:0]      tags       = result_tags[TAGS*d +: 3];
                wire [31:0]     resampled  = result_pixels[32*d +: 32] & {32{tags[2]}};
                reg  [31:0]     partial;
                reg  [31:0]     combined;
                reg  [31:0]     results [0:7];
                reg  [2:0]      result_write;
                reg  [2:0]      result_read;
                reg  [3:0]      result_count;
                integer         p;

                always @(*) begin
                    for (p = 0; p < 8; p = p + 1) begin
                        if (!tags[1] && (partial[4*p +: 4] > resampled[4*p +: 4])) begin
                            combined[4*p +: 4] = partial[4*p +: 4];
                        end else begin
                            combined[4*p +: 4] = resampled[4*p +: 4];
                        end
                    end
                end

                wire push = result_valid[d] & tags[0];

                always @(posedge datapath_clk) begin
                    if (result_valid[d]) begin
                        partial <= combined;
                    end
                    if (push) begin
                        results[result_write] <= combined;
                    end
                end

                always @(posedge datapath_clk) begin
                    if (!rst_n || frame_start) begin
                        result_write    <= 3'd0;
                        result_read     <= 3'd0;
                        result_count    <= 4'd0;
                        words_in_flight <= 4'd0;
                    end else begin
                        if (push) begin
                            result_write <= result_write + 3'd1;
                        end
                        if (assemble) begin
                            result_read <= result_read + 3'd1;
                        end
                        if (push & ~assemble) begin
                            result_count <= result_count + 4'd1;
                        end else if (~push & assemble) begin
                            result_count <= result_count - 4'd1;
                        end
                        if ((pop & info_closes) & ~assemble) begin
                            words_in_flight <= words_in_flight + 4'd1;
                        end else if (~(pop & info_closes) & assemble) begin
                            words_in_flight <= words_in_flight - 4'd1;
                        end
                    end
                end

                assign result_ready[d]         = (result_count != 4'd0);
                assign result_head[32*d +: 32] = results[result_read];
            end

            // ----------------------------------------------------------------
            // Cache reads of both datapaths on one macro
            // ----------------------------------------------------------------
            // The cache serves datapath 0 first. A datapath that loses a read
            // loses a cycle of the row unless it is ahead, so datapath 0
            // stands back while it has at least three words more in flight
            // than datapath 1. A smaller lead is often gone a few words
            // later, and standing back then costs the row a cycle.
            reg ahead;

            always @(posedge clk) begin
                if (!rst_n || frame_start) begin
                    ahead <= 1'b0;
                end else begin
                    ahead <= (flight[0] > flight[1] + 4'd2);
                end
            end

            assign stand_back[0] = ahead & reads[1] & (fetch_beat[1:0] == fetch_beat[8:7]);
            assign stand_back[1] = 1'b0;

            // ----------------------------------------------------------------
            // Ring row assembly, larger level of the two datapaths
            // ----------------------------------------------------------------
            reg  [16:0] write_row;
            reg  [7:0]  write_word;
            reg         write_valid;
            reg  [2:0]  write_buffer;
            reg  [7:0]  write_addr;
            reg  [31:0] write_data;
            reg  [1:0]  row_closing;
            reg  [16:0] rows_written;
            reg  [16:0] rows_walked;
            reg  [7:0]  blank_buffers;
            reg  [31:0] larger;
            integer     q;

            // Row i overwrites row i-8, whose last reader is output row i-8
            wire ring_free = (write_row < ring_limit) & (write_row < total_rows);
            assign assemble = result_ready[0] & result_ready[1] & ring_free;

            // Both datapaths wait at a row without a segment only once every
            // word of the rows before it has been assembled. The pass is
            // registered to keep the ring compares off the row end, which is
            // safe because nothing else moves while both datapaths wait.
            always @(posedge clk) begin
                if (!rst_n || frame_start) begin
                    skip <= 1'b0;
                end else begin
                    skip <= blank_wait[0] & blank_wait[1] & (write_word == 8'd0) & ring_free & ~skip;
                end
            end

            // Row bounds are registered off the adders, so the ring frees a
            // row one cycle after pass two has finished its reader.
            always @(posedge clk) begin
                total_rows <= {1'b0, frame_rows} + 17'd6;
            end

            always @(posedge clk) begin
                if (!rst_n || frame_start) begin
                    ring_limit <= 17'd8;
                end else begin
                    ring_limit <= vertical_rows + 17'd8;
                end
            end

            always @(*) begin
                for (q = 0; q < 8; q = q + 1) begin
                    if (result_head[4*q +: 4] > result_head[32 + 4*q +: 4]) begin
                        larger[4*q +: 4] = result_head[4*q +: 4];
                    end else begin
                        larger[4*q +: 4] = result_head[32 + 4*q +: 4];
                    end
                end
            end

            // The ring count moves once the last write has reached the macro
            always @(posedge clk) begin
                if (!rst_n || frame_start) begin
                    write_row    <= 17'd0;
                    write_word   <= 8'd0;
                    write_valid  <= 1'b0;
                    row_closing  <= 2'd0;
                    rows_written <= 17'd0;
                    rows_walked  <= 17'd0;
                end else begin
                    write_valid <= assemble;
                    row_closing <= {row_closing[0], skip | (assemble & (write_word == 8'd255))};
                    if (skip) begin
                        write_row <= write_row + 17'd1;
                    end
                    if (assemble) begin
                        write_word <= write_word + 8'd1;
                        if (write_word == 8'd255) begin
                            write_row <= write_row + 17'd1;
                        end
                    end
                    if (row_closing[1]) begin
                        rows_written <= rows_written + 17'd1;
                    end
                    rows_walked <= (walked_rows[0] < walked_rows[1]) ? walked_rows[0] : walked_rows[1];
                end
            end

            always @(posedge clk) begin
                write_buffer <= write_row[2:0];
                write_data   <= larger;
            end

            // A passed row reads as zeros in pass two. Its flag is set in
            // place of the writes and cleared with the first write of the
            // next row in that buffer, both while no reader uses it.
            always @(posedge clk) begin
                if (!rst_n || frame_start) begin
                    blank_buffers <= 8'd0;
                end else if (skip) begin
                    blank_buffers[write_row[2:0]] <= 1'b1;
                end else if (assemble & (write_word == 8'd0)) begin
                    blank_buffers[write_row[2:0]] <= 1'b0;
                end
            end

            always @(posedge clk_second) begin
                write_addr <= write_word;
            end

            assign ring_write_en     = write_valid;
            assign ring_write_buffer = write_buffer;
            assign ring_write_addr   = write_addr;
            assign ring_write_data   = write_data;
            assign written_rows      = rows_written;
            assign ring_blank        = blank_buffers;
            assign read_rows         = rows_walked;

            assign merge_valid  = 1'b0;
            assign merge_marker = 1'b0;
            assign merge_addr   = 8'd0;
            assign merge_mask   = 8'd0;
            assign merge_data   = 32'd0;

        // --------------------------------------------------------------------
        // Pass three
        // --------------------------------------------------------------------
        end else begin : g_pass_three

            // Three pass-two words slide through; the centre one is resampled.
            // The funnel never reads the three lowest pixels, so they are not
            // kept.
            reg  [95:12]    window;
            reg             window_valid;
            reg  [2:0]      window_offset;
            reg  [3:0]      window_phase;
            reg  [TAGS-1:0] window_tags;

            always @(posedge clk) begin
                if (word_valid & ~word_marker) begin
                    window <= {word_data, window[95:44]};
                end
            end

            always @(posedge clk) begin
                if (!rst_n || frame_start) begin
                    window_valid <= 1'b0;
                end else begin
                    window_valid <= word_valid & (word_emit | word_marker);
                end
            end

            always @(posedge clk) begin
                window_offset <= word_offset;
                window_phase  <= word_phase;
                window_tags   <= {word_marker, word_addr, word_mask};
            end

            assign job_valid[0]       = window_valid;
            assign job_window[95:0]   = {window, 12'd0};
            assign job_offset[2:0]    = window_offset;
            assign job_phase[3:0]     = window_phase;
            assign job_tags[TAGS-1:0] = window_tags;

            assign merge_valid  = result_valid[0];
            assign merge_marker = result_tags[16];
            assign merge_addr   = result_tags[15:8];
            assign merge_mask   = result_tags[7:0];
            assign merge_data   = result_pixels[31:0];

            assign segment_ready     = 2'b00;
            assign fetch_request     = 2'b00;
            assign fetch_slot        = 6'd0;
            assign fetch_beat        = 14'd0;
            assign ring_write_en     = 1'b0;
            assign ring_write_buffer = 3'd0;
            assign ring_write_addr   = 8'd0;
            assign ring_write_data   = 32'd0;
            assign written_rows      = 17'd0;
            assign ring_blank        = 8'd0;
            assign read_rows         = 17'd0;
        end
    endgenerate

endmodule
