// Signal input, a cell buffer in place of a pad.
module dar_pad_in (
  input  logic pad,
  output logic core
);

  // The kit's GPIO cell has ten supply pins and sixteen control inputs to
  // tie, and the reference build places no pad ring, so a buffer stands in.
  (* keep *)
  sky130_fd_sc_hd__buf_2 u_pad (
    .X (core),
    .A (pad)
  );

endmodule
