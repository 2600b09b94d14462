// Latch-based clock gate with a test enable.
module dar_clk_gate (
  input  logic clk,
  input  logic en,
  input  logic test_en,
  output logic gclk
);

  sg13g2_slgcp_1 u_cell (
    .GCLK (gclk),
    .GATE (en),
    .CLK  (clk),
    .SCE  (test_en)
  );

endmodule
