// Simulation model of the kit's reset flop cell.
// The kit's model takes its reset from the delayed net of its recovery check,
// which Verilator leaves low, so under Verilator the flop never leaves reset.
module sg13g2_dfrbp_1 (
  output reg Q,
  output     Q_N,
  input      CLK,
  input      D,
  input      RESET_B
);

  always @(posedge CLK or negedge RESET_B)
    if (!RESET_B)
      Q <= 1'b0;
    else
      Q <= D;

  assign Q_N = ~Q;

endmodule
