// Context loader. It brings a context that has buffered bytes, is not in flight and is not
// parked into a slot: the context table (or ROOT_NODE for a new stream) gives node and offset,
// then the byte buffer gives the current word, which is held while no slot is open. Contexts
// are taken in rotation, and when the held one finds every slot taken, a flow that has made
// 64 lookups since its load is asked to hand its slot over. It also writes leaving flows back,
// one a cycle, and keeps each context's flow state in flops: in flight, started, parked on an
// entry, waiting for any release after finding the miss table full, and still owing its first
// lookup after a release.
module context_loader #(
    parameter MISS_DEPTH = 16
) (
    input              clk,
    input              reset_n,
    input              scan_en,
    input              walk_enable,
    input      [23:0]  root_node,
    input              sweep_busy,

    // stream input
    input      [63:0]  has_words,
    output     [5:0]   query_context,
    input      [2:0]   query_ahead,
    input              query_end_seen,
    input      [4:0]   query_end_length,
    output             end_valid,
    output     [5:0]   end_context,

    // slots
    input      [11:0]  slot_empty,
    input      [11:0]  slot_leaving,
    input      [11:0]  slot_leave_end,
    input      [71:0]  slot_context,
    input      [287:0] slot_node,
    input      [383:0] slot_offset,
    output     [11:0]  writeback,
    input      [11:0]  slot_seasoned,
    input      [11:0]  slot_rotating,
    output     [11:0]  rotate,
    output             rotation_hold,
    output             handover_ready,
    input      [11:0]  slot_handover,
    output             load_valid,
    output     [3:0]   load_slot,
    output reg [5:0]   load_context,
    output reg [23:0]  load_node,
    output reg [31:0]  load_offset,
    output     [2:0]   load_ahead,
    output             load_end_seen,
    output     [4:0]   load_end_length,
    output             load_staged,
    output     [127:0] load_word,

    // context table
    output             table_read_enable,
    output     [5:0]   table_read_address,
    input      [23:0]  table_read_node,
    input      [31:0]  table_read_offset,
    output             table_write_enable,
    output     [5:0]   table_write_address,
    output     [23:0]  table_write_node,
    output     [31:0]  table_write_offset,

    // byte buffer
    output             word_request,
    output     [7:0]   word_address,
    input              word_grant,
    input              word_arrival,
    input              fetch_arrival,
    input      [127:0] word_data,

    // miss table (L5) and releases
    input      [1:0]   park,
    input      [1:0]   wait_release,
    input      [4:0]   park_entry0,
    input      [4:0]   park_entry1,
    input      [5:0]   result_context0,
    input      [5:0]   result_context1,
    input              release_valid,
    input      [4:0]   release_entry,
    input      [23:0]  result_node0,
    input      [23:0]  result_node1,

    // lookups done (L5) and claims on released entries
    input      [1:0]   lookup_done,
    output reg [MISS_DEPTH-1:0] entry_claimed,

    output             idle
);

    wire [63:0] in_flight;
    wire [63:0] started;
    wire [63:0] parked;
    wire [63:0] waiting;
    wire [63:0] claiming;
    wire [319:0] claimed_entry;

    // A flow handed over at L5 is written back from these registers in the next cycle,
    // ahead of any leaving slot. They follow the rotating slot, whose last result comes
    // from its node's bank.
    reg         parting;
    reg  [5:0]  parting_context;
    reg  [23:0] parting_node;
    reg  [31:0] parting_offset;
    reg  [5:0]  rotating_context;
    reg  [31:0] rotating_offset;
    reg         rotating_bank;
    integer     index;

    always @(*) begin
        rotating_context = 6'd0;
        rotating_offset = 32'd0;
        rotating_bank = 1'b0;
        for (index = 0; index < 12; index = index + 1) begin
            rotating_context = rotating_context | ({6{slot_rotating[index]}} & slot_context[6 * index +: 6]);
            rotating_offset = rotating_offset | ({32{slot_rotating[index]}} & slot_offset[32 * index +: 32]);
            rotating_bank = rotating_bank | (slot_rotating[index] & slot_node[24 * index]);
        end
    end

    always @(posedge clk) begin
        if (!reset_n) begin
            parting <= 1'b0;
        end else begin
            parting <= |slot_handover;
        end
    end

    wire parting_clock;

    clock_gate u_parting_gate (
        .clk       (clk),
        .enable    (|slot_rotating),
        .scan_en   (scan_en),
        .gated_clk (parting_clock)
    );

    always @(posedge parting_clock) begin
        parting_context <= rotating_context;
        parting_node <= rotating_bank ? result_node1 : result_node0;
        parting_offset <= rotating_offset + 32'd1;
    end

    // write-back, lowest leaving slot first
    assign writeback = {12{~parting}} & slot_leaving & ~(slot_leaving - 12'd1);

    reg  [3:0]  writeback_slot;

    always @(*) begin
        writeback_slot = 4'd0;
        for (index = 0; index < 12; index = index + 1) begin
            writeback_slot = writeback_slot | ({4{writeback[index]}} & index[3:0]);
        end
    end

    wire        slot_writeback = |writeback;
    wire        writeback_valid = parting | slot_writeback;
    wire        writeback_end = ~parting & slot_leave_end[writeback_slot];
    wire [5:0]  writeback_context = parting ? parting_context : slot_context[6 * writeback_slot +: 6];

    assign table_write_enable = writeback_valid & ~writeback_end;
    assign table_write_address = writeback_context;
    assign table_write_node = parting ? parting_node : slot_node[24 * writeback_slot +: 24];
    assign table_write_offset = parting ? parting_offset : slot_offset[32 * writeback_slot +: 32];
    assign end_valid = writeback_valid & writeback_end;
    assign end_context = writeback_context;

    // load sequence
    reg          table_stage;
    reg          word_stage;
    reg          wait_stage;
    reg          staged;
    reg          load_started;
    reg  [5:0]   pointer;
    reg  [127:0] staged_word;

    // A word that arrives with no slot open is held here until a slot empties, a leaving
    // flow is written back or a rotating flow hands its slot over. It only goes onto the
    // slots' word bus in a cycle without a fetch arrival, because the two share that bus.
    wire        arrived = wait_stage & word_arrival;
    wire        stage_ready = staged & ~fetch_arrival;
    wire        slot_open = |slot_empty | slot_writeback;
    wire [4:0]  empty_first = lowest_slot(slot_empty);
    wire        handed = |slot_handover;

    assign load_valid = (arrived | stage_ready) & slot_open;
    assign load_slot = empty_first[4] ? empty_first[3:0] : writeback_slot;
    assign load_staged = stage_ready;
    assign load_word = staged_word;
    assign handover_ready = stage_ready & ~slot_open;
    assign rotation_hold = wait_stage | staged;

    wire        can_pick = (~table_stage & ~word_stage & ~wait_stage & ~staged) | load_valid;

    // The eligible set is registered to keep the stream input out of the pick path. A
    // context only loses eligibility while it is in flight, so masking with the current
    // in-flight bits is enough.
    reg  [63:0] eligible_registered;

    always @(posedge clk) begin
        if (!reset_n) begin
            eligible_registered <= 64'd0;
        end else begin
            eligible_registered <= has_words & ~in_flight & ~parked & ~waiting;
        end
    end

    wire [63:0] eligible = eligible_registered & ~in_flight & {64{walk_enable & ~sweep_busy}};

    // round robin from the pointer
    wire [63:0] upper = eligible & ~((64'd1 << pointer) - 64'd1);
    wire [6:0]  upper_first = lowest_context(upper);
    wire [6:0]  any_first = lowest_context(eligible);
    wire [5:0]  pick_context = upper_first[6] ? upper_first[5:0] : any_first[5:0];
    wire        pick = can_pick & any_first[6];

    // Rotation, one request open at a time. We ask a seasoned flow to leave only once the
    // waiting context's word has been granted, so the word is held by the flow's next byte.
    wire        crowded = (wait_stage | staged) & ~|slot_empty & ~|slot_leaving & ~|slot_rotating;

    assign rotate = {12{crowded}} & slot_seasoned & ~(slot_seasoned - 12'd1);

    assign table_read_enable = pick & started[pick_context];
    assign table_read_address = pick_context;

    always @(posedge clk) begin
        if (!reset_n) begin
            table_stage <= 1'b0;
            word_stage <= 1'b0;
            wait_stage <= 1'b0;
            staged <= 1'b0;
            pointer <= 6'd0;
        end else begin
            table_stage <= pick;
            word_stage <= table_stage | (word_stage & ~word_grant);
            wait_stage <= (word_stage & word_grant) | (wait_stage & ~word_arrival);
            staged <= (arrived & ~slot_open) | (staged & ~load_valid & ~handed);
            if (pick) begin
                pointer <= pick_context + 6'd1;
            end
        end
    end

    always @(posedge clk) begin
        if (pick) begin
            load_context <= pick_context;
            load_started <= started[pick_context];
        end
        if (table_stage) begin
            load_node <= load_started ? table_read_node : root_node;
            load_offset <= load_started ? table_read_offset : 32'd0;
        end
    end

    wire stage_clock;

    clock_gate u_stage_gate (
        .clk       (clk),
        .enable    (arrived),
        .scan_en   (scan_en),
        .gated_clk (stage_clock)
    );

    always @(posedge stage_clock) begin
        staged_word <= word_data;
    end

    assign word_request = word_stage;
    assign word_address = {load_context, load_offset[5:4]};

    assign query_context = load_context;
    assign load_ahead = query_ahead;
    assign load_end_seen = query_end_seen;
    assign load_end_length = query_end_length;

    // a flow stays in flight until the cycle after its write-back
    reg         written_back;
    reg  [5:0]  written_context;

    always @(posedge clk) begin
        if (!reset_n) begin
            written_back <= 1'b0;
        end else begin
            written_back <= writeback_valid;
        end
    end

    always @(posedge clk) begin
        written_context <= writeback_context;
    end

    // flow state of each context
    wire entry_clock;

    clock_gate u_entry_gate (
        .clk       (clk),
        .enable    (|park),
        .scan_en   (scan_en),
        .gated_clk (entry_clock)
    );

    genvar number;
    generate
        for (number = 0; number < 64; number = number + 1) begin : flow
            reg        flight_flag;
            reg        started_flag;
            reg        parked_flag;
            reg        waiting_flag;
            reg        claim_flag;
            reg  [4:0] parked_entry;

            wire       picked = pick & (pick_context == number);
            wire       landed = written_back & (written_context == number);
            wire       stored = writeback_valid & (writeback_context == number);
            wire       park0 = park[0] & (result_context0 == number);
            wire       park1 = park[1] & (result_context1 == number);
            wire       wait0 = wait_release[0] & (result_context0 == number);
            wire       wait1 = wait_release[1] & (result_context1 == number);
            wire       released = release_valid && parked_entry == release_entry;
            wire       looked = (lookup_done[0] & (result_context0 == number))
                              | (lookup_done[1] & (result_context1 == number));

            always @(posedge clk) begin
                if (!reset_n) begin
                    flight_flag <= 1'b0;
                    started_flag <= 1'b0;
                    parked_flag <= 1'b0;
                    waiting_flag <= 1'b0;
                    claim_flag <= 1'b0;
                end else begin
                    if (picked) begin
                        flight_flag <= 1'b1;
                    end else if (landed) begin
                        flight_flag <= 1'b0;
                    end

                    if (stored) begin
                        started_flag <= ~writeback_end;
                    end

                    if (park0 | park1) begin
                        parked_flag <= 1'b1;
                    end else if (released) begin
                        parked_flag <= 1'b0;
                    end

                    // A released flow keeps its claim on the entry's line until its first
                    // lookup that is not cancelled. The write-back of the flow that missed
                    // may still follow the release, so it does not end the claim.
                    if (looked) begin
                        claim_flag <= 1'b0;
                    end else if (parked_flag && released) begin
                        claim_flag <= 1'b1;
                    end

                    // a release in the same cycle frees an entry, so the flow need not wait
                    if (release_valid) begin
                        waiting_flag <= 1'b0;
                    end else if (wait0 | wait1) begin
                        waiting_flag <= 1'b1;
                    end
                end
            end

            always @(posedge entry_clock) begin
                if (park0) begin
                    parked_entry <= park_entry0;
                end else if (park1) begin
                    parked_entry <= park_entry1;
                end
            end

            assign in_flight[number] = flight_flag;
            assign started[number] = started_flag;
            assign parked[number] = parked_flag;
            assign waiting[number] = waiting_flag;
            assign claiming[number] = claim_flag;
            assign claimed_entry[5 * number +: 5] = parked_entry;
        end
    endgenerate

    // entries with claims
    reg  [MISS_DEPTH-1:0] claims;
    integer               context_number;

    always @(*) begin
        claims = {MISS_DEPTH{1'b0}};
        for (context_number = 0; context_number < 64; context_number = context_number + 1) begin
            claims = claims | ({MISS_DEPTH{claiming[context_number]}}
                               & single_entry(claimed_entry[5 * context_number +: 5]));
        end
    end

    always @(posedge clk) begin
        if (!reset_n) begin
            entry_claimed <= {MISS_DEPTH{1'b0}};
        end else begin
            entry_claimed <= claims;
        end
    end

    assign idle = ~|in_flight;

    function [11:0] single_slot;
        input [3:0] slot;
        begin
            single_slot = 12'd1 << slot;
        end
    endfunction

    function [MISS_DEPTH-1:0] single_entry;
        input [4:0] entry;
        integer position;
        begin
            for (position = 0; position < MISS_DEPTH; position = position + 1) begin
                single_entry[position] = (entry == position[4:0]);
            end
        end
    endfunction

    // {found, index} of the lowest set bit
    function [6:0] lowest_context;
        input [63:0] bits;
        integer position;
        begin
            lowest_context = 7'd0;
            for (position = 63; position >= 0; position = position - 1) begin
                if (bits[position]) begin
                    lowest_context = {1'b1, position[5:0]};
                end
            end
        end
    endfunction

    function [4:0] lowest_slot;
        input [11:0] bits;
        integer position;
        begin
            lowest_slot = 5'd0;
            for (position = 11; position >= 0; position = position - 1) begin
                if (bits[position]) begin
                    lowest_slot = {1'b1, position[3:0]};
                end
            end
        end
    endfunction

endmodule
