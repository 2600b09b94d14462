// Receiver die: pads, input capture, arrival detector, slot allocator, symbol output and four partitions.
module dar_top (
  // WEST
  input  logic         smp_clk,
  input  logic         smp_frame,
  input  logic [31:0]  smp_data,

  // EAST
  output logic         sym_clk,
  output logic         sym_valid,
  output logic [15:0]  sym_data,

  // NORTH
  input  logic         pclk,
  input  logic         presetn,
  input  logic         psel,
  input  logic         penable,
  input  logic         pwrite,
  input  logic [11:2]  paddr,
  input  logic [31:0]  pwdata,
  output logic [31:0]  prdata,
  output logic         pready,
  output logic         pslverr,
  output logic         irq,

  // SOUTH
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,
  input  logic         scan_en
);
endmodule
