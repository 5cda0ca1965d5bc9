// Byte buffer: four 16-byte words per context in one 256x128 macro at address {context, word}.
// The single port serves slot fetches first (lowest slot first), then the loader's read, then
// the byte stream's write, except that a write which has already waited a cycle goes first.
// Read data is registered beside the macro and handed to its reader two cycles after the grant.
module byte_buffer (
    input              clk,
    input              reset_n,
    input              scan_en,

    // slot fetches
    input      [11:0]  fetch_request,
    input      [95:0]  fetch_address,
    output     [11:0]  fetch_grant,

    // loader read
    input              load_request,
    input      [7:0]   load_address,
    output             load_grant,

    // stream write
    input              write_request,
    input              write_urgent,
    input      [7:0]   write_address,
    input      [127:0] write_data,
    output             write_grant,

    // read data
    output reg [11:0]  word_arrival,
    output reg         load_arrival,
    output reg [127:0] word_data
);

    // arbitration
    wire        any_fetch = |fetch_request & ~write_urgent;
    wire        any_read = any_fetch | load_request;

    assign fetch_grant = fetch_request & ~(fetch_request - 12'd1) & {12{~write_urgent}};
    assign load_grant = load_request & ~any_fetch & ~write_urgent;
    assign write_grant = write_request & (write_urgent | ~any_read);

    reg  [7:0]  fetch_selected;
    integer     index;

    always @(*) begin
        fetch_selected = 8'd0;
        for (index = 0; index < 12; index = index + 1) begin
            fetch_selected = fetch_selected
                           | ({8{fetch_grant[index]}} & fetch_address[8 * index +: 8]);
        end
    end

    wire [7:0]   address = write_grant ? write_address : any_fetch ? fetch_selected : load_address;
    wire         enable = any_read | write_request;
    wire [127:0] read_data;

    sram_256x128 u_sram (
        .clk        (clk),
        .enable     (enable),
        .write      (write_grant),
        .address    (address),
        .write_data (write_data),
        .read_data  (read_data)
    );

    // read pipeline
    reg  [11:0] read_slot;
    reg         read_load;

    always @(posedge clk) begin
        if (!reset_n) begin
            read_slot <= 12'd0;
            read_load <= 1'b0;
            word_arrival <= 12'd0;
            load_arrival <= 1'b0;
        end else begin
            read_slot <= fetch_grant;
            read_load <= load_grant;
            word_arrival <= read_slot;
            load_arrival <= read_load;
        end
    end

    wire data_clock;

    clock_gate u_data_gate (
        .clk       (clk),
        .enable    ((|read_slot) | read_load),
        .scan_en   (scan_en),
        .gated_clk (data_clock)
    );

    always @(posedge data_clock) begin
        word_data <= read_data;
    end

endmodule
