// Lookup scheduler (L1). Each bank is granted to at most one ready slot a cycle, the oldest
// first, and the granted slot's node and byte are driven into the bank. An age matrix keeps
// the order, and a granted slot becomes the youngest. A bank is not granted while a fill reads
// or writes it, nor during the tag sweep that follows core reset.
module lookup_scheduler (
    input              clk,
    input              reset_n,

    // slots
    input      [11:0]  request,
    input      [11:0]  request_bank,
    input      [287:0] slot_node,
    input      [95:0]  slot_byte,
    output     [11:0]  grant0,
    output     [11:0]  grant1,

    // fills
    input      [1:0]   fill_busy,
    output     [1:0]   bank_blocked,

    // bank 0
    output             lookup_valid0,
    output     [3:0]   lookup_slot0,
    output     [23:0]  lookup_node0,
    output     [7:0]   lookup_byte0,

    // bank 1
    output             lookup_valid1,
    output     [3:0]   lookup_slot1,
    output     [23:0]  lookup_node1,
    output     [7:0]   lookup_byte1,

    // tag sweep
    output reg         sweep_busy,
    output             sweep_busy_next,
    output reg [7:0]   sweep_set
);

    // tag sweep, 256 cycles after core reset
    assign sweep_busy_next = sweep_busy & (sweep_set != 8'hff);

    always @(posedge clk) begin
        if (!reset_n) begin
            sweep_busy <= 1'b1;
            sweep_set <= 8'd0;
        end else if (sweep_busy) begin
            sweep_busy <= sweep_busy_next;
            sweep_set <= sweep_set + 8'd1;
        end
    end

    assign bank_blocked = fill_busy | {2{sweep_busy}};

    // Age matrix. Only the upper triangle is stored, as 66 flags packed row by row. The flag
    // of slots i < j is 1 when slot i is the older one.
    wire [65:0]  age;
    wire [143:0] older;
    wire [11:0]  granted = grant0 | grant1;

    genvar row;
    genvar column;
    generate
        for (row = 0; row < 12; row = row + 1) begin : age_row
            for (column = 0; column < 12; column = column + 1) begin : age_column
                if (row < column) begin : stored
                    reg older_flag;

                    always @(posedge clk) begin
                        if (!reset_n) begin
                            older_flag <= 1'b1;
                        end else if (granted[row] & granted[column]) begin
                            older_flag <= grant0[row];
                        end else if (granted[row]) begin
                            older_flag <= 1'b0;
                        end else if (granted[column]) begin
                            older_flag <= 1'b1;
                        end
                    end

                    assign age[row * 11 - row * (row - 1) / 2 + column - row - 1] = older_flag;
                    assign older[12 * row + column] = older_flag;
                end else if (row > column) begin : mirrored
                    localparam integer MIRROR = column * 11 - column * (column - 1) / 2 + row - column - 1;

                    assign older[12 * row + column] = ~age[MIRROR];
                end else begin : diagonal
                    assign older[12 * row + column] = 1'b0;
                end
            end
        end
    endgenerate

    // grants
    wire [11:0] ready0 = request & ~request_bank & {12{~bank_blocked[0]}};
    wire [11:0] ready1 = request & request_bank & {12{~bank_blocked[1]}};

    generate
        for (column = 0; column < 12; column = column + 1) begin : arbitrate
            wire [11:0] beaten_by;

            for (row = 0; row < 12; row = row + 1) begin : by_row
                assign beaten_by[row] = older[12 * row + column];
            end

            assign grant0[column] = ready0[column] & ~|(ready0 & beaten_by);
            assign grant1[column] = ready1[column] & ~|(ready1 & beaten_by);
        end
    endgenerate

    // selected slot into each bank
    reg [3:0]  slot0;
    reg [3:0]  slot1;
    reg [23:0] node0;
    reg [23:0] node1;
    reg [7:0]  byte0;
    reg [7:0]  byte1;
    integer    index;

    always @(*) begin
        slot0 = 4'd0;
        slot1 = 4'd0;
        node0 = 24'd0;
        node1 = 24'd0;
        byte0 = 8'd0;
        byte1 = 8'd0;
        for (index = 0; index < 12; index = index + 1) begin
            slot0 = slot0 | ({4{grant0[index]}} & index[3:0]);
            slot1 = slot1 | ({4{grant1[index]}} & index[3:0]);
            node0 = node0 | ({24{grant0[index]}} & slot_node[24 * index +: 24]);
            node1 = node1 | ({24{grant1[index]}} & slot_node[24 * index +: 24]);
            byte0 = byte0 | ({8{grant0[index]}} & slot_byte[8 * index +: 8]);
            byte1 = byte1 | ({8{grant1[index]}} & slot_byte[8 * index +: 8]);
        end
    end

    assign lookup_valid0 = |grant0;
    assign lookup_valid1 = |grant1;
    assign lookup_slot0 = slot0;
    assign lookup_slot1 = slot1;
    assign lookup_node0 = node0;
    assign lookup_node1 = node1;
    assign lookup_byte0 = byte0;
    assign lookup_byte1 = byte1;

endmodule
