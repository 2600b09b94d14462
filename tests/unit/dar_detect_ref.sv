// Arrival detector of release 1.1 (da330cb), the lockstep reference, written by make detect-reference.
module dar_detect_ref
  import dar_pkg::PREAMBLE;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        word_valid,
  input  logic [7:0]  hist_addr,
  input  logic [31:0] word_data,
  input  logic        tick,
  input  logic [7:0]  write_time,
  input  logic        enable,
  input  logic [13:0] threshold,
  input  logic [9:0]  holdoff,
  output logic        arr_valid,
  output logic [27:0] arr_header
);

  // HISTORY
  logic [5:0]  fill_count;
  logic        history_full;
  logic [8:0]  cycle;
  logic        pass_start;
  logic [7:0]  start_time;
  logic [7:0]  read_time;
  logic [7:0]  next_time;
  logic [31:0] read_data;

  assign history_full = (fill_count == 6'd40);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill_count <= '0;
    end else if (tick && !history_full) begin
      fill_count <= fill_count + 6'd1;
    end
  end

  // PASS SCHEDULE
  assign pass_start = (cycle[4:0] == 5'd0);
  assign start_time = write_time - 8'd40;
  assign read_time = pass_start ? start_time : next_time;

  logic [7:0] issue_start;          // tau0 of the pass being read
  logic [1:0] issue_pair;
  logic [1:0] issue_group;
  logic       issue_ready;
  logic       issue_valid;
  logic [4:0] issue_index;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cycle <= '0;
      next_time <= '0;
      issue_valid <= 1'b0;
      issue_index <= '0;
      issue_start <= '0;
      issue_pair <= '0;
      issue_group <= '0;
      issue_ready <= 1'b0;
    end else begin
      cycle <= cycle + 9'd1;
      next_time <= read_time + 8'd1;
      issue_valid <= 1'b1;
      issue_index <= cycle[4:0];
      if (pass_start) begin
        issue_start <= start_time;
        issue_pair <= cycle[6:5];
        issue_group <= cycle[8:7];
        issue_ready <= history_full;
      end
    end
  end

  dar_ram_hist u_hist (
    .wclk  (clk),
    .wen   (word_valid),
    .waddr (hist_addr),
    .wdata (word_data),
    .rclk  (clk),
    .ren   (1'b1),
    .raddr ({read_time[5:0], cycle[6:5]}),
    .rdata (read_data)
  );

  // PASS STAGE
  logic [6:0] chip_base;
  logic       acc_load;
  logic       acc_first;

  assign chip_base = {2'b00, issue_index} + {2'b00, issue_group, 3'b000};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acc_load <= 1'b0;
      acc_first <= 1'b0;
    end else begin
      acc_load <= issue_valid;
      acc_first <= issue_valid && (issue_index == 5'd0);
    end
  end

  // SAMPLE PAIRS
  // Samples are taken in pairs, an even one and the odd one after it, so
  // that the sums below are clocked every second cycle at most. The pair
  // registers hold for two cycles and the adders behind them switch once.
  logic        early_load;
  logic        pair_capture;
  logic        early_clk;
  logic        pair_clk;
  logic [31:0] early;
  logic [1:0][31:0] pair_word;      // [0] even sample, [1] odd sample
  logic [7:0][1:0]  pair_chips;     // [k][0] even chip, [k][1] odd chip
  logic        pair_first;
  logic        pair_load;

  assign early_load = issue_valid && !issue_index[0];
  assign pair_capture = issue_valid && issue_index[0];

  dar_clk_gate u_early_gate (
    .clk     (clk),
    .en      (early_load),
    .test_en (test_mode),
    .gclk    (early_clk)
  );

  dar_clk_gate u_pair_gate (
    .clk     (clk),
    .en      (pair_capture),
    .test_en (test_mode),
    .gclk    (pair_clk)
  );

  always_ff @(posedge early_clk) begin
    early <= read_data;
  end

  always_ff @(posedge pair_clk) begin
    pair_word <= {read_data, early};
    pair_first <= (issue_index == 5'd1);
    for (int k = 0; k < 8; k++) begin
      pair_chips[k][0] <= PREAMBLE[5'(chip_base + 7'(k) - 7'd1)];
      pair_chips[k][1] <= PREAMBLE[5'(chip_base + 7'(k))];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_load <= 1'b0;
    end else begin
      pair_load <= pair_capture;
    end
  end

  // CORRELATION
  // With chip b = 0 for +1 and 1 for -1, C = S - 2A, where S sums every
  // sample of the window and A only those under a chip of 1. A phase's A
  // is clocked only for a pair with a chip of 1, or to clear it at the
  // first pair of a pass. Each pass takes every chip once, so A sums the 15
  // samples under the 15 chips of 1 in PREAMBLE and S sums 32, and 12 and
  // 13 bits hold them exactly. Wider sums are needed if PREAMBLE changes.
  // part[k][s][c]: A of phase 8g+k, sub-band 2q+s, c = 0 for I and 1 for Q
  logic [7:0][1:0][1:0][11:0] part;
  logic [1:0][1:0][12:0]      total;
  logic [1:0][1:0][7:0]       even_sample;
  logic [1:0][1:0][7:0]       odd_sample;
  logic [1:0][1:0][8:0]       pair_sum;
  logic [7:0][1:0][1:0][8:0]  part_step;
  logic [7:0]                 part_load;
  logic [7:0]                 part_clk;
  logic                       total_clk;
  logic [1:0] acc_pair;
  logic [1:0] acc_group;
  logic [7:0] acc_start;
  logic       acc_ready;
  logic       acc_done;              // part and total hold a whole pass

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      for (int c = 0; c < 2; c++) begin
        even_sample[s][c] = pair_word[0][16 * s + 8 * c +: 8];
        odd_sample[s][c] = pair_word[1][16 * s + 8 * c +: 8];
        pair_sum[s][c] = {even_sample[s][c][7], even_sample[s][c]} + {odd_sample[s][c][7], odd_sample[s][c]};
      end
    end
    for (int k = 0; k < 8; k++) begin
      part_load[k] = pair_load && (pair_first || pair_chips[k] != 2'b00);
      for (int s = 0; s < 2; s++) begin
        for (int c = 0; c < 2; c++) begin
          case (pair_chips[k])
            2'b01:   part_step[k][s][c] = {even_sample[s][c][7], even_sample[s][c]};
            2'b10:   part_step[k][s][c] = {odd_sample[s][c][7], odd_sample[s][c]};
            2'b11:   part_step[k][s][c] = pair_sum[s][c];
            default: part_step[k][s][c] = '0;
          endcase
        end
      end
    end
  end

  dar_clk_gate u_total_gate (
    .clk     (clk),
    .en      (pair_load),
    .test_en (test_mode),
    .gclk    (total_clk)
  );

  always_ff @(posedge total_clk) begin
    for (int s = 0; s < 2; s++) begin
      for (int c = 0; c < 2; c++) begin
        total[s][c] <= (pair_first ? 13'd0 : total[s][c]) + {{4{pair_sum[s][c][8]}}, pair_sum[s][c]};
      end
    end
  end

  for (genvar k = 0; k < 8; k++) begin : g_part
    dar_clk_gate u_gate (
      .clk     (clk),
      .en      (part_load[k]),
      .test_en (test_mode),
      .gclk    (part_clk[k])
    );

    logic [1:0][1:0][11:0] sum;

    always_ff @(posedge part_clk[k]) begin
      for (int s = 0; s < 2; s++) begin
        for (int c = 0; c < 2; c++) begin
          sum[s][c] <= (pair_first ? 12'd0 : sum[s][c]) + {{3{part_step[k][s][c][8]}}, part_step[k][s][c]};
        end
      end
    end

    assign part[k] = sum;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acc_pair <= '0;
      acc_group <= '0;
      acc_start <= '0;
      acc_ready <= 1'b0;
      acc_done <= 1'b0;
    end else if (acc_load && acc_first) begin
      acc_pair <= issue_pair;
      acc_group <= issue_group;
      acc_start <= issue_start;
      acc_ready <= issue_ready;
      acc_done <= 1'b1;
    end
  end

  // SNAPSHOT
  // The sums are copied out as the next pass starts and read out one phase per cycle.
  logic [7:0][1:0][1:0][11:0] snap_part;
  logic [1:0][1:0][12:0]      snap_total;
  logic [1:0] snap_pair;
  logic [1:0] snap_group;
  logic [7:0] snap_start;
  logic       snap_ready;
  logic       scan_active;
  logic [2:0] scan_phase;
  logic       snap_load;

  assign snap_load = acc_load && acc_first && acc_done;

  // SCAN CLOCKS
  // The snapshot is clocked only when it loads. The scan counters and the
  // stages behind them change only from a load until the judgement after
  // the last phase.
  logic snap_clk;
  logic scan_clk;
  logic abs_valid;
  logic mag_valid;
  logic judge;

  dar_clk_gate u_snap_gate (
    .clk     (clk),
    .en      (snap_load),
    .test_en (test_mode),
    .gclk    (snap_clk)
  );

  dar_clk_gate u_scan_gate (
    .clk     (clk),
    .en      (snap_load || scan_active || abs_valid || mag_valid || judge || !rst_n),
    .test_en (test_mode),
    .gclk    (scan_clk)
  );

  always_ff @(posedge snap_clk) begin
    snap_part <= part;
    snap_total <= total;
  end

  always_ff @(posedge scan_clk or negedge rst_n) begin
    if (!rst_n) begin
      snap_pair <= '0;
      snap_group <= '0;
      snap_start <= '0;
      snap_ready <= 1'b0;
      scan_active <= 1'b0;
      scan_phase <= '0;
    end else if (snap_load) begin
      snap_pair <= acc_pair;
      snap_group <= acc_group;
      snap_start <= acc_start;
      snap_ready <= acc_ready;
      scan_active <= 1'b1;
      scan_phase <= '0;
    end else if (scan_active) begin
      scan_phase <= scan_phase + 3'd1;
      if (scan_phase == 3'd7) begin
        scan_active <= 1'b0;
      end
    end
  end

  // MAGNITUDE
  // Both S - 2A and 2A - S are formed, and the sign of the first picks the
  // magnitude, so that no negation follows the subtraction.
  logic [2:0]            abs_phase;
  logic [1:0][1:0][12:0] twice;
  logic [1:0][1:0][13:0] corr;
  logic [1:0][1:0][13:0] corr_neg;
  logic [1:0][1:0]       corr_zero;
  logic [1:0][13:0]      abs_i;
  logic [1:0][13:0]      abs_q;
  logic [1:0]            neg_i;
  logic [1:0]            neg_q;
  logic [1:0]            zero_i;
  logic [1:0]            zero_q;

  always_ff @(posedge scan_clk or negedge rst_n) begin
    if (!rst_n) begin
      abs_valid <= 1'b0;
      abs_phase <= '0;
    end else begin
      abs_valid <= scan_active;
      abs_phase <= scan_phase;
    end
  end

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      for (int c = 0; c < 2; c++) begin
        twice[s][c] = {snap_part[scan_phase][s][c], 1'b0};
        corr[s][c] = {snap_total[s][c][12], snap_total[s][c]} - {twice[s][c][12], twice[s][c]};
        corr_neg[s][c] = {twice[s][c][12], twice[s][c]} - {snap_total[s][c][12], snap_total[s][c]};
        corr_zero[s][c] = (snap_total[s][c] == twice[s][c]);
      end
    end
  end

  always_ff @(posedge scan_clk) begin
    for (int s = 0; s < 2; s++) begin
      abs_i[s] <= corr[s][0][13] ? corr_neg[s][0] : corr[s][0];
      abs_q[s] <= corr[s][1][13] ? corr_neg[s][1] : corr[s][1];
      neg_i[s] <= corr[s][0][13];
      neg_q[s] <= corr[s][1][13];
      zero_i[s] <= corr_zero[s][0];
      zero_q[s] <= corr_zero[s][1];
    end
  end

  logic [2:0]       mag_phase;
  logic [1:0][14:0] mag;
  logic [1:0][2:0]  mag_octant;

  always_ff @(posedge scan_clk or negedge rst_n) begin
    if (!rst_n) begin
      mag_valid <= 1'b0;
      mag_phase <= '0;
    end else begin
      mag_valid <= abs_valid;
      mag_phase <= abs_phase;
    end
  end

  // Octants from magnitudes and signs: Q < I, -I < Q, -Q < -I and I < -Q all compare |I| with |Q|.
  logic [1:0] q_below;
  logic [1:0] i_below;

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      q_below[s] = abs_q[s] < abs_i[s];
      i_below[s] = abs_i[s] < abs_q[s];
    end
  end

  always_ff @(posedge scan_clk) begin
    for (int s = 0; s < 2; s++) begin
      mag[s] <= {1'b0, abs_i[s]} + {1'b0, abs_q[s]};
      if (zero_i[s] && zero_q[s]) begin
        mag_octant[s] <= 3'd0;
      end else if (!neg_i[s] && !zero_i[s] && !neg_q[s]) begin
        mag_octant[s] <= q_below[s] ? 3'd0 : 3'd1;
      end else if ((neg_i[s] || zero_i[s]) && !neg_q[s] && !zero_q[s]) begin
        mag_octant[s] <= i_below[s] ? 3'd2 : 3'd3;
      end else if (neg_i[s] && (neg_q[s] || zero_q[s])) begin
        mag_octant[s] <= q_below[s] ? 3'd4 : 3'd5;
      end else begin
        mag_octant[s] <= i_below[s] ? 3'd6 : 3'd7;
      end
    end
  end

  // BEST PHASE
  // Phases arrive in increasing order and only a strictly larger value replaces the best, so a tie keeps the lower phase.
  logic [1:0][14:0] best_mag;
  logic [1:0][2:0]  best_phase;
  logic [1:0][2:0]  best_octant;

  always_ff @(posedge scan_clk) begin
    if (mag_valid) begin
      for (int s = 0; s < 2; s++) begin
        if (mag_phase == 3'd0 || mag[s] > best_mag[s]) begin
          best_mag[s] <= mag[s];
          best_phase[s] <= mag_phase;
          best_octant[s] <= mag_octant[s];
        end
      end
    end
  end

  always_ff @(posedge scan_clk or negedge rst_n) begin
    if (!rst_n) begin
      judge <= 1'b0;
    end else begin
      judge <= mag_valid && (mag_phase == 3'd7);
    end
  end

  // THRESHOLD AND HOLDOFF
  // The hold is at least 160 sample times whatever HOLDOFF holds, because every window that overlaps one
  // 128-sample preamble starts within 160 sample times of the first, and a second report would claim a
  // second slot for the same user.
  localparam logic [9:0] HOLD_MIN = 10'd160;

  logic [7:0][9:0]  hold;
  logic [9:0]       hold_load;
  logic [1:0]       fire;
  logic [1:0][27:0] header;

  logic [1:0][4:0] phase;
  logic [1:0][2:0] band;

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      phase[s] = {snap_group, best_phase[s]};
      band[s] = {snap_pair, 1'(s)};
      fire[s] = judge && snap_ready && enable && (best_mag[s] >= {1'b0, threshold}) && (hold[band[s]] == 10'd0);
      header[s] = {3'd0, 6'd0, best_octant[s], phase[s], snap_start + {3'd0, 5'd0 - phase[s]}, band[s]};
    end
  end

  assign hold_load = (holdoff < HOLD_MIN) ? HOLD_MIN : holdoff;

  // Counters at zero hold, so their clock runs only on a report or a tick
  // while one of them counts.
  logic hold_clk;

  dar_clk_gate u_hold_gate (
    .clk     (clk),
    .en      (judge || (tick && |hold) || !rst_n),
    .test_en (test_mode),
    .gclk    (hold_clk)
  );

  always_ff @(posedge hold_clk or negedge rst_n) begin
    if (!rst_n) begin
      hold <= '0;
    end else begin
      for (int b = 0; b < 8; b++) begin
        if (fire[0] && 3'(b) == band[0]) begin
          hold[b] <= hold_load;
        end else if (fire[1] && 3'(b) == band[1]) begin
          hold[b] <= hold_load;
        end else if (tick && hold[b] != 10'd0) begin
          hold[b] <= hold[b] - 10'd1;
        end
      end
    end
  end

  // REPORTS
  // Between judgements the second report moves up once and then holds. The
  // header's upper bits are always zero, so the compare leaves them out.
  logic        second_valid;
  logic [27:0] second_header;
  logic        report_clk;

  dar_clk_gate u_report_gate (
    .clk     (clk),
    .en      (judge || arr_valid || second_valid || arr_header[18:0] != second_header[18:0] || !rst_n),
    .test_en (test_mode),
    .gclk    (report_clk)
  );

  always_ff @(posedge report_clk or negedge rst_n) begin
    if (!rst_n) begin
      arr_valid <= 1'b0;
      arr_header <= '0;
      second_valid <= 1'b0;
      second_header <= '0;
    end else if (judge) begin
      arr_valid <= fire[0];
      arr_header <= header[0];
      second_valid <= fire[1];
      second_header <= header[1];
    end else begin
      arr_valid <= second_valid;
      arr_header <= second_header;
      second_valid <= 1'b0;
    end
  end

endmodule
