// Byte stream input. Two 64-bit beats make one 16-byte word, which is written into the byte
// buffer at the context's next word position. A word takes its place in the buffer when the
// context holds fewer than four words and no ending word. Otherwise it is held in the input
// stage and s_axis_tready stays low until the context has room. The room bits tell the parser
// which contexts can take a word.
module stream_in (
    input              clk,
    input              reset_n,
    input              scan_en,
    input              sweep_busy_next,

    // byte stream
    input      [63:0]  s_axis_tdata,
    input      [7:0]   s_axis_tkeep,
    input      [5:0]   s_axis_tid,
    input              s_axis_tlast,
    input              s_axis_tvalid,
    output reg         s_axis_tready,
    output     [63:0]  s_axis_room,

    // byte buffer write
    output             write_request,
    output             write_urgent,
    output     [7:0]   write_address,
    output     [127:0] write_data,
    input              write_grant,

    // word written
    output             event_valid,
    output     [5:0]   event_context,
    output             event_ending,
    output     [4:0]   event_length,

    // words walked and streams ended
    input      [1:0]   word_done,
    input      [5:0]   word_done_context0,
    input      [5:0]   word_done_context1,
    input              end_valid,
    input      [5:0]   end_context,

    // loader
    output     [63:0]  has_words,
    input      [5:0]   query_context,
    output     [2:0]   query_ahead,
    output             query_end_seen,
    output     [4:0]   query_end_length
);

    wire [191:0] held;
    wire [127:0] write_ring;
    wire [63:0]  ending;
    wire [319:0] end_length;

    // first beat
    reg          first_valid;
    reg          first_reserved;
    reg  [5:0]   first_context;
    reg  [1:0]   first_ring;
    reg  [3:0]   first_count;
    reg  [63:0]  first_data;

    wire         beat = s_axis_tvalid & s_axis_tready;
    wire         first_beat = beat & ~first_valid;
    wire         second_beat = beat & first_valid;

    // Complete words wait in a two-entry queue for the buffer port. Slot reads go first, but a
    // word that has waited one cycle is written ahead of them, so the queue never refuses a
    // word that the parser sent with room.
    wire [1:0]   queue_valid;
    wire [1:0]   queue_reserved;
    wire [11:0]  queue_context;
    wire [3:0]   queue_ring;
    wire [1:0]   queue_ending;
    wire [9:0]   queue_length;
    wire [255:0] queue_data;
    reg          head;
    reg          head_waited;

    // A word takes its place in the cycle after its first beat, from the registered context,
    // so no input port reaches the room logic. At most one word in the stage lacks a place,
    // because s_axis_tready stays low while a word waits for room.
    wire [1:0]   queue_waiting = queue_valid & ~queue_reserved;
    wire         waiting_index = queue_waiting[1];
    wire         first_waiting = first_valid & ~first_reserved;
    wire [5:0]   reserve_context = (|queue_waiting) ? queue_context[6 * waiting_index +: 6]
                                                    : first_context;
    wire         reserve = ((|queue_waiting) | first_waiting) & s_axis_room[reserve_context];
    wire [1:0]   reserve_queue = {2{reserve}} & queue_waiting;
    wire         reserve_first = reserve & ~|queue_waiting;
    wire [1:0]   reserve_ring = write_ring[2 * reserve_context +: 2];

    wire [3:0]   beat_count = count_ones(s_axis_tkeep);
    wire [4:0]   last_length = {1'b0, first_count} + {1'b0, beat_count};
    wire         second_placed = first_reserved | reserve_first;

    always @(posedge clk) begin
        if (!reset_n) begin
            first_valid <= 1'b0;
            first_reserved <= 1'b0;
        end else if (first_beat) begin
            first_valid <= 1'b1;
            first_reserved <= 1'b0;
        end else if (second_beat) begin
            first_valid <= 1'b0;
            first_reserved <= 1'b0;
        end else if (first_valid) begin
            first_reserved <= second_placed;
        end
    end

    always @(posedge clk) begin
        if (first_beat) begin
            first_context <= s_axis_tid;
            first_count <= beat_count;
        end
        if (reserve_first) begin
            first_ring <= reserve_ring;
        end
    end

    wire first_clock;

    clock_gate u_first_gate (
        .clk       (clk),
        .enable    (first_beat),
        .scan_en   (scan_en),
        .gated_clk (first_clock)
    );

    always @(posedge first_clock) begin
        first_data <= s_axis_tdata;
    end

    // word queue
    wire [1:0]   queue_count = {1'b0, queue_valid[0]} + {1'b0, queue_valid[1]};
    wire         tail = head ^ (queue_count == 2'd1);
    wire [1:0]   push = {2{second_beat}} & {tail, ~tail};
    wire         written = write_request & write_grant;
    wire [1:0]   pop = {2{written}} & {head, ~head};

    genvar entry;
    generate
        for (entry = 0; entry < 2; entry = entry + 1) begin : queue
            reg          valid;
            reg          reserved;
            reg  [5:0]   context_id;
            reg  [1:0]   ring;
            reg          ending_word;
            reg  [4:0]   length;
            reg  [127:0] data;

            always @(posedge clk) begin
                if (!reset_n) begin
                    valid <= 1'b0;
                    reserved <= 1'b0;
                end else if (push[entry]) begin
                    valid <= 1'b1;
                    reserved <= second_placed;
                end else if (pop[entry]) begin
                    valid <= 1'b0;
                    reserved <= 1'b0;
                end else if (reserve_queue[entry]) begin
                    reserved <= 1'b1;
                end
            end

            always @(posedge clk) begin
                if (push[entry]) begin
                    context_id <= first_context;
                    ring <= first_reserved ? first_ring : reserve_ring;
                    ending_word <= s_axis_tlast;
                    length <= s_axis_tlast ? last_length : 5'd16;
                end else if (reserve_queue[entry]) begin
                    ring <= reserve_ring;
                end
            end

            wire data_clock;

            clock_gate u_data_gate (
                .clk       (clk),
                .enable    (push[entry]),
                .scan_en   (scan_en),
                .gated_clk (data_clock)
            );

            always @(posedge data_clock) begin
                data <= {s_axis_tdata, first_data};
            end

            assign queue_valid[entry] = valid;
            assign queue_reserved[entry] = reserved;
            assign queue_context[6 * entry +: 6] = context_id;
            assign queue_ring[2 * entry +: 2] = ring;
            assign queue_ending[entry] = ending_word;
            assign queue_length[5 * entry +: 5] = length;
            assign queue_data[128 * entry +: 128] = data;
        end
    endgenerate

    always @(posedge clk) begin
        if (!reset_n) begin
            head <= 1'b0;
            head_waited <= 1'b0;
        end else begin
            if (written) begin
                head <= ~head;
            end
            head_waited <= write_request & ~write_grant;
        end
    end

    assign write_request = queue_valid[head] & queue_reserved[head];
    assign write_urgent = write_request & head_waited;
    assign write_address = {queue_context[6 * head +: 6], queue_ring[2 * head +: 2]};
    assign write_data = queue_data[128 * head +: 128];

    assign event_valid = written;
    assign event_context = queue_context[6 * head +: 6];
    assign event_ending = queue_ending[head];
    assign event_length = queue_length[5 * head +: 5];

    // The ending flag is set when the ending word has its place, so a held word for a context
    // that still walks an earlier ending word does not disturb it.
    wire       ending_set = (second_beat & s_axis_tlast & second_placed)
                          | (|reserve_queue & queue_ending[waiting_index]);
    wire [5:0] ending_context = second_beat ? first_context : queue_context[6 * waiting_index +: 6];
    wire [4:0] ending_length = second_beat ? last_length : queue_length[5 * waiting_index +: 5];

    // tready: a first beat needs an empty first stage, a second beat a free queue entry, and
    // neither is taken while a word waits for room
    wire [1:0] queue_valid_next = (queue_valid | push) & ~pop;
    wire [1:0] queue_reserved_next = ((queue_reserved | reserve_queue) & ~pop & ~push)
                                   | (push & {2{second_placed}});
    wire       queue_full_next = &queue_valid_next;
    wire       queue_blocked_next = |(queue_valid_next & ~queue_reserved_next);
    wire       first_valid_next = first_beat | (first_valid & ~second_beat);
    wire       first_failed_next = first_valid & ~second_beat & ~second_placed;
    wire       ready_next = ~sweep_busy_next & ~queue_blocked_next & ~first_failed_next
                          & (~first_valid_next | ~queue_full_next);

    always @(posedge clk) begin
        if (!reset_n) begin
            s_axis_tready <= 1'b0;
        end else begin
            s_axis_tready <= ready_next;
        end
    end

    // per-context word counts
    wire length_clock;

    clock_gate u_length_gate (
        .clk       (clk),
        .enable    (ending_set),
        .scan_en   (scan_en),
        .gated_clk (length_clock)
    );

    genvar number;
    generate
        for (number = 0; number < 64; number = number + 1) begin : words
            reg  [2:0] held_count;
            reg  [1:0] ring;
            reg        ending_flag;
            reg  [4:0] length;
            reg        room;

            wire       reserved_here = reserve & (reserve_context == number);
            wire       done0 = word_done[0] & (word_done_context0 == number);
            wire       done1 = word_done[1] & (word_done_context1 == number);
            wire       ended = end_valid & (end_context == number);
            wire       ending_here = ending_set & (ending_context == number);
            wire [2:0] change = {2'b00, reserved_here} - {2'b00, done0} - {2'b00, done1};
            wire [2:0] held_next = ended ? 3'd0 : held_count + change;
            wire       ending_next = ~ended & (ending_flag | ending_here);

            always @(posedge clk) begin
                if (!reset_n) begin
                    held_count <= 3'd0;
                    ring <= 2'd0;
                    ending_flag <= 1'b0;
                    room <= 1'b0;
                end else begin
                    held_count <= held_next;
                    ending_flag <= ending_next;
                    if (ended) begin
                        ring <= 2'd0;
                    end else if (reserved_here) begin
                        ring <= ring + 2'd1;
                    end
                    room <= ~sweep_busy_next & ~held_next[2] & ~ending_next;
                end
            end

            always @(posedge length_clock) begin
                if (ending_here) begin
                    length <= ending_length;
                end
            end

            // words fully written, that a flow can walk
            wire       first_here = first_valid & first_reserved & (first_context == number);
            wire [1:0] queued_here = {queue_reserved[1] & (queue_context[11:6] == number),
                                      queue_reserved[0] & (queue_context[5:0] == number)};
            wire [2:0] in_stage = {2'b00, first_here} + {2'b00, queued_here[0]}
                                + {2'b00, queued_here[1]};

            assign has_words[number] = (held_count > in_stage);
            assign held[3 * number +: 3] = held_count;
            assign write_ring[2 * number +: 2] = ring;
            assign ending[number] = ending_flag;
            assign end_length[5 * number +: 5] = length;
            assign s_axis_room[number] = room;
        end
    endgenerate

    // loader query: words beyond the current one, and the ending word once it is written
    wire       query_first = first_valid & first_reserved & (first_context == query_context);
    wire [1:0] query_queued = {queue_reserved[1] & (queue_context[11:6] == query_context),
                               queue_reserved[0] & (queue_context[5:0] == query_context)};
    wire [2:0] query_in_stage = {2'b00, query_first} + {2'b00, query_queued[0]}
                              + {2'b00, query_queued[1]};

    assign query_ahead = held[3 * query_context +: 3] - query_in_stage - 3'd1;
    assign query_end_seen = ending[query_context] & ~|query_queued;
    assign query_end_length = end_length[5 * query_context +: 5];

    function [3:0] count_ones;
        input [7:0] bits;
        integer position;
        begin
            count_ones = 4'd0;
            for (position = 0; position < 8; position = position + 1) begin
                count_ones = count_ones + {3'd0, bits[position]};
            end
        end
    endfunction

endmodule
