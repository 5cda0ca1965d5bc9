// One flight slot. It holds a flow's node, offset, current word and the byte it looks up next.
// Once the walk reaches byte 8 of the word, the next buffered word is fetched. When it lands,
// bytes 8 to 15 of the old word move to the tail register, so a word boundary never holds up
// an issue. The flow leaves on a miss, when it runs out of buffered bytes or at the end of its
// stream, and the slot waits in LEAVING until the loader has written the flow back. Asked to
// make room, the flow hands the slot to the loader's held flow at the L5 of a byte it takes.
module flight_slot (
    input              clk,
    input              reset_n,
    input              scan_en,

    // issue
    output             request,
    input              grant,

    // update (L5)
    input              result_valid,
    input              result_hit,
    input              result_next_line,
    input              result_cancel,
    input      [23:0]  result_node,
    output             word_done,

    // word fetch
    output             fetch_request,
    output     [7:0]   fetch_address,
    input              fetch_grant,
    input              word_arrival,
    input      [127:0] word_data,

    // words written for a context
    input              event_valid,
    input      [5:0]   event_context,
    input              event_ending,
    input      [4:0]   event_length,

    // load
    input              load,
    input      [5:0]   load_context,
    input      [23:0]  load_node,
    input      [31:0]  load_offset,
    input      [2:0]   load_ahead,
    input              load_end_seen,
    input      [4:0]   load_end_length,

    // write-back
    input              writeback,
    output             empty,
    output             leaving,
    output reg         leave_end,

    // rotation
    input              walk_enable,
    input              rotate,
    input              rotation_hold,
    input              handover_ready,
    output             handover,
    output             seasoned,
    output reg         rotating,

    // flow state
    output reg [5:0]   flow_context,
    output reg [23:0]  node,
    output reg [31:0]  offset,
    output reg [7:0]   current_byte,
    output reg         byte_ready,
    output             active
);

    localparam [1:0] EMPTY   = 2'd0;
    localparam [1:0] ACTIVE  = 2'd1;
    localparam [1:0] LEAVING = 2'd2;

    reg  [1:0]   state;
    reg          busy;
    reg  [127:0] word;
    reg  [63:0]  tail;
    reg          word_valid;
    reg          tail_active;
    reg          fetch_pending;
    reg  [1:0]   fetch_ring;
    reg  [2:0]   ahead;
    reg          end_seen;
    reg  [4:0]   end_length;

    assign active = (state == ACTIVE);
    assign empty = (state == EMPTY);
    assign leaving = (state == LEAVING) & ~fetch_pending;
    assign request = active & ~busy & byte_ready;

    // update decode
    wire taken = result_valid & result_hit & ~result_cancel;
    wire advance = taken & ~result_next_line;
    wire miss = result_valid & ~result_hit;
    wire crossing = advance & (offset[3:0] == 4'hf);
    wire last_word = end_seen & (ahead == 3'd0) & ~fetch_pending;
    wire stream_done = crossing & ~tail_active & last_word;

    assign word_done = crossing;

    // Hand-over. A rotating flow that takes its byte while the loader holds the next flow's
    // word gives the slot straight to that flow. Its own fetch must be idle, since a late word
    // would land on the new flow, and a word must lie ahead, so the byte cannot end the stream.
    // We also wait for a byte whose target is in the bank of the held flow's node, so the
    // banks are asked for as before. After seven bytes passed for their bank any bank will do,
    // so wide nodes cannot hold the hand-over off. One pass was not enough, because a byte in
    // the right bank can still be turned down for a fetch, and a later mismatched hand-over
    // leaves a bank idle for a cycle.
    reg  [2:0] passes;
    wire passed = &passes;
    wire bank_kept = (load_node[0] != node[0]) | passed;
    wire hand_ready = rotating & handover_ready & bank_kept & (ahead != 3'd0)
                    & ~fetch_request & ~fetch_pending;
    wire loading = load | handover;

    assign handover = advance & hand_ready;

    always @(posedge clk) begin
        if (!reset_n || loading || !rotating) begin
            passes <= 3'd0;
        end else if (advance && handover_ready && !bank_kept) begin
            passes <= passes + 3'd1;
        end
    end

    // words written for this flow's context
    wire event_match = event_valid & (loading ? (event_context == load_context)
                                           : active & (event_context == flow_context));

    // word and tail
    reg  [127:0] word_next;
    reg  [63:0]  tail_next;
    reg          word_valid_next;
    reg          tail_active_next;

    always @(*) begin
        word_next = word;
        tail_next = tail;
        word_valid_next = word_valid;
        tail_active_next = tail_active;
        if (loading) begin
            word_next = word_data;
            word_valid_next = 1'b1;
            tail_active_next = 1'b0;
        end else if (tail_active) begin
            if (crossing) begin
                tail_active_next = 1'b0;
            end
        end else if (word_valid) begin
            if (word_arrival && crossing) begin
                word_next = word_data;
            end else if (word_arrival) begin
                tail_next = word[127:64];
                tail_active_next = 1'b1;
                word_next = word_data;
            end else if (crossing) begin
                word_valid_next = 1'b0;
            end
        end else if (word_arrival) begin
            word_next = word_data;
            word_valid_next = 1'b1;
        end
    end

    wire word_clock;

    clock_gate u_word_gate (
        .clk       (clk),
        .enable    (loading | word_arrival),
        .scan_en   (scan_en),
        .gated_clk (word_clock)
    );

    always @(posedge word_clock) begin
        word <= word_next;
        tail <= tail_next;
    end

    // flow state next
    wire [2:0]  event_count = {2'b00, event_match};
    wire [2:0]  ahead_next = loading ? load_ahead + event_count
                                     : ahead + event_count - {2'b00, fetch_grant};
    wire        fetch_pending_next = ~loading & ((fetch_pending & ~word_arrival) | fetch_grant);
    wire        end_seen_next = (loading ? load_end_seen : end_seen) | (event_match & event_ending);
    wire [4:0]  end_length_next = (event_match & event_ending) ? event_length
                                : loading ? load_end_length : end_length;
    wire [31:0] offset_next = loading ? load_offset : advance ? offset + 32'd1 : offset;
    wire        busy_next = ~loading & (grant | (busy & ~result_valid));

    wire        last_word_next = end_seen_next & (ahead_next == 3'd0) & ~fetch_pending_next;
    wire [4:0]  position_next = {1'b0, offset_next[3:0]};
    wire [7:0]  byte_next = tail_active_next ? tail_next[8 * offset_next[2:0] +: 8]
                                             : word_next[8 * offset_next[3:0] +: 8];
    wire        past_end_next = last_word_next & (position_next >= end_length_next);
    wire        byte_ready_next = tail_active_next | (word_valid_next & ~past_end_next);
    wire        at_end_next = word_valid_next & ~tail_active_next & last_word_next
                            & (position_next == end_length_next);
    wire        dry_next = ~word_valid_next & ~fetch_pending_next & (ahead_next == 3'd0);

    always @(posedge clk) begin
        if (!reset_n) begin
            state <= EMPTY;
            leave_end <= 1'b0;
        end else begin
            case (state)
                ACTIVE: begin
                    if (handover) begin
                        state <= at_end_next ? LEAVING : ACTIVE;
                        leave_end <= at_end_next;
                    end else if (miss) begin
                        state <= LEAVING;
                        leave_end <= 1'b0;
                    end else if (!busy_next && (stream_done || at_end_next)) begin
                        state <= LEAVING;
                        leave_end <= 1'b1;
                    end else if (!busy_next && dry_next) begin
                        state <= LEAVING;
                        leave_end <= 1'b0;
                    end else if (rotating && advance && !(rotation_hold && ahead != 3'd0)) begin
                        state <= LEAVING;
                        leave_end <= 1'b0;
                    end
                end
                // A load lands in an empty slot, or in a leaving one in its write-back cycle.
                default: begin
                    if (loading) begin
                        state <= at_end_next ? LEAVING : ACTIVE;
                        leave_end <= at_end_next;
                    end else if (writeback) begin
                        state <= EMPTY;
                    end
                end
            endcase
        end
    end

    always @(posedge clk) begin
        if (!reset_n) begin
            word_valid <= 1'b0;
            tail_active <= 1'b0;
            fetch_pending <= 1'b0;
            ahead <= 3'd0;
            end_seen <= 1'b0;
            busy <= 1'b0;
            byte_ready <= 1'b0;
        end else begin
            word_valid <= word_valid_next;
            tail_active <= tail_active_next;
            fetch_pending <= fetch_pending_next;
            ahead <= ahead_next;
            end_seen <= end_seen_next;
            busy <= busy_next;
            byte_ready <= byte_ready_next;
        end
    end

    always @(posedge clk) begin
        if (loading) begin
            flow_context <= load_context;
        end
        if (loading || taken) begin
            node <= loading ? load_node : result_node;
        end
        offset <= offset_next;
        end_length <= end_length_next;
        current_byte <= byte_next;
        if (loading) begin
            fetch_ring <= load_offset[5:4] + 2'd1;
        end else if (fetch_grant) begin
            fetch_ring <= fetch_ring + 2'd1;
        end
    end

    // Lookups taken since the load, saturating at 64. Counting lookups rather than bytes
    // keeps a rotation round the same length when flows walk nodes of several lines.
    reg  [6:0]   taken_count;

    always @(posedge clk) begin
        if (loading) begin
            taken_count <= 7'd0;
        end else if (taken && !taken_count[6]) begin
            taken_count <= taken_count + 7'd1;
        end
    end

    assign seasoned = active & taken_count[6];

    // A rotation request stays set until the write-back or hand-over, whatever the reason
    // the flow leaves, so the loader keeps one request open at a time. While the loader has
    // the next flow on its way, a rotating flow leaves only by hand-over and otherwise walks
    // on. Clearing ENABLE drops the request, so a flow in flight then walks all its
    // buffered bytes.
    always @(posedge clk) begin
        if (!reset_n || writeback || handover || !walk_enable) begin
            rotating <= 1'b0;
        end else if (rotate) begin
            rotating <= 1'b1;
        end
    end

    // fetch the next word once the walk is in the upper half of the current one
    assign fetch_request = active & (ahead != 3'd0) & ~fetch_pending & ~tail_active
                         & (~word_valid | offset[3]);
    assign fetch_address = {flow_context, fetch_ring};

endmodule
