// Core supply pad.
module dar_pad_vdd;

  /* verilator lint_off PINMISSING */
  sg13g2_IOPadVdd u_pad ();
  /* verilator lint_on PINMISSING */

endmodule
