// Asynchronous FIFO with its storage in flops of the writing domain and Gray
// pointers crossing through sync_cell. Each side has its own clear, which is
// only safe while the other side ignores the pointers (mem_port's handshake
// sees to that). The flags marked next already count this cycle's push or pop,
// so that the owner can register its ready and valid.
module async_fifo #(
  parameter WIDTH        = 29,
  parameter ADDRESS_BITS = 2
) (
  input                 scan_en,

  input                 write_clk,
  input                 write_reset_n,
  input                 write_clear,
  input                 write_push,
  input  [WIDTH-1:0]    write_data,
  output                write_full_next,

  input                 read_clk,
  input                 read_reset_n,
  input                 read_clear,
  input                 read_pop,
  output                read_empty,
  output                read_empty_next,
  output [WIDTH-1:0]    read_data
);

  localparam DEPTH = 1 << ADDRESS_BITS;

  reg  [ADDRESS_BITS:0] write_pointer;
  reg  [ADDRESS_BITS:0] write_gray;
  wire [ADDRESS_BITS:0] read_gray_synced;
  reg  [ADDRESS_BITS:0] read_pointer;
  reg  [ADDRESS_BITS:0] read_gray;
  wire [ADDRESS_BITS:0] write_gray_synced;

  // Write pointer
  wire [ADDRESS_BITS:0] write_pointer_next = write_pointer + {{ADDRESS_BITS{1'b0}}, write_push};
  wire [ADDRESS_BITS:0] write_gray_next = write_pointer_next ^ (write_pointer_next >> 1);

  // Pointers have no reset on purpose. A reset would move them while the
  // other side may still be reading them, so they are cleared by the handshake.
  always @(posedge write_clk) begin
    if (write_clear) begin
      write_pointer <= {(ADDRESS_BITS + 1){1'b0}};
      write_gray <= {(ADDRESS_BITS + 1){1'b0}};
    end else begin
      write_pointer <= write_pointer_next;
      write_gray <= write_gray_next;
    end
  end

  assign write_full_next = write_gray_next == {~read_gray_synced[ADDRESS_BITS:ADDRESS_BITS - 1], read_gray_synced[ADDRESS_BITS - 2:0]};

  sync_cell #(
    .WIDTH(ADDRESS_BITS + 1)
  ) read_pointer_sync (
    .clk    (write_clk),
    .reset_n(write_reset_n),
    .d      (read_gray),
    .q      (read_gray_synced)
  );

  // Storage, one clock gate per entry
  wire [DEPTH * WIDTH - 1:0] words;

  genvar entry;
  generate
    for (entry = 0; entry < DEPTH; entry = entry + 1) begin : slot
      wire            entry_clk;
      reg [WIDTH-1:0] word;

      clock_gate gate (
        .clk      (write_clk),
        .enable   (write_push && write_pointer[ADDRESS_BITS - 1:0] == entry),
        .scan_en  (scan_en),
        .gated_clk(entry_clk)
      );

      always @(posedge entry_clk) begin
        word <= write_data;
      end

      assign words[entry * WIDTH +: WIDTH] = word;
    end
  endgenerate

  // Read pointer
  wire [ADDRESS_BITS:0] read_pointer_next = read_pointer + {{ADDRESS_BITS{1'b0}}, read_pop};
  wire [ADDRESS_BITS:0] read_gray_next = read_pointer_next ^ (read_pointer_next >> 1);

  always @(posedge read_clk) begin
    if (read_clear) begin
      read_pointer <= {(ADDRESS_BITS + 1){1'b0}};
      read_gray <= {(ADDRESS_BITS + 1){1'b0}};
    end else begin
      read_pointer <= read_pointer_next;
      read_gray <= read_gray_next;
    end
  end

  assign read_empty = read_gray == write_gray_synced;
  assign read_empty_next = read_gray_next == write_gray_synced;
  assign read_data = words[read_pointer[ADDRESS_BITS - 1:0] * WIDTH +: WIDTH];

  sync_cell #(
    .WIDTH(ADDRESS_BITS + 1)
  ) write_pointer_sync (
    .clk    (read_clk),
    .reset_n(read_reset_n),
    .d      (write_gray),
    .q      (write_gray_synced)
  );

endmodule
