// IO ground pad, empty in the reference build.
module dar_pad_iovss;
endmodule
