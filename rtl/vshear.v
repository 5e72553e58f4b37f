// ============================================================================
// vshear.v  Vertical shear, bank-select crossbar and interpolators
// ============================================================================

module vshear (
    input  wire         clk,
    input  wire         clk_second,
    input  wire         rst_n,
    input  wire         frame_start,
    input  wire [15:0]  frame_rows,

    // Owned segments of each output row
    input  wire         segment_valid,
    input  wire [86:0]  segment_desc,
    output wire         segment_ready,

    // Ring progress
    input  wire [16:0]  written_rows,
    input  wire [7:0]   ring_blank,
    output reg  [16:0]  done_rows,

    // Ring reads, data two cycles after the request
    output wire [7:0]   ring_read_en,
    output wire [7:0]   ring_read_addr,
    input  wire [255:0] ring_read_data,

    // Merge queue credits
    input  wire         credit_return,

    // Pass-two words to pass three
    output wire         word_valid,
    output wire [31:0]  word_data,
    output wire         word_emit,
    output wire         word_marker,
    output wire [7:0]   word_addr,
    output wire [7:0]   word_mask,
    output wire [2:0]   word_offset,
    output wire [3:0]   word_phase
);

    // ------------------------------------------------------------------------
    // Parameters
    // ------------------------------------------------------------------------
    localparam       LANES        = 8;
    localparam [4:0] CREDITS      = 5'd12;
    localparam       CENTRE_LANES = 2;

    // A paced marker leaves this many cycles after the row could have
    // started, so that it reaches the merge with the first word that an
    // owned row would send. A later marker carries its delay past that
    // point, up to PACE_LIMIT, and the merge counts it as held already.
    localparam [6:0] PACE_DELAY   = 7'd3;
    localparam [6:0] PACE_LIMIT   = 7'd127;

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
    // Segment descriptor fields
    // ------------------------------------------------------------------------
    wire               head_marker    = segment_desc[0];
    wire               head_paced     = segment_desc[1];
    wire [2:0]         head_lag       = segment_desc[4:2];
    wire [7:0]         head_first     = segment_desc[8:1];
    wire [7:0]         head_last      = segment_desc[16:9];
    wire [7:0]         head_box_first = segment_desc[24:17];
    wire [7:0]         head_box_last  = segment_desc[32:25];
    wire [2:0]         head_left      = segment_desc[35:33];
    wire [2:0]         head_right     = segment_desc[38:36];
    wire signed [3:0]  head_shift     = segment_desc[42:39];
    wire signed [11:0] head_shear     = segment_desc[54:43];
    wire signed [24:0] head_base      = segment_desc[79:55];
    wire [2:0]         head_offset    = segment_desc[82:80];
    wire [3:0]         head_phase     = segment_desc[86:83];

    // ------------------------------------------------------------------------
    // Issue state
    // ------------------------------------------------------------------------
    reg  [15:0]        row;
    reg                active;
    reg  signed [9:0]  position;
    reg  [1:0]         lead;
    reg  [7:0]         first;
    reg  [7:0]         last;
    reg  [7:0]         box_first;
    reg  [7:0]         box_last;
    reg  [2:0]         left_trim;
    reg  [2:0]         right_trim;
    reg  signed [3:0]  shift_y;
    reg  signed [24:0] accumulator;
    reg  signed [11:0] shear;
    reg  [2:0]         offset;
    reg  [3:0]         phase;
    reg  [4:0]         outstanding;
    reg  [6:0]         pace_count;

    wire rows_left = (row < frame_rows);
    wire row_go    = (written_rows >= ({1'b0, row} + 17'd7));
    wire can_emit  = (outstanding < CREDITS);

    wire signed [9:0] last_word = $signed({2'b00, last}) + 10'sd1;
    wire emits        = (lead == 2'd2);
    wire word_issue   = active & (~emits | can_emit);
    wire segment_done = word_issue & (position == last_word);
    wire free_slot    = ~active | segment_done;
    wire load         = free_slot & segment_valid & ~head_marker & rows_left & row_go;
    wire row_idle     = ~active & row_go & can_emit;
    wire paced_ready  = (pace_count >= PACE_DELAY);
    wire marker_issue = ~active & segment_valid & head_marker & rows_left & can_emit &
                        (~head_paced | paced_ready);

    assign segment_ready = load | marker_issue;

    wire in_box = (position >= $signed({2'b00, box_first})) & (position <= $signed({2'b00, box_last}));
    wire [7:0] center     = position[7:0] - 8'd1;
    wire [7:0] left_mask  = 8'hff << left_trim;
    wire [7:0] right_mask = 8'hff >> right_trim;

    // Every row but the one being written, all at one address
    wire [2:0] written_buffer = row[2:0] + 3'd7;

    genvar b;
    generate
        for (b = 0; b < 8; b = b + 1) begin : g_read
            assign ring_read_en[b] = word_issue & in_box & (written_buffer != b);
        end
    endgenerate

    assign ring_read_addr = position[7:0];

    // ------------------------------------------------------------------------
    // Segment walk
    // ------------------------------------------------------------------------
    always @(posedge clk) begin
        if (!rst_n || frame_start) begin
            row         <= 16'd0;
            done_rows   <= 17'd0;
            active      <= 1'b0;
            position    <= 10'sd0;
            lead        <= 2'd0;
            outstanding <= 5'd0;
        end else begin
            if (load) begin
                active   <= 1'b1;
                position <= $signed({2'b00, head_first}) - 10'sd1;
                lead     <= 2'd0;
            end else if (segment_done) begin
                active <= 1'b0;
            end else if (word_issue) begin
                position <= position + 10'sd1;
                if (!emits) begin
                    lead <= lead + 2'd1;
                end
            end

            if (marker_issue) begin
                row       <= row + 16'd1;
                done_rows <= done_rows + 17'd1;
            end

            if ((word_issue & emits | marker_issue) & ~credit_return) begin
                outstanding <= outstanding + 5'd1;
            end else if (~(word_issue & emits | marker_issue) & credit_return) begin
                outstanding <= outstanding - 5'd1;
            end
        end
    end

    // Cycles since the row could have started. The count takes the centre
    // branch's clock to keep the scan groups equal.
    always @(posedge clk_second) begin
        if (!rst_n || frame_start) begin
            pace_count <= 7'd0;
        end else if (marker_issue) begin
            pace_count <= 7'd0;
        end else if (row_idle & (pace_count != PACE_LIMIT)) begin
            pace_count <= pace_count + 7'd1;
        end
    end

    // Segment parameters and the lane shear accumulator
    always @(posedge clk) begin
        if (load) begin
            first       <= head_first;
            left_trim   <= head_left;
            last        <= head_last;
            box_first   <= head_box_first;
            box_last    <= head_box_last;
            offset      <= head_offset;
            accumulator <= head_base;
            shear       <= head_shear;
        end else if (word_issue) begin
            accumulator <= accumulator + {{10{shear[11]}}, shear, 3'b000};
        end
    end

    always @(posedge clk_second) begin
        if (load) begin
            shift_y    <= head_shift;
            phase      <= head_phase;
            right_trim <= head_right;
        end
    end

    // ------------------------------------------------------------------------
    // Stages 1 and 2: lane shear, then row offset and phase per lane
    // ------------------------------------------------------------------------
    // The ring data lands two cycles after the read, so the lane terms take
    // two stages to meet it at the crossbar.
    reg         s1_valid;
    reg         s1_marker;
    reg         s1_emit;
    reg         s1_in_box;
    reg  [7:0]  s1_addr;
    reg  [7:0]  s1_mask;
    reg  [2:0]  s1_offset;
    reg  [3:0]  s1_phase;
    reg  [2:0]  s1_ring;
    reg         s2_valid;
    reg         s2_marker;
    reg         s2_emit;
    reg         s2_in_box;
    reg  [7:0]  s2_addr;
    reg  [7:0]  s2_mask;
    reg  [2:0]  s2_offset;
    reg  [3:0]  s2_phase;
    reg  [7:0]  s2_select [0:LANES-1];
    reg  [3:0]  s2_lane_phase [0:LANES-1];

    always @(posedge clk) begin
        if (!rst_n || frame_start) begin
            s1_valid <= 1'b0;
            s2_valid  <= 1'b0;
        end else begin
            s1_valid <= word_issue | marker_issue;
            s2_valid  <= s1_valid;
        end
    end

    always @(posedge clk) begin
        s1_marker <= marker_issue;
        s1_emit   <= word_issue & emits;
        s1_in_box <= in_box;
        s1_addr   <= marker_issue ? {pace_count - PACE_DELAY, head_paced} : center;
        s1_offset <= offset;
        s1_phase  <= phase;
        s1_ring   <= row[2:0];
        s1_mask   <= marker_issue ? {5'd0, head_lag} :
                     ((center == first) ? left_mask : 8'hff) & ((center == last) ? right_mask : 8'hff);
        s2_marker  <= s1_marker;
        s2_emit    <= s1_emit;
        s2_in_box  <= s1_in_box;
        s2_addr    <= s1_addr;
        s2_mask    <= s1_mask;
        s2_offset  <= s1_offset;
        s2_phase   <= s1_phase;
    end

    genvar lane;
    generate
        for (lane = 0; lane < LANES; lane = lane + 1) begin : g_position
            localparam [2:0] INDEX = lane;

            wire signed [15:0] lane_step;
            /* verilator lint_off UNUSEDSIGNAL */
            wire signed [24:0] lane_position = accumulator + {{9{lane_step[15]}}, lane_step};
            /* verilator lint_on UNUSEDSIGNAL */
            reg  signed [9:0]  lane_shift;
            wire signed [9:0]  lane_source   = -lane_shift;
            wire [5:0]         lane_clamped  = (lane_source < -10'sd32) ? 6'b100000 :
                                               (lane_source > 10'sd31)  ? 6'b011111 :
                                               lane_source[5:0];
            wire [2:0]         lane_buffer   = s1_ring + {lane_clamped[5], lane_clamped[5:4]} + 3'd2;

            // Lane 0 sits at the accumulator itself
            if (lane == 0) begin : g_first
                assign lane_step = 16'sd0;
            end else begin : g_step
                // Lane i of a word sits i columns right of lane 0. The base
                // from the sequencer is a multiple of four, so the two low
                // step bits never carry into the position and are not held.
                /* verilator lint_off UNUSEDSIGNAL */
                wire signed [15:0] head_step = $signed({{4{head_shear[11]}}, head_shear}) * $signed({13'd0, INDEX});
                /* verilator lint_on UNUSEDSIGNAL */
                reg  signed [15:2] held_step;

                always @(posedge clk) begin
                    if (load) begin
                        held_step <= head_step[15:2];
                    end
                end

                assign lane_step = {held_step, 2'b00};
            end

            always @(posedge clk) begin
                lane_shift         <= {lane_position[24], lane_position[24:16]} + {{6{shift_y[3]}}, shift_y};
                s2_select[lane]     <= 8'd1 << lane_buffer;
                s2_lane_phase[lane] <= lane_clamped[3:0];
            end
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Stage 3: bank-select crossbar and coefficients
    // ------------------------------------------------------------------------
    reg         s3_valid;
    reg         s3_marker;
    reg         s3_emit;
    reg         s3_in_box;
    reg  [7:0]  s3_addr;
    reg  [7:0]  s3_mask;
    reg  [2:0]  s3_offset;
    reg  [3:0]  s3_phase;
    reg  [15:0] s3_taps [0:LANES-1];
    reg  [23:0] s3_coefficients [0:LANES-1];


    always @(posedge clk) begin
        if (!rst_n || frame_start) begin
            s3_valid <= 1'b0;
        end else begin
            s3_valid <= s2_valid;
        end
    end

    // Tap t of a lane comes from row y+k-1+t, held in buffer (y+k+2+t) mod 8.
    // The buffer of tap 0 is decoded a stage early into a register per lane,
    // and the other taps rotate it, so that no adder or shared select net
    // sits in front of the crossbar.
    always @(posedge clk) begin
        s3_marker <= s2_marker;
        s3_emit   <= s2_emit;
        s3_in_box <= s2_in_box;
        s3_addr   <= s2_addr;
        s3_mask   <= s2_mask;
        s3_offset <= s2_offset;
        s3_phase  <= s2_phase;
    end

    genvar tap;
    generate
        for (lane = 0; lane < LANES; lane = lane + 1) begin : g_crossbar
            for (tap = 0; tap < 4; tap = tap + 1) begin : g_tap
                wire [7:0] rotated = (s2_select[lane] << tap) | (s2_select[lane] >> (8 - tap));
                wire [7:0] select  = rotated & ~ring_blank;
                reg  [3:0] picked;
                integer    source;

                always @(*) begin
                    picked = 4'd0;
                    for (source = 0; source < 8; source = source + 1) begin
                        picked = picked | (ring_read_data[32*source + 4*lane +: 4] & {4{select[source]}});
                    end
                end

                always @(posedge clk) begin
                    s3_taps[lane][4*tap +: 4] <= picked;
                end
            end

            wire [23:0] coefficients = kernel(s2_lane_phase[lane]);

            always @(posedge clk) begin
                s3_coefficients[lane] <= coefficients;
            end
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Stages 4 and 5: interpolators
    // ------------------------------------------------------------------------
    reg         s4_valid;
    reg         s4_marker;
    reg         s4_emit;
    reg         s4_in_box;
    reg  [7:0]  s4_addr;
    reg  [7:0]  s4_mask;
    reg  [2:0]  s4_offset;
    reg  [3:0]  s4_phase;
    reg         s5_valid;
    reg         s5_marker;
    reg         s5_emit;
    reg         s5_in_box;
    reg  [7:0]  s5_addr;
    reg  [7:0]  s5_mask;
    reg  [2:0]  s5_offset;
    reg  [3:0]  s5_phase;
    wire [31:0] pixels;

    generate
        for (lane = 0; lane < LANES; lane = lane + 1) begin : g_lane
            interpolator u_interpolator (
                .clk          ((lane < CENTRE_LANES) ? clk_second : clk),
                .taps         (s3_taps[lane]),
                .coefficients (s3_coefficients[lane]),
                .pixel        (pixels[4*lane +: 4])
            );
        end
    endgenerate

    always @(posedge clk) begin
        if (!rst_n || frame_start) begin
            s4_valid <= 1'b0;
            s5_valid <= 1'b0;
        end else begin
            s4_valid <= s3_valid;
            s5_valid <= s4_valid;
        end
    end

    always @(posedge clk) begin
        s4_marker <= s3_marker;
        s4_emit   <= s3_emit;
        s4_in_box <= s3_in_box;
        s4_addr   <= s3_addr;
        s4_mask   <= s3_mask;
        s4_offset <= s3_offset;
        s4_phase  <= s3_phase;
        s5_marker <= s4_marker;
        s5_emit   <= s4_emit;
        s5_in_box <= s4_in_box;
        s5_addr   <= s4_addr;
        s5_mask   <= s4_mask;
        s5_offset <= s4_offset;
        s5_phase  <= s4_phase;
    end

    // Words outside the die box read as zero in pass three
    assign word_valid  = s5_valid;
    assign word_data   = s5_in_box ? pixels : 32'd0;
    assign word_emit   = s5_emit;
    assign word_marker = s5_marker;
    assign word_addr   = s5_addr;
    assign word_mask   = s5_mask;
    assign word_offset = s5_offset;
    assign word_phase  = s5_phase;

endmodule
