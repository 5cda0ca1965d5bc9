// Reset synchronizer: assertion and release both take two rising edges
module reset_sync (
  input  clk,
  input  reset_n_in,
  input  test_mode,
  output reset_n_out,
  output reset_n_early
);

  reg stage_one;
  reg stage_two;

  // Plain flops with no clear, so the port reaches no flop except stage_one
  // asynchronously. The clock must run while the port is low.
  always @(posedge clk) begin
    stage_one <= reset_n_in;
    stage_two <= stage_one;
  end

  // Test mode drives the domain's reset straight from the port
  assign reset_n_out = test_mode ? reset_n_in : stage_two;

  // First stage, for logic that must decide a cycle ahead of the domain's reset
  assign reset_n_early = test_mode ? reset_n_in : stage_one;

endmodule
