// IO ground pad.
module dar_pad_iovss;

  /* verilator lint_off PINMISSING */
  sg13g2_IOPadIOVss u_pad ();
  /* verilator lint_on PINMISSING */

endmodule
