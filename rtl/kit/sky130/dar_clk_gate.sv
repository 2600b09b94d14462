// Latch-based clock gate with a test enable.
module dar_clk_gate (
  input  logic clk,
  input  logic en,
  input  logic test_en,
  output logic gclk
);

  sky130_fd_sc_hd__sdlclkp_1 u_cell (
    .GCLK (gclk),
    .SCE  (test_en),
    .GATE (en),
    .CLK  (clk)
  );

endmodule
