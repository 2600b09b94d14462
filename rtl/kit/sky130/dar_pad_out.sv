// Signal output, a cell buffer in place of a pad.
module dar_pad_out (
  input  logic core,
  output wire  pad
);

  // The kit's GPIO cell has ten supply pins and sixteen control inputs to
  // tie, and the reference build places no pad ring, so a buffer stands in.
  (* keep *)
  sky130_fd_sc_hd__buf_4 u_pad (
    .X (pad),
    .A (core)
  );

endmodule
