// ============================================================================
// limestone.v  Limestone-DSE die-stamping engine, top level
// ============================================================================

module limestone (
    // Clocks and resets
    input  wire         clk,
    input  wire         rst_n,
    input  wire         clk_cfg,
    input  wire         rst_cfg_n,

    // Pattern stream
    input  wire [63:0]  pat_tdata,
    input  wire         pat_tvalid,
    input  wire         pat_tlast,
    input  wire         pat_tuser,
    output wire         pat_tready,

    // Pixel stream
    output wire [31:0]  pix_tdata,
    output wire         pix_tvalid,
    output wire         pix_tlast,
    output wire         pix_tuser,
    input  wire         pix_tready,

    // Through bus
    input  wire [127:0] xbus_i,
    output wire [127:0] xbus_o,

    // Configuration
    input  wire         cfg_awvalid,
    output wire         cfg_awready,
    input  wire [11:0]  cfg_awaddr,
    input  wire [2:0]   cfg_awprot,
    input  wire         cfg_wvalid,
    output wire         cfg_wready,
    input  wire [31:0]  cfg_wdata,
    input  wire [3:0]   cfg_wstrb,
    output wire         cfg_bvalid,
    input  wire         cfg_bready,
    output wire [1:0]   cfg_bresp,
    input  wire         cfg_arvalid,
    output wire         cfg_arready,
    input  wire [11:0]  cfg_araddr,
    input  wire [2:0]   cfg_arprot,
    output wire         cfg_rvalid,
    input  wire         cfg_rready,
    output wire [31:0]  cfg_rdata,
    output wire [1:0]   cfg_rresp,
    output wire         cfg_irq,

    // Test
    input  wire         test_mode,
    input  wire         scan_en,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [15:0]  scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output wire [15:0]  scan_out,
    input  wire         clk_scan0,
    input  wire         clk_scan1,
    input  wire         clk_scan2,
    input  wire         clk_scan3
);

    // ------------------------------------------------------------------------
    // Group clock roots
    // ------------------------------------------------------------------------
    wire clk_g0;
    wire clk_g1;
    wire clk_g2;
    wire clk_g3;
    wire clk_cfg_g3;

    clock_mux u_clock_mux_g0     (.clk_func(clk),     .clk_scan(clk_scan0), .test_mode(test_mode), .clk_out(clk_g0));
    clock_mux u_clock_mux_g1     (.clk_func(clk),     .clk_scan(clk_scan1), .test_mode(test_mode), .clk_out(clk_g1));
    clock_mux u_clock_mux_g2     (.clk_func(clk),     .clk_scan(clk_scan2), .test_mode(test_mode), .clk_out(clk_g2));
    clock_mux u_clock_mux_g3     (.clk_func(clk),     .clk_scan(clk_scan3), .test_mode(test_mode), .clk_out(clk_g3));
    clock_mux u_clock_mux_cfg_g3 (.clk_func(clk_cfg), .clk_scan(clk_scan3), .test_mode(test_mode), .clk_out(clk_cfg_g3));

    // Chains are stitched by the scan flow
    assign scan_out = 16'd0;

    // ------------------------------------------------------------------------
    // Resets
    // ------------------------------------------------------------------------
    wire core_rst_n;
    wire config_rst_n;

    reset_sync u_reset_sync_core (.clk(clk_g3),     .reset_pin_n(rst_n),     .test_mode(test_mode), .rst_n(core_rst_n));
    reset_sync u_reset_sync_cfg  (.clk(clk_cfg_g3), .reset_pin_n(rst_cfg_n), .test_mode(test_mode), .rst_n(config_rst_n));

    // ------------------------------------------------------------------------
    // Engine clock gates, open during a frame and in reset
    // ------------------------------------------------------------------------
    wire run;
    wire gclk_north;
    wire gclk_centre;
    wire gclk_east;
    wire engine_enable = run | ~core_rst_n;

    clock_gate u_gate_north  (.clk(clk_g0), .enable(engine_enable), .test_enable(scan_en), .gated_clk(gclk_north));
    clock_gate u_gate_centre (.clk(clk_g1), .enable(engine_enable), .test_enable(scan_en), .gated_clk(gclk_centre));
    clock_gate u_gate_east   (.clk(clk_g2), .enable(engine_enable), .test_enable(scan_en), .gated_clk(gclk_east));

    // ------------------------------------------------------------------------
    // Configuration, die table and BIST
    // ------------------------------------------------------------------------
    wire         table_write;
    wire [5:0]   table_write_addr;
    wire [31:0]  table_write_data;
    wire [3:0]   table_write_strb;
    wire [5:0]   table_read_addr;
    wire [31:0]  table_read_data;
    wire [3:0]   table_entry;
    wire [127:0] table_entry_data;
    wire         config_start;
    wire         config_bist_start;
    wire [15:0]  config_frame_rows;
    wire [6:0]   config_pat_beats_m1;
    wire         core_ready;
    wire         frame_done;
    wire         pat_error;
    wire         bist_busy;
    wire         bist_done;
    wire [13:0]  bist_result;
    wire         bist_result_valid;
    wire         buffers_ready;

    wire         bist_en;
    wire         bist_men;
    wire         bist_wen;
    wire         bist_ren;
    wire [7:0]   bist_addr;
    wire         bist_data;
    wire         bist_check;
    wire         bist_expect;
    wire         bist_clear;
    wire [13:0]  bist_fail;

    cfg_regs u_cfg_regs (
        .clk               (clk_cfg_g3),
        .rst_n             (config_rst_n),
        .cfg_awvalid       (cfg_awvalid),
        .cfg_awready       (cfg_awready),
        .cfg_awaddr        (cfg_awaddr),
        .cfg_awprot        (cfg_awprot),
        .cfg_wvalid        (cfg_wvalid),
        .cfg_wready        (cfg_wready),
        .cfg_wdata         (cfg_wdata),
        .cfg_wstrb         (cfg_wstrb),
        .cfg_bvalid        (cfg_bvalid),
        .cfg_bready        (cfg_bready),
        .cfg_bresp         (cfg_bresp),
        .cfg_arvalid       (cfg_arvalid),
        .cfg_arready       (cfg_arready),
        .cfg_araddr        (cfg_araddr),
        .cfg_arprot        (cfg_arprot),
        .cfg_rvalid        (cfg_rvalid),
        .cfg_rready        (cfg_rready),
        .cfg_rdata         (cfg_rdata),
        .cfg_rresp         (cfg_rresp),
        .cfg_irq           (cfg_irq),
        .table_write       (table_write),
        .table_write_addr  (table_write_addr),
        .table_write_data  (table_write_data),
        .table_write_strb  (table_write_strb),
        .table_read_addr   (table_read_addr),
        .table_read_data   (table_read_data),
        .start             (config_start),
        .bist_start        (config_bist_start),
        .frame_rows        (config_frame_rows),
        .pat_beats_m1      (config_pat_beats_m1),
        .core_busy         (run),
        .core_ready        (core_ready),
        .frame_done        (frame_done),
        .pat_error         (pat_error),
        .bist_busy         (bist_busy),
        .bist_done         (bist_done),
        .bist_result       (bist_result),
        .bist_result_valid (bist_result_valid)
    );

    die_table u_die_table (
        .clk        (clk_cfg_g3),
        .scan_en    (scan_en),
        .write      (table_write),
        .write_addr (table_write_addr),
        .write_data (table_write_data),
        .write_strb (table_write_strb),
        .read_addr  (table_read_addr),
        .read_data  (table_read_data),
        .entry      (table_entry),
        .entry_data (table_entry_data)
    );

    // A BIST run starts only with the engine idle and its buffers clear
    mbist u_mbist (
        .clk          (clk_g3),
        .rst_n        (core_rst_n),
        .scan_en      (scan_en),
        .start        (config_bist_start & ~run & buffers_ready),
        .busy         (bist_busy),
        .done         (bist_done),
        .bist_en      (bist_en),
        .bist_men     (bist_men),
        .bist_wen     (bist_wen),
        .bist_ren     (bist_ren),
        .bist_addr    (bist_addr),
        .bist_data    (bist_data),
        .bist_check   (bist_check),
        .bist_expect  (bist_expect),
        .bist_clear   (bist_clear),
        .fail         (bist_fail),
        .result       (bist_result),
        .result_valid (bist_result_valid)
    );

    // ------------------------------------------------------------------------
    // Sequencer
    // ------------------------------------------------------------------------
    wire         frame_start;
    wire [15:0]  frame_rows;
    wire [6:0]   pat_beats_m1;
    wire         frame_end;
    wire         need_valid;
    wire [47:0]  need_rows;
    wire [3:0]   need_present;
    wire [3:0]   need_fresh;
    wire         need_ready;
    wire [1:0]   pass_one_valid;
    wire [87:0]  pass_one_desc;
    wire [1:0]   pass_one_ready;
    wire [17:0]  pass_one_bound;
    wire         pass_two_valid;
    wire [86:0]  pass_two_desc;
    wire         pass_two_ready;

    // The table walk's first stages take group 3's clock, and a few
    // registers of pass one and pass two the centre branch, so that the four
    // scan groups hold equal flop counts. Every group root selects clk in
    // functional mode.
    sequencer u_sequencer (
        .clk                 (clk_g1),
        .clk_table           (clk_g3),
        .rst_n               (core_rst_n),
        .start               (config_start),
        .config_frame_rows   (config_frame_rows),
        .config_pat_beats_m1 (config_pat_beats_m1),
        .bist_busy           (bist_busy),
        .buffers_ready       (buffers_ready),
        .frame_end           (frame_end),
        .run                 (run),
        .frame_start         (frame_start),
        .frame_rows          (frame_rows),
        .pat_beats_m1        (pat_beats_m1),
        .core_ready          (core_ready),
        .frame_done          (frame_done),
        .entry               (table_entry),
        .entry_data          (table_entry_data),
        .need_valid          (need_valid),
        .need_rows           (need_rows),
        .need_present        (need_present),
        .need_fresh          (need_fresh),
        .need_ready          (need_ready),
        .pass_one_valid      (pass_one_valid),
        .pass_one_desc       (pass_one_desc),
        .pass_one_ready      (pass_one_ready),
        .pass_one_bound      (pass_one_bound),
        .pass_two_valid      (pass_two_valid),
        .pass_two_desc       (pass_two_desc),
        .pass_two_ready      (pass_two_ready)
    );

    // ------------------------------------------------------------------------
    // Pattern ingest and cache
    // ------------------------------------------------------------------------
    wire [7:0]   slot_busy;
    wire [95:0]  slot_rows;
    wire [16:0]  filled_rows;
    wire [16:0]  read_rows;
    wire         store_request;
    wire [2:0]   store_slot;
    wire [6:0]   store_beat;
    wire [63:0]  store_data;
    wire         store_grant;
    wire [1:0]   fetch_request;
    wire [5:0]   fetch_slot;
    wire [13:0]  fetch_beat;
    wire [1:0]   fetch_grant;
    wire [127:0] fetch_data;
    wire [1:0]   fetch_data_valid;

    pattern_ingest u_pattern_ingest (
        .clk           (gclk_north),
        .rst_n         (core_rst_n),
        .frame_start   (frame_start),
        .run           (run),
        .pat_beats_m1  (pat_beats_m1),
        .pat_tdata     (pat_tdata),
        .pat_tvalid    (pat_tvalid),
        .pat_tlast     (pat_tlast),
        .pat_tuser     (pat_tuser),
        .pat_tready    (pat_tready),
        .need_valid    (need_valid),
        .need_rows     (need_rows),
        .need_present  (need_present),
        .need_fresh    (need_fresh),
        .need_ready    (need_ready),
        .slot_busy     (slot_busy),
        .slot_rows     (slot_rows),
        .filled_rows   (filled_rows),
        .read_rows     (read_rows),
        .store_request (store_request),
        .store_slot    (store_slot),
        .store_beat    (store_beat),
        .store_data    (store_data),
        .store_grant   (store_grant),
        .pat_error     (pat_error)
    );

    pattern_cache u_pattern_cache (
        .clk              (clk_g0),
        .rst_n            (core_rst_n),
        .test_mode        (test_mode),
        .fetch_request    (fetch_request),
        .fetch_slot       (fetch_slot),
        .fetch_beat       (fetch_beat),
        .fetch_grant      (fetch_grant),
        .fetch_data       (fetch_data),
        .fetch_data_valid (fetch_data_valid),
        .store_request    (store_request),
        .store_slot       (store_slot),
        .store_beat       (store_beat),
        .store_data       (store_data),
        .store_grant      (store_grant),
        .bist_en          (bist_en),
        .bist_men         (bist_men),
        .bist_wen         (bist_wen),
        .bist_ren         (bist_ren),
        .bist_addr        (bist_addr),
        .bist_data        (bist_data),
        .bist_check       (bist_check),
        .bist_expect      (bist_expect),
        .bist_clear       (bist_clear),
        .fail             (bist_fail[3:0])
    );

    // ------------------------------------------------------------------------
    // Pass one and the line-buffer ring
    // ------------------------------------------------------------------------
    wire         ring_write_en;
    wire [2:0]   ring_write_buffer;
    wire [7:0]   ring_write_addr;
    wire [31:0]  ring_write_data;
    wire [16:0]  written_rows;
    wire [7:0]   ring_blank;
    wire [16:0]  vertical_rows;
    wire [7:0]   ring_read_en;
    wire [7:0]   ring_read_addr;
    wire [255:0] ring_read_data;

    // Pass three's ports of the pass-one unit stay open, and the reverse
    /* verilator lint_off PINCONNECTEMPTY */
    hshear #(.PASS(1)) u_hshear1 (
        .clk               (gclk_north),
        .clk_second        (gclk_centre),
        .rst_n             (core_rst_n),
        .frame_start       (frame_start),
        .frame_rows        (frame_rows),
        .segment_valid     (pass_one_valid),
        .segment_desc      (pass_one_desc),
        .segment_ready     (pass_one_ready),
        .segment_bound     (pass_one_bound),
        .slot_busy         (slot_busy),
        .slot_rows         (slot_rows),
        .filled_rows       (filled_rows),
        .read_rows         (read_rows),
        .fetch_request     (fetch_request),
        .fetch_slot        (fetch_slot),
        .fetch_beat        (fetch_beat),
        .fetch_grant       (fetch_grant),
        .fetch_data        (fetch_data),
        .fetch_data_valid  (fetch_data_valid),
        .ring_write_en     (ring_write_en),
        .ring_write_buffer (ring_write_buffer),
        .ring_write_addr   (ring_write_addr),
        .ring_write_data   (ring_write_data),
        .written_rows      (written_rows),
        .ring_blank        (ring_blank),
        .vertical_rows     (vertical_rows),
        .word_valid        (1'b0),
        .word_data         (32'd0),
        .word_emit         (1'b0),
        .word_marker       (1'b0),
        .word_addr         (8'd0),
        .word_mask         (8'd0),
        .word_offset       (3'd0),
        .word_phase        (4'd0),
        .merge_valid       (),
        .merge_marker      (),
        .merge_addr        (),
        .merge_mask        (),
        .merge_data        ()
    );
    /* verilator lint_on PINCONNECTEMPTY */

    line_buffer u_line_buffer (
        .clk          (clk_g3),
        .rst_n        (core_rst_n),
        .test_mode    (test_mode),
        .write_en     (ring_write_en),
        .write_buffer (ring_write_buffer),
        .write_addr   (ring_write_addr),
        .write_data   (ring_write_data),
        .read_en      (ring_read_en),
        .read_addr    (ring_read_addr),
        .read_data    (ring_read_data),
        .bist_en      (bist_en),
        .bist_men     (bist_men),
        .bist_wen     (bist_wen),
        .bist_ren     (bist_ren),
        .bist_addr    (bist_addr),
        .bist_data    (bist_data),
        .bist_check   (bist_check),
        .bist_expect  (bist_expect),
        .bist_clear   (bist_clear),
        .fail         (bist_fail[11:4])
    );

    // ------------------------------------------------------------------------
    // Pass two and pass three
    // ------------------------------------------------------------------------
    wire         credit_return;
    wire         word_valid;
    wire [31:0]  word_data;
    wire         word_emit;
    wire         word_marker;
    wire [7:0]   word_addr;
    wire [7:0]   word_mask;
    wire [2:0]   word_offset;
    wire [3:0]   word_phase;
    wire         merge_valid;
    wire         merge_marker;
    wire [7:0]   merge_addr;
    wire [7:0]   merge_mask;
    wire [31:0]  merge_data;

    vshear u_vshear (
        .clk            (gclk_east),
        .clk_second     (gclk_centre),
        .rst_n          (core_rst_n),
        .frame_start    (frame_start),
        .frame_rows     (frame_rows),
        .segment_valid  (pass_two_valid),
        .segment_desc   (pass_two_desc),
        .segment_ready  (pass_two_ready),
        .written_rows   (written_rows),
        .ring_blank     (ring_blank),
        .done_rows      (vertical_rows),
        .ring_read_en   (ring_read_en),
        .ring_read_addr (ring_read_addr),
        .ring_read_data (ring_read_data),
        .credit_return  (credit_return),
        .word_valid     (word_valid),
        .word_data      (word_data),
        .word_emit      (word_emit),
        .word_marker    (word_marker),
        .word_addr      (word_addr),
        .word_mask      (word_mask),
        .word_offset    (word_offset),
        .word_phase     (word_phase)
    );

    /* verilator lint_off PINCONNECTEMPTY */
    hshear #(.PASS(3)) u_hshear3 (
        .clk               (gclk_east),
        .clk_second        (gclk_east),
        .rst_n             (core_rst_n),
        .frame_start       (frame_start),
        .frame_rows        (frame_rows),
        .segment_valid     (2'b00),
        .segment_desc      (88'd0),
        .segment_ready     (),
        .segment_bound     (18'd0),
        .slot_busy         (8'd0),
        .slot_rows         (96'd0),
        .filled_rows       (17'd0),
        .read_rows         (),
        .fetch_request     (),
        .fetch_slot        (),
        .fetch_beat        (),
        .fetch_grant       (2'b00),
        .fetch_data        (128'd0),
        .fetch_data_valid  (2'b00),
        .ring_write_en     (),
        .ring_write_buffer (),
        .ring_write_addr   (),
        .ring_write_data   (),
        .written_rows      (),
        .ring_blank        (),
        .vertical_rows     (17'd0),
        .word_valid        (word_valid),
        .word_data         (word_data),
        .word_emit         (word_emit),
        .word_marker       (word_marker),
        .word_addr         (word_addr),
        .word_mask         (word_mask),
        .word_offset       (word_offset),
        .word_phase        (word_phase),
        .merge_valid       (merge_valid),
        .merge_marker      (merge_marker),
        .merge_addr        (merge_addr),
        .merge_mask        (merge_mask),
        .merge_data        (merge_data)
    );
    /* verilator lint_on PINCONNECTEMPTY */

    // ------------------------------------------------------------------------
    // Merge and output rows
    // ------------------------------------------------------------------------
    wire [1:0]   buffer_free;
    wire [1:0]   buffer_take;
    wire         row_push;
    wire         row_blank;
    wire         row_buffer;
    wire         row_space;
    wire         merge_read_en;
    wire         merge_read_buffer;
    wire [7:0]   merge_read_addr;
    wire [63:0]  merge_read_data;
    wire         merge_write_en;
    wire         merge_write_buffer;
    wire [7:0]   merge_write_addr;
    wire [31:0]  merge_write_data;

    merge u_merge (
        .clk           (gclk_east),
        .rst_n         (core_rst_n),
        .frame_start   (frame_start),
        .in_valid      (merge_valid),
        .in_marker     (merge_marker),
        .in_addr       (merge_addr),
        .in_mask       (merge_mask),
        .in_data       (merge_data),
        .credit_return (credit_return),
        .buffer_free   (buffer_free),
        .buffer_take   (buffer_take),
        .row_push      (row_push),
        .row_blank     (row_blank),
        .row_buffer    (row_buffer),
        .row_space     (row_space),
        .read_en       (merge_read_en),
        .read_buffer   (merge_read_buffer),
        .read_addr     (merge_read_addr),
        .read_data     (merge_read_data),
        .write_en      (merge_write_en),
        .write_buffer  (merge_write_buffer),
        .write_addr    (merge_write_addr),
        .write_data    (merge_write_data)
    );

    output_row u_output_row (
        .clk                (clk_g2),
        .rst_n              (core_rst_n),
        .test_mode          (test_mode),
        .frame_start        (frame_start),
        .frame_rows         (frame_rows),
        .bist_busy          (bist_busy),
        .ready              (buffers_ready),
        .merge_read_en      (merge_read_en),
        .merge_read_buffer  (merge_read_buffer),
        .merge_read_addr    (merge_read_addr),
        .merge_read_data    (merge_read_data),
        .merge_write_en     (merge_write_en),
        .merge_write_buffer (merge_write_buffer),
        .merge_write_addr   (merge_write_addr),
        .merge_write_data   (merge_write_data),
        .buffer_free        (buffer_free),
        .buffer_take        (buffer_take),
        .row_push           (row_push),
        .row_blank          (row_blank),
        .row_buffer         (row_buffer),
        .row_space          (row_space),
        .pix_tdata          (pix_tdata),
        .pix_tvalid         (pix_tvalid),
        .pix_tlast          (pix_tlast),
        .pix_tuser          (pix_tuser),
        .pix_tready         (pix_tready),
        .frame_end          (frame_end),
        .bist_en            (bist_en),
        .bist_men           (bist_men),
        .bist_wen           (bist_wen),
        .bist_ren           (bist_ren),
        .bist_addr          (bist_addr),
        .bist_data          (bist_data),
        .bist_check         (bist_check),
        .bist_expect        (bist_expect),
        .bist_clear         (bist_clear),
        .fail               (bist_fail[13:12])
    );

    // ------------------------------------------------------------------------
    // Through bus, west stage in the centre band, east stage at the east edge
    // ------------------------------------------------------------------------
    through_bus u_through_bus (
        .clk_west (clk_g1),
        .clk_east (clk_g2),
        .xbus_i   (xbus_i),
        .xbus_o   (xbus_o)
    );

endmodule
