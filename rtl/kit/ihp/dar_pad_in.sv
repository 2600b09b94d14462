// Signal input pad.
module dar_pad_in (
  input  logic pad,
  output logic core
);

  // The cell's pad pin is an inout, so it takes a net of its own that the port drives.
  wire pad_net;

  assign pad_net = pad;

  // The pad supplies join the ring by abutment and stay open here.
  /* verilator lint_off PINMISSING */
  (* keep *)
  sg13g2_IOPadIn u_pad (
    .pad (pad_net),
    .p2c (core)
  );
  /* verilator lint_on PINMISSING */

endmodule
