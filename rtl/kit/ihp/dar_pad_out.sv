// Signal output pad, 16 mA.
module dar_pad_out (
  input  logic core,
  output wire  pad
);

  // The pad supplies join the ring by abutment and stay open here.
  /* verilator lint_off PINMISSING */
  (* keep *)
  sg13g2_IOPadOut16mA u_pad (
    .pad (pad),
    .c2p (core)
  );
  /* verilator lint_on PINMISSING */

endmodule
