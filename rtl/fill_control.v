// Fill sequencer. It takes one fill at a time from the memory port, looks up the node of the
// fill's miss entry and walks the fill through its bank: tag read, a wait while the tag word
// is registered, the check that picks the way, and the write. The next fill is taken in the
// write cycle, so one fill is open in the whole engine and a fill takes four cycles. While
// ENABLE is set, a fill whose set has both ways guarded, or whose entry still guards the line
// of its last use while the miss table's spill guard is taken, waits after the check and reads
// its tag word again once that clears.
module fill_control (
    input              clk,
    input              reset_n,
    input              scan_en,
    input              sweep_busy,
    input              walk_enable,

    // memory port
    input              fill_valid,
    output             fill_ready,
    input      [127:0] fill_data,
    input      [4:0]   fill_id,

    // miss table
    input      [23:0]  entry_node,
    output             accept,
    output             done,
    output reg [4:0]   done_id,
    input      [1:0]   reserved,
    input              claimed,

    // banks
    output     [1:0]   bank_read,
    output     [1:0]   bank_check,
    output     [1:0]   bank_write,
    output     [23:1]  bank_node,
    output     [1:0]   bank_reserved,
    output reg [127:0] data
);

    reg  [23:0] node;

    reg  read_stage;
    reg  wait_stage;
    reg  check_stage;
    reg  write_stage;
    reg  held_stage;

    wire hold = walk_enable & (&reserved | claimed);

    assign fill_ready = ~read_stage & ~wait_stage & ~check_stage & ~held_stage & ~sweep_busy;
    assign accept = fill_valid & fill_ready;

    always @(posedge clk) begin
        if (!reset_n) begin
            read_stage <= 1'b0;
            wait_stage <= 1'b0;
            check_stage <= 1'b0;
            write_stage <= 1'b0;
            held_stage <= 1'b0;
        end else begin
            read_stage <= accept | (held_stage & ~hold);
            wait_stage <= read_stage;
            check_stage <= wait_stage;
            write_stage <= check_stage & ~hold;
            held_stage <= (check_stage | held_stage) & hold;
        end
    end

    always @(posedge clk) begin
        if (accept) begin
            node <= entry_node;
            done_id <= fill_id;
        end
    end

    // line register
    wire data_clock;

    clock_gate u_data_gate (
        .clk       (clk),
        .enable    (accept),
        .scan_en   (scan_en),
        .gated_clk (data_clock)
    );

    always @(posedge data_clock) begin
        data <= fill_data;
    end

    assign bank_read  = {read_stage & node[0], read_stage & ~node[0]};
    assign bank_check = {check_stage & node[0], check_stage & ~node[0]};
    assign bank_write = {write_stage & node[0], write_stage & ~node[0]};
    assign bank_node = node[23:1];

    // with ENABLE clear both ways may be guarded, and the victim rule then decides
    assign bank_reserved = reserved & ~{2{&reserved}};
    assign done = write_stage;

endmodule
