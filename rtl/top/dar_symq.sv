// Symbol report collector, symbol queue and the 16-bit output stage.
module dar_symq (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_mode,
  input  logic [3:0]       pq_valid,
  input  logic [3:0][31:0] pq_data,
  output logic [3:0]       pq_ready,
  output logic             queue_drop,
  input  logic             sym_clk,
  input  logic             sym_rst_n,
  output logic             sym_valid,
  output logic [15:0]      sym_data
);

  // ROUND ROBIN
  // A partition is skipped for two cycles after it was given pq_ready. Its pq_valid shows the next report
  // only from the second cycle after the take, and a grant on the older value would acknowledge a report
  // that appears a cycle later and is never taken.
  logic [1:0]  next_part;
  logic [3:0]  ready_last;
  logic [3:0]  candidate;
  logic [3:0]  grant;
  logic [1:0]  grant_part;
  logic        take;
  logic [1:0]  take_part;
  logic        report_valid;
  logic [31:0] report;
  logic        collect_clk;                  // stops while no report is on its way

  assign candidate = pq_valid & ~pq_ready & ~ready_last;

  always_comb begin
    grant = '0;
    grant_part = next_part;
    for (int i = 3; i >= 0; i--) begin
      if (candidate[2'(next_part + 2'(i))]) begin
        grant = '0;
        grant[2'(next_part + 2'(i))] = 1'b1;
        grant_part = 2'(next_part + 2'(i));
      end
    end
  end

  always_comb begin
    take_part = 2'd0;
    for (int p = 0; p < 4; p++) begin
      if (pq_ready[p]) begin
        take_part = 2'(p);
      end
    end
  end

  assign take = |(pq_valid & pq_ready);

  always_ff @(posedge collect_clk or negedge rst_n) begin
    if (!rst_n) begin
      pq_ready <= '0;
      ready_last <= '0;
      next_part <= '0;
      report_valid <= 1'b0;
    end else begin
      pq_ready <= grant;
      ready_last <= pq_ready;
      report_valid <= take;
      if (candidate != 4'd0) begin
        next_part <= grant_part + 2'd1;
      end
    end
  end

  always_ff @(posedge collect_clk) begin
    if (take) begin
      report <= {take_part, pq_data[take_part][29:0]};
    end
  end

  // QUEUE WRITE
  // sym_clk is clk divided by two, so each pointer is sampled by a plain register of the other domain.
  // Both clocks come from one source and every crossing path is timed as a synchronous path of at least one clk period.
  logic [8:0]  write_ptr;
  logic [8:0]  read_ptr;
  logic [8:0]  read_seen;
  logic [8:0]  write_seen;
  logic        full;
  logic        write_en;

  assign full = (write_ptr[8] != read_seen[8]) && (write_ptr[7:0] == read_seen[7:0]);
  assign write_en = report_valid && !full;

  always_ff @(posedge collect_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_ptr <= '0;
      read_seen <= '0;
      queue_drop <= 1'b0;
    end else begin
      read_seen <= read_ptr;
      queue_drop <= report_valid && full;
      if (write_en) begin
        write_ptr <= write_ptr + 9'd1;
      end
    end
  end

  // QUEUE READ
  logic        read_en;
  logic        read_pending;
  logic [31:0] read_data;
  logic [31:0] word;
  logic        word_valid;
  logic        low_half;
  logic        output_clk;                   // stops while the queue is empty and the last beat has left

  assign read_en = (read_ptr != write_seen) && !read_pending;

  dar_ram_queue u_queue (
    .wclk  (clk),
    .wen   (write_en),
    .waddr (write_ptr[7:0]),
    .wdata (report),
    .rclk  (sym_clk),
    .ren   (read_en),
    .raddr (read_ptr[7:0]),
    .rdata (read_data)
  );

  // OUTPUT STAGE
  // A read is issued while the held word sends its upper half, so reports can leave back to back.
  // The write pointer's copy keeps the free clock, so that it is sampled exactly as before.
  always_ff @(posedge sym_clk or negedge sym_rst_n) begin
    if (!sym_rst_n) begin
      write_seen <= '0;
    end else begin
      write_seen <= write_ptr;
    end
  end

  always_ff @(posedge output_clk or negedge sym_rst_n) begin
    if (!sym_rst_n) begin
      read_ptr <= '0;
      read_pending <= 1'b0;
      word_valid <= 1'b0;
      low_half <= 1'b0;
      sym_valid <= 1'b0;
      sym_data <= '0;
    end else begin
      read_pending <= read_en;
      if (read_en) begin
        read_ptr <= read_ptr + 9'd1;
      end
      sym_valid <= word_valid;
      if (word_valid) begin
        sym_data <= low_half ? word[15:0] : word[31:16];
      end else begin
        sym_data <= '0;
      end
      if (read_pending) begin
        word_valid <= 1'b1;
        low_half <= 1'b0;
      end else begin
        word_valid <= word_valid && !low_half;
        low_half <= word_valid && !low_half;
      end
    end
  end

  always_ff @(posedge output_clk) begin
    if (read_pending) begin
      word <= read_data;
    end
  end

  // CLOCK GATES
  // Both sides hold while nothing is on its way. The read pointer's copy
  // runs until it equals the pointer, and the output stage until the queue
  // is empty and its last beat has left.
  dar_clk_gate u_collect_gate (
    .clk     (clk),
    .en      (|pq_valid || |pq_ready || |ready_last || report_valid || queue_drop || read_seen != read_ptr || !rst_n),
    .test_en (test_mode),
    .gclk    (collect_clk)
  );

  dar_clk_gate u_output_gate (
    .clk     (sym_clk),
    .en      (read_ptr != write_seen || read_pending || word_valid || low_half || sym_valid || !sym_rst_n),
    .test_en (test_mode),
    .gclk    (output_clk)
  );

endmodule
