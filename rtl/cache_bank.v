// One node-cache bank: a tag macro holding both ways of a set, one data macro per way, and the
// read, check and resolve stages of the lookup loop. A fill borrows two bank cycles, one to
// read the tag word of its set and one, three cycles later, to write the new tag word and the
// chosen way's line. A way that the miss table guards is never chosen. The tag sweep after
// core reset writes zeros through the same tag port.
module cache_bank (
    input             clk,
    input             reset_n,
    input             scan_en,

    // issue (L1)
    input             lookup_valid,
    input      [3:0]  lookup_slot,
    input      [23:0] lookup_node,
    input      [7:0]  lookup_byte,

    // tag sweep
    input             sweep_valid,
    input      [7:0]  sweep_set,

    // fill
    input             fill_read,
    input             fill_check,
    input             fill_write,
    input      [23:1] fill_node,
    input     [127:0] fill_data,
    input      [1:0]  fill_reserved,
    output            fill_written,
    output            fill_written_way,

    // miss search (L4)
    output            search_valid,
    output     [23:0] search_node,

    // update (L5)
    output reg        result_valid,
    output reg [3:0]  result_slot,
    output reg        result_hit,
    output reg        result_next_line,
    output reg        result_match,
    output reg [23:0] result_node
);

    reg          fill_do_write;
    reg          fill_way;
    reg          fill_evict;
    reg  [31:0]  fill_tag_word;
    reg          victim;

    // macro ports
    wire         maintenance = sweep_valid | fill_read | fill_write;
    wire [7:0]   maintenance_set = sweep_valid ? sweep_set : fill_node[8:1];
    wire [7:0]   set_address = maintenance ? maintenance_set : lookup_node[8:1];
    wire         write_line = fill_write & fill_do_write;

    wire         tag_enable = lookup_valid | fill_read | write_line | sweep_valid;
    wire         tag_write = write_line | sweep_valid;
    wire [31:0]  tag_write_data = sweep_valid ? 32'd0 : fill_tag_word;
    wire         way0_enable = lookup_valid | (write_line & ~fill_way);
    wire         way1_enable = lookup_valid | (write_line & fill_way);

    wire [31:0]  tag_read_data;
    wire [127:0] way0_read_data;
    wire [127:0] way1_read_data;

    sram_256x32 u_tag (
        .clk        (clk),
        .enable     (tag_enable),
        .write      (tag_write),
        .address    (set_address),
        .write_data (tag_write_data),
        .read_data  (tag_read_data)
    );

    sram_256x128 u_way0 (
        .clk        (clk),
        .enable     (way0_enable),
        .write      (write_line),
        .address    (set_address),
        .write_data (fill_data),
        .read_data  (way0_read_data)
    );

    sram_256x128 u_way1 (
        .clk        (clk),
        .enable     (way1_enable),
        .write      (write_line),
        .address    (set_address),
        .write_data (fill_data),
        .read_data  (way1_read_data)
    );

    // L2 read
    reg          read_valid;
    reg          read_fill;
    reg  [3:0]   read_slot;
    reg  [23:0]  read_node;
    reg  [7:0]   read_byte;

    always @(posedge clk) begin
        if (!reset_n) begin
            read_valid <= 1'b0;
            read_fill <= 1'b0;
        end else begin
            read_valid <= lookup_valid;
            read_fill <= fill_read;
        end
    end

    always @(posedge clk) begin
        read_slot <= lookup_slot;
        read_node <= lookup_node;
        read_byte <= lookup_byte;
    end

    // Macro outputs are captured only in the cycle after a read, because an idle macro
    // drives unknown data. The tag word is also captured after a fill's tag read.
    wire         tag_clock;
    wire         line_clock;
    reg  [31:0]  tag_word;
    reg  [127:0] line0;
    reg  [127:0] line1;

    clock_gate u_tag_gate (
        .clk       (clk),
        .enable    (read_valid | read_fill),
        .scan_en   (scan_en),
        .gated_clk (tag_clock)
    );

    clock_gate u_line_gate (
        .clk       (clk),
        .enable    (read_valid),
        .scan_en   (scan_en),
        .gated_clk (line_clock)
    );

    always @(posedge tag_clock) begin
        tag_word <= tag_read_data;
    end

    always @(posedge line_clock) begin
        line0 <= way0_read_data;
        line1 <= way1_read_data;
    end

    reg          check_valid;
    reg  [3:0]   check_slot;
    reg  [23:0]  check_node;
    reg  [7:0]   check_byte;

    always @(posedge clk) begin
        if (!reset_n) begin
            check_valid <= 1'b0;
        end else begin
            check_valid <= read_valid;
        end
    end

    always @(posedge clk) begin
        check_slot <= read_slot;
        check_node <= read_node;
        check_byte <= read_byte;
    end

    // L3 hit check and range match
    wire         hit0 = tag_word[15] & (tag_word[14:0] == check_node[23:9]);
    wire         hit1 = tag_word[31] & (tag_word[30:16] == check_node[23:9]);
    wire         use_absolute;
    wire         range_absolute;
    wire [23:0]  operand;
    wire [23:0]  absolute_node;
    wire         match;
    wire         next_line;

    range_match u_range_match (
        .line0          (line0),
        .line1          (line1),
        .value          (check_byte),
        .hit0           (hit0),
        .hit1           (hit1),
        .use_absolute   (use_absolute),
        .range_absolute (range_absolute),
        .operand        (operand),
        .absolute_node  (absolute_node),
        .match          (match),
        .next_line      (next_line)
    );

    reg          resolve_valid;
    reg  [3:0]   resolve_slot;
    reg  [23:0]  resolve_node;
    reg          resolve_hit;
    reg          resolve_use_absolute;
    reg          resolve_range_absolute;
    reg  [23:0]  resolve_operand;
    reg  [23:0]  resolve_absolute;
    reg          resolve_match;
    reg          resolve_next_line;

    always @(posedge clk) begin
        if (!reset_n) begin
            resolve_valid <= 1'b0;
            resolve_hit <= 1'b0;
        end else begin
            resolve_valid <= check_valid;
            resolve_hit <= check_valid & (hit0 | hit1);
        end
    end

    always @(posedge clk) begin
        resolve_slot <= check_slot;
        resolve_node <= check_node;
        resolve_use_absolute <= use_absolute;
        resolve_range_absolute <= range_absolute;
        resolve_operand <= operand;
        resolve_absolute <= absolute_node;
        resolve_match <= match;
        resolve_next_line <= next_line;
    end

    // L4 next node
    // A format 1 range target is chosen here rather than in L3, so the range compare only
    // steers the operand select.
    wire [23:0]  relative_node = resolve_node + resolve_operand;
    wire [23:0]  next_node = resolve_use_absolute ? resolve_absolute
                           : resolve_range_absolute ? resolve_operand
                           : relative_node;

    assign search_valid = resolve_valid & ~resolve_hit;
    assign search_node = resolve_node;

    always @(posedge clk) begin
        if (!reset_n) begin
            result_valid <= 1'b0;
            result_hit <= 1'b0;
            result_next_line <= 1'b0;
            result_match <= 1'b0;
        end else begin
            result_valid <= resolve_valid;
            result_hit <= resolve_hit;
            result_next_line <= resolve_hit & resolve_next_line;
            result_match <= resolve_hit & resolve_match;
        end
    end

    always @(posedge clk) begin
        result_slot <= resolve_slot;
        result_node <= next_node;
    end

    // fill check: keep a node in one way, spare a guarded way, fill an invalid way first, else
    // evict the victim way
    wire         present0 = tag_word[15] & (tag_word[14:0] == fill_node[23:9]);
    wire         present1 = tag_word[31] & (tag_word[30:16] == fill_node[23:9]);
    wire         chosen_way = ~fill_reserved[1]
                            & (fill_reserved[0] | (tag_word[15] & (~tag_word[31] | victim)));

    always @(posedge clk) begin
        if (!reset_n) begin
            fill_do_write <= 1'b0;
        end else if (fill_check) begin
            fill_do_write <= ~(present0 | present1);
        end
    end

    always @(posedge clk) begin
        if (fill_check) begin
            // a node already present is guarded in its own way
            fill_way <= present1 | (~present0 & chosen_way);
            fill_evict <= tag_word[15] & tag_word[31];
            fill_tag_word <= chosen_way ? {1'b1, fill_node[23:9], tag_word[15:0]}
                                        : {tag_word[31:16], 1'b1, fill_node[23:9]};
        end
    end

    always @(posedge clk) begin
        if (!reset_n) begin
            victim <= 1'b0;
        end else if (write_line & fill_evict) begin
            victim <= ~victim;
        end
    end

    assign fill_written = write_line;
    assign fill_written_way = fill_way;

endmodule
