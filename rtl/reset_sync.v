// Reset synchronizer: asynchronous assertion, release after two rising edges
module reset_sync (
  input  clk,
  input  reset_n_in,
  input  test_mode,
  output reset_n_out
);

  reg stage_one;
  reg stage_two;

  always @(posedge clk or negedge reset_n_in) begin
    if (!reset_n_in) begin
      stage_one <= 1'b0;
      stage_two <= 1'b0;
    end else begin
      stage_one <= 1'b1;
      stage_two <= stage_one;
    end
  end

  // Test mode drives the domain's reset straight from the port
  assign reset_n_out = test_mode ? reset_n_in : stage_two;

endmodule
