// IO ground pad.
module dar_pad_iovss;

  // The pad supplies join the ring by abutment and stay open here.
  /* verilator lint_off PINMISSING */
  (* keep *)
  sg13g2_IOPadIOVss u_pad ();
  /* verilator lint_on PINMISSING */

endmodule
