// User directory, single-port 64x64.
module dar_ram_dir (
  input  logic        clk,
  input  logic        en,
  input  logic        we,
  input  logic [5:0]  addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata
);

  // Two 256x32 macros side by side on their read-write port, using the
  // lowest quarter of each. The read-only port is left idle.
  for (genvar half = 0; half < 2; half++) begin : g_half
    /* verilator lint_off PINCONNECTEMPTY */
    sky130_sram_1kbyte_1rw1r_32x256_8 u_macro (
      .clk0   (clk),
      .csb0   (~en),
      .web0   (~we),
      .wmask0 (4'hF),
      .addr0  ({2'b00, addr}),
      .din0   (wdata[32*half +: 32]),
      .dout0  (rdata[32*half +: 32]),
      .clk1   (1'b0),
      .csb1   (1'b1),
      .addr1  (8'd0),
      .dout1  ()
    );
    /* verilator lint_on PINCONNECTEMPTY */
  end

endmodule
