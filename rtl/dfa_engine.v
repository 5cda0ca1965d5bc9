// PYROPE-DFA walker engine. Up to 64 flows walk automata held in external memory, one byte a
// lookup. Twelve of them are in flight and share a two-bank node cache through a five-stage
// loop (grant, read, hit and range, resolve, update). A miss parks its flow on a miss table
// entry while the line is fetched over the memory port, and the other flows go on.
module dfa_engine #(
    parameter MISS_DEPTH = 8
) (
    input          clk,
    input          cfg_clk,
    input          mem_clk,
    input          rst_n,
    input          cfg_rst_n,
    input          mem_rst_n,
    input          scan_en,
    input          test_mode,
    input  [7:0]   scan_in,
    output [7:0]   scan_out,

    // byte stream in
    input  [63:0]  s_axis_tdata,
    input  [7:0]   s_axis_tkeep,
    input  [5:0]   s_axis_tid,
    input          s_axis_tlast,
    input          s_axis_tvalid,
    output         s_axis_tready,
    output [63:0]  s_axis_room,

    // match stream out
    output [63:0]  m_axis_tdata,
    output         m_axis_tvalid,
    input          m_axis_tready,

    // memory port
    output [23:0]  mem_req_addr,
    output [4:0]   mem_req_id,
    output         mem_req_valid,
    input          mem_req_ready,
    input  [127:0] mem_fill_data,
    input  [4:0]   mem_fill_id,
    input          mem_fill_valid,
    output         mem_fill_ready,

    // configuration
    input  [11:0]  s_axil_awaddr,
    input          s_axil_awvalid,
    output         s_axil_awready,
    input  [31:0]  s_axil_wdata,
    input  [3:0]   s_axil_wstrb,
    input          s_axil_wvalid,
    output         s_axil_wready,
    output [1:0]   s_axil_bresp,
    output         s_axil_bvalid,
    input          s_axil_bready,
    input  [11:0]  s_axil_araddr,
    input          s_axil_arvalid,
    output         s_axil_arready,
    output [31:0]  s_axil_rdata,
    output [1:0]   s_axil_rresp,
    output         s_axil_rvalid,
    input          s_axil_rready
);

    // Chains are stitched after synthesis, so the scan outputs are held at 0 here and
    // scan_in has no load yet.
    assign scan_out = 8'd0;

    // resets
    wire core_reset_n;
    wire core_reset_lead_n;
    wire cfg_reset_n;
    wire mem_reset_n;

    // The core's reset is delayed three edges past its synchronizer, so that the AXI4-Lite
    // slave, which decides a cfg_clk cycle ahead, sees it first (interface, section Resets).
    reset_sync #(
        .LEAD (1)
    ) u_core_reset (
        .clk          (clk),
        .reset_n_in   (rst_n),
        .test_mode    (test_mode),
        .reset_n_out  (core_reset_n),
        .reset_n_lead (core_reset_lead_n)
    );

    reset_sync u_cfg_reset (
        .clk         (cfg_clk),
        .reset_n_in  (cfg_rst_n),
        .test_mode   (test_mode),
        .reset_n_out (cfg_reset_n)
    );

    reset_sync u_mem_reset (
        .clk         (mem_clk),
        .reset_n_in  (mem_rst_n),
        .test_mode   (test_mode),
        .reset_n_out (mem_reset_n)
    );

    // configuration
    wire         walk_enable;
    wire [23:0]  root_node;
    wire         sweep_busy;
    wire         sweep_busy_next;
    wire [7:0]   sweep_set;
    wire         mem_up;
    wire         idle;
    wire [4:0]   entries_open;
    wire [1:0]   event_byte;
    wire [1:0]   event_lookup;
    wire [1:0]   event_miss;
    wire [1:0]   event_merge;
    wire [1:0]   event_full;
    wire [1:0]   event_match;
    wire [1:0]   event_cancel;
    wire         event_fill;

    cfg_regs #(
        .MISS_DEPTH (MISS_DEPTH)
    ) u_cfg_regs (
        .cfg_clk        (cfg_clk),
        .cfg_reset_n    (cfg_reset_n),
        .clk            (clk),
        .core_reset_n   (core_reset_n),
        .core_reset_lead_n (core_reset_lead_n),
        .s_axil_awaddr  (s_axil_awaddr),
        .s_axil_awvalid (s_axil_awvalid),
        .s_axil_awready (s_axil_awready),
        .s_axil_wdata   (s_axil_wdata),
        .s_axil_wstrb   (s_axil_wstrb),
        .s_axil_wvalid  (s_axil_wvalid),
        .s_axil_wready  (s_axil_wready),
        .s_axil_bresp   (s_axil_bresp),
        .s_axil_bvalid  (s_axil_bvalid),
        .s_axil_bready  (s_axil_bready),
        .s_axil_araddr  (s_axil_araddr),
        .s_axil_arvalid (s_axil_arvalid),
        .s_axil_arready (s_axil_arready),
        .s_axil_rdata   (s_axil_rdata),
        .s_axil_rresp   (s_axil_rresp),
        .s_axil_rvalid  (s_axil_rvalid),
        .s_axil_rready  (s_axil_rready),
        .walk_enable    (walk_enable),
        .root_node      (root_node),
        .sweep_busy     (sweep_busy),
        .mem_up         (mem_up),
        .idle           (idle),
        .entries_open   (entries_open),
        .event_byte     (event_byte),
        .event_lookup   (event_lookup),
        .event_miss     (event_miss),
        .event_merge    (event_merge),
        .event_full     (event_full),
        .event_match    (event_match),
        .event_cancel   (event_cancel),
        .event_fill     (event_fill)
    );

    // memory port
    wire         request_valid;
    wire         request_ready;
    wire [23:0]  request_address;
    wire [4:0]   request_id;
    wire         fill_valid;
    wire         fill_ready;
    wire [127:0] fill_data;
    wire [4:0]   fill_id;

    mem_port u_mem_port (
        .clk             (clk),
        .core_reset_n    (core_reset_n),
        .mem_clk         (mem_clk),
        .mem_reset_n     (mem_reset_n),
        .scan_en         (scan_en),
        .request_valid   (request_valid),
        .request_ready   (request_ready),
        .request_address (request_address),
        .request_id      (request_id),
        .fill_valid      (fill_valid),
        .fill_ready      (fill_ready),
        .fill_data       (fill_data),
        .fill_id         (fill_id),
        .mem_up          (mem_up),
        .mem_req_addr    (mem_req_addr),
        .mem_req_id      (mem_req_id),
        .mem_req_valid   (mem_req_valid),
        .mem_req_ready   (mem_req_ready),
        .mem_fill_data   (mem_fill_data),
        .mem_fill_id     (mem_fill_id),
        .mem_fill_valid  (mem_fill_valid),
        .mem_fill_ready  (mem_fill_ready)
    );

    // byte stream and byte buffer
    wire         buffer_write_request;
    wire         buffer_write_urgent;
    wire [7:0]   buffer_write_address;
    wire [127:0] buffer_write_data;
    wire         buffer_write_grant;
    wire         event_valid;
    wire [5:0]   event_context;
    wire         event_ending;
    wire [4:0]   event_length;
    wire [1:0]   word_done;
    wire [5:0]   result_context0;
    wire [5:0]   result_context1;
    wire         end_valid;
    wire [5:0]   end_context;
    wire [63:0]  has_words;
    wire [5:0]   query_context;
    wire [2:0]   query_ahead;
    wire         query_end_seen;
    wire [4:0]   query_end_length;

    stream_in u_stream_in (
        .clk                (clk),
        .reset_n            (core_reset_n),
        .scan_en            (scan_en),
        .sweep_busy_next    (sweep_busy_next),
        .s_axis_tdata       (s_axis_tdata),
        .s_axis_tkeep       (s_axis_tkeep),
        .s_axis_tid         (s_axis_tid),
        .s_axis_tlast       (s_axis_tlast),
        .s_axis_tvalid      (s_axis_tvalid),
        .s_axis_tready      (s_axis_tready),
        .s_axis_room        (s_axis_room),
        .write_request      (buffer_write_request),
        .write_urgent       (buffer_write_urgent),
        .write_address      (buffer_write_address),
        .write_data         (buffer_write_data),
        .write_grant        (buffer_write_grant),
        .event_valid        (event_valid),
        .event_context      (event_context),
        .event_ending       (event_ending),
        .event_length       (event_length),
        .word_done          (word_done),
        .word_done_context0 (result_context0),
        .word_done_context1 (result_context1),
        .end_valid          (end_valid),
        .end_context        (end_context),
        .has_words          (has_words),
        .query_context      (query_context),
        .query_ahead        (query_ahead),
        .query_end_seen     (query_end_seen),
        .query_end_length   (query_end_length)
    );

    wire [11:0]  fetch_request;
    wire [95:0]  fetch_address;
    wire [11:0]  fetch_grant;
    wire         load_request;
    wire [7:0]   load_address;
    wire         load_grant;
    wire [11:0]  word_arrival;
    wire         load_arrival;
    wire [127:0] word_data;

    byte_buffer u_byte_buffer (
        .clk           (clk),
        .reset_n       (core_reset_n),
        .scan_en       (scan_en),
        .fetch_request (fetch_request),
        .fetch_address (fetch_address),
        .fetch_grant   (fetch_grant),
        .load_request  (load_request),
        .load_address  (load_address),
        .load_grant    (load_grant),
        .write_request (buffer_write_request),
        .write_urgent  (buffer_write_urgent),
        .write_address (buffer_write_address),
        .write_data    (buffer_write_data),
        .write_grant   (buffer_write_grant),
        .word_arrival  (word_arrival),
        .load_arrival  (load_arrival),
        .word_data     (word_data)
    );

    // context table and loader
    wire         table_read_enable;
    wire [5:0]   table_read_address;
    wire [23:0]  table_read_node;
    wire [31:0]  table_read_offset;
    wire         table_write_enable;
    wire [5:0]   table_write_address;
    wire [23:0]  table_write_node;
    wire [31:0]  table_write_offset;

    context_table u_context_table (
        .clk           (clk),
        .read_enable   (table_read_enable),
        .read_address  (table_read_address),
        .read_node     (table_read_node),
        .read_offset   (table_read_offset),
        .write_enable  (table_write_enable),
        .write_address (table_write_address),
        .write_node    (table_write_node),
        .write_offset  (table_write_offset)
    );

    wire [11:0]  slot_empty;
    wire [11:0]  slot_leaving;
    wire [11:0]  slot_leave_end;
    wire [71:0]  slot_context;
    wire [287:0] slot_node;
    wire [383:0] slot_offset;
    wire [11:0]  writeback;
    wire [11:0]  slot_seasoned;
    wire [11:0]  slot_rotating;
    wire [11:0]  rotate;
    wire         load_valid;
    wire [3:0]   load_slot;
    wire [5:0]   load_context;
    wire [23:0]  load_node;
    wire [31:0]  load_offset;
    wire [2:0]   load_ahead;
    wire         load_end_seen;
    wire [4:0]   load_end_length;
    wire         load_staged;
    wire         rotation_hold;
    wire         handover_ready;
    wire [11:0]  slot_handover;
    wire [23:0]  result_node0;
    wire [23:0]  result_node1;
    wire [127:0] load_word;
    wire [1:0]   park;
    wire [1:0]   merge;
    wire [1:0]   full;
    wire [1:0]   wait_release;
    wire [4:0]   park_entry0;
    wire [4:0]   park_entry1;
    wire         release_valid;
    wire [4:0]   release_entry;
    wire [1:0]   lookup_done;
    wire [MISS_DEPTH-1:0] entry_claimed;
    wire         loader_idle;

    context_loader #(
        .MISS_DEPTH (MISS_DEPTH)
    ) u_loader (
        .clk                 (clk),
        .reset_n             (core_reset_n),
        .scan_en             (scan_en),
        .walk_enable         (walk_enable),
        .root_node           (root_node),
        .sweep_busy          (sweep_busy),
        .has_words           (has_words),
        .query_context       (query_context),
        .query_ahead         (query_ahead),
        .query_end_seen      (query_end_seen),
        .query_end_length    (query_end_length),
        .end_valid           (end_valid),
        .end_context         (end_context),
        .slot_empty          (slot_empty),
        .slot_leaving        (slot_leaving),
        .slot_leave_end      (slot_leave_end),
        .slot_context        (slot_context),
        .slot_node           (slot_node),
        .slot_offset         (slot_offset),
        .writeback           (writeback),
        .slot_seasoned       (slot_seasoned),
        .slot_rotating       (slot_rotating),
        .rotate              (rotate),
        .rotation_hold       (rotation_hold),
        .handover_ready      (handover_ready),
        .slot_handover       (slot_handover),
        .load_valid          (load_valid),
        .load_slot           (load_slot),
        .load_context        (load_context),
        .load_node           (load_node),
        .load_offset         (load_offset),
        .load_ahead          (load_ahead),
        .load_end_seen       (load_end_seen),
        .load_end_length     (load_end_length),
        .load_staged         (load_staged),
        .load_word           (load_word),
        .table_read_enable   (table_read_enable),
        .table_read_address  (table_read_address),
        .table_read_node     (table_read_node),
        .table_read_offset   (table_read_offset),
        .table_write_enable  (table_write_enable),
        .table_write_address (table_write_address),
        .table_write_node    (table_write_node),
        .table_write_offset  (table_write_offset),
        .word_request        (load_request),
        .word_address        (load_address),
        .word_grant          (load_grant),
        .word_arrival        (load_arrival),
        .fetch_arrival       (|word_arrival),
        .word_data           (word_data),
        .park                (park),
        .wait_release        (wait_release),
        .park_entry0         (park_entry0),
        .park_entry1         (park_entry1),
        .result_context0     (result_context0),
        .result_context1     (result_context1),
        .release_valid       (release_valid),
        .release_entry       (release_entry),
        .result_node0        (result_node0),
        .result_node1        (result_node1),
        .lookup_done         (lookup_done),
        .entry_claimed       (entry_claimed),
        .idle                (loader_idle)
    );

    // slots and scheduler
    wire [11:0]  slot_request;
    wire [11:0]  slot_bank;
    wire [95:0]  slot_byte;
    wire [11:0]  grant0;
    wire [11:0]  grant1;
    wire [11:0]  slot_active;
    wire [11:0]  slot_byte_ready;
    wire [1:0]   fill_busy;
    wire [1:0]   bank_blocked;
    wire         lookup_valid0;
    wire [3:0]   lookup_slot0;
    wire [23:0]  lookup_node0;
    wire [7:0]   lookup_byte0;
    wire         lookup_valid1;
    wire [3:0]   lookup_slot1;
    wire [23:0]  lookup_node1;
    wire [7:0]   lookup_byte1;

    wire         result_valid0;
    wire [3:0]   result_slot0;
    wire         result_hit0;
    wire         result_next_line0;
    wire         result_match0;
    wire [31:0]  result_offset0;
    wire         result_valid1;
    wire [3:0]   result_slot1;
    wire         result_hit1;
    wire         result_next_line1;
    wire         result_match1;
    wire [31:0]  result_offset1;
    wire [1:0]   accept;
    wire [1:0]   cancel;

    lookup_scheduler u_scheduler (
        .clk             (clk),
        .reset_n         (core_reset_n),
        .request         (slot_request),
        .request_bank    (slot_bank),
        .slot_node       (slot_node),
        .slot_byte       (slot_byte),
        .grant0          (grant0),
        .grant1          (grant1),
        .fill_busy       (fill_busy),
        .bank_blocked    (bank_blocked),
        .lookup_valid0   (lookup_valid0),
        .lookup_slot0    (lookup_slot0),
        .lookup_node0    (lookup_node0),
        .lookup_byte0    (lookup_byte0),
        .lookup_valid1   (lookup_valid1),
        .lookup_slot1    (lookup_slot1),
        .lookup_node1    (lookup_node1),
        .lookup_byte1    (lookup_byte1),
        .sweep_busy      (sweep_busy),
        .sweep_busy_next (sweep_busy_next),
        .sweep_set       (sweep_set)
    );

    flight_slots u_slots (
        .clk               (clk),
        .reset_n           (core_reset_n),
        .scan_en           (scan_en),
        .request           (slot_request),
        .request_bank      (slot_bank),
        .slot_node         (slot_node),
        .slot_byte         (slot_byte),
        .grant0            (grant0),
        .grant1            (grant1),
        .result_valid0     (result_valid0),
        .result_slot0      (result_slot0),
        .result_hit0       (result_hit0),
        .result_next_line0 (result_next_line0),
        .result_cancel0    (cancel[0]),
        .result_node0      (result_node0),
        .result_context0   (result_context0),
        .result_offset0    (result_offset0),
        .result_valid1     (result_valid1),
        .result_slot1      (result_slot1),
        .result_hit1       (result_hit1),
        .result_next_line1 (result_next_line1),
        .result_cancel1    (cancel[1]),
        .result_node1      (result_node1),
        .result_context1   (result_context1),
        .result_offset1    (result_offset1),
        .word_done         (word_done),
        .fetch_request     (fetch_request),
        .fetch_address     (fetch_address),
        .fetch_grant       (fetch_grant),
        .word_arrival      (word_arrival),
        .word_data         (word_data),
        .event_valid       (event_valid),
        .event_context     (event_context),
        .event_ending      (event_ending),
        .event_length      (event_length),
        .load_valid        (load_valid),
        .load_slot         (load_slot),
        .load_context      (load_context),
        .load_node         (load_node),
        .load_offset       (load_offset),
        .load_ahead        (load_ahead),
        .load_end_seen     (load_end_seen),
        .load_end_length   (load_end_length),
        .load_staged       (load_staged),
        .load_word         (load_word),
        .writeback         (writeback),
        .slot_empty        (slot_empty),
        .slot_leaving      (slot_leaving),
        .slot_leave_end    (slot_leave_end),
        .slot_context      (slot_context),
        .slot_offset       (slot_offset),
        .walk_enable       (walk_enable),
        .rotate            (rotate),
        .rotation_hold     (rotation_hold),
        .handover_ready    (handover_ready),
        .slot_handover     (slot_handover),
        .slot_seasoned     (slot_seasoned),
        .slot_rotating     (slot_rotating),
        .slot_active       (slot_active),
        .slot_byte_ready   (slot_byte_ready)
    );

    // fills
    wire [1:0]   fill_read;
    wire [1:0]   fill_check;
    wire [1:0]   fill_write;
    wire [23:1]  fill_node;
    wire [127:0] fill_line;
    wire [23:0]  entry_node;
    wire         fill_accept;
    wire         fill_done;
    wire [4:0]   fill_done_id;
    wire [1:0]   fill_written;
    wire [1:0]   fill_written_way;
    wire [1:0]   fill_reserved;
    wire         fill_claimed;
    wire [1:0]   bank_reserved;

    fill_control u_fill (
        .clk           (clk),
        .reset_n       (core_reset_n),
        .scan_en       (scan_en),
        .sweep_busy    (sweep_busy),
        .walk_enable   (walk_enable),
        .fill_valid    (fill_valid),
        .fill_ready    (fill_ready),
        .fill_data     (fill_data),
        .fill_id       (fill_id),
        .entry_node    (entry_node),
        .accept        (fill_accept),
        .done          (fill_done),
        .done_id       (fill_done_id),
        .reserved      (fill_reserved),
        .claimed       (fill_claimed),
        .bank_read     (fill_read),
        .bank_check    (fill_check),
        .bank_write    (fill_write),
        .bank_node     (fill_node),
        .bank_reserved (bank_reserved),
        .data          (fill_line)
    );

    assign fill_busy = fill_read | fill_write;

    wire         fill_done_way = |(fill_write & fill_written_way);

    // node cache banks
    wire         search_valid0;
    wire [23:0]  search_node0;
    wire         search_valid1;
    wire [23:0]  search_node1;

    cache_bank u_bank0 (
        .clk              (clk),
        .reset_n          (core_reset_n),
        .scan_en          (scan_en),
        .lookup_valid     (lookup_valid0),
        .lookup_slot      (lookup_slot0),
        .lookup_node      (lookup_node0),
        .lookup_byte      (lookup_byte0),
        .sweep_valid      (sweep_busy),
        .sweep_set        (sweep_set),
        .fill_read        (fill_read[0]),
        .fill_check       (fill_check[0]),
        .fill_write       (fill_write[0]),
        .fill_node        (fill_node),
        .fill_data        (fill_line),
        .fill_reserved    (bank_reserved),
        .fill_written     (fill_written[0]),
        .fill_written_way (fill_written_way[0]),
        .search_valid     (search_valid0),
        .search_node      (search_node0),
        .result_valid     (result_valid0),
        .result_slot      (result_slot0),
        .result_hit       (result_hit0),
        .result_next_line (result_next_line0),
        .result_match     (result_match0),
        .result_node      (result_node0)
    );

    cache_bank u_bank1 (
        .clk              (clk),
        .reset_n          (core_reset_n),
        .scan_en          (scan_en),
        .lookup_valid     (lookup_valid1),
        .lookup_slot      (lookup_slot1),
        .lookup_node      (lookup_node1),
        .lookup_byte      (lookup_byte1),
        .sweep_valid      (sweep_busy),
        .sweep_set        (sweep_set),
        .fill_read        (fill_read[1]),
        .fill_check       (fill_check[1]),
        .fill_write       (fill_write[1]),
        .fill_node        (fill_node),
        .fill_data        (fill_line),
        .fill_reserved    (bank_reserved),
        .fill_written     (fill_written[1]),
        .fill_written_way (fill_written_way[1]),
        .search_valid     (search_valid1),
        .search_node      (search_node1),
        .result_valid     (result_valid1),
        .result_slot      (result_slot1),
        .result_hit       (result_hit1),
        .result_next_line (result_next_line1),
        .result_match     (result_match1),
        .result_node      (result_node1)
    );

    // miss table
    wire         miss_table_empty;

    miss_table #(
        .MISS_DEPTH (MISS_DEPTH)
    ) u_miss_table (
        .clk             (clk),
        .reset_n         (core_reset_n),
        .scan_en         (scan_en),
        .mem_up          (mem_up),
        .search_valid    ({search_valid1, search_valid0}),
        .search_node0    (search_node0),
        .search_node1    (search_node1),
        .park            (park),
        .merge           (merge),
        .full            (full),
        .wait_release    (wait_release),
        .park_entry0     (park_entry0),
        .park_entry1     (park_entry1),
        .release_valid   (release_valid),
        .release_entry   (release_entry),
        .request_valid   (request_valid),
        .request_ready   (request_ready),
        .request_address (request_address),
        .request_id      (request_id),
        .fill_id         (fill_id),
        .fill_node       (entry_node),
        .fill_accept     (fill_accept),
        .fill_done       (fill_done),
        .fill_done_id    (fill_done_id),
        .fill_done_way   (fill_done_way),
        .claimed         (entry_claimed),
        .fill_reserved   (fill_reserved),
        .fill_claimed    (fill_claimed),
        .entries_open    (entries_open),
        .empty           (miss_table_empty)
    );

    // match records
    wire [1:0]   push = {result_valid1 & result_match1, result_valid0 & result_match0};
    wire         match_idle;

    match_out u_match_out (
        .clk           (clk),
        .reset_n       (core_reset_n),
        .scan_en       (scan_en),
        .push          (push),
        .record0       ({result_context0, result_node0, result_offset0}),
        .record1       ({result_context1, result_node1, result_offset1}),
        .accept        (accept),
        .m_axis_tdata  (m_axis_tdata),
        .m_axis_tvalid (m_axis_tvalid),
        .m_axis_tready (m_axis_tready),
        .empty         (match_idle)
    );

    assign cancel = push & ~accept;
    assign lookup_done = {result_valid1, result_valid0} & ~cancel;

    // events and status
    assign event_lookup = {lookup_valid1, lookup_valid0};
    assign event_byte = {result_valid1 & result_hit1 & ~result_next_line1 & ~cancel[1],
                         result_valid0 & result_hit0 & ~result_next_line0 & ~cancel[0]};
    assign event_miss = {result_valid1 & ~result_hit1, result_valid0 & ~result_hit0};
    assign event_merge = merge;
    assign event_full = full;
    assign event_match = accept;
    assign event_cancel = cancel;
    assign event_fill = |fill_written;
    assign idle = loader_idle & miss_table_empty & match_idle;

    // issue spacing assertion
    wire [11:0]  slot_loaded = ({12{load_valid}} & (12'd1 << load_slot)) | slot_handover;
    wire [11:0]  slot_cancel = ({12{cancel[0]}} & (12'd1 << result_slot0))
                             | ({12{cancel[1]}} & (12'd1 << result_slot1));

    issue_spacing_check u_issue_check (
        .clk          (clk),
        .reset_n      (core_reset_n),
        .grant0       (grant0),
        .grant1       (grant1),
        .load         (slot_loaded),
        .active       (slot_active),
        .byte_ready   (slot_byte_ready),
        .bank         (slot_bank),
        .cancel       (slot_cancel),
        .bank_blocked (bank_blocked)
    );

endmodule
