// Divide-by-two clock, reset low.
module dar_clk_div2 (
  input  logic clk,
  input  logic rst_n,
  output logic clk_out
);

  logic q_n;

  sky130_fd_sc_hd__dfrtp_1 u_flop (
    .Q       (clk_out),
    .CLK     (clk),
    .D       (q_n),
    .RESET_B (rst_n)
  );

  sky130_fd_sc_hd__inv_1 u_inv (
    .Y (q_n),
    .A (clk_out)
  );

endmodule
