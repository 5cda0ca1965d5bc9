// Single-port 256x32 SRAM (fakeram7_256x32)
module sram_256x32 (
  input         clk,
  input         enable,
  input         write,
  input  [7:0]  address,
  input  [31:0] write_data,
  output [31:0] read_data
);

  fakeram7_256x32 memory (
    .clk    (clk),
    .ce_in  (enable),
    .we_in  (write),
    .addr_in(address),
    .wd_in  (write_data),
    .rd_out (read_data)
  );

endmodule
