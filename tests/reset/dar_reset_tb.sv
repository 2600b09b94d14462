// Four-state reset check of the die: control outputs known after reset.
`timescale 1ns/1ps
module dar_reset_tb;

  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_THRESHOLD = 12'h010;
  localparam logic [11:0] REG_CMD = 12'h018;
  localparam logic [11:0] REG_RESULT = 12'h01C;
  localparam logic [11:0] REG_REC_ADDR = 12'h020;
  localparam logic [11:0] REG_REC_LO = 12'h024;
  localparam logic [11:0] REG_REC_HI = 12'h028;
  localparam logic [11:0] REG_REC_CTRL = 12'h02C;
  localparam logic [31:0] ID_VALUE = 32'h44415231;
  localparam logic [31:0] THRESHOLD_RESET = 32'h0000_3FFF;
  localparam logic [31:0] CMD_RESERVE = 32'd0;
  localparam logic [31:0] CMD_ACTIVATE = 32'd1;
  localparam logic [31:0] HEADER = 32'd1;   // sub-band 1 from time index 0, SF 64

  localparam realtime CLK_PERIOD = 9.765625ns;
  localparam realtime SMP_CLK_PERIOD = 19.53125ns;
  localparam realtime PCLK_PERIOD = 40ns;

  localparam int RESET_CYCLES = 6;      // of pclk, the slowest clock
  localparam int RUN_CYCLES = 400;      // of clk, after release
  localparam int ACCESS_LIMIT = 200;    // pclk cycles for one APB access
  localparam int REPORT_LIMIT = 10;     // misses printed per signal
  localparam int SYMBOL_LIMIT = 8000;   // clk cycles from activation to the second report

  // PORTS
  logic clk = 1'b0;
  logic smp_clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n;
  logic presetn;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic smp_frame = 1'b0;
  logic [31:0] smp_data = '0;
  logic psel = 1'b0;
  logic penable = 1'b0;
  logic pwrite = 1'b0;
  logic [11:2] paddr = '0;
  logic [31:0] pwdata = '0;
  wire sym_clk;
  wire sym_valid;
  wire [15:0] sym_data;
  wire [31:0] prdata;
  wire pready;
  wire pslverr;
  wire irq;

  dar_top dut (
    .smp_clk   (smp_clk),
    .smp_frame (smp_frame),
    .smp_data  (smp_data),
    .sym_clk   (sym_clk),
    .sym_valid (sym_valid),
    .sym_data  (sym_data),
    .pclk      (pclk),
    .presetn   (presetn),
    .psel      (psel),
    .penable   (penable),
    .pwrite    (pwrite),
    .paddr     (paddr),
    .pwdata    (pwdata),
    .prdata    (prdata),
    .pready    (pready),
    .pslverr   (pslverr),
    .irq       (irq),
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .scan_en   (scan_en)
  );

  // CLOCKS
  // The three input clocks start at unrelated phases, as they do on the board.
  initial begin
    #1.3ns;
    forever #(CLK_PERIOD / 2) clk = ~clk;
  end

  initial begin
    #4.1ns;
    forever #(SMP_CLK_PERIOD / 2) smp_clk = ~smp_clk;
  end

  initial begin
    #7.7ns;
    forever #(PCLK_PERIOD / 2) pclk = ~pclk;
  end

  // SAMPLE STREAM
  // A frame bit on every fourth beat and a counting pattern, both held at 0 in reset.
  logic [1:0] pair;

  always @(posedge smp_clk) begin
    if (!rst_n) begin
      pair <= 2'd0;
      smp_frame <= 1'b0;
      smp_data <= '0;
    end else begin
      pair <= pair + 2'd1;
      smp_frame <= pair == 2'd0;
      smp_data <= smp_data + 32'h0103_0507;
    end
  end

  // X CHECKS
  int misses;
  bit checking;
  int sym_clk_misses;
  int sym_valid_misses;
  int sym_data_misses;
  int pready_misses;
  int pslverr_misses;
  int irq_misses;
  int prdata_misses;

  task automatic miss(inout int count, input string what);
    count++;
    misses++;
    if (count <= REPORT_LIMIT) begin
      $error("%s at %0t", what, $realtime);
    end
  endtask

  // sym_clk, sym_valid and sym_data change on the rising edge of clk.
  int sym_beats;

  always @(negedge clk) begin
    if (sym_valid === 1'b1) sym_beats++;
    if (checking) begin
      if ($isunknown(sym_clk)) miss(sym_clk_misses, $sformatf("sym_clk is %b", sym_clk));
      if ($isunknown(sym_valid)) miss(sym_valid_misses, $sformatf("sym_valid is %b", sym_valid));
      if (sym_valid === 1'b1 && $isunknown(sym_data)) begin
        miss(sym_data_misses, $sformatf("sym_data is %h with sym_valid high", sym_data));
      end
    end
  end

  always @(negedge pclk) begin
    if (checking) begin
      if ($isunknown(pready)) miss(pready_misses, $sformatf("pready is %b", pready));
      if ($isunknown(pslverr)) miss(pslverr_misses, $sformatf("pslverr is %b", pslverr));
      if ($isunknown(irq)) miss(irq_misses, $sformatf("irq is %b", irq));
      if (pready === 1'b1 && $isunknown(prdata)) begin
        miss(prdata_misses, $sformatf("prdata is %h with pready high", prdata));
      end
    end
  end

  // The checks mean little unless the divided clock runs after release.
  int sym_clk_edges;

  always @(posedge sym_clk) begin
    if (rst_n === 1'b1) sym_clk_edges++;
  end

  // APB
  task automatic apb(input logic write, input logic [11:0] addr, input logic [31:0] wdata,
                     output logic [31:0] rdata, output logic error);
    int waits;
    @(posedge pclk) #1ns;
    psel = 1'b1;
    penable = 1'b0;
    pwrite = write;
    paddr = addr[11:2];
    pwdata = wdata;
    @(posedge pclk) #1ns;
    penable = 1'b1;
    waits = 0;
    do begin
      @(negedge pclk);
      waits++;
    end while (pready !== 1'b1 && waits <= ACCESS_LIMIT);
    rdata = prdata;
    error = pslverr !== 1'b0;
    if (pready !== 1'b1) begin
      misses++;
      error = 1'b1;
      $error("access to %h: no pready within %0d pclk cycles (pready %b)", addr, ACCESS_LIMIT, pready);
    end else if (pslverr !== 1'b0) begin
      misses++;
      $error("access to %h: pslverr %b", addr, pslverr);
    end
    @(posedge pclk) #1ns;
    psel = 1'b0;
    penable = 1'b0;
  endtask

  task automatic apb_write(input logic [11:0] addr, input logic [31:0] wdata);
    logic [31:0] rdata;
    logic error;
    apb(1'b1, addr, wdata, rdata, error);
  endtask

  task automatic apb_read(input logic [11:0] addr, input logic [31:0] expected, input string name);
    logic [31:0] rdata;
    logic error;
    apb(1'b0, addr, '0, rdata, error);
    if (rdata !== expected) begin
      misses++;
      $error("%s read %h, expected %h", name, rdata, expected);
    end else if (!error) begin
      $display("%s read: %h", name, rdata);
    end
  endtask

  // SEQUENCE
  initial begin
    $timeformat(-9, 3, " ns", 0);

    // Both resets start unknown and fall before the first clock edge. A reset that is low from time 0
    // has no falling edge, and the symbol domain, whose clock stops in reset, would then never be reset.
    #0.5ns;
    rst_n = 1'b0;
    presetn = 1'b0;

    // Every output flop has an asynchronous reset, so the outputs are known before the first clock edge.
    #0.5ns;
    if ($isunknown({sym_clk, sym_valid, pready, pslverr, irq})) begin
      misses++;
      $error("control outputs unknown in reset before the first clock edge: sym_clk %b sym_valid %b pready %b pslverr %b irq %b",
             sym_clk, sym_valid, pready, pslverr, irq);
    end
    checking = 1'b1;
    repeat (RESET_CYCLES) @(posedge pclk);
    #3ns;
    rst_n = 1'b1;
    presetn = 1'b1;
    $display("resets released at %0t", $realtime);

    repeat (RUN_CYCLES) @(posedge clk);
    apb_read(REG_ID, ID_VALUE, "ID");
    apb_read(REG_THRESHOLD, THRESHOLD_RESET, "THRESHOLD");

    // One user on the first free slot, so that sym_data is also seen with sym_valid high.
    apb_write(REG_CMD, CMD_RESERVE);
    apb_read(REG_RESULT, 32'h0000_0040, "RESULT");
    apb_write(REG_REC_ADDR, 32'd0);
    apb_write(REG_REC_LO, HEADER);
    apb_write(REG_REC_HI, 32'd0);
    apb_write(REG_REC_CTRL, 32'd1);
    apb_write(REG_CMD, CMD_ACTIVATE);
    for (int cycle = 0; cycle < SYMBOL_LIMIT && sym_beats < 4; cycle++) @(posedge clk);
    repeat (16) @(posedge clk);
    $display("sym_valid beats: %0d by %0t", sym_beats, $realtime);
    if (sym_beats < 4) begin
      misses++;
      $error("fewer than two symbol reports within %0d clk cycles of the activation", SYMBOL_LIMIT);
    end

    if ($isunknown({sym_clk, sym_valid, pready, pslverr, irq})) begin
      misses++;
      $error("control outputs unknown at the end: sym_clk %b sym_valid %b pready %b pslverr %b irq %b",
             sym_clk, sym_valid, pready, pslverr, irq);
    end

    if (sym_clk_edges < RUN_CYCLES / 4) begin
      misses++;
      $error("sym_clk rose %0d times after release, expected at least %0d", sym_clk_edges, RUN_CYCLES / 4);
    end

    $display("misses: sym_clk %0d, sym_valid %0d, sym_data %0d, pready %0d, pslverr %0d, irq %0d, prdata %0d",
             sym_clk_misses, sym_valid_misses, sym_data_misses, pready_misses, pslverr_misses,
             irq_misses, prdata_misses);
    if (misses == 0) begin
      $display("dar_reset_tb: PASS");
    end else begin
      $error("dar_reset_tb: FAIL, %0d misses", misses);
    end
    $finish;
  end

  // WATCHDOG
  initial begin
    #200us;
    $error("dar_reset_tb: FAIL, no end after 200 us");
    $finish;
  end

endmodule
