// IO supply pad.
module dar_pad_iovdd;

  /* verilator lint_off PINMISSING */
  sg13g2_IOPadIOVdd u_pad ();
  /* verilator lint_on PINMISSING */

endmodule
