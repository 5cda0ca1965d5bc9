// Simulation model of fakeram_256x128, pins as in its LEF and Liberty views
module fakeram_256x128 (
  output reg [127:0] rd_out,
  input      [7:0]   addr_in,
  input              we_in,
  input      [127:0] wd_in,
  input              clk,
  input              ce_in
);

  reg [127:0] storage [0:255];

  integer index;

  // A write replaces the word, and a read in a write cycle returns the old word.
  // As in the kit's model, an unknown address or write enable while enabled
  // spoils the whole array, and the read data is unknown after a cycle with
  // ce_in low.
  always @(posedge clk) begin
    if (ce_in) begin
      if ((^we_in === 1'bx) || (^addr_in === 1'bx)) begin
        for (index = 0; index < 256; index = index + 1) begin
          storage[index] <= {128{1'bx}};
        end
      end else if (we_in) begin
        storage[addr_in] <= wd_in;
      end
      rd_out <= storage[addr_in];
    end else begin
      rd_out <= {128{1'bx}};
    end
  end

endmodule
