// IO supply pad, empty in the reference build.
module dar_pad_iovdd;
endmodule
