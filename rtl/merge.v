// ============================================================================
// merge.v  Owned-word read-modify-write into the output rows
// ============================================================================

module merge (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        frame_start,

    // Pass-three words and row markers
    input  wire        in_valid,
    input  wire        in_marker,
    input  wire [7:0]  in_addr,
    input  wire [7:0]  in_mask,
    input  wire [31:0] in_data,
    output wire        credit_return,

    // Output buffer hand-over
    input  wire [1:0]  buffer_free,
    output wire [1:0]  buffer_take,
    output wire        row_push,
    output wire        row_blank,
    output wire        row_buffer,
    input  wire        row_space,

    // Output buffer ports
    output wire        read_en,
    output wire        read_buffer,
    output wire [7:0]  read_addr,
    input  wire [63:0] read_data,
    output wire        write_en,
    output wire        write_buffer,
    output wire [7:0]  write_addr,
    output wire [31:0] write_data
);

    // ------------------------------------------------------------------------
    // Input queue
    // ------------------------------------------------------------------------
    localparam       DEPTH = 12;
    localparam [3:0] LAST  = 4'd11;

    reg  [48:0] queue [0:DEPTH-1];
    reg  [3:0]  write_pointer;
    reg  [3:0]  read_pointer;
    reg  [3:0]  count;

    wire [48:0] head        = queue[read_pointer];
    wire        head_marker = head[48];
    wire [7:0]  head_addr   = head[47:40];
    wire [7:0]  head_mask   = head[39:32];
    wire [31:0] head_data   = head[31:0];
    wire        not_empty   = (count != 4'd0);

    // A paced marker stands for a row without an owned window that a later
    // row follows. It is held like the first word of a row, and the cycles
    // that it arrived late (head_addr[7:1]) count as held, though never from
    // before the marker ahead of it left.
    wire        head_paced  = not_empty & head_marker & head_addr[0];
    wire [6:0]  head_late   = head_addr[7:1];

    // A paced marker also gives (head_mask[2:0]) the words by which the next
    // row exceeds what the hold covers, and is held that many cycles longer.
    wire [2:0]  head_lag    = head_paced ? head_mask[2:0] : 3'd0;

    // ------------------------------------------------------------------------
    // Row age
    // ------------------------------------------------------------------------
    // The end marker waits until HOLD cycles after the row's first word
    // reached the head, free buffer or not, so the stream starts every row of
    // up to 252 pass-two words at a fixed distance from its pass-two start.
    // HOLD is the most that still frees the buffer before the row after next
    // arrives, 512 cycles on at the fastest pass-one pace.
    localparam [7:0] HOLD = 8'd250;

    // A paced row may start this many cycles ahead of its pass-two
    // schedule, so that a few cycles of pass one over 256 a ring row fall on
    // the next owned row instead.
    localparam [7:0] AHEAD = 8'd3;

    reg         holding;
    reg         held_buffer;
    reg         marker_busy;
    reg  [7:0]  row_age;
    reg         row_settled;
    reg  [6:0]  idle_age;

    wire        row_open = holding | (not_empty & (~head_marker | head_addr[0]));

    // ------------------------------------------------------------------------
    // Pop and buffer selection
    // ------------------------------------------------------------------------
    wire        any_free      = buffer_free[0] | buffer_free[1];
    wire        chosen_buffer = ~buffer_free[0];
    wire        pop_word      = not_empty & ~head_marker & (holding | any_free);
    wire        pop_marker    = not_empty & head_marker & ~marker_busy & row_space &
                                (~(holding | head_paced) | row_settled);
    wire        pop           = pop_word | pop_marker;
    wire        target_buffer = holding ? held_buffer : chosen_buffer;

    assign buffer_take[0] = pop_word & ~holding & ~chosen_buffer;
    assign buffer_take[1] = pop_word & ~holding & chosen_buffer;
    assign credit_return  = pop;
    assign read_en        = pop_word;
    assign read_buffer    = target_buffer;
    assign read_addr      = head_addr;

    always @(posedge clk) begin
        if (!rst_n || frame_start) begin
            write_pointer <= 4'd0;
            read_pointer  <= 4'd0;
            count         <= 4'd0;
            holding       <= 1'b0;
            held_buffer   <= 1'b0;
        end else begin
            if (in_valid) begin
                write_pointer <= (write_pointer == LAST) ? 4'd0 : write_pointer + 4'd1;
            end
            if (pop) begin
                read_pointer <= (read_pointer == LAST) ? 4'd0 : read_pointer + 4'd1;
            end
            if (in_valid & ~pop) begin
                count <= count + 4'd1;
            end else if (~in_valid & pop) begin
                count <= count - 4'd1;
            end
            if (pop_word & ~holding) begin
                holding     <= 1'b1;
                held_buffer <= chosen_buffer;
            end else if (pop_marker) begin
                holding <= 1'b0;
            end
        end
    end

    always @(posedge clk) begin
        if (in_valid) begin
            queue[write_pointer] <= {in_marker, in_addr, in_mask, in_data};
        end
    end

    // ------------------------------------------------------------------------
    // Stage 1: read in flight, compare with the three words ahead
    // ------------------------------------------------------------------------
    reg         s1_valid;
    reg         s1_marker;
    reg         s1_blank;
    reg         s1_buffer;
    reg  [7:0]  s1_addr;
    reg  [7:0]  s1_mask;
    reg  [31:0] s1_data;
    reg  [2:0]  s1_match;
    reg         s2_valid;
    reg         s2_marker;
    reg         s2_blank;
    reg         s2_buffer;
    reg  [7:0]  s2_addr;
    reg  [7:0]  s2_mask;
    reg  [31:0] s2_data;
    reg  [2:0]  s2_match;
    reg         w_valid;
    reg         w_marker;
    reg         w_blank;
    reg         w_buffer;
    reg  [7:0]  w_addr;
    reg  [31:0] w_data;
    reg  [31:0] h1_data;
    reg  [31:0] h2_data;

    wire [2:0] match;

    assign match[0] = s1_valid & (s1_buffer == target_buffer) & (s1_addr == head_addr);
    assign match[1] = s2_valid & (s2_buffer == target_buffer) & (s2_addr == head_addr);
    assign match[2] = w_valid & (w_buffer == target_buffer) & (w_addr == head_addr);

    always @(posedge clk) begin
        if (!rst_n || frame_start) begin
            s1_valid    <= 1'b0;
            s1_marker   <= 1'b0;
            marker_busy <= 1'b0;
        end else begin
            s1_valid  <= pop_word;
            s1_marker <= pop_marker;
            if (pop_marker) begin
                marker_busy <= 1'b1;
            end else if (w_marker) begin
                marker_busy <= 1'b0;
            end
        end
    end

    // The count restarts the cycle after the marker left (s1_marker), and a
    // word at the head in that cycle is counted as its first.
    wire [6:0] credited = (idle_age < head_late) ? idle_age : head_late;

    always @(posedge clk) begin
        if (!rst_n || frame_start) begin
            row_age     <= 8'd0;
            row_settled <= 1'b0;
        end else if (s1_marker) begin
            row_age     <= head_paced ? AHEAD + 8'd1 : {7'd0, row_open};
            row_settled <= 1'b0;
        end else if (row_open & ~row_settled) begin
            if (head_paced & (row_age == 8'd0)) begin
                row_age <= {1'b0, credited} + AHEAD + 8'd1;
            end else begin
                row_age <= row_age + 8'd1;
            end
            if (row_age == HOLD - 8'd1 + {5'd0, head_lag}) begin
                row_settled <= 1'b1;
            end
        end
    end

    // Cycles since the marker ahead left
    always @(posedge clk) begin
        if (!rst_n || frame_start) begin
            idle_age <= 7'd0;
        end else if (s1_marker) begin
            idle_age <= 7'd1;
        end else if (idle_age != 7'd127) begin
            idle_age <= idle_age + 7'd1;
        end
    end

    always @(posedge clk) begin
        s1_blank  <= ~holding;
        s1_buffer <= target_buffer;
        s1_addr   <= head_addr;
        s1_mask   <= head_mask;
        s1_data   <= head_data;
        s1_match  <= match;
    end

    // ------------------------------------------------------------------------
    // Stage 2: old word from the newest write in flight, larger level
    // ------------------------------------------------------------------------
    // A write issued in the cycle of the read collides in the macro, and the
    // two after it land too late, so all three are forwarded from registers.
    wire [31:0] stored = s2_buffer ? read_data[63:32] : read_data[31:0];
    wire [31:0] old_word = s2_match[0] ? w_data :
                           s2_match[1] ? h1_data :
                           s2_match[2] ? h2_data :
                           stored;

    reg  [31:0] merged;
    integer p;

    always @(*) begin
        for (p = 0; p < 8; p = p + 1) begin
            if (s2_mask[p] && (s2_data[4*p +: 4] > old_word[4*p +: 4])) begin
                merged[4*p +: 4] = s2_data[4*p +: 4];
            end else begin
                merged[4*p +: 4] = old_word[4*p +: 4];
            end
        end
    end

    always @(posedge clk) begin
        if (!rst_n || frame_start) begin
            s2_valid  <= 1'b0;
            s2_marker <= 1'b0;
            w_valid   <= 1'b0;
            w_marker  <= 1'b0;
        end else begin
            s2_valid  <= s1_valid;
            s2_marker <= s1_marker;
            w_valid   <= s2_valid;
            w_marker  <= s2_marker;
        end
    end

    always @(posedge clk) begin
        s2_blank  <= s1_blank;
        s2_buffer <= s1_buffer;
        s2_addr   <= s1_addr;
        s2_mask   <= s1_mask;
        s2_data   <= s1_data;
        s2_match  <= s1_match;
        w_blank   <= s2_blank;
        w_buffer  <= s2_buffer;
        w_addr    <= s2_addr;
        w_data    <= merged;
        h1_data   <= w_data;
        h2_data   <= h1_data;
    end

    // ------------------------------------------------------------------------
    // Write-back and row hand-over
    // ------------------------------------------------------------------------
    assign write_en     = w_valid;
    assign write_buffer = w_buffer;
    assign write_addr   = w_addr;
    assign write_data   = w_data;
    assign row_push     = w_marker;
    assign row_blank    = w_blank;
    assign row_buffer   = w_buffer;

endmodule
