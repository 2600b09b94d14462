// Simulation model of the kit's input pad cell.
// The kit's model has an inout pad pin, which Verilator refuses to connect
// to the wrapper's input port, so this model declares it an input.
module sg13g2_IOPadIn (
  inout  iovdd,
  inout  iovss,
  inout  vdd,
  inout  vss,
  input  pad,
  output p2c
);

  assign p2c = pad;

endmodule
