// Two-flop synchronizer per bit
module sync_cell #(
  parameter WIDTH = 1
) (
  input              clk,
  input              reset_n,
  input  [WIDTH-1:0] d,
  output [WIDTH-1:0] q
);

  reg [WIDTH-1:0] stage_one;
  reg [WIDTH-1:0] stage_two;

  always @(posedge clk) begin
    if (!reset_n) begin
      stage_one <= {WIDTH{1'b0}};
      stage_two <= {WIDTH{1'b0}};
    end else begin
      stage_one <= d;
      stage_two <= stage_one;
    end
  end

  assign q = stage_two;

endmodule
