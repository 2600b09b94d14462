// Core ground pad, empty in the reference build.
module dar_pad_vss;
endmodule
