// Bond pad that the layout flow places over each pad cell; it has no function.
module bondpad_70x70 (
  input wire pad
);

endmodule
