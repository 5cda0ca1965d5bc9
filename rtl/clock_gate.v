// Latch-based clock gate, test enable on scan_en
module clock_gate (
  input  clk,
  input  enable,
  input  scan_en,
  output gated_clk
);

  ICGx1_ASAP7_75t_L gate (
    .CLK (clk),
    .ENA (enable),
    .SE  (scan_en),
    .GCLK(gated_clk)
  );

endmodule
