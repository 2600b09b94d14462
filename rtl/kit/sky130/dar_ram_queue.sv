// Symbol queue, 256x32, written on wclk and read on rclk.
module dar_ram_queue (
  input  logic        wclk,
  input  logic        wen,
  input  logic [7:0]  waddr,
  input  logic [31:0] wdata,
  input  logic        rclk,
  input  logic        ren,
  input  logic [7:0]  raddr,
  output logic [31:0] rdata
);

  // Port 0 only writes, so its read data stays open.
  /* verilator lint_off PINCONNECTEMPTY */
  sky130_sram_1kbyte_1rw1r_32x256_8 u_macro (
    .clk0   (wclk),
    .csb0   (~wen),
    .web0   (~wen),
    .wmask0 (4'hF),
    .addr0  (waddr),
    .din0   (wdata),
    .dout0  (),
    .clk1   (rclk),
    .csb1   (~ren),
    .addr1  (raddr),
    .dout1  (rdata)
  );
  /* verilator lint_on PINCONNECTEMPTY */

endmodule
