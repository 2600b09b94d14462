// Clock selection, symbol clock divider and the reset synchronizers of every domain.
module dar_clkrst (
  input  logic clk,
  input  logic smp_clk_in,
  input  logic pclk_in,
  input  logic rst_n,
  input  logic presetn,
  input  logic test_mode,
  output logic smp_clk,
  output logic sym_clk,
  output logic pclk,
  output logic clk_rst_n,
  output logic smp_rst_n,
  output logic sym_rst_n,
  output logic pclk_rst_n
);

  logic clk_rst_sync;
  logic smp_rst_sync;
  logic sym_rst_sync;
  logic pclk_rst_sync;
  logic sym_div;

  // CORE CLOCK RESET
  dar_sync u_sync_clk (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (1'b1),
    .q     (clk_rst_sync)
  );

  assign clk_rst_n = test_mode ? rst_n : clk_rst_sync;

  // CLOCK SELECTION
  // The divider is released by the core reset, so the symbol clock starts on a known edge of clk.
  dar_clk_div2 u_div (
    .clk     (clk),
    .rst_n   (clk_rst_n),
    .clk_out (sym_div)
  );

  dar_clk_mux u_mux_sym (
    .clk0    (sym_div),
    .clk1    (clk),
    .sel     (test_mode),
    .clk_out (sym_clk)
  );

  dar_clk_mux u_mux_smp (
    .clk0    (smp_clk_in),
    .clk1    (clk),
    .sel     (test_mode),
    .clk_out (smp_clk)
  );

  dar_clk_mux u_mux_pclk (
    .clk0    (pclk_in),
    .clk1    (clk),
    .sel     (test_mode),
    .clk_out (pclk)
  );

  // DOMAIN RESETS
  dar_sync u_sync_smp (
    .clk   (smp_clk),
    .rst_n (rst_n),
    .d     (1'b1),
    .q     (smp_rst_sync)
  );

  dar_sync u_sync_sym (
    .clk   (sym_clk),
    .rst_n (rst_n),
    .d     (1'b1),
    .q     (sym_rst_sync)
  );

  dar_sync u_sync_pclk (
    .clk   (pclk),
    .rst_n (presetn),
    .d     (1'b1),
    .q     (pclk_rst_sync)
  );

  assign smp_rst_n = test_mode ? rst_n : smp_rst_sync;
  assign sym_rst_n = test_mode ? rst_n : sym_rst_sync;
  assign pclk_rst_n = test_mode ? rst_n : pclk_rst_sync;

endmodule
