// Scan shift testbench of the die netlist: eight chains from smp_data[7:0] to sym_data[7:0].
`timescale 1ns/1ps
module dar_top_scan_tb;

  logic clk;
  logic [7:0] scan_in;
  wire sym_clk;
  wire sym_valid;
  wire [15:0] sym_data;
  wire [31:0] prdata;
  wire pready;
  wire pslverr;
  wire irq;

  // The other clocks are held low, since test mode takes every domain onto clk.
  dar_top dut (
    .smp_clk   (1'b0),
    .smp_frame (1'b0),
    .smp_data  ({24'd0, scan_in}),
    .sym_clk   (sym_clk),
    .sym_valid (sym_valid),
    .sym_data  (sym_data),
    .pclk      (1'b0),
    .presetn   (1'b1),
    .psel      (1'b0),
    .penable   (1'b0),
    .pwrite    (1'b0),
    .paddr     (10'd0),
    .pwdata    (32'd0),
    .prdata    (prdata),
    .pready    (pready),
    .pslverr   (pslverr),
    .irq       (irq),
    .clk       (clk),
    .rst_n     (1'b1),
    .test_mode (1'b1),
    .scan_en   (1'b1)
  );

  dar_scan_shift #(.CHAINS(8)) u_shift (
    .clk      (clk),
    .scan_in  (scan_in),
    .scan_out (sym_data[7:0])
  );

endmodule
