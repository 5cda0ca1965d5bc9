// Miss table. Each entry holds the node address of one outstanding line, and its index is the
// request id. Both banks search the table in L4. A miss on an open node joins that entry, and
// otherwise a free entry is allocated and written in L5, with a bypass so that the next
// cycle's search already sees it. An entry is released five cycles after its fill write, which
// frees the parked flows in the loader, and while the memory port is down every entry whose
// fill has not arrived is marked to be sent again. Each entry also guards the set and way its
// fill went to, from the fill write until every flow released with it has made a lookup, and
// tells the fill sequencer which ways of the open fill's set are guarded. When an entry's fill
// is written while the flows of its previous use still hold claims, that guard moves to a
// spill guard, so the fill waits only if every spill guard is already taken.
module miss_table #(
    parameter MISS_DEPTH = 16
) (
    input             clk,
    input             reset_n,
    input             scan_en,
    input             mem_up,

    // search (L4)
    input      [1:0]  search_valid,
    input      [23:0] search_node0,
    input      [23:0] search_node1,

    // result (L5)
    output reg [1:0]  park,
    output reg [1:0]  merge,
    output reg [1:0]  full,
    output reg [1:0]  wait_release,
    output reg [4:0]  park_entry0,
    output reg [4:0]  park_entry1,

    // release
    output            release_valid,
    output     [4:0]  release_entry,

    // requests
    output reg        request_valid,
    input             request_ready,
    output reg [23:0] request_address,
    output reg [4:0]  request_id,

    // fills
    input      [4:0]  fill_id,
    output     [23:0] fill_node,
    input             fill_accept,
    input             fill_done,
    input      [4:0]  fill_done_id,
    input             fill_done_way,

    // guards
    input      [MISS_DEPTH-1:0] claimed,
    output reg [1:0]  fill_reserved,
    output reg        fill_claimed,

    // status
    output reg [4:0]  entries_open,
    output            empty
);

    wire [MISS_DEPTH-1:0]    entry_valid;
    wire [MISS_DEPTH-1:0]    entry_send;
    wire [24*MISS_DEPTH-1:0] entry_node;
    wire [MISS_DEPTH-1:0]    entry_claiming;
    wire [MISS_DEPTH-1:0]    guard_hit;
    wire [MISS_DEPTH-1:0]    guard_way;
    wire [9*MISS_DEPTH-1:0]  guard_sets;
    wire [8:0]               open_set = entry_node[24 * fill_done_id +: 9];

    // allocations written in L5
    reg  [1:0]  allocate;
    reg  [4:0]  allocate_entry0;
    reg  [4:0]  allocate_entry1;
    reg  [23:0] allocate_node0;
    reg  [23:0] allocate_node1;

    // release five cycles after the fill write
    reg  [4:0]  release_stage;
    reg  [24:0] release_ids;

    assign release_valid = release_stage[4];
    assign release_entry = release_ids[24:20];

    // search
    wire [MISS_DEPTH-1:0] found0;
    wire [MISS_DEPTH-1:0] found1;

    genvar entry;
    generate
        for (entry = 0; entry < MISS_DEPTH; entry = entry + 1) begin : compare
            wire [23:0] stored = entry_node[24 * entry +: 24];

            assign found0[entry] = entry_valid[entry] & (stored == search_node0);
            assign found1[entry] = entry_valid[entry] & (stored == search_node1);
        end
    endgenerate

    // Each bank's own allocation of the previous cycle is bypassed. A bank never sees the
    // other bank's nodes, because bit 0 of the node selects the bank.
    wire        bypass0 = allocate[0] & (allocate_node0 == search_node0);
    wire        bypass1 = allocate[1] & (allocate_node1 == search_node1);
    wire        hit0 = (|found0) | bypass0;
    wire        hit1 = (|found1) | bypass1;
    wire [4:0]  hit_entry0 = bypass0 ? allocate_entry0 : encode(found0);
    wire [4:0]  hit_entry1 = bypass1 ? allocate_entry1 : encode(found1);

    // free entries, bank 0 first
    wire [MISS_DEPTH-1:0] pending = ({MISS_DEPTH{allocate[0]}} & single(allocate_entry0))
                                  | ({MISS_DEPTH{allocate[1]}} & single(allocate_entry1));
    wire [MISS_DEPTH-1:0] free = ~entry_valid & ~pending;
    wire [5:0]  first_free = lowest(free);
    wire [5:0]  second_free = lowest(free & ~single(first_free[4:0]));

    wire        allocate_now0 = search_valid[0] & ~hit0 & first_free[5];
    wire [5:0]  free1 = allocate_now0 ? second_free : first_free;
    wire        allocate_now1 = search_valid[1] & ~hit1 & free1[5];
    wire [1:0]  full_now = search_valid & ~{hit1, hit0} & ~{free1[5], first_free[5]};

    always @(posedge clk) begin
        if (!reset_n) begin
            park <= 2'b00;
            merge <= 2'b00;
            full <= 2'b00;
            wait_release <= 2'b00;
            allocate <= 2'b00;
        end else begin
            park <= search_valid & ({hit1, hit0} | {allocate_now1, allocate_now0});
            merge <= search_valid & {hit1, hit0};
            full <= full_now;
            // a release in this cycle already frees an entry, so the flow must not wait for one
            wait_release <= full_now & ~{2{release_valid}};
            allocate <= {allocate_now1, allocate_now0};
        end
    end

    always @(posedge clk) begin
        park_entry0 <= hit0 ? hit_entry0 : first_free[4:0];
        park_entry1 <= hit1 ? hit_entry1 : free1[4:0];
        allocate_entry0 <= first_free[4:0];
        allocate_entry1 <= free1[4:0];
        allocate_node0 <= search_node0;
        allocate_node1 <= search_node1;
    end

    // request register
    wire [MISS_DEPTH-1:0] sendable = entry_valid & entry_send
                                   & ~({MISS_DEPTH{request_valid}} & single(request_id));
    wire [5:0]  next_request = lowest(sendable);
    wire        request_accept = request_valid & request_ready;

    always @(posedge clk) begin
        if (!reset_n || !mem_up) begin
            request_valid <= 1'b0;
        end else if (!request_valid || request_accept) begin
            request_valid <= next_request[5];
        end
    end

    always @(posedge clk) begin
        if (!request_valid || request_accept) begin
            request_id <= next_request[4:0];
            request_address <= entry_node[24 * next_request[4:0] +: 24];
        end
    end

    // entries
    wire node_clock;

    clock_gate u_node_gate (
        .clk       (clk),
        .enable    (|allocate),
        .scan_en   (scan_en),
        .gated_clk (node_clock)
    );

    generate
        for (entry = 0; entry < MISS_DEPTH; entry = entry + 1) begin : entries
            reg         valid;
            reg         send;
            reg         arrived;
            reg  [23:0] node;
            reg         written;
            reg         claiming;
            reg         claim_fresh;
            reg         way;
            reg  [8:0]  guard_set;

            wire allocated0 = allocate[0] & (allocate_entry0 == entry);
            wire allocated1 = allocate[1] & (allocate_entry1 == entry);
            wire released = release_valid & (release_entry == entry);
            wire sent = request_accept & (request_id == entry);
            wire filled = fill_accept & (fill_id == entry);
            wire done = fill_done & (fill_done_id == entry);

            always @(posedge clk) begin
                if (!reset_n) begin
                    valid <= 1'b0;
                    send <= 1'b0;
                    arrived <= 1'b0;
                end else if (allocated0 | allocated1) begin
                    valid <= 1'b1;
                    send <= 1'b1;
                    arrived <= 1'b0;
                end else begin
                    if (released) begin
                        valid <= 1'b0;
                    end
                    if (filled) begin
                        arrived <= 1'b1;
                    end
                    if (!mem_up) begin
                        send <= valid & ~arrived;
                    end else if (sent | filled) begin
                        send <= 1'b0;
                    end
                end
            end

            always @(posedge node_clock) begin
                if (allocated0) begin
                    node <= allocate_node0;
                end else if (allocated1) begin
                    node <= allocate_node1;
                end
            end

            // Guard from the fill write to the release, then while the loader still holds
            // claims on the entry. The claims reach us a cycle late, so the cycle after the
            // release keeps the guard whatever they say.
            always @(posedge clk) begin
                if (!reset_n) begin
                    written <= 1'b0;
                    claiming <= 1'b0;
                    claim_fresh <= 1'b0;
                end else begin
                    if (done) begin
                        written <= 1'b1;
                    end else if (released) begin
                        written <= 1'b0;
                    end
                    claim_fresh <= released;
                    if (released) begin
                        claiming <= 1'b1;
                    end else if (done) begin
                        // the guard of the previous use moves to the spill guard
                        claiming <= 1'b0;
                    end else if (!claim_fresh && !claimed[entry]) begin
                        claiming <= 1'b0;
                    end
                end
            end

            // A copy of the set, because the entry may be allocated again while it guards.
            always @(posedge clk) begin
                if (done) begin
                    way <= fill_done_way;
                    guard_set <= node[8:0];
                end
            end

            assign entry_valid[entry] = valid;
            assign entry_send[entry] = send;
            assign entry_node[24 * entry +: 24] = node;
            assign entry_claiming[entry] = claiming;
            assign guard_hit[entry] = (written | claiming) & (guard_set == open_set);
            assign guard_way[entry] = way;
            assign guard_sets[9 * entry +: 9] = guard_set;
        end
    endgenerate

    assign fill_node = entry_node[24 * fill_id +: 24];

    // Spill guards. A spill guard takes the guard of an entry whose fill is written while the
    // entry still guards the line of its previous use, and keeps it until the loader holds no
    // claim on the entry. Claims are only set at a release, so a later release of the same entry
    // can only make a spill guard last longer. A fill whose entry still guards its previous line
    // waits only while every spill guard is taken. Their number grows with the square of the
    // depth, because a deeper table both spills more entries and releases more flows at once,
    // which then wait longer for their lookups: 1 at 8 entries, 5 at 16 and 12 at 24.
    localparam SPILL_GUARDS = MISS_DEPTH * MISS_DEPTH / 48;

    reg  [SPILL_GUARDS-1:0]   spill_claiming;
    reg  [5*SPILL_GUARDS-1:0] spill_entry;
    reg  [9*SPILL_GUARDS-1:0] spill_set;
    reg  [SPILL_GUARDS-1:0]   spill_way;
    reg  [SPILL_GUARDS-1:0]   spill_load;
    wire [SPILL_GUARDS-1:0]   spill_hit;

    // lowest free spill guard
    integer guard;
    reg     spill_taken;
    always @(*) begin
        spill_taken = 1'b0;
        for (guard = 0; guard < SPILL_GUARDS; guard = guard + 1) begin
            spill_load[guard] = fill_done & entry_claiming[fill_done_id] & ~spill_claiming[guard] & ~spill_taken;
            spill_taken = spill_taken | ~spill_claiming[guard];
        end
    end

    always @(posedge clk) begin
        for (guard = 0; guard < SPILL_GUARDS; guard = guard + 1) begin
            if (!reset_n) begin
                spill_claiming[guard] <= 1'b0;
            end else if (spill_load[guard]) begin
                spill_claiming[guard] <= 1'b1;
            end else if (!claimed[spill_entry[5 * guard +: 5]]) begin
                spill_claiming[guard] <= 1'b0;
            end
        end
    end

    always @(posedge clk) begin
        for (guard = 0; guard < SPILL_GUARDS; guard = guard + 1) begin
            if (spill_load[guard]) begin
                spill_entry[5 * guard +: 5] <= fill_done_id;
                spill_set[9 * guard +: 9] <= guard_sets[9 * fill_done_id +: 9];
                spill_way[guard] <= guard_way[fill_done_id];
            end
        end
    end

    genvar slot;
    generate
        for (slot = 0; slot < SPILL_GUARDS; slot = slot + 1) begin : spill_hits
            assign spill_hit[slot] = spill_claiming[slot] & (spill_set[9 * slot +: 9] == open_set);
        end
    endgenerate

    // guarded ways of the open fill's set
    always @(posedge clk) begin
        if (!reset_n) begin
            fill_reserved <= 2'b00;
            fill_claimed <= 1'b0;
        end else begin
            fill_reserved <= {|(guard_hit & guard_way) | |(spill_hit & spill_way),
                              |(guard_hit & ~guard_way) | |(spill_hit & ~spill_way)};
            fill_claimed <= |(entry_claiming & single(fill_done_id)) & &spill_claiming;
        end
    end

    always @(posedge clk) begin
        if (!reset_n) begin
            release_stage <= 5'd0;
        end else begin
            release_stage <= {release_stage[3:0], fill_done};
        end
    end

    always @(posedge clk) begin
        release_ids <= {release_ids[19:0], fill_done_id};
    end

    // status
    always @(posedge clk) begin
        if (!reset_n) begin
            entries_open <= 5'd0;
        end else begin
            entries_open <= count_ones(entry_valid);
        end
    end

    assign empty = ~|entry_valid;

    // one-hot vector of an entry index
    function [MISS_DEPTH-1:0] single;
        input [4:0] index;
        integer position;
        begin
            for (position = 0; position < MISS_DEPTH; position = position + 1) begin
                single[position] = (index == position[4:0]);
            end
        end
    endfunction

    // {found, index} of the lowest set bit
    function [5:0] lowest;
        input [MISS_DEPTH-1:0] bits;
        integer position;
        begin
            lowest = 6'd0;
            for (position = MISS_DEPTH - 1; position >= 0; position = position - 1) begin
                if (bits[position]) begin
                    lowest = {1'b1, position[4:0]};
                end
            end
        end
    endfunction

    // index of a one-hot vector
    function [4:0] encode;
        input [MISS_DEPTH-1:0] bits;
        integer position;
        begin
            encode = 5'd0;
            for (position = 0; position < MISS_DEPTH; position = position + 1) begin
                encode = encode | ({5{bits[position]}} & position[4:0]);
            end
        end
    endfunction

    function [4:0] count_ones;
        input [MISS_DEPTH-1:0] bits;
        integer position;
        begin
            count_ones = 5'd0;
            for (position = 0; position < MISS_DEPTH; position = position + 1) begin
                count_ones = count_ones + {4'd0, bits[position]};
            end
        end
    endfunction

endmodule
