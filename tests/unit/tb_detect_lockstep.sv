// Lockstep testbench of the arrival detector against the detector of a reference commit.
module tb_detect_lockstep;
  import dar_pkg::PREAMBLE;

  localparam int SEGMENTS = 14;
  localparam int SEGMENT_CYCLES = 32768;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        test_mode = 1'b0;
  logic        word_valid = 1'b0;
  logic [7:0]  hist_addr = '0;
  logic [31:0] word_data = '0;
  logic        tick = 1'b0;
  logic [7:0]  write_time = '0;
  logic        enable = 1'b0;
  logic [13:0] threshold = '0;
  logic [9:0]  holdoff = '0;
  logic        arr_valid;
  logic [27:0] arr_header;
  logic        ref_valid;
  logic [27:0] ref_header;

  dar_detect dut (.*);

  dar_detect_ref reference (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .word_valid (word_valid),
    .hist_addr  (hist_addr),
    .word_data  (word_data),
    .tick       (tick),
    .write_time (write_time),
    .enable     (enable),
    .threshold  (threshold),
    .holdoff    (holdoff),
    .arr_valid  (ref_valid),
    .arr_header (ref_header)
  );

  always #5 clk = ~clk;

  // STIMULUS STATE
  typedef enum {ZERO, HIGH, LOW, ALTERNATE, RANDOM, PREAMBLES, FREE} mode_t;

  mode_t mode;
  bit    filling;
  int    fill_address;
  int    time_abs;                   // sample time of the next beat
  int    pair;
  int    gap;                        // cycles to the next beat
  int    gap_max;
  int    noise;
  int    amplitude [8];
  int    carrier_i [8];
  int    carrier_q [8];
  int    preamble_start [8];

  // RESULTS
  bit    comparing;
  int    cycles;
  int    mismatches;
  int    reports;
  int    second_reports;
  int    resets;
  int    band_reports [8];
  int    group_reports [4];
  int    octant_reports [8];
  bit    last_valid;
  int    fewest;                     // fewest reports of one sub-band or phase group

  function automatic logic [7:0] clip(int value);
    if (value > 127) return 8'h7F;
    if (value < -128) return 8'h80;
    return 8'(value);
  endfunction

  function automatic logic [7:0] sample_of(int band, int c);
    int value;
    case (mode)
      ZERO:      value = 0;
      HIGH:      value = 127;
      LOW:       value = -128;
      ALTERNATE: value = (time_abs + c) % 2 == 0 ? 127 : -128;
      RANDOM:    value = int'($urandom_range(255)) - 128;
      default: begin
        value = int'($urandom_range(2 * noise)) - noise;
        if (preamble_start[band] >= 0 && time_abs >= preamble_start[band] && time_abs < preamble_start[band] + 128) begin
          value += (PREAMBLE[(time_abs - preamble_start[band]) % 32] ? -1 : 1)
                   * (c == 0 ? carrier_i[band] : carrier_q[band]) * amplitude[band] / 8;
        end
      end
    endcase
    return clip(value);
  endfunction

  // CONTROLS
  // Threshold, holdoff and enable change at random cycles, so they also meet judgements and running holds.
  task automatic new_threshold();
    case ($urandom_range(3))
      0:       threshold = '0;
      1:       threshold = 14'($urandom_range(2000));
      2:       threshold = 14'($urandom_range(8000));
      default: threshold = 14'($urandom);
    endcase
  endtask

  task automatic new_holdoff();
    case ($urandom_range(3))
      0:       holdoff = 10'($urandom_range(159));
      1:       holdoff = 10'($urandom_range(300, 160));
      2:       holdoff = 10'd160;
      default: holdoff = 10'($urandom);
    endcase
  endtask

  task automatic new_preambles();
    for (int b = 0; b < 8; b++) begin
      if ($urandom_range(2) != 0) begin
        preamble_start[b] = time_abs + int'($urandom_range(60));
        amplitude[b] = int'($urandom_range(100, 20));
        carrier_i[b] = int'($urandom_range(16)) - 8;
        carrier_q[b] = int'($urandom_range(16)) - 8;
      end else begin
        preamble_start[b] = -1;
      end
    end
  endtask

  // CYCLE LOOP
  // Inputs change on the falling edge, where both outputs are compared.
  always @(negedge clk) begin
    if (comparing) begin
      cycles++;
      if (^{arr_valid, arr_header, ref_valid, ref_header} === 1'bx) begin
        mismatches++;
        if (mismatches <= 10) $error("cycle %0d: unknown output, %b %h against %b %h", cycles, arr_valid, arr_header, ref_valid, ref_header);
      end else if (arr_valid !== ref_valid || arr_header !== ref_header) begin
        mismatches++;
        if (mismatches <= 10) $error("cycle %0d: %b %h, reference %b %h", cycles, arr_valid, arr_header, ref_valid, ref_header);
      end
      if (ref_valid) begin
        reports++;
        band_reports[ref_header[2:0]]++;
        group_reports[ref_header[15:14]]++;
        octant_reports[ref_header[18:16]]++;
        if (last_valid) second_reports++;
      end
      last_valid = ref_valid;
    end

    word_valid = 1'b0;
    tick = 1'b0;
    if (filling) begin
      word_valid = 1'b1;
      hist_addr = 8'(fill_address);
      word_data = $urandom;
      fill_address++;
    end else if (mode == FREE) begin
      word_valid = 1'($urandom_range(1));
      hist_addr = 8'($urandom);
      word_data = $urandom;
      tick = ($urandom_range(3) == 0);
      if ($urandom_range(15) == 0) write_time = 8'($urandom);
    end else if (gap > 0) begin
      gap--;
    end else begin
      gap = int'($urandom_range(gap_max, 1));
      for (int s = 0; s < 2; s++) begin
        word_data[16 * s +: 8] = sample_of(2 * pair + s, 0);
        word_data[16 * s + 8 +: 8] = sample_of(2 * pair + s, 1);
      end
      tick = (pair == 0 && time_abs > 0);
      word_valid = 1'b1;
      hist_addr = {6'(time_abs), 2'(pair)};
      write_time = 8'(time_abs);
      pair++;
      if (pair == 4) begin
        pair = 0;
        time_abs++;
        if (mode == PREAMBLES && time_abs % 320 == 0) new_preambles();
      end
    end

    if ($urandom_range(199) == 0) new_threshold();
    if ($urandom_range(499) == 0) new_holdoff();
    if ($urandom_range(999) == 0) enable = ~enable;
  end

  // SEGMENTS
  initial begin
    mode = ZERO;
    comparing = 1'b0;
    cycles = 0;
    mismatches = 0;
    reports = 0;
    second_reports = 0;
    resets = 0;
    last_valid = 1'b0;
    time_abs = 0;
    pair = 0;
    gap = 0;
    gap_max = 2;
    noise = 20;
    for (int b = 0; b < 8; b++) begin
      band_reports[b] = 0;
      octant_reports[b] = 0;
      preamble_start[b] = -1;
    end
    for (int g = 0; g < 4; g++) begin
      group_reports[g] = 0;
    end

    // Both history memories are written in full before the first release, so that no unwritten word reaches a sum.
    fill_address = 0;
    filling = 1'b1;
    wait (fill_address == 256);
    filling = 1'b0;
    repeat (2) @(negedge clk);
    rst_n = 1'b1;
    comparing = 1'b1;
    enable = 1'b1;
    threshold = '0;
    holdoff = '0;

    for (int segment = 0; segment < SEGMENTS; segment++) begin
      mode = mode_t'(segment % 7);
      gap_max = (segment % 3 == 2) ? 4 : 2;
      noise = (segment < 7) ? 20 : 60;
      if (mode == PREAMBLES) new_preambles();
      $display("segment %0d: %s, beats every 1 to %0d cycles", segment, mode.name(), gap_max);
      for (int c = 0; c < SEGMENT_CYCLES; c++) begin
        @(negedge clk);
        if (segment % 4 == 3 && c == SEGMENT_CYCLES / 2) begin
          rst_n = 1'b0;
          repeat ($urandom_range(4, 1)) @(negedge clk);
          rst_n = 1'b1;
          resets++;
        end
      end
    end
    @(negedge clk);

    $display("%0d cycles compared, %0d reports (%0d second in a pass), %0d resets, %0d mismatches",
             cycles, reports, second_reports, resets, mismatches);
    $display("reports by sub-band: %0d %0d %0d %0d %0d %0d %0d %0d", band_reports[0], band_reports[1], band_reports[2],
             band_reports[3], band_reports[4], band_reports[5], band_reports[6], band_reports[7]);
    $display("reports by phase group: %0d %0d %0d %0d", group_reports[0], group_reports[1], group_reports[2], group_reports[3]);
    $display("reports by octant: %0d %0d %0d %0d %0d %0d %0d %0d", octant_reports[0], octant_reports[1], octant_reports[2],
             octant_reports[3], octant_reports[4], octant_reports[5], octant_reports[6], octant_reports[7]);
    fewest = reports;
    for (int b = 0; b < 8; b++) begin
      if (band_reports[b] < fewest) fewest = band_reports[b];
    end
    for (int g = 0; g < 4; g++) begin
      if (group_reports[g] < fewest) fewest = group_reports[g];
    end
    if (mismatches != 0 || reports < 500 || second_reports < 20 || resets < 3 || fewest < 10) begin
      $display("tb_detect_lockstep: FAIL");
      $fatal(1, "detector lockstep failed");
    end
    $display("tb_detect_lockstep: PASS");
    $finish;
  end

endmodule
