// Sample ring, 1024x32, written on wclk and read on rclk.
module dar_ram_ring (
  input  logic        wclk,
  input  logic        wen,
  input  logic [9:0]  waddr,
  input  logic [31:0] wdata,
  input  logic        rclk,
  input  logic        ren,
  input  logic [9:0]  raddr,
  output logic [31:0] rdata
);

  // Four 1024x8 macros side by side, not two 512x32 in depth. A depth split
  // needs last cycle's address bit to pick the read data, which is a flop,
  // and the unselected macro drives no zero that an OR could merge.
  for (genvar slice = 0; slice < 4; slice++) begin : g_slice
    /* verilator lint_off PINCONNECTEMPTY */
    sky130_sram_1kbyte_1rw1r_8x1024_8 u_macro (
      .clk0   (wclk),
      .csb0   (~wen),
      .web0   (~wen),
      .wmask0 (1'b1),
      .addr0  (waddr),
      .din0   (wdata[8*slice +: 8]),
      .dout0  (),
      .clk1   (rclk),
      .csb1   (~ren),
      .addr1  (raddr),
      .dout1  (rdata[8*slice +: 8])
    );
    /* verilator lint_on PINCONNECTEMPTY */
  end

endmodule
