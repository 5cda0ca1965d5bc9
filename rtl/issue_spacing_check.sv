// Issue spacing: an unhindered flow issues its next lookup 5 cycles after the last one
module issue_spacing_check (
    input        clk,
    input        reset_n,
    input [11:0] grant0,
    input [11:0] grant1,
    input [11:0] load,
    input [11:0] active,
    input [11:0] byte_ready,
    input [11:0] bank,
    input [11:0] cancel,
    input [1:0]  bank_blocked
);

    wire [11:0] granted = grant0 | grant1;
    wire        bank0_taken = |grant0;
    wire        bank1_taken = |grant1;

    genvar slot;
    generate
        for (slot = 0; slot < 12; slot = slot + 1) begin : spacing
            reg [2:0] since_issue;
            reg       cancelled;

            // another slot or a fill had the bank, or the sweep is running
            wire contention = bank[slot] ? bank_blocked[1] | (bank1_taken & ~grant1[slot])
                                         : bank_blocked[0] | (bank0_taken & ~grant0[slot]);

            always @(posedge clk) begin
                if (!reset_n || load[slot]) begin
                    since_issue <= 3'd0;
                    cancelled <= 1'b0;
                end else if (granted[slot]) begin
                    since_issue <= 3'd1;
                    cancelled <= 1'b0;
                end else begin
                    if (since_issue != 3'd0 && since_issue != 3'd7) begin
                        since_issue <= since_issue + 3'd1;
                    end
                    if (cancel[slot]) begin
                        cancelled <= 1'b1;
                    end
                end
            end

            always @(posedge clk) begin
                if (reset_n && since_issue == 3'd5 && active[slot] && byte_ready[slot]
                    && !cancelled && !contention) begin
                    assert (granted[slot]);
                end
            end
        end
    endgenerate

endmodule
