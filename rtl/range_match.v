// Range match of one bank. Both ways' lines are decoded and compared against the byte in
// parallel, independently of the tag compare, and the way that hit selects the small result
// at the very end. With no hit the result is all zeros.
module range_match (
    input  [127:0] line0,
    input  [127:0] line1,
    input  [7:0]   value,
    input          hit0,
    input          hit1,
    output         use_absolute,
    output [15:0]  operand,
    output [23:0]  absolute_node,
    output         match,
    output         next_line
);

    wire [42:0] result0;
    wire [42:0] result1;
    wire [42:0] selected;

    assign result0 = decode_line(line0, value);
    assign result1 = decode_line(line1, value);

    // late way select
    assign selected = ({43{hit0}} & result0) | ({43{hit1}} & result1);

    assign use_absolute  = selected[42];
    assign operand       = selected[41:26];
    assign absolute_node = selected[25:2];
    assign match         = selected[1];
    assign next_line     = selected[0];

    // Returns {use_absolute, operand[15:0], absolute_node[23:0], match, next_line}.
    // A range gives its offset as the operand, a continuation gives +1.
    function [42:0] decode_line;
        input [127:0] line;
        input [7:0]   byte_value;
        reg   [2:0]   holds;
        reg   [2:0]   first;
        reg   [15:0]  range_offset;
        reg           range_flag;
        reg           any_range;
        integer       index;
        begin
            for (index = 0; index < 3; index = index + 1) begin
                holds[index] = (line[126:125] > index[1:0])
                             && (line[98 - 33 * index -: 8] <= byte_value)
                             && (byte_value <= line[90 - 33 * index -: 8]);
            end

            first[0] = holds[0];
            first[1] = holds[1] & ~holds[0];
            first[2] = holds[2] & ~holds[1] & ~holds[0];
            any_range = |holds;

            range_offset = ({16{first[0]}} & line[81:66])
                         | ({16{first[1]}} & line[48:33])
                         | ({16{first[2]}} & line[15:0]);
            range_flag = (first[0] & line[82]) | (first[1] & line[49]) | (first[2] & line[16]);

            decode_line[42]    = ~any_range & ~line[127];
            decode_line[41:26] = any_range ? range_offset : 16'd1;
            decode_line[25:2]  = line[123:100];
            decode_line[1]     = any_range ? range_flag : ~line[127] & line[124];
            decode_line[0]     = ~any_range & line[127];
        end
    endfunction

endmodule
