// Checks of the reference model against hand-worked cases.
`timescale 1ns/1ps
module dar_model_tb;
  import dar_pkg::*;
  import dar_model_pkg::*;

  int errors = 0;

  task automatic expect_equal(input string what, input longint got, input longint want);
    if (got !== want) begin
      $error("%s: got %0d, expected %0d", what, got, want);
      errors++;
    end
  endtask

  // GPS-style generators written stage by stage: stage 1 takes the feedback, stage 10 is the output.
  function automatic bit reference_chip(input bit [9:0] g2_start, input int n, output bit g1_out, output bit g2_out);
    bit stage1[1:10];
    bit stage2[1:10];
    for (int k = 1; k <= 10; k++) begin
      stage1[k] = 1'b1;
      stage2[k] = g2_start[k - 1];
    end
    for (int step = 0; step < n; step++) begin
      bit feedback1 = stage1[3] ^ stage1[10];
      bit feedback2 = stage2[2] ^ stage2[3] ^ stage2[6] ^ stage2[8] ^ stage2[9] ^ stage2[10];
      for (int k = 10; k > 1; k--) begin
        stage1[k] = stage1[k - 1];
        stage2[k] = stage2[k - 1];
      end
      stage1[1] = feedback1;
      stage2[1] = feedback2;
    end
    g1_out = stage1[10];
    g2_out = stage2[10];
    return stage1[10] ^ stage2[10];
  endfunction

  task automatic run_checks();
    // CARRIER TABLE
    for (int k = 0; k < 32; k++) begin
      real angle = 2.0 * 3.14159265358979 * k / 32.0;
      expect_equal($sformatf("COS[%0d]", k), COS_TABLE[k], longint'($rtoi(127.0 * $cos(angle) + (($cos(angle) >= 0) ? 0.5 : -0.5))));
      expect_equal($sformatf("SIN[%0d]", k), SIN_TABLE[k], longint'($rtoi(127.0 * $sin(angle) + (($sin(angle) >= 0) ? 0.5 : -0.5))));
    end

    // CODE GENERATORS
    begin
      bit [9:0] g1 = 10'h3FF;
      bit [9:0] g2 = 10'h3FF;
      int period1 = 0, period2 = 0, ones1 = 0;
      bit [19:0] first;
      for (int n = 0; n < 20; n++) begin
        first[19 - n] = g1[9];
        g1 = g1_step(g1);
      end
      // hand-worked: ten ones, then feedback 0,0,0,1,1,1,0,0,0,1
      expect_equal("G1 first 20 chips", first, 20'b1111111111_0001110001);
      g1 = 10'h3FF;
      do begin
        ones1 += g1[9];
        g1 = g1_step(g1);
        period1++;
      end while (g1 != 10'h3FF && period1 < 2000);
      do begin
        g2 = g2_step(g2);
        period2++;
      end while (g2 != 10'h3FF && period2 < 2000);
      expect_equal("G1 period", period1, 1023);
      expect_equal("G1 ones per period", ones1, 512);
      expect_equal("G2 period", period2, 1023);
      for (int code = 0; code < 64; code += 9)
        for (int n = 0; n < 300; n += 7) begin
          bit out1, out2;
          expect_equal($sformatf("code %0d chip %0d", code, n), code_chip(code, n),
                       reference_chip({6'(code), 4'b1111}, n, out1, out2));
        end
    end

    // OCTANTS
    expect_equal("octant(1,0)", octant(1, 0), 0);
    expect_equal("octant(1,1)", octant(1, 1), 1);
    expect_equal("octant(0,1)", octant(0, 1), 2);
    expect_equal("octant(-1,1)", octant(-1, 1), 3);
    expect_equal("octant(-1,0)", octant(-1, 0), 4);
    expect_equal("octant(-1,-1)", octant(-1, -1), 5);
    expect_equal("octant(0,-1)", octant(0, -1), 6);
    expect_equal("octant(1,-1)", octant(1, -1), 7);
    expect_equal("octant(0,0)", octant(0, 0), 0);

    // LOOP FILTER
    begin
      dar_record record = new;
      bit [31:0] carrier_rate, carrier_integrator, code_integrator;
      bit [24:0] code_rate;
      record.sum_i[PROMPT] = 1000;
      record.sum_q[PROMPT] = -300;
      record.sum_i[EARLY] = 400;
      record.sum_q[EARLY] = -100;
      record.sum_i[LATE] = -200;
      record.sum_q[LATE] = 50;
      record.carrier_integrator = 10;
      record.code_integrator = -64;
      record.loop_filter(carrier_rate, carrier_integrator, code_rate, code_integrator);
      // ec = -300, IC' = 10 - 1200, rate = IC' - 19200; ed = 500 - 250, ID' = 186, rate = nominal + 11 + 1000
      expect_equal("carrier integrator", signed'(carrier_integrator), -1190);
      expect_equal("carrier rate", signed'(carrier_rate), -20390);
      expect_equal("code integrator", signed'(code_integrator), 186);
      expect_equal("code rate", code_rate, 25'h0F00000 + 1011);
      record.sum_i[PROMPT] = -1000;
      record.code_integrator = -100;
      record.sum_i[LATE] = 0;
      record.sum_q[LATE] = 0;
      record.loop_filter(carrier_rate, carrier_integrator, code_rate, code_integrator);
      // ec = +300, ed = 500, ID' = 400, rate = nominal + 25 + 2000
      expect_equal("carrier rate, negative PI", signed'(carrier_rate), 10 + 1200 + 19200);
      expect_equal("code rate, negative PI", code_rate, 25'h0F00000 + 25 + 2000);
      record.code_integrator = -32'sd1_000_000_000;
      record.loop_filter(carrier_rate, carrier_integrator, code_rate, code_integrator);
      expect_equal("code rate floor", code_rate, 25'h0800000);
      record.code_integrator = 32'sd1_000_000_000;
      record.loop_filter(carrier_rate, carrier_integrator, code_rate, code_integrator);
      expect_equal("code rate ceiling", code_rate, 25'h1000000);
    end

    // NOISELESS USER
    // At zero offset and the nominal chip rate every prompt sample of symbol 0 adds 49 (chip 0) or 50 (chip 1)
    // to PI, and the opposite for a data bit of 1.
    begin
      dar_record record = new;
      int code = 21;
      bit data[8] = '{0, 1, 1, 0, 1, 0, 0, 1};
      int sample = 0, reports = 0, expected_sum = 0;
      record.load_header(make_header(3, 17, 0, 0, code, 0));
      for (int block = 0; block < 9; block++) begin
        byte sample_i[64], sample_q[64];
        bit [31:0] report;
        bit dumped;
        int dump;
        for (int i = 0; i < 64; i++) begin
          int chip = ((sample + i) * 15) / 16;
          bit value = code_chip(code, chip % 64) ^ data[(chip / 64) % 8];
          sample_i[i] = value ? -8'sd100 : 8'sd100;
          sample_q[i] = 0;
        end
        record.run_block(sample_i, sample_q, dumped, report, dump);
        if (dumped) begin
          int soft_i = signed'(report[25:16]);
          int n0 = 0, n1 = 0, last = -1;
          for (int n = 0; n < sample + 64; n++)
            if ((n * 15) / 16 / 64 == reports) begin
              if (code_chip(code, ((n * 15) / 16) % 64)) n1++;
              else n0++;
              last = n;
            end
          expected_sum = data[reports] ? -(50 * n0 + 49 * n1) : 49 * n0 + 50 * n1;
          // the loop filter moves the code rate after the first dump, so only symbol 0 is exact
          if (reports == 0) begin
            expect_equal("symbol 0 dump sample", sample + dump, last);
            expect_equal("symbol 0 soft I", soft_i, expected_sum >>> 8);
          end
          expect_equal($sformatf("symbol %0d soft Q", reports), signed'(report[15:6]), 0);
          expect_equal($sformatf("symbol %0d locks", reports), report[4:3], 2'b11);
          expect_equal($sformatf("symbol %0d partial", reports), report[5], 0);
          expect_equal($sformatf("symbol %0d count", reports), report[2:0], reports % 8);
          if (soft_i * (data[reports] ? -1 : 1) < 12) begin
            $error("symbol %0d: soft I %0d is not large", reports, soft_i);
            errors++;
          end
          reports++;
        end
        sample += 64;
      end
      expect_equal("time index after nine blocks", record.time_index, (17 + 9 * 64) % 256);
      expect_equal("reports in nine blocks", reports, 8);
    end

    // DETECTOR
    begin
      byte window_i[32], window_q[32];
      int best_phase, metric, value_i, value_q;
      for (int n = 0; n < 32; n++) begin
        // window starting 13 chips into a repetition, rotated to octant 2
        window_i[n] = -8'sd20 * 8'(preamble_sign(n + 13));
        window_q[n] = 8'sd50 * 8'(preamble_sign(n + 13));
      end
      detect_group(window_i, window_q, 1, best_phase, metric, value_i, value_q);
      expect_equal("detector phase", best_phase, 13);
      expect_equal("detector metric", metric, 32 * 70);
      expect_equal("detector octant", octant(value_i, value_q), 2);
      expect_equal("arrival time", arrival_time(200 + 13, 13), 232);
      foreach (window_i[n]) begin
        window_i[n] = 0;
        window_q[n] = 0;
      end
      detect_group(window_i, window_q, 3, best_phase, metric, value_i, value_q);
      expect_equal("tie goes to the lowest phase", best_phase, 24);
    end

  endtask

  initial begin
    run_checks();
    if (errors == 0) $display("MODEL PASS");
    else $display("MODEL FAIL (%0d errors)", errors);
    $finish;
  end
endmodule
