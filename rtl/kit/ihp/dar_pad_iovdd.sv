// IO supply pad.
module dar_pad_iovdd;

  // The pad supplies join the ring by abutment and stay open here.
  /* verilator lint_off PINMISSING */
  (* keep *)
  sg13g2_IOPadIOVdd u_pad ();
  /* verilator lint_on PINMISSING */

endmodule
