// Core ground pad.
module dar_pad_vss;

  /* verilator lint_off PINMISSING */
  sg13g2_IOPadVss u_pad ();
  /* verilator lint_on PINMISSING */

endmodule
