// Unit testbench of the clock and reset block, input capture, sample broadcast and symbol output.
`timescale 1ns/1ps

module tb_datapath;

  logic clk = 1'b0;
  logic smp_clk_in = 1'b0;
  logic rst_n;
  logic test_mode = 1'b0;

  // 102.4 MHz core clock and a sample clock that drifts against it
  always #4.8828125 clk = ~clk;
  initial begin
    #3.1;
    forever #9.7701 smp_clk_in = ~smp_clk_in;
  end

  // CLOCKS AND RESETS
  logic smp_clk;
  logic sym_clk;
  logic pclk;
  logic clk_rst_n;
  logic smp_rst_n;
  logic sym_rst_n;
  logic pclk_rst_n;

  dar_clkrst u_clkrst (
    .clk        (clk),
    .smp_clk_in (smp_clk_in),
    .pclk_in    (1'b0),
    .rst_n      (rst_n),
    .presetn    (rst_n),
    .test_mode  (test_mode),
    .smp_clk    (smp_clk),
    .sym_clk    (sym_clk),
    .pclk       (pclk),
    .clk_rst_n  (clk_rst_n),
    .smp_rst_n  (smp_rst_n),
    .sym_rst_n  (sym_rst_n),
    .pclk_rst_n (pclk_rst_n)
  );

  // CAPTURE AND BROADCAST
  logic             smp_frame = 1'b0;
  logic [31:0]      smp_data = '0;
  logic             beat_valid;
  logic             beat_frame;
  logic [31:0]      beat_data;
  logic             frame_slip;
  logic             tick;
  logic [7:0]       write_time;
  logic             word_valid;
  logic [7:0]       hist_addr;
  logic [31:0]      word_data;
  logic [3:0]       bc_valid;
  logic [3:0][9:0]  bc_addr;
  logic [3:0][31:0] bc_data;

  dar_capture u_capture (
    .smp_clk    (smp_clk),
    .smp_rst_n  (smp_rst_n),
    .smp_frame  (smp_frame),
    .smp_data   (smp_data),
    .clk        (clk),
    .rst_n      (clk_rst_n),
    .beat_valid (beat_valid),
    .beat_frame (beat_frame),
    .beat_data  (beat_data)
  );

  dar_bcast u_bcast (
    .clk        (clk),
    .rst_n      (clk_rst_n),
    .test_mode  (test_mode),
    .beat_valid (beat_valid),
    .beat_frame (beat_frame),
    .beat_data  (beat_data),
    .frame_slip (frame_slip),
    .tick       (tick),
    .write_time (write_time),
    .word_valid (word_valid),
    .hist_addr  (hist_addr),
    .word_data  (word_data),
    .bc_valid   (bc_valid),
    .bc_addr    (bc_addr),
    .bc_data    (bc_data)
  );

  // SYMBOL OUTPUT
  logic [3:0]       pq_valid = '0;
  logic [3:0][31:0] pq_data = '0;
  logic [3:0]       pq_ready;
  logic             queue_drop;
  logic             sym_valid;
  logic [15:0]      sym_data;

  dar_symq u_symq (
    .clk        (clk),
    .rst_n      (clk_rst_n),
    .test_mode  (test_mode),
    .pq_valid   (pq_valid),
    .pq_data    (pq_data),
    .pq_ready   (pq_ready),
    .queue_drop (queue_drop),
    .sym_clk    (sym_clk),
    .sym_rst_n  (sym_rst_n),
    .sym_valid  (sym_valid),
    .sym_data   (sym_data)
  );

  int errors = 0;

  // SAMPLE SOURCE
  // Beat n carries n in its data. frame_at[n] is its frame bit.
  bit  frame_at [int];
  int  sent = 0;
  int  source_pair = 0;
  int  slips_sent = 0;

  always @(posedge smp_clk_in) begin
    bit frame;
    frame = (source_pair == 0);
    if (sent == 700 || sent == 1301) begin
      frame = 1'b1;
      source_pair = 0;
    end
    if (sent == 1900) begin
      frame = 1'b0;
    end
    frame_at[sent] = frame;
    smp_frame <= frame;
    smp_data <= 32'(sent);
    sent++;
    source_pair = (source_pair + 1) % 4;
  end

  // BROADCAST MODEL
  int  received = 0;
  int  last_beat = -1;
  int  model_pair = 0;
  int  model_time = 0;
  bit  model_started = 1'b0;
  int  model_slips = 0;
  int  seen_slips = 0;
  int  ticks = 0;
  int  model_ticks = 0;

  always @(posedge clk) begin
    if (frame_slip) seen_slips++;
    if (tick) ticks++;
    if (bc_valid != 4'd0) begin
      int beat;
      int pair;
      bit frame;
      if (bc_valid != 4'hF || bc_addr[1] != bc_addr[0] || bc_addr[2] != bc_addr[0] || bc_addr[3] != bc_addr[0]
          || bc_data[1] != bc_data[0] || bc_data[2] != bc_data[0] || bc_data[3] != bc_data[0]) begin
        $error("partitions disagree");
        errors++;
      end
      beat = int'(bc_data[0]);
      if (last_beat >= 0 && beat != last_beat + 1) begin
        $error("beat %0d after %0d", beat, last_beat);
        errors++;
      end
      last_beat = beat;
      frame = frame_at[beat];
      pair = frame ? 0 : model_pair;
      if (frame != (model_pair == 0)) model_slips++;
      if (model_started && model_pair == 0) begin
        model_time = (model_time + 1) % 256;
        model_ticks++;
      end
      model_started = 1'b1;
      if (bc_addr[0] != 10'({8'(model_time), 2'(pair)})) begin
        $error("beat %0d at address %h, expected %h", beat, bc_addr[0], {8'(model_time), 2'(pair)});
        errors++;
      end
      model_pair = (pair + 1) % 4;
      received++;
    end
  end

  // PARTITION SOURCES
  int taken [$];
  int next_report [4];
  int offered = 0;
  int burst = 0;
  int drops = 0;                       // queue_drop pulses not yet matched to a gap in the output
  int drop_pulses = 0;

  always @(posedge clk) begin
    if (queue_drop) begin
      drops++;
      drop_pulses++;
    end
    for (int p = 0; p < 4; p++) begin
      if (pq_valid[p] && pq_ready[p]) begin
        taken.push_back(int'(pq_data[p]) | (p << 30));
        pq_valid[p] <= 1'b0;
      end else if (!pq_valid[p] && clk_rst_n && ($urandom_range(99) < burst)) begin
        pq_valid[p] <= 1'b1;
        pq_data[p] <= 32'((p << 24) | next_report[p]);
        next_report[p]++;
        offered++;
      end
    end
  end

  // OUTPUT CHECK
  int  outputs = 0;
  int  beat_index = 0;
  logic [15:0] upper;

  always @(posedge sym_clk) begin
    if (sym_valid) begin
      if (beat_index == 0) begin
        upper = sym_data;
        beat_index = 1;
      end else begin
        int got;
        got = int'({upper, sym_data});
        beat_index = 0;
        outputs++;
        // dropped reports leave gaps, so search forward in the taken list
        while (taken.size() != 0 && taken[0] != got) begin
          void'(taken.pop_front());
          drops--;
        end
        if (taken.size() == 0) begin
          $error("report %h was never taken", got);
          errors++;
        end else begin
          void'(taken.pop_front());
        end
      end
    end else if (beat_index != 0) begin
      $error("report cut after its first beat");
      errors++;
      beat_index = 0;
    end
  end

  initial begin
    for (int p = 0; p < 4; p++) next_report[p] = 0;

    // The reset starts unknown and falls after time 0. A reset that is low from time 0 has no falling edge,
    // and the symbol domain, whose clock stops in reset, would then never be reset.
    #0.5;
    rst_n = 1'b0;
    #99.5;
    rst_n = 1'b1;

    // light load
    burst = 2;
    #20000;
    // overload: the queue fills and drops
    burst = 100;
    #30000;
    burst = 0;
    #60000;

    $display("beats sent %0d, broadcast %0d, slips %0d (model %0d), ticks %0d (model %0d)", sent, received, seen_slips, model_slips, ticks, model_ticks);
    // reports dropped after the last output are still at the head of the taken list
    $display("reports offered %0d, output %0d, dropped %0d", offered, outputs, drop_pulses);
    if (received < 2000 || seen_slips != model_slips || model_slips < 3 || ticks != model_ticks) begin
      $error("broadcast counts wrong");
      errors++;
    end
    if (drops != taken.size() || drop_pulses == 0 || outputs + drop_pulses != offered || outputs < 100) begin
      $error("symbol output lost or kept reports: %0d taken left, %0d drops unmatched", taken.size(), drops);
      errors++;
    end
    if (errors != 0) begin
      $display("tb_datapath: FAIL, %0d errors", errors);
      $fatal(1, "datapath test failed with %0d errors", errors);
    end
    $display("tb_datapath: PASS");
    $finish;
  end

endmodule
