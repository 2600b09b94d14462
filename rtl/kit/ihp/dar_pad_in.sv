// Signal input pad.
module dar_pad_in (
  input  logic pad,
  output logic core
);

  // The pad supplies join the ring by abutment and stay open here.
  /* verilator lint_off PINMISSING */
  (* keep *)
  sg13g2_IOPadIn u_pad (
    .pad (pad),
    .p2c (core)
  );
  /* verilator lint_on PINMISSING */

endmodule
