// Unit testbench of the arrival detector against a direct computation of every pass.
module tb_detect;
  import dar_pkg::PREAMBLE;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        test_mode = 1'b0;
  logic        word_valid = 1'b0;
  logic [7:0]  hist_addr = '0;
  logic [31:0] word_data = '0;
  logic        tick = 1'b0;
  logic [7:0]  write_time = '0;
  logic        enable = 1'b0;
  logic [13:0] threshold = 14'h3FFF;
  logic [9:0]  holdoff = 10'd0;
  logic        arr_valid;
  logic [27:0] arr_header;

  dar_detect dut (.*);

  always #5 clk = ~clk;

  // STIMULUS STATE
  logic [31:0] mirror [256];
  int          time_abs;                 // sample time of the next beat
  int          pair;
  int          beat_gap;
  int          noise;
  int          offset;                   // added to every I and Q sample
  int          amplitude [8];
  real         carrier [8];
  int          preamble_start [8];
  int          first_report [8];
  int          band_reports [8];
  bit          preamble_phase;
  int          errors;
  int          reports;
  int          passes_checked;

  // MODEL STATE
  typedef struct {
    int mag;
    int phase;
    int octant;
    int band;
    int start;
    bit ready;
  } candidate_t;

  candidate_t pending [$];
  logic [27:0] expected [$];
  int          hold [8];

  function automatic int octant_of(int i, int q);
    if (i == 0 && q == 0) return 0;
    if (i > 0 && q >= 0) return (q < i) ? 0 : 1;
    if (i <= 0 && q > 0) return (-i < q) ? 2 : 3;
    if (i < 0 && q <= 0) return (-q < -i) ? 4 : 5;
    return (i < -q) ? 6 : 7;
  endfunction

  function automatic int sample_of(int value);
    if (value > 127) return 127;
    if (value < -128) return -128;
    return value;
  endfunction

  // Direct correlation of one pass from the mirror of the history.
  task automatic record_pass(int w, int q, int g, bit ready);
    candidate_t result [2];
    int tau0;
    tau0 = (w - 40) & 255;
    for (int s = 0; s < 2; s++) begin
      result[s].mag = -1;
      for (int k = 0; k < 8; k++) begin
        int phi;
        int ci;
        int cq;
        phi = 8 * g + k;
        ci = 0;
        cq = 0;
        for (int n = 0; n < 32; n++) begin
          logic [31:0] w32;
          int xi;
          int xq;
          int sign;
          w32 = mirror[{6'((tau0 + n) & 63), 2'(q)}];
          xi = int'($signed(w32[16 * s +: 8]));
          xq = int'($signed(w32[16 * s + 8 +: 8]));
          sign = PREAMBLE[(n + phi) % 32] ? -1 : 1;
          ci += sign * xi;
          cq += sign * xq;
        end
        if ((ci < 0 ? -ci : ci) + (cq < 0 ? -cq : cq) > result[s].mag) begin
          result[s].mag = (ci < 0 ? -ci : ci) + (cq < 0 ? -cq : cq);
          result[s].phase = phi;
          result[s].octant = octant_of(ci, cq);
        end
      end
      result[s].band = 2 * q + s;
      result[s].start = (tau0 + ((32 - result[s].phase) % 32)) & 255;
      result[s].ready = ready;
    end
    pending.push_back(result[0]);
    pending.push_back(result[1]);
  endtask

  // CYCLE LOOP
  // Inputs change on the falling edge. The model follows the detector's state of the current cycle.
  always @(negedge clk) begin
    bit fire [2];
    int fire_band [2];
    fire[0] = 1'b0;
    fire[1] = 1'b0;
    if (rst_n && dut.judge) begin
      candidate_t result [2];
      result[0] = pending.pop_front();
      result[1] = pending.pop_front();
      passes_checked++;
      for (int s = 0; s < 2; s++) begin
        fire_band[s] = result[s].band;
        fire[s] = result[s].ready && enable && result[s].mag >= int'(threshold) && hold[result[s].band] == 0;
        if (fire[s]) begin
          expected.push_back({3'd0, 6'd0, 3'(result[s].octant), 5'(result[s].phase), 8'(result[s].start), 3'(result[s].band)});
        end
      end
    end

    if (rst_n && arr_valid) begin
      reports++;
      if (expected.size() == 0) begin
        $error("unexpected report %h", arr_header);
        errors++;
      end else begin
        logic [27:0] want;
        want = expected.pop_front();
        if (want != arr_header) begin
          $error("report %h, expected %h", arr_header, want);
          errors++;
        end
      end
      if (preamble_phase) begin
        band_reports[arr_header[2:0]]++;
      end
      if (first_report[arr_header[2:0]] < 0 && preamble_start[arr_header[2:0]] >= 0) begin
        first_report[arr_header[2:0]] = time_abs;
        $display("band %0d: preamble at %0d, first report at %0d", arr_header[2:0], preamble_start[arr_header[2:0]], time_abs);
        if (arr_header[10:3] % 32 != preamble_start[arr_header[2:0]] % 32) begin
          $error("band %0d reported at time %0d, preamble at %0d", arr_header[2:0], arr_header[10:3], preamble_start[arr_header[2:0]]);
          errors++;
        end
      end
    end

    // beats every second cycle, as from a 51.2 MHz sample clock
    word_valid = 1'b0;
    tick = 1'b0;
    if (rst_n) begin
      beat_gap++;
      if (beat_gap == 2) begin
        logic [31:0] beat;
        beat_gap = 0;
        for (int s = 0; s < 2; s++) begin
          int band;
          int i;
          int q;
          band = 2 * pair + s;
          i = $urandom_range(2 * noise) - noise + offset;
          q = $urandom_range(2 * noise) - noise + offset;
          if (preamble_start[band] >= 0 && time_abs >= preamble_start[band] && time_abs < preamble_start[band] + 128) begin
            int sign;
            sign = PREAMBLE[(time_abs - preamble_start[band]) % 32] ? -1 : 1;
            i += sign * int'($rtoi(amplitude[band] * $cos(carrier[band])));
            q += sign * int'($rtoi(amplitude[band] * $sin(carrier[band])));
          end
          beat[16 * s +: 16] = {8'(sample_of(q)), 8'(sample_of(i))};
        end
        if (pair == 0 && time_abs > 0) begin
          tick = 1'b1;
        end
        word_valid = 1'b1;
        hist_addr = {6'(time_abs & 63), 2'(pair)};
        word_data = beat;
        write_time = 8'(time_abs);
        mirror[hist_addr] = beat;
        pair++;
        if (pair == 4) begin
          pair = 0;
          time_abs++;
        end
      end
    end

    if (rst_n && dut.pass_start) begin
      record_pass(int'(write_time), int'(dut.cycle[6:5]), int'(dut.cycle[8:7]), dut.history_full);
    end

    for (int b = 0; b < 8; b++) begin
      if ((fire[0] && b == fire_band[0]) || (fire[1] && b == fire_band[1])) begin
        hold[b] = (holdoff < 10'd160) ? 160 : int'(holdoff);
      end else if (tick && hold[b] > 0) begin
        hold[b]--;
      end
    end
  end

  // PHASES
  task automatic run_samples(int count);
    int stop;
    stop = time_abs + count;
    while (time_abs < stop) begin
      @(posedge clk);
    end
  endtask

  initial begin
    errors = 0;
    reports = 0;
    passes_checked = 0;
    time_abs = 0;
    pair = 0;
    beat_gap = 0;
    noise = 0;
    for (int b = 0; b < 8; b++) begin
      amplitude[b] = 0;
      carrier[b] = 0.0;
      preamble_start[b] = -1;
      first_report[b] = -1;
      band_reports[b] = 0;
      hold[b] = 0;
    end
    preamble_phase = 1'b0;
    for (int a = 0; a < 256; a++) begin
      mirror[a] = '0;
    end
    repeat (3) @(negedge clk);
    rst_n = 1'b1;

    // silence, threshold 0: every pass reports its lowest phase
    enable = 1'b1;
    threshold = 14'd0;
    holdoff = 10'd0;
    run_samples(100);
    $display("silence: %0d reports", reports);

    // noise, low threshold and short holdoff
    noise = 60;
    threshold = 14'd500;
    holdoff = 10'd5;
    run_samples(400);
    $display("noise: %0d reports", reports);

    // full scale: DC at each limit, so every window sum and phase sum reaches its extreme
    noise = 0;
    threshold = 14'd0;
    holdoff = 10'd0;
    offset = -128;
    run_samples(200);
    offset = 127;
    run_samples(200);
    offset = 0;
    $display("full scale: %0d reports", reports);

    // detector disabled
    enable = 1'b0;
    run_samples(100);

    // preambles in six sub-bands at different carrier phases
    noise = 20;
    threshold = 14'd1500;
    holdoff = 10'd256;
    enable = 1'b1;
    preamble_phase = 1'b1;
    for (int b = 0; b < 6; b++) begin
      amplitude[b] = 70;
      carrier[b] = 0.4 + 1.05 * b;
      preamble_start[b] = time_abs + 20 + 37 * b;
    end
    run_samples(500);
    for (int b = 0; b < 6; b++) begin
      if (first_report[b] < 0 || first_report[b] - preamble_start[b] > 108 + 2) begin
        $error("band %0d: preamble at %0d, first report at %0d", b, preamble_start[b], first_report[b]);
        errors++;
      end
    end
    for (int b = 6; b < 8; b++) begin
      if (band_reports[b] != 0) begin
        $error("band %0d reported without a preamble", b);
        errors++;
      end
    end

    repeat (100) @(posedge clk);
    $display("%0d passes checked, %0d reports, %0d errors", passes_checked, reports, errors);
    if (errors != 0 || passes_checked < 100 || expected.size() > 2) begin
      $fatal(1, "detector test failed");
    end
    $display("PASS");
    $finish;
  end

endmodule
