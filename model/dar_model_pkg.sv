// Block-level reference model of the despreader, its loop filter and the arrival detector.
package dar_model_pkg;
  import dar_pkg::*;

  // TAP POSITIONS
  localparam int PROMPT = (TAPS - 1) / 2;
  localparam int EARLY = PROMPT - 1;
  localparam int LATE = PROMPT + 1;

  // SIGNED ARITHMETIC
  function automatic int wrap(input longint value, input int bits);
    longint mask = (longint'(1) << bits) - 1;
    longint low = value & mask;
    if (low[bits-1]) low = low - (longint'(1) << bits);
    return int'(low);
  endfunction

  function automatic int absolute(input int value);
    return value < 0 ? -value : value;
  endfunction

  function automatic int spreading_factor(input int select);
    return 64 << (select > 4 ? 4 : select);
  endfunction

  // Header word 0 of a record.
  function automatic bit [63:0] make_header(input int subband, input int time_index, input int code_phase,
                                            input int octant, input int code_index, input int select);
    bit [63:0] word = '0;
    word[2:0] = 3'(subband);
    word[10:3] = 8'(time_index);
    word[15:11] = 5'(code_phase);
    word[18:16] = 3'(octant);
    word[24:19] = 6'(code_index);
    word[27:25] = 3'(select);
    return word;
  endfunction

  // CODE GENERATORS
  function automatic bit [9:0] g1_step(input bit [9:0] g1);
    return {g1[8:0], g1[2] ^ g1[9]};
  endfunction

  function automatic bit [9:0] g2_step(input bit [9:0] g2);
    return {g2[8:0], g2[1] ^ g2[2] ^ g2[5] ^ g2[7] ^ g2[8] ^ g2[9]};
  endfunction

  // Chip n of the code that a record with this code index despreads, from the start of a symbol.
  function automatic bit code_chip(input int code_index, input int n);
    bit [9:0] g1 = 10'h3FF;
    bit [9:0] g2 = {6'(code_index), 4'b1111};
    for (int step = 0; step < n; step++) begin
      g1 = g1_step(g1);
      g2 = g2_step(g2);
    end
    return g1[9] ^ g2[9];
  endfunction

  // ONE RECORD
  class dar_record;
    // header fields in use
    int subband;
    int code_index;
    int select;

    // state, words 3 and 4
    bit [31:0] phase;
    bit [7:0] time_index;
    bit partial;
    bit [7:0] symbol_count;
    bit [9:0] g1;
    bit [9:0] g2;
    int chip_count;
    bit [23:0] fraction;
    bit previous_chip;

    // correlator sums, 18 bits kept sign-extended
    int sum_i[TAPS];
    int sum_q[TAPS];

    // loop filter words 1 and 2
    bit [31:0] carrier_rate;
    bit [31:0] carrier_integrator;
    bit [24:0] code_rate;
    bit [31:0] code_integrator;

    function new();
      load_header('0);
    endfunction

    function dar_record copy();
      dar_record other = new this;
      return other;
    endfunction

    // Fresh record, as an arrival or an activation leaves it.
    function void load_header(input bit [63:0] header);
      subband = int'(header[2:0]);
      code_index = int'(header[24:19]);
      select = int'(header[27:25]);
      phase = {header[18:16], 29'd0};
      time_index = header[10:3];
      partial = 1'b0;
      symbol_count = '0;
      g1 = 10'h3FF;
      g2 = {header[24:19], 4'b1111};
      chip_count = 0;
      fraction = '0;
      previous_chip = 1'b0;
      foreach (sum_i[tap]) begin
        sum_i[tap] = 0;
        sum_q[tap] = 0;
      end
      carrier_rate = '0;
      carrier_integrator = '0;
      code_rate = CODE_NOMINAL;
      code_integrator = '0;
    endfunction

    // Replacement after a handoff: words 3 and 4 of the old user, words 0 to 2 of its own.
    function void take_over(input dar_record old, input bit [63:0] word0, input bit [63:0] word1,
                            input bit [63:0] word2);
      subband = int'(word0[2:0]);
      code_index = int'(word0[24:19]);
      select = int'(word0[27:25]);
      phase = old.phase;
      time_index = old.time_index;
      partial = 1'b1;
      symbol_count = old.symbol_count;
      g1 = old.g1;
      g2 = old.g2;
      chip_count = old.chip_count;
      fraction = old.fraction;
      previous_chip = old.previous_chip;
      foreach (sum_i[tap]) begin
        sum_i[tap] = 0;
        sum_q[tap] = 0;
      end
      carrier_rate = word1[31:0];
      carrier_integrator = word1[63:32];
      code_rate = word2[24:0];
      code_integrator = word2[63:32];
    endfunction

    // Header rewrite, in effect from the next block.
    function void rewrite(input bit [63:0] header);
      subband = int'(header[2:0]);
      code_index = int'(header[24:19]);
      select = int'(header[27:25]);
    endfunction

    function bit [63:0] word3();
      bit [63:0] word = '0;
      word[31:0] = phase;
      word[39:32] = time_index;
      word[41] = partial;
      word[55:48] = symbol_count;
      return word;
    endfunction

    function bit [63:0] word4();
      bit [63:0] word = '0;
      word[9:0] = g1;
      word[19:10] = g2;
      word[29:20] = 10'(chip_count);
      word[53:30] = fraction;
      word[54] = previous_chip;
      return word;
    endfunction

    // Chip of tap j for the current state.
    function bit tap_chip(input int tap);
      bit current = g1[9] ^ g2[9];
      bit next = g1[8] ^ g2[8];
      bit half = fraction[23];
      int early = PROMPT - tap;
      case (early)
        0: return current;
        1: return half ? next : current;
        2: return next;
        -1: return half ? current : previous_chip;
        default: return previous_chip;
      endcase
    endfunction

    // Report bits 25:0 of the sums held now; the slot is added by the caller.
    function bit [31:0] report_word();
      int prompt_i = sum_i[PROMPT];
      int prompt_q = sum_q[PROMPT];
      int envelope_p = absolute(prompt_i) + absolute(prompt_q);
      int envelope_e = absolute(sum_i[EARLY]) + absolute(sum_q[EARLY]);
      int envelope_l = absolute(sum_i[LATE]) + absolute(sum_q[LATE]);
      bit [31:0] word = '0;
      word[25:16] = 10'(prompt_i >>> 8);
      word[15:6] = 10'(prompt_q >>> 8);
      word[5] = partial;
      word[4] = absolute(prompt_i) > 2 * absolute(prompt_q);
      word[3] = envelope_p > envelope_e && envelope_p > envelope_l;
      word[2:0] = symbol_count[2:0];
      return word;
    endfunction

    // Words 1 and 2 that the loop filter writes after a dump of the sums held now.
    function void loop_filter(output bit [31:0] next_carrier_rate, output bit [31:0] next_carrier_integrator,
                              output bit [24:0] next_code_rate, output bit [31:0] next_code_integrator);
      int carrier_error = sum_i[PROMPT] >= 0 ? sum_q[PROMPT] : -sum_q[PROMPT];
      int code_error = absolute(sum_i[EARLY]) + absolute(sum_q[EARLY])
                     - absolute(sum_i[LATE]) - absolute(sum_q[LATE]);
      bit [31:0] integrator = carrier_integrator + 32'(carrier_error <<< 2);
      longint rate;
      next_carrier_integrator = integrator;
      next_carrier_rate = integrator + 32'(carrier_error <<< 6);
      next_code_integrator = code_integrator + 32'(code_error);
      rate = longint'(CODE_NOMINAL) + longint'(signed'(next_code_integrator) >>> 4) + 4 * longint'(code_error);
      if (rate < longint'(CODE_RATE_MIN)) rate = longint'(CODE_RATE_MIN);
      if (rate > longint'(CODE_RATE_MAX)) rate = longint'(CODE_RATE_MAX);
      next_code_rate = 25'(rate);
    endfunction

    // One served block over samples t to t + 63 of the record's sub-band. On a dump the report
    // holds bits 25:0 and dump_sample the index of the sample that ended the symbol.
    function void run_block(input byte sample_i[64], input byte sample_q[64], output bit dumped,
                            output bit [31:0] report, output int dump_sample);
      bit [31:0] next_carrier_rate;
      bit [31:0] next_carrier_integrator;
      bit [24:0] next_code_rate;
      bit [31:0] next_code_integrator;
      next_carrier_rate = carrier_rate;
      next_carrier_integrator = carrier_integrator;
      next_code_rate = code_rate;
      next_code_integrator = code_integrator;
      dumped = 1'b0;
      report = '0;
      dump_sample = -1;

      for (int i = 0; i < 64; i++) begin
        int index = int'(phase[31:27]);
        int cosine = int'(COS_TABLE[index]);
        int sine = int'(SIN_TABLE[index]);
        int in_i = int'(sample_i[i]);
        int in_q = int'(sample_q[i]);
        int mixed_i = wrap(longint'((in_i * cosine + in_q * sine) >>> 8), 8);
        int mixed_q = wrap(longint'((in_q * cosine - in_i * sine) >>> 8), 8);
        bit [24:0] sum;
        bit current = g1[9] ^ g2[9];

        // correlate
        for (int tap = 0; tap < TAPS; tap++) begin
          bit chip = tap_chip(tap);
          sum_i[tap] = wrap(longint'(sum_i[tap]) + (chip ? -mixed_i : mixed_i), SUM_BITS);
          sum_q[tap] = wrap(longint'(sum_q[tap]) + (chip ? -mixed_q : mixed_q), SUM_BITS);
        end

        // carrier and code NCOs
        phase = phase + carrier_rate;
        sum = {1'b0, fraction} + code_rate;
        fraction = sum[23:0];
        if (sum[24]) begin
          previous_chip = current;
          g1 = g1_step(g1);
          g2 = g2_step(g2);
          chip_count++;
        end

        // symbol end
        if (chip_count == spreading_factor(select)) begin
          report = report_word();
          dump_sample = i;
          dumped = 1'b1;
          loop_filter(next_carrier_rate, next_carrier_integrator, next_code_rate, next_code_integrator);
          foreach (sum_i[tap]) begin
            sum_i[tap] = 0;
            sum_q[tap] = 0;
          end
          chip_count = 0;
          g1 = 10'h3FF;
          g2 = {6'(code_index), 4'b1111};
          symbol_count++;
          partial = 1'b0;
        end
      end

      time_index = time_index + 8'd64;
      carrier_rate = next_carrier_rate;
      carrier_integrator = next_carrier_integrator;
      code_rate = next_code_rate;
      code_integrator = next_code_integrator;
    endfunction

    function bit same_as(input dar_record other);
      if (subband != other.subband || code_index != other.code_index || select != other.select) return 0;
      if (word3() != other.word3() || word4() != other.word4()) return 0;
      if (carrier_rate != other.carrier_rate || carrier_integrator != other.carrier_integrator) return 0;
      if (code_rate != other.code_rate || code_integrator != other.code_integrator) return 0;
      foreach (sum_i[tap])
        if (sum_i[tap] != other.sum_i[tap] || sum_q[tap] != other.sum_q[tap]) return 0;
      return 1;
    endfunction
  endclass

  // ARRIVAL DETECTOR
  function automatic int preamble_sign(input int chip);
    return PREAMBLE[chip % 32] ? -1 : 1;
  endfunction

  function automatic int octant(input int value_i, input int value_q);
    if (value_i > 0 && value_q >= 0) return value_q < value_i ? 0 : 1;
    if (value_i <= 0 && value_q > 0) return -value_i < value_q ? 2 : 3;
    if (value_i < 0 && value_q <= 0) return -value_q < -value_i ? 4 : 5;
    if (value_i >= 0 && value_q < 0) return value_i < -value_q ? 6 : 7;
    return 0;
  endfunction

  // Correlation of a 32-sample window with the preamble at one phase.
  function automatic void correlate(input byte window_i[32], input byte window_q[32], input int phase_index,
                                    output int value_i, output int value_q);
    value_i = 0;
    value_q = 0;
    for (int n = 0; n < 32; n++) begin
      value_i += int'(window_i[n]) * preamble_sign(n + phase_index);
      value_q += int'(window_q[n]) * preamble_sign(n + phase_index);
    end
  endfunction

  // Best phase of group g for one sub-band, lowest phase on a tie.
  function automatic void detect_group(input byte window_i[32], input byte window_q[32], input int group,
                                       output int best_phase, output int best_metric, output int best_i,
                                       output int best_q);
    best_metric = -1;
    best_phase = 8 * group;
    best_i = 0;
    best_q = 0;
    for (int phase_index = 8 * group; phase_index < 8 * group + 8; phase_index++) begin
      int value_i, value_q, metric;
      correlate(window_i, window_q, phase_index, value_i, value_q);
      metric = absolute(value_i) + absolute(value_q);
      if (metric > best_metric) begin
        best_metric = metric;
        best_phase = phase_index;
        best_i = value_i;
        best_q = value_q;
      end
    end
  endfunction

  // Time index of a report for a window that starts at tau0.
  function automatic int arrival_time(input int tau0, input int phase_index);
    return (tau0 + ((32 - phase_index) % 32)) % 256;
  endfunction

endpackage
