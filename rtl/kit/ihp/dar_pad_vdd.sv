// Core supply pad.
module dar_pad_vdd;

  // The pad supplies join the ring by abutment and stay open here.
  /* verilator lint_off PINMISSING */
  (* keep *)
  sg13g2_IOPadVdd u_pad ();
  /* verilator lint_on PINMISSING */

endmodule
