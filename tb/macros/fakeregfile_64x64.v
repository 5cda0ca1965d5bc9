// Simulation model of fakeregfile_64x64, pins as in its LEF and Liberty views
module fakeregfile_64x64 (
  input             rclk,
  input             ren_in,
  input      [5:0]  raddr_in,
  output reg [63:0] rdata_out,
  input             wclk,
  input             wen_in,
  input      [5:0]  waddr_in,
  input      [63:0] wdata_in,
  input      [63:0] wmask_in
);

  reg [63:0] storage [0:63];

  integer index;

  // A read of the word written in the same cycle returns the old word, and the
  // read data is unknown after a cycle with ren_in low.
  always @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= storage[raddr_in];
    end else begin
      rdata_out <= {64{1'bx}};
    end
  end

  // An unknown address or write enable spoils the whole array
  always @(posedge wclk) begin
    if ((^wen_in === 1'bx) || (wen_in && (^waddr_in === 1'bx))) begin
      for (index = 0; index < 64; index = index + 1) begin
        storage[index] <= {64{1'bx}};
      end
    end else if (wen_in) begin
      storage[waddr_in] <= (storage[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

endmodule
