// Divide-by-two clock, reset low.
module dar_clk_div2 (
  input  logic clk,
  input  logic rst_n,
  output logic clk_out
);

  logic q_n;

  // Q_N feeds D, which makes the cell toggle on every rising edge of clk.
  sg13g2_dfrbp_1 u_flop (
    .Q       (clk_out),
    .Q_N     (q_n),
    .CLK     (clk),
    .D       (q_n),
    .RESET_B (rst_n)
  );

endmodule
