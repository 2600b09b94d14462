// Clock multiplexer, sel high selects clk1.
module dar_clk_mux (
  input  logic clk0,
  input  logic clk1,
  input  logic sel,
  output logic clk_out
);

  // The library has no dedicated clock mux, so a plain mux cell is used.
  sky130_fd_sc_hd__mux2_1 u_cell (
    .X  (clk_out),
    .A0 (clk0),
    .A1 (clk1),
    .S  (sel)
  );

endmodule
