// Core supply pad, empty in the reference build.
module dar_pad_vdd;
endmodule
