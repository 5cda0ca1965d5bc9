// Match output: an eight-record FIFO that takes up to two records a cycle, bank 0's first, and
// the AXI4-Stream master with registered tvalid and tdata. Room is judged from the registered
// count alone, so a record that is refused has its lookup cancelled in L5 and issued again.
module match_out (
    input             clk,
    input             reset_n,
    input             scan_en,

    input      [1:0]  push,
    input      [61:0] record0,
    input      [61:0] record1,
    output     [1:0]  accept,

    output reg [63:0] m_axis_tdata,
    output reg        m_axis_tvalid,
    input             m_axis_tready,

    output            empty
);

    reg  [3:0]  count;
    reg  [2:0]  write_pointer;
    reg  [2:0]  read_pointer;

    assign accept[0] = push[0] & (count != 4'd8);
    assign accept[1] = push[1] & (accept[0] ? (count < 4'd7) : (count != 4'd8));

    wire        pop = (count != 4'd0) & (~m_axis_tvalid | m_axis_tready);
    wire [2:0]  second_pointer = write_pointer + {2'b00, accept[0]};

    always @(posedge clk) begin
        if (!reset_n) begin
            count <= 4'd0;
            write_pointer <= 3'd0;
            read_pointer <= 3'd0;
        end else begin
            count <= count + {3'd0, accept[0]} + {3'd0, accept[1]} - {3'd0, pop};
            write_pointer <= write_pointer + {2'b00, accept[0]} + {2'b00, accept[1]};
            if (pop) begin
                read_pointer <= read_pointer + 3'd1;
            end
        end
    end

    // storage
    wire        storage_clock;
    wire [495:0] storage;

    clock_gate u_storage_gate (
        .clk       (clk),
        .enable    (|accept),
        .scan_en   (scan_en),
        .gated_clk (storage_clock)
    );

    genvar entry;
    generate
        for (entry = 0; entry < 8; entry = entry + 1) begin : records
            reg [61:0] record;

            always @(posedge storage_clock) begin
                if (accept[0] && write_pointer == entry) begin
                    record <= record0;
                end else if (accept[1] && second_pointer == entry) begin
                    record <= record1;
                end
            end

            assign storage[62 * entry +: 62] = record;
        end
    endgenerate

    // output register
    always @(posedge clk) begin
        if (!reset_n) begin
            m_axis_tvalid <= 1'b0;
            m_axis_tdata <= 64'd0;
        end else if (pop) begin
            m_axis_tvalid <= 1'b1;
            m_axis_tdata <= {2'b00, storage[62 * read_pointer +: 62]};
        end else if (m_axis_tready) begin
            m_axis_tvalid <= 1'b0;
        end
    end

    assign empty = (count == 4'd0) & ~m_axis_tvalid;

endmodule
