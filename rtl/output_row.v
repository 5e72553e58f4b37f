// ============================================================================
// output_row.v  Output row buffers, pixel stream and clearing
// ============================================================================

module output_row (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        test_mode,
    input  wire        frame_start,
    input  wire [15:0] frame_rows,
    input  wire        bist_busy,
    output wire        ready,

    // Merge ports
    input  wire        merge_read_en,
    input  wire        merge_read_buffer,
    input  wire [7:0]  merge_read_addr,
    output wire [63:0] merge_read_data,
    input  wire        merge_write_en,
    input  wire        merge_write_buffer,
    input  wire [7:0]  merge_write_addr,
    input  wire [31:0] merge_write_data,

    // Row hand-over
    output reg  [1:0]  buffer_free,
    input  wire [1:0]  buffer_take,
    input  wire        row_push,
    input  wire        row_blank,
    input  wire        row_buffer,
    output wire        row_space,

    // Pixel stream
    output wire [31:0] pix_tdata,
    output wire        pix_tvalid,
    output wire        pix_tlast,
    output wire        pix_tuser,
    input  wire        pix_tready,
    output reg         frame_end,

    // BIST
    input  wire        bist_en,
    input  wire        bist_men,
    input  wire        bist_wen,
    input  wire        bist_ren,
    input  wire [7:0]  bist_addr,
    input  wire        bist_data,
    input  wire        bist_check,
    input  wire        bist_expect,
    input  wire        bist_clear,
    output wire [1:0]  fail
);

    // ------------------------------------------------------------------------
    // Clearing after reset and after BIST
    // ------------------------------------------------------------------------
    reg        clearing;
    reg        cleared;
    reg  [7:0] clear_addr;
    reg        bist_seen;

    assign ready = cleared;

    always @(posedge clk) begin
        if (!rst_n) begin
            clearing   <= 1'b1;
            cleared    <= 1'b0;
            clear_addr <= 8'd0;
            bist_seen  <= 1'b0;
        end else begin
            bist_seen <= bist_busy;
            if (bist_busy) begin
                cleared <= 1'b0;
            end else if (bist_seen) begin
                clearing   <= 1'b1;
                clear_addr <= 8'd0;
            end else if (clearing) begin
                clear_addr <= clear_addr + 8'd1;
                if (clear_addr == 8'd255) begin
                    clearing <= 1'b0;
                    cleared  <= 1'b1;
                end
            end
        end
    end

    // ------------------------------------------------------------------------
    // Row queue
    // ------------------------------------------------------------------------
    reg  [1:0] row_queue [0:3];
    reg  [1:0] queue_write;
    reg  [1:0] queue_read;
    reg  [2:0] queue_count;

    wire [1:0] queue_head = row_queue[queue_read];
    wire       queue_pop;

    assign row_space = (queue_count != 3'd4);

    always @(posedge clk) begin
        if (!rst_n || frame_start) begin
            queue_write <= 2'd0;
            queue_read  <= 2'd0;
            queue_count <= 3'd0;
        end else begin
            if (row_push) begin
                queue_write <= queue_write + 2'd1;
            end
            if (queue_pop) begin
                queue_read <= queue_read + 2'd1;
            end
            if (row_push & ~queue_pop) begin
                queue_count <= queue_count + 3'd1;
            end else if (~row_push & queue_pop) begin
                queue_count <= queue_count - 3'd1;
            end
        end
    end

    always @(posedge clk) begin
        if (row_push) begin
            row_queue[queue_write] <= {row_blank, row_buffer};
        end
    end

    // ------------------------------------------------------------------------
    // Streamer: read ahead into the output queue, clear behind the read
    // ------------------------------------------------------------------------
    reg         streaming;
    reg         stream_blank;
    reg         stream_buffer;
    reg  [7:0]  stream_word;
    reg  [15:0] rows_started;
    reg         first_row;
    reg  [1:0]  flight_valid;
    reg  [1:0]  flight_blank;
    reg  [1:0]  flight_buffer;
    reg  [1:0]  flight_user;
    reg  [1:0]  flight_last;
    reg  [1:0]  flight_final;
    reg         clear_valid;
    reg         clear_buffer;
    reg  [7:0]  clear_word;
    reg  [2:0]  out_count;

    wire rows_remain  = (rows_started < frame_rows);
    wire room         = ({1'b0, out_count} + {3'd0, flight_valid[0]} + {3'd0, flight_valid[1]}) < 4'd4;
    wire issue        = streaming & room;
    wire row_finish   = issue & (stream_word == 8'd255);

    assign queue_pop = (~streaming | row_finish) & (queue_count != 3'd0) & rows_remain;

    always @(posedge clk) begin
        if (!rst_n || frame_start) begin
            streaming    <= 1'b0;
            stream_word  <= 8'd0;
            rows_started <= 16'd0;
            first_row    <= 1'b1;
            flight_valid <= 2'd0;
            clear_valid  <= 1'b0;
        end else begin
            if (queue_pop) begin
                streaming     <= 1'b1;
                stream_blank  <= queue_head[1];
                stream_buffer <= queue_head[0];
                stream_word   <= 8'd0;
                rows_started  <= rows_started + 16'd1;
            end else if (row_finish) begin
                streaming <= 1'b0;
            end else if (issue) begin
                stream_word <= stream_word + 8'd1;
            end
            if (row_finish) begin
                first_row <= 1'b0;
            end
            flight_valid <= {flight_valid[0], issue};
            clear_valid  <= issue & ~stream_blank;
        end
    end

    // rows_started already counts the row being streamed
    always @(posedge clk) begin
        flight_blank  <= {flight_blank[0], stream_blank};
        flight_buffer <= {flight_buffer[0], stream_buffer};
        flight_user   <= {flight_user[0], first_row & (stream_word == 8'd0)};
        flight_last   <= {flight_last[0], stream_word == 8'd255};
        flight_final  <= {flight_final[0], (stream_word == 8'd255) & (rows_started == frame_rows)};
        clear_buffer  <= stream_buffer;
        clear_word    <= stream_word;
    end

    // A buffer is free again once its last word has been cleared
    always @(posedge clk) begin
        if (!rst_n) begin
            buffer_free <= 2'b00;
        end else if (clearing) begin
            buffer_free <= {2{clear_addr == 8'd255}};
        end else begin
            if (buffer_take[0] | bist_busy) begin
                buffer_free[0] <= 1'b0;
            end else if (clear_valid & ~clear_buffer & (clear_word == 8'd255)) begin
                buffer_free[0] <= 1'b1;
            end
            if (buffer_take[1] | bist_busy) begin
                buffer_free[1] <= 1'b0;
            end else if (clear_valid & clear_buffer & (clear_word == 8'd255)) begin
                buffer_free[1] <= 1'b1;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Macros, port A written by the merge or cleared, port B read
    // ------------------------------------------------------------------------
    wire [31:0] read_data [0:1];

    genvar g;
    generate
        for (g = 0; g < 2; g = g + 1) begin : g_macro
            wire clear_here  = clearing | (clear_valid & (clear_buffer == g));
            wire merge_here  = merge_write_en & (merge_write_buffer == g);
            wire stream_here = issue & ~stream_blank & (stream_buffer == g);
            wire read_here   = stream_here | (merge_read_en & (merge_read_buffer == g));

            sram_dp_256x32 u_sram (
                .clk         (clk),
                .rst_n       (rst_n),
                .test_mode   (test_mode),
                .write_en    (clear_here | merge_here),
                .write_addr  (clearing ? clear_addr : clear_here ? clear_word : merge_write_addr),
                .write_data  (clear_here ? 32'd0 : merge_write_data),
                .read_en     (read_here),
                .read_addr   (stream_here ? stream_word : merge_read_addr),
                .read_data   (read_data[g]),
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

    assign merge_read_data = {read_data[1], read_data[0]};

    // ------------------------------------------------------------------------
    // Output queue, head drives the pixel port
    // ------------------------------------------------------------------------
    reg  [34:0] out_entry [0:3];

    wire        arrive   = flight_valid[1];
    wire [31:0] arriving = flight_blank[1] ? 32'd0 : read_data[flight_buffer[1]];
    wire [34:0] incoming = {flight_final[1], flight_user[1], flight_last[1], arriving};
    wire        take_out = pix_tvalid & pix_tready;

    always @(posedge clk) begin
        if (!rst_n || frame_start) begin
            out_count <= 3'd0;
        end else if (arrive & ~take_out) begin
            out_count <= out_count + 3'd1;
        end else if (~arrive & take_out) begin
            out_count <= out_count - 3'd1;
        end
    end

    // Both next states of each entry are formed from registers, and
    // pix_tready, which arrives late from the port, only picks one.
    genvar e;
    generate
        for (e = 0; e < 4; e = e + 1) begin : g_out_entry
            localparam [2:0] HERE  = e;
            localparam       ABOVE = (e == 3) ? 3 : e + 1;

            wire [34:0] shifted = (arrive & (out_count == HERE + 3'd1)) ? incoming : out_entry[ABOVE];
            wire [34:0] held    = (arrive & (out_count == HERE)) ? incoming : out_entry[e];

            always @(posedge clk) begin
                out_entry[e] <= take_out ? shifted : held;
            end
        end
    endgenerate

    // The end of the frame reaches the sequencer from a register
    always @(posedge clk) begin
        if (!rst_n || frame_start) begin
            frame_end <= 1'b0;
        end else begin
            frame_end <= take_out & out_entry[0][34];
        end
    end

    assign pix_tvalid = (out_count != 3'd0);
    assign pix_tdata  = out_entry[0][31:0];
    // The queue entries have no reset, so the side-band bits are qualified
    // by valid to keep an unwritten entry off the port.
    assign pix_tlast  = pix_tvalid & out_entry[0][32];
    assign pix_tuser  = pix_tvalid & out_entry[0][33];

endmodule
