// Write and read-back test of the kit wrappers.
`timescale 1ns/1ps
module tb_kit;

  logic clk;
  int   errors;

  initial clk = 1'b0;
  always #5 clk = ~clk;

  // TWO-PORT MEMORIES
  logic        ring_wen;
  logic [9:0]  ring_waddr;
  logic [31:0] ring_wdata;
  logic        ring_ren;
  logic [9:0]  ring_raddr;
  logic [31:0] ring_rdata;

  logic        small_wen;
  logic [7:0]  small_waddr;
  logic [31:0] small_wdata;
  logic        small_ren;
  logic [7:0]  small_raddr;
  logic [31:0] hist_rdata;
  logic [31:0] queue_rdata;

  dar_ram_ring u_ring (
    .wclk  (clk),
    .wen   (ring_wen),
    .waddr (ring_waddr),
    .wdata (ring_wdata),
    .rclk  (clk),
    .ren   (ring_ren),
    .raddr (ring_raddr),
    .rdata (ring_rdata)
  );

  dar_ram_hist u_hist (
    .wclk  (clk),
    .wen   (small_wen),
    .waddr (small_waddr),
    .wdata (small_wdata),
    .rclk  (clk),
    .ren   (small_ren),
    .raddr (small_raddr),
    .rdata (hist_rdata)
  );

  dar_ram_queue u_queue (
    .wclk  (clk),
    .wen   (small_wen),
    .waddr (small_waddr),
    .wdata (~small_wdata),
    .rclk  (clk),
    .ren   (small_ren),
    .raddr (small_raddr),
    .rdata (queue_rdata)
  );

  // SINGLE-PORT MEMORIES
  logic        sp_en;
  logic        sp_we;
  logic [5:0]  sp_addr;
  logic [63:0] sp_wdata;
  logic [63:0] bank_rdata;
  logic [63:0] dir_rdata;

  dar_ram_bank u_bank (
    .clk   (clk),
    .en    (sp_en),
    .we    (sp_we),
    .addr  (sp_addr),
    .wdata (sp_wdata),
    .rdata (bank_rdata)
  );

  dar_ram_dir u_dir (
    .clk   (clk),
    .en    (sp_en),
    .we    (sp_we),
    .addr  (sp_addr),
    .wdata (~sp_wdata),
    .rdata (dir_rdata)
  );

  // CLOCK CELLS
  logic gate_en;
  logic test_en;
  logic gclk;
  logic mux_sel;
  logic mux_out;
  logic div_rst_n;
  logic div_out;

  dar_clk_gate u_gate (
    .clk     (clk),
    .en      (gate_en),
    .test_en (test_en),
    .gclk    (gclk)
  );

  dar_clk_mux u_mux (
    .clk0    (clk),
    .clk1    (div_out),
    .sel     (mux_sel),
    .clk_out (mux_out)
  );

  dar_clk_div2 u_div (
    .clk     (clk),
    .rst_n   (div_rst_n),
    .clk_out (div_out)
  );

  // PADS
  logic pad_level;
  logic pad_core;
  logic pad_loop;

  dar_pad_in u_pad_in (
    .pad  (pad_level),
    .core (pad_core)
  );

  dar_pad_out u_pad_out (
    .core (pad_core),
    .pad  (pad_loop)
  );

  dar_pad_vdd   u_pad_vdd ();
  dar_pad_vss   u_pad_vss ();
  dar_pad_iovdd u_pad_iovdd ();
  dar_pad_iovss u_pad_iovss ();

  // CHECKS
  function automatic logic [31:0] pattern32(input int address);
    return 32'h9E37_79B9 * (address + 1) ^ (address << 7);
  endfunction

  task automatic expect32(input string what, input int address, input logic [31:0] got,
                          input logic [31:0] want);
    if (got !== want) begin
      errors++;
      $error("%s[%0d] read %h, expected %h", what, address, got, want);
    end
  endtask

  task automatic expect64(input string what, input int address, input logic [63:0] got,
                          input logic [63:0] want);
    if (got !== want) begin
      errors++;
      $error("%s[%0d] read %h, expected %h", what, address, got, want);
    end
  endtask

  task automatic expect_bit(input string what, input logic got, input logic want);
    if (got !== want) begin
      errors++;
      $error("%s is %b, expected %b", what, got, want);
    end
  endtask

  // Inputs change on the falling edge and results are taken on the rising
  // edge after the read, where the caller's flop would take them.
  initial begin
    errors = 0;
    ring_wen = 1'b0;
    ring_waddr = '0;
    ring_wdata = '0;
    ring_ren = 1'b0;
    ring_raddr = '0;
    small_wen = 1'b0;
    small_waddr = '0;
    small_wdata = '0;
    small_ren = 1'b0;
    small_raddr = '0;
    sp_en = 1'b0;
    sp_we = 1'b0;
    sp_addr = '0;
    sp_wdata = '0;
    gate_en = 1'b0;
    test_en = 1'b0;
    mux_sel = 1'b0;
    div_rst_n = 1'b0;
    pad_level = 1'b0;

    for (int address = 0; address < 1024; address++) begin
      @(negedge clk);
      ring_wen = 1'b1;
      ring_waddr = address[9:0];
      ring_wdata = pattern32(address);
    end
    @(negedge clk);
    ring_wen = 1'b0;
    for (int address = 1023; address >= 0; address -= 3) begin
      @(negedge clk);
      ring_ren = 1'b1;
      ring_raddr = address[9:0];
      @(posedge clk);
      @(negedge clk);
      ring_ren = 1'b0;
      @(posedge clk);
      expect32("ring", address, ring_rdata, pattern32(address));
    end

    // back-to-back reads across the middle of the ring
    for (int address = 508; address < 516; address++) begin
      @(negedge clk);
      ring_ren = 1'b1;
      ring_raddr = address[9:0];
      @(posedge clk);
      if (address > 508)
        expect32("ring", address - 1, ring_rdata, pattern32(address - 1));
    end
    @(negedge clk);
    ring_ren = 1'b0;
    @(posedge clk);
    expect32("ring", 515, ring_rdata, pattern32(515));

    for (int address = 0; address < 256; address++) begin
      @(negedge clk);
      small_wen = 1'b1;
      small_waddr = address[7:0];
      small_wdata = pattern32(address + 5000);
    end
    @(negedge clk);
    small_wen = 1'b0;
    for (int address = 0; address < 256; address++) begin
      @(negedge clk);
      small_ren = 1'b1;
      small_raddr = 8'(255 - address);
      @(posedge clk);
      if (address > 0) begin
        expect32("hist", 256 - address, hist_rdata, pattern32(256 - address + 5000));
        expect32("queue", 256 - address, queue_rdata, ~pattern32(256 - address + 5000));
      end
    end
    @(negedge clk);
    small_ren = 1'b0;
    @(posedge clk);
    expect32("hist", 0, hist_rdata, pattern32(5000));
    expect32("queue", 0, queue_rdata, ~pattern32(5000));

    for (int address = 0; address < 64; address++) begin
      @(negedge clk);
      sp_en = 1'b1;
      sp_we = 1'b1;
      sp_addr = address[5:0];
      sp_wdata = {pattern32(address + 9000), pattern32(address + 7000)};
    end
    for (int address = 0; address < 64; address++) begin
      @(negedge clk);
      sp_en = 1'b1;
      sp_we = 1'b0;
      sp_addr = 6'(address ^ 6'h2A);
      @(posedge clk);
      if (address > 0) begin
        expect64("bank", (address - 1) ^ 'h2A, bank_rdata,
                 {pattern32(((address - 1) ^ 'h2A) + 9000), pattern32(((address - 1) ^ 'h2A) + 7000)});
        expect64("dir", (address - 1) ^ 'h2A, dir_rdata,
                 ~{pattern32(((address - 1) ^ 'h2A) + 9000), pattern32(((address - 1) ^ 'h2A) + 7000)});
      end
    end
    @(negedge clk);
    sp_en = 1'b0;
    @(posedge clk);
    expect64("bank", 63 ^ 'h2A, bank_rdata,
             {pattern32((63 ^ 'h2A) + 9000), pattern32((63 ^ 'h2A) + 7000)});

    // clock gate: off, on, forced on by test enable
    @(negedge clk);
    #1 expect_bit("gclk with en low", gclk, 1'b0);
    @(posedge clk);
    #1 expect_bit("gclk with en low", gclk, 1'b0);
    @(negedge clk);
    gate_en = 1'b1;
    @(posedge clk);
    #1 expect_bit("gclk with en high", gclk, 1'b1);
    @(negedge clk);
    #1 expect_bit("gclk low phase", gclk, 1'b0);
    gate_en = 1'b0;
    test_en = 1'b1;
    @(posedge clk);
    #1 expect_bit("gclk with test_en high", gclk, 1'b1);
    @(negedge clk);
    test_en = 1'b0;

    // divider, then the mux on both inputs
    expect_bit("divider in reset", div_out, 1'b0);
    div_rst_n = 1'b1;
    for (int edge_count = 1; edge_count <= 6; edge_count++) begin
      @(posedge clk);
      #1 expect_bit("divider output", div_out, 1'(edge_count % 2));
    end
    #1 expect_bit("mux on clk0", mux_out, clk);
    mux_sel = 1'b1;
    #1 expect_bit("mux on clk1", mux_out, div_out);
    @(posedge clk);
    #1 expect_bit("mux on clk1", mux_out, div_out);

    // pads
    pad_level = 1'b1;
    #1 expect_bit("pad loop high", pad_loop, 1'b1);
    pad_level = 1'b0;
    #1 expect_bit("pad loop low", pad_loop, 1'b0);

    if (errors == 0)
      $display("PASS kit wrappers");
    else
      $fatal(1, "FAIL kit wrappers, %0d errors", errors);
    $finish;
  end

endmodule
