// Simulation models of the kit's pad cells that the die uses.
// The kit's models give every pad pin the direction inout, which Verilator
// refuses to connect to a port of the other direction, so these models give
// the pad pin the direction of its signal. Supplies join by abutment.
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

module sg13g2_IOPadOut16mA (
  inout  iovdd,
  inout  iovss,
  inout  vdd,
  inout  vss,
  output pad,
  input  c2p
);

  assign pad = c2p;

endmodule

module sg13g2_IOPadVdd (
  inout iovdd,
  inout iovss,
  inout vdd,
  inout vss
);

endmodule

module sg13g2_IOPadVss (
  inout iovdd,
  inout iovss,
  inout vdd,
  inout vss
);

endmodule

module sg13g2_IOPadIOVdd (
  inout iovdd,
  inout iovss,
  inout vdd,
  inout vss
);

endmodule

module sg13g2_IOPadIOVss (
  inout iovdd,
  inout iovss,
  inout vdd,
  inout vss
);

endmodule
