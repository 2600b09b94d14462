// User directory: last header of each slot, written by arrivals and the host.
module dar_dir (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,

  // WRITERS
  input  logic         arr_wr,
  input  logic [5:0]   arr_slot,
  input  logic [27:0]  arr_header,
  input  logic         host_wr,
  input  logic [5:0]   host_slot,
  input  logic [27:0]  host_header,

  // HOST READ
  input  logic         host_rd,
  input  logic [5:0]   host_rd_slot,
  output logic         host_rd_grant,
  output logic [61:0]  rd_data,
  output logic         ready
);

  // WRITE REGISTERS
  logic arr_pending;
  logic [5:0] arr_addr;
  logic [27:0] arr_data;
  logic host_pending;
  logic [5:0] host_addr;
  logic [27:0] host_data;
  logic [6:0] clear_addr;
  logic write_clk;                          // stops while no write is due

  always_ff @(posedge write_clk) begin
    if (arr_wr) begin
      arr_addr <= arr_slot;
      arr_data <= arr_header;
    end
    if (host_wr) begin
      host_addr <= host_slot;
      host_data <= host_header;
    end
  end

  // Entries are cleared one per cycle after reset, so that a slot never written reads as zero.
  always_ff @(posedge write_clk or negedge rst_n) begin
    if (!rst_n) begin
      arr_pending <= 1'b0;
      host_pending <= 1'b0;
      clear_addr <= 7'd0;
    end else begin
      arr_pending <= arr_wr;
      if (host_wr) begin
        assert (!host_pending);
      end
      if (host_wr) host_pending <= 1'b1;
      else if (!arr_pending) host_pending <= 1'b0;
      if (!ready && !arr_pending && !host_pending) clear_addr <= clear_addr + 7'd1;
    end
  end

  assign ready = clear_addr[6];

  // The memory keeps the free clock, and reads need none of these registers.
  dar_clk_gate u_gate (
    .clk     (clk),
    .en      (arr_wr || host_wr || arr_pending || host_pending || !ready || !rst_n),
    .test_en (test_mode),
    .gclk    (write_clk)
  );

  // PORT
  logic ram_en;
  logic ram_we;
  logic [5:0] ram_addr;
  logic [63:0] ram_wdata;
  // Bits 63:62 of an entry are read from the slot map instead.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0] ram_rdata;
  /* verilator lint_on UNUSEDSIGNAL */

  assign rd_data = ram_rdata[61:0];

  always_comb begin
    ram_en = 1'b0;
    ram_we = 1'b0;
    ram_addr = host_rd_slot;
    ram_wdata = 64'd0;
    host_rd_grant = 1'b0;
    if (arr_pending) begin
      ram_en = 1'b1;
      ram_we = 1'b1;
      ram_addr = arr_addr;
      ram_wdata = {36'd0, arr_data};
    end else if (host_pending) begin
      ram_en = 1'b1;
      ram_we = 1'b1;
      ram_addr = host_addr;
      ram_wdata = {36'd0, host_data};
    end else if (!ready) begin
      ram_en = 1'b1;
      ram_we = 1'b1;
      ram_addr = clear_addr[5:0];
    end else if (host_rd) begin
      ram_en = 1'b1;
      host_rd_grant = 1'b1;
    end
  end

  dar_ram_dir u_ram (
    .clk   (clk),
    .en    (ram_en),
    .we    (ram_we),
    .addr  (ram_addr),
    .wdata (ram_wdata),
    .rdata (ram_rdata)
  );

endmodule
