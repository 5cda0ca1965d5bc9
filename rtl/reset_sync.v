// Reset synchronizer: two flip-flops, so assertion and release both take two rising edges.
// With LEAD set, three more flip-flops delay the domain's reset, and reset_n_lead, the AND of
// the second stage and the three after it, falls three edges before the domain's reset and
// rises with it. Logic that decides a cycle ahead of the domain's reset reads reset_n_lead,
// which comes only from finished synchronizer stages.
module reset_sync #(
  parameter LEAD = 0
) (
  input  clk,
  input  reset_n_in,
  input  test_mode,
  output reset_n_out,
  output reset_n_lead
);

  reg stage_one;
  reg stage_two;

  // Plain flops with no clear, so the port reaches no flop except stage_one
  // asynchronously. The clock must run while the port is low.
  always @(posedge clk) begin
    stage_one <= reset_n_in;
    stage_two <= stage_one;
  end

  generate
    if (LEAD) begin : lead
      reg stage_three;
      reg stage_four;
      reg stage_five;

      always @(posedge clk) begin
        stage_three <= stage_two;
        stage_four <= stage_three;
        stage_five <= stage_four;
      end

      // Test mode drives the domain's reset straight from the port
      assign reset_n_out = test_mode ? reset_n_in : stage_five;
      assign reset_n_lead = test_mode ? reset_n_in
                                      : stage_two & stage_three & stage_four & stage_five;
    end else begin : direct
      assign reset_n_out = test_mode ? reset_n_in : stage_two;
      assign reset_n_lead = reset_n_out;
    end
  endgenerate

endmodule
