// Core ground pad.
module dar_pad_vss;

  // The pad supplies join the ring by abutment and stay open here.
  /* verilator lint_off PINMISSING */
  (* keep *)
  sg13g2_IOPadVss u_pad ();
  /* verilator lint_on PINMISSING */

endmodule
