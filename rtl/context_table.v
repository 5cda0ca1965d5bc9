// Context table: node and byte offset of each flow out of flight, one 64-bit word a context
module context_table (
    input         clk,
    input         read_enable,
    input  [5:0]  read_address,
    output [23:0] read_node,
    output [31:0] read_offset,
    input         write_enable,
    input  [5:0]  write_address,
    input  [23:0] write_node,
    input  [31:0] write_offset
);

    wire [63:0] read_data;

    // The top byte is the status field, written as 0 because the loader keeps the flow's
    // status in flops.
    regfile_64x64 u_regfile (
        .clk           (clk),
        .read_enable   (read_enable),
        .read_address  (read_address),
        .read_data     (read_data),
        .write_enable  (write_enable),
        .write_address (write_address),
        .write_data    ({8'd0, write_node, write_offset})
    );

    assign read_node = read_data[55:32];
    assign read_offset = read_data[31:0];

endmodule
