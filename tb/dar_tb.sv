// Self-checking testbench of the receiver die against the reference model.
`timescale 1ns/1ps
package dar_tb_pkg;
  import dar_pkg::*;
  import dar_model_pkg::*;

  // BENCH SIZES
  localparam int SAMPLE_TIMES = 10240;
  localparam int TEST_SAMPLE_TIMES = 6144;     // part of the buffer that one test may use
  localparam int DELTA_SPAN = 48;              // candidate offsets between bench and receiver sample times
  localparam int MAX_HYPOTHESES = 512;

  localparam int EVENT_REWRITE = 0;
  localparam int EVENT_HANDOFF = 1;
  localparam int EVENT_STOP = 2;

  // Preamble level at sample n of its start, for a unit amplitude.
  function automatic real preamble_level(input int n, input bit half_late);
    real chip = n >= 0 && n < 128 ? real'(preamble_sign(n)) : 0.0;
    real previous = n >= 1 && n < 129 ? real'(preamble_sign(n - 1)) : 0.0;
    return half_late ? (chip + previous) / 2.0 : chip;
  endfunction

  // SAMPLE STREAM
  class sample_stream;
    real level_i[8][SAMPLE_TIMES];
    real level_q[8][SAMPLE_TIMES];
    byte sample_i[8][SAMPLE_TIMES];
    byte sample_q[8][SAMPLE_TIMES];
    realtime drive_time[SAMPLE_TIMES];
    real noise_sigma = 3.0;
    int now_index = 0;             // sample time being driven
    int end_index = TEST_SAMPLE_TIMES;  // end of the current test's part of the buffer
    int quantized = 0;             // sample times fixed so far
    bit [31:0] random_state = 32'h1234_5678;
    int errors = 0;

    function void fail(input string message);
      errors++;
      $display("[%0t] ERROR: %s", $time, message);
    endfunction

    function void seed(input int value);
      random_state = 32'h9E37_79B9 ^ (32'(value) * 32'h0101_0101);
      void'(random_word());
    endfunction

    function bit [31:0] random_word();
      random_state ^= random_state << 13;
      random_state ^= random_state >> 17;
      random_state ^= random_state << 5;
      return random_state;
    endfunction

    function real random_uniform();
      return real'(random_word() >> 8) / 16777216.0;
    endfunction

    function real gaussian();
      real sum = 0.0;
      for (int k = 0; k < 4; k++) sum += random_uniform() - 0.5;
      return sum * 1.7320508;
    endfunction

    function void quantize(input int time_index, input realtime now);
      for (int band = 0; band < 8; band++) begin
        real value_i = level_i[band][time_index] + noise_sigma * gaussian();
        real value_q = level_q[band][time_index] + noise_sigma * gaussian();
        int rounded_i = $rtoi(value_i + (value_i >= 0.0 ? 0.5 : -0.5));
        int rounded_q = $rtoi(value_q + (value_q >= 0.0 ? 0.5 : -0.5));
        sample_i[band][time_index] = byte'(rounded_i > 127 ? 127 : rounded_i < -128 ? -128 : rounded_i);
        sample_q[band][time_index] = byte'(rounded_q > 127 ? 127 : rounded_q < -128 ? -128 : rounded_q);
      end
      drive_time[time_index] = now;
      now_index = time_index;
      quantized = time_index + 1;
    endfunction

    // Spread BPSK user at 15 chips in 16 samples, the nominal code rate, from sample time start.
    function void add_user_signal(input int band, input int start, input real amplitude,
                                  input real cycles_per_sample, input real phase, input int code,
                                  input int select);
      int length = spreading_factor(select);
      bit chips[1024];
      bit data[$];
      bit [9:0] g1 = 10'h3FF;
      bit [9:0] g2 = {6'(code), 4'b1111};
      if (start < quantized) fail("user signal starts in the past");
      for (int n = 0; n < length; n++) begin
        chips[n] = g1[9] ^ g2[9];
        g1 = g1_step(g1);
        g2 = g2_step(g2);
      end
      for (int time_index = start; time_index < end_index; time_index++) begin
        int chip = ((time_index - start) * 15) / 16;
        int symbol = chip / length;
        real angle = phase + 6.283185307 * cycles_per_sample * (time_index - start);
        real sign;
        while (data.size() <= symbol) data.push_back(random_word() & 1);
        sign = (chips[chip % length] ^ data[symbol]) ? -1.0 : 1.0;
        level_i[band][time_index] += amplitude * sign * $cos(angle);
        level_q[band][time_index] += amplitude * sign * $sin(angle);
      end
    endfunction

    // Signals of an earlier test end before the next sample time to be fixed, and the next test gets its own
    // part of the buffer.
    function void clear_ahead();
      for (int band = 0; band < 8; band++) begin
        for (int time_index = quantized; time_index < SAMPLE_TIMES; time_index++) begin
          level_i[band][time_index] = 0.0;
          level_q[band][time_index] = 0.0;
        end
      end
      end_index = quantized + TEST_SAMPLE_TIMES < SAMPLE_TIMES ? quantized + TEST_SAMPLE_TIMES : SAMPLE_TIMES;
    endfunction

    // Preamble sent four times at one chip per sample. Half a chip late, each sample is the mean of two
    // adjacent chips, so the preamble spreads over 129 samples.
    function void add_preamble(input int band, input int start, input real amplitude, input real phase,
                               input bit half_late = 1'b0);
      if (start < quantized) fail("preamble starts in the past");
      for (int n = 0; n < 128 + int'(half_late); n++) begin
        real sign = preamble_level(n, half_late);
        level_i[band][start + n] += amplitude * sign * $cos(phase);
        level_q[band][start + n] += amplitude * sign * $sin(phase);
      end
    endfunction
  endclass

  // One hypothesis of a user's history. Where the bench can't know in which block a request took
  // effect, or which sample time the receiver counts as 0, each choice is kept until reports rule it out.
  class hypothesis;
    dar_record record;
    int delta;
    int next_sample;               // bench sample time of the next block's first sample
    int slot;
    int blocks;
    int last_block;
    bit ended;
    // expected reports
    int expected_slot[$];
    bit [31:0] expected_word[$];
    int expected_block[$];
    int expected_start[$];
    // record words 1 to 6 after each of the last blocks
    bit [63:0] snapshot[$];
    // requests, applied after block event_block
    int event_block[$];
    int event_kind[$];
    int event_slot[$];
    bit [63:0] event_word0[$];
    bit [63:0] event_word1[$];
    bit [63:0] event_word2[$];

    function hypothesis clone();
      hypothesis other = new this;
      other.record = record.copy();
      return other;
    endfunction

    function int first_expected(input int slot_number);
      foreach (expected_slot[k])
        if (expected_slot[k] == slot_number) return k;
      return -1;
    endfunction

    function bit same_as(input hypothesis other);
      if (delta != other.delta || next_sample != other.next_sample || slot != other.slot) return 0;
      if (ended != other.ended || blocks != other.blocks) return 0;
      if (expected_word != other.expected_word || expected_slot != other.expected_slot) return 0;
      if (event_block != other.event_block || event_kind != other.event_kind) return 0;
      if (event_slot != other.event_slot || event_word0 != other.event_word0) return 0;
      if (event_word1 != other.event_word1 || event_word2 != other.event_word2) return 0;
      return record.same_as(other.record);
    endfunction
  endclass

  class user_track;
    string name;
    int epoch;
    hypothesis hypotheses[$];
    int matched;
    int needed;
    int partial_reports;
    bit closed;
    bit failed;
    realtime reference_time;       // last report, or the activation
    real latency_min;
    real latency_max;
    int last_slot;
  endclass

  // REPORT CHECKER
  class report_checker;
    sample_stream stream;
    real period_ns;
    user_track users[$];
    int slot_user[64];
    bit [31:0] pending_reports[64][$];
    int core_epoch = 0;
    int epoch_deltas[$];
    bit delta_known = 1'b0;
    int delta = 0;
    int errors = 0;

    function new(input sample_stream source);
      stream = source;
      foreach (slot_user[k]) slot_user[k] = -1;
    endfunction

    function void fail(input string message);
      errors++;
      $display("[%0t] ERROR: %s", $time, message);
    endfunction

    function int delta_guess();
      return delta_known ? delta : epoch_deltas[epoch_deltas.size() / 2];
    endfunction

    // Bench sample time of receiver time index t under offset d, nearest to a reference.
    function int bench_time(input int time_index, input int offset, input int reference);
      int difference = ((time_index + offset - reference) % 256 + 256) % 256;
      if (difference >= 128) difference -= 256;
      return reference + difference;
    endfunction

    // A new core epoch: the receiver counts sample times from 0 again.
    function void new_epoch();
      core_epoch++;
      delta_known = 1'b0;
      epoch_deltas.delete();
      for (int k = -4; k < DELTA_SPAN - 4; k++) epoch_deltas.push_back(stream.now_index + k);
      foreach (users[u]) users[u].closed = 1'b1;
      foreach (slot_user[k]) slot_user[k] = -1;
    endfunction

    // Words 1 to 6 as the bank holds them after a block, latest last.
    function void take_snapshot(input hypothesis history);
      bit [191:0] sums = '0;
      dar_record record = history.record;
      for (int tap = 0; tap < TAPS; tap++) begin
        sums[36 * tap +: 18] = 18'(record.sum_i[tap]);
        sums[36 * tap + 18 +: 18] = 18'(record.sum_q[tap]);
      end
      history.snapshot.push_back({record.carrier_integrator, record.carrier_rate});
      history.snapshot.push_back({record.code_integrator, 7'd0, record.code_rate});
      history.snapshot.push_back(record.word3());
      history.snapshot.push_back(record.word4());
      history.snapshot.push_back(sums[63:0]);
      history.snapshot.push_back(sums[127:64]);
      while (history.snapshot.size() > 6 * 8) history.snapshot.pop_front();
    endfunction

    // A record word read while the user runs matches its state after one of the last blocks.
    // The sums-valid bit of word 3 is not compared.
    function bit record_matches(input user_track user, input int word, input bit [63:0] value);
      bit [63:0] mask = word == 3 ? ~(64'd1 << 40) : '1;
      foreach (user.hypotheses[h]) begin
        hypothesis history = user.hypotheses[h];
        while (!history.ended && history.event_block.size() == 0 && history.next_sample + 128 <= stream.quantized)
          run_block(history);
        for (int k = word - 1; k < history.snapshot.size(); k += 6)
          if ((history.snapshot[k] & mask) == (value & mask)) return 1;
      end
      return 0;
    endfunction

    function void apply_events(input hypothesis history, input int block);
      foreach (history.event_block[k]) begin
        if (history.event_block[k] != block) continue;
        case (history.event_kind[k])
          EVENT_REWRITE: history.record.rewrite(history.event_word0[k]);
          EVENT_HANDOFF: begin
            dar_record replacement = new;
            replacement.take_over(history.record, history.event_word0[k], history.event_word1[k], history.event_word2[k]);
            history.record = replacement;
            history.slot = history.event_slot[k];
          end
          default: history.ended = 1'b1;
        endcase
      end
    endfunction

    function void run_block(input hypothesis history);
      byte block_i[64], block_q[64];
      bit dumped;
      bit [31:0] word;
      int dump;
      for (int i = 0; i < 64; i++) begin
        block_i[i] = stream.sample_i[history.record.subband][history.next_sample + i];
        block_q[i] = stream.sample_q[history.record.subband][history.next_sample + i];
      end
      history.record.run_block(block_i, block_q, dumped, word, dump);
      if (dumped) begin
        history.expected_slot.push_back(history.slot);
        history.expected_word.push_back({6'(history.slot), word[25:0]});
        history.expected_block.push_back(history.blocks);
        history.expected_start.push_back(history.next_sample);
      end
      history.next_sample += 64;
      take_snapshot(history);
      apply_events(history, history.blocks);
      history.blocks++;
    endfunction

    function void narrow_deltas(input user_track user);
      int kept[$];
      foreach (epoch_deltas[k]) begin
        bit found = 1'b0;
        foreach (user.hypotheses[h]) if (user.hypotheses[h].delta == epoch_deltas[k]) found = 1'b1;
        if (found) kept.push_back(epoch_deltas[k]);
      end
      if (kept.size() == epoch_deltas.size()) return;
      epoch_deltas = kept;
      foreach (users[u]) begin
        hypothesis survivors[$];
        if (users[u].epoch != core_epoch || users[u].closed) continue;
        foreach (users[u].hypotheses[h]) begin
          bit found = 1'b0;
          foreach (epoch_deltas[k]) if (users[u].hypotheses[h].delta == epoch_deltas[k]) found = 1'b1;
          if (found) survivors.push_back(users[u].hypotheses[h]);
        end
        users[u].hypotheses = survivors;
      end
      if (epoch_deltas.size() == 1 && !delta_known) begin
        delta_known = 1'b1;
        delta = epoch_deltas[0];
        $display("[%0t] receiver sample time 0 is bench sample time %0d", $time, delta);
      end
    endfunction

    function void match_report(input user_track user, input int slot, input bit [31:0] word, input realtime arrival);
      hypothesis survivors[$];
      string expected_text = "none";
      if (user.closed) begin
        fail($sformatf("report 0x%08h from slot %0d of %s after its end", word, slot, user.name));
        return;
      end
      foreach (user.hypotheses[h]) begin
        hypothesis history = user.hypotheses[h];
        int index = history.first_expected(slot);
        int guard = 0;
        while (index < 0 && !history.ended && history.next_sample + 64 <= stream.quantized && guard < 64) begin
          run_block(history);
          index = history.first_expected(slot);
          guard++;
        end
        if (index < 0) continue;
        if (h == 0) expected_text = $sformatf("0x%08h", history.expected_word[index]);
        if (history.expected_word[index] != word) continue;
        // an older report of another slot may trail by a block, no more
        if (index > 0 && history.expected_block[0] < history.expected_block[index] - 1) continue;
        history.last_block = history.expected_block[index];
        if (survivors.size() == 0) begin
          real latency = (arrival - stream.drive_time[history.expected_start[index]]) / (8.0 * period_ns);
          if (user.matched == 0 || latency < user.latency_min) user.latency_min = latency;
          if (user.matched == 0 || latency > user.latency_max) user.latency_max = latency;
        end
        history.expected_slot.delete(index);
        history.expected_word.delete(index);
        history.expected_block.delete(index);
        history.expected_start.delete(index);
        survivors.push_back(history);
      end
      if (survivors.size() == 0) begin
        fail($sformatf("%s slot %0d: report 0x%08h, model expects %s (report %0d)", user.name, slot, word,
                       expected_text, user.matched));
        foreach (user.hypotheses[h])
          $display("  history %0d: slot %0d, %0d blocks, last report in block %0d, ended %0d, next sample %0d of %0d, events at %p, expects %p",
                   h, user.hypotheses[h].slot, user.hypotheses[h].blocks, user.hypotheses[h].last_block,
                   user.hypotheses[h].ended, user.hypotheses[h].next_sample, stream.quantized,
                   user.hypotheses[h].event_block, user.hypotheses[h].expected_word);
        user.failed = 1'b1;
        user.closed = 1'b1;
        return;
      end
      user.hypotheses.delete();
      foreach (survivors[h]) begin
        bit duplicate = 1'b0;
        foreach (user.hypotheses[k]) if (survivors[h].same_as(user.hypotheses[k])) duplicate = 1'b1;
        if (!duplicate) user.hypotheses.push_back(survivors[h]);
      end
      user.matched++;
      user.reference_time = arrival;
      user.last_slot = slot;
      if (word[5]) user.partial_reports++;
      if (user.epoch == core_epoch) narrow_deltas(user);
    endfunction

    function void report(input bit [31:0] word, input realtime arrival);
      int slot = int'(word[31:26]);
      if (slot_user[slot] < 0) pending_reports[slot].push_back(word);
      else match_report(users[slot_user[slot]], slot, word, arrival);
    endfunction

    function user_track add_user(input string name, input int slot, input bit [63:0] header, input int reference,
                                 input int needed, input realtime now);
      user_track user = new;
      user.name = name;
      user.epoch = core_epoch;
      user.needed = needed;
      user.reference_time = now;
      user.last_slot = slot;
      foreach (epoch_deltas[k]) begin
        hypothesis history = new;
        history.record = new;
        history.record.load_header(header);
        history.delta = epoch_deltas[k];
        history.next_sample = bench_time(int'(header[10:3]), epoch_deltas[k], reference);
        history.slot = slot;
        history.last_block = -1;
        user.hypotheses.push_back(history);
      end
      users.push_back(user);
      slot_user[slot] = users.size() - 1;
      while (pending_reports[slot].size() > 0) match_report(user, slot, pending_reports[slot].pop_front(), now);
      return user;
    endfunction

    // Users of an earlier test were checked when it finished, so the next test numbers its users from 0.
    function void clear_users();
      users.delete();
      foreach (slot_user[k]) slot_user[k] = -1;
      foreach (pending_reports[k]) pending_reports[k].delete();
    endfunction

    // The slot's user has stopped for good, so its next reports wait for the next user.
    function void release_slot(input int slot);
      slot_user[slot] = -1;
    endfunction

    // Another slot carries the user from a handoff on.
    function void follow(input user_track user, input int slot);
      foreach (users[u]) if (users[u] == user) slot_user[slot] = u;
    endfunction

    // A request whose block is known only to lie between the last report and a few frames on.
    // The block of the last report can still be running when the request arrives, so it is a candidate.
    function void add_event(input user_track user, input int kind, input int slot, input bit [63:0] word0,
                            input bit [63:0] word1, input bit [63:0] word2, input realtime now);
      hypothesis grown[$];
      int span = int'((now - user.reference_time) / (512.0 * period_ns)) + 2;
      foreach (user.hypotheses[h]) begin
        hypothesis history = user.hypotheses[h];
        int lowest = history.last_block;
        foreach (history.event_block[k]) if (history.event_block[k] > lowest) lowest = history.event_block[k];
        if (lowest < history.blocks - 1) lowest = history.blocks - 1;
        for (int block = lowest; block <= history.last_block + 1 + span; block++) begin
          hypothesis variant = history.clone();
          variant.event_block.push_back(block);
          variant.event_kind.push_back(kind);
          variant.event_slot.push_back(slot);
          variant.event_word0.push_back(word0);
          variant.event_word1.push_back(word1);
          variant.event_word2.push_back(word2);
          if (block == variant.blocks - 1) apply_events(variant, block);
          grown.push_back(variant);
        end
      end
      if (grown.size() > MAX_HYPOTHESES) fail($sformatf("%s: %0d histories are too many", user.name, grown.size()));
      if (kind == EVENT_HANDOFF) follow(user, slot);
      user.hypotheses = grown;
    endfunction

    // Every block that the receiver must have finished and reported by now has its report.
    function void check_complete(input user_track user);
      int horizon = stream.now_index - 300;
      bit complete = 1'b0;
      if (user.failed || user.closed) return;
      foreach (user.hypotheses[h]) begin
        hypothesis history = user.hypotheses[h];
        bit missing = 1'b0;
        while (!history.ended && history.next_sample + 64 <= horizon) run_block(history);
        foreach (history.expected_start[k]) if (history.expected_start[k] + 64 <= horizon) missing = 1'b1;
        if (!missing) complete = 1'b1;
      end
      if (!complete) fail($sformatf("%s: a report that the model expects never came (%0d matched)", user.name,
                                    user.matched));
    endfunction

    function void check_all();
      int matched = 0;
      foreach (users[u]) begin
        check_complete(users[u]);
        matched += users[u].matched;
      end
      $display("%0d reports of %0d users matched the model", matched, users.size());
      for (int slot = 0; slot < 64; slot++)
        if (pending_reports[slot].size() > 0)
          fail($sformatf("%0d reports from slot %0d, which holds no user", pending_reports[slot].size(), slot));
    endfunction

    // Latency from a block's first sample to its report stays within a block and the queue's wait,
    // so every user is served once a frame and keeps its sub-band's rate. Only the first users count.
    function int full_rate_users(input int needed, input int counted);
      int count = 0;
      for (int u = 0; u < counted && u < users.size(); u++) begin
        user_track user = users[u];
        bit good = !user.failed && user.matched >= needed;
        if (user.matched >= 2 && user.latency_max - user.latency_min > 24.0) begin
          fail($sformatf("%s: report latency ranges from %0.1f to %0.1f sample times", user.name,
                         user.latency_min, user.latency_max));
          good = 1'b0;
        end
        if (user.matched >= 1 && user.latency_max > 300.0) begin
          fail($sformatf("%s: report latency of %0.1f sample times", user.name, user.latency_max));
          good = 1'b0;
        end
        if (good) count++;
      end
      return count;
    endfunction

    function bit all_reported(input int count);
      foreach (users[u])
        if (!users[u].closed && users[u].epoch == core_epoch && users[u].matched < count) return 0;
      return 1;
    endfunction
  endclass

endpackage

module dar_tb;
  import dar_pkg::*;
  import dar_model_pkg::*;
  import dar_tb_pkg::*;

  // REGISTER MAP
  localparam bit [11:0] REG_ID = 12'h000;
  localparam bit [11:0] REG_SCRATCH = 12'h004;
  localparam bit [11:0] REG_CTRL = 12'h008;
  localparam bit [11:0] REG_STATUS = 12'h00C;
  localparam bit [11:0] REG_THRESHOLD = 12'h010;
  localparam bit [11:0] REG_HOLDOFF = 12'h014;
  localparam bit [11:0] REG_CMD = 12'h018;
  localparam bit [11:0] REG_RESULT = 12'h01C;
  localparam bit [11:0] REG_REC_ADDR = 12'h020;
  localparam bit [11:0] REG_REC_LO = 12'h024;
  localparam bit [11:0] REG_REC_HI = 12'h028;
  localparam bit [11:0] REG_REC_CTRL = 12'h02C;
  localparam bit [11:0] REG_DIR_ADDR = 12'h030;
  localparam bit [11:0] REG_DIR_LO = 12'h034;
  localparam bit [11:0] REG_DIR_HI = 12'h038;
  localparam bit [11:0] REG_ARRIVALS = 12'h040;
  localparam bit [11:0] REG_ARRIVAL_DROPS = 12'h044;
  localparam bit [11:0] REG_QUEUE_DROPS = 12'h048;
  localparam bit [11:0] REG_FRAME_SLIPS = 12'h04C;
  localparam bit [11:0] REG_LINK_ERRORS = 12'h050;
  localparam bit [11:0] REG_IRQ_STATUS = 12'h054;
  localparam bit [11:0] REG_SLOT_MAP = 12'h060;

  localparam int CMD_RESERVE = 0;
  localparam int CMD_ACTIVATE = 1;
  localparam int CMD_FREE = 2;
  localparam int CMD_RELOAD = 3;
  localparam int CMD_REWRITE = 4;

  localparam bit [31:0] ID_VALUE = 32'h44415231;
  localparam int LATENCY_LIMIT = 108;          // detection bound in sample times
  localparam int LATENCY_MARGIN = 3;           // input capture and the irq synchronizer

  // PORTS
  logic smp_clk = 1'b0;
  logic smp_frame = 1'b0;
  logic [31:0] smp_data = '0;
  wire sym_clk;
  wire sym_valid;
  wire [15:0] sym_data;
  logic pclk = 1'b0;
  logic presetn = 1'b1;
  logic psel = 1'b0;
  logic penable = 1'b0;
  logic pwrite = 1'b0;
  logic [11:2] paddr = '0;
  logic [31:0] pwdata = '0;
  wire [31:0] prdata;
  wire pready;
  wire pslverr;
  wire irq;
  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;

  dar_top dut (.*);

  // RESULT KEEPING
  int errors = 0;
  string test_name = "workload";
  int seed = 1;
  sample_stream stream = new;
  report_checker scoreboard = new(stream);

  function automatic void fail(input string message);
    errors++;
    $display("[%0t] ERROR: %s", $time, message);
  endfunction

  function automatic void check(input bit condition, input string message);
    if (!condition) fail(message);
  endfunction

  task automatic finish_bench();
    int total = errors + stream.errors + scoreboard.errors;
    if (total == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d checks failed", total);
      $error("BENCH FAIL");
    end
    $finish;
  endtask

  // CLOCKS
  real period_ns = 9.765625;

  // The core clock can be held low while the reference, and so smp_clk, keeps running. A stop or restart
  // takes effect at the next edge of the reference, so clk never gets a short phase.
  logic clock_reference = 1'b0;
  bit core_clock_stopped = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    scoreboard.period_ns = period_ns;
    forever begin
      #(period_ns / 2.0);
      clock_reference = ~clock_reference;
      clk = clock_reference && !core_clock_stopped;
    end
  end

  // The sample clock is clk divided by two from the same reference, a third of a clk period behind.
  // It can be stopped, or held low for a few extra clk cycles, always in its low phase.
  bit sample_clock_stopped = 1'b0;
  int sample_clock_hold = 0;       // extra clk cycles of the next low phase
  bit sample_clock_high = 1'b0;    // the clk cycle after a rising edge
  bit sample_window = 1'b0;        // bus driven only inside its valid window, smp_clk high for 40%

  always @(posedge clock_reference) begin
    #(period_ns / 3.0);
    if (sample_clock_high) begin
      smp_clk = 1'b0;
      sample_clock_high = 1'b0;
    end else if (!(sample_clock_stopped || sample_clock_hold > 0)) begin
      smp_clk = 1'b1;
      sample_clock_high = 1'b1;
    end else if (sample_clock_hold > 0) begin
      sample_clock_hold--;
    end
  end

  // A short high phase puts the falling edge where the bus is not yet valid, so only the rising edge may
  // take a beat.
  always @(posedge smp_clk) begin
    if (sample_window) begin
      #(0.8 * period_ns);
      smp_clk = 1'b0;
    end
  end

  initial begin
    #7.3;
    forever begin
      #20.0;
      pclk = ~pclk;
    end
  end

  // SAMPLE DRIVER
  int beat = 0;
  bit slip_frame = 1'b0;           // put the next frame bit on pair 2
  bit withhold_frame = 1'b0;       // no frame bits at all

  // The bus holds its beat for 1.0 ns after a rising edge of smp_clk and carries the next one from 8.8 ns on.
  // Between the two it carries the complement of the old beat in a window run, and the old beat otherwise.
  localparam real SAMPLE_HOLD_NS = 1.0;
  localparam real SAMPLE_VALID_NS = 8.8;

  always @(posedge smp_clk) begin
    automatic int pair = beat % 4;
    automatic int time_index = beat / 4;
    if (sample_window) begin
      #(SAMPLE_HOLD_NS);
      smp_frame = !smp_frame;
      smp_data = ~smp_data;
      #(SAMPLE_VALID_NS - SAMPLE_HOLD_NS);
    end else begin
      #(SAMPLE_VALID_NS);
    end
    if (time_index >= stream.end_index) begin
      fail("sample stream ran past the test's part of the buffer");
      finish_bench();
    end
    if (pair == 0) stream.quantize(time_index, $realtime);
    smp_frame = !withhold_frame && (slip_frame ? (pair == 2) : (pair == 0));
    if (slip_frame && pair == 3) slip_frame = 1'b0;
    smp_data = {stream.sample_q[2 * pair + 1][time_index], stream.sample_i[2 * pair + 1][time_index],
                stream.sample_q[2 * pair][time_index], stream.sample_i[2 * pair][time_index]};
    beat++;
  end

  task automatic wait_sample(input int time_index);
    while (stream.now_index < time_index) @(negedge smp_clk);
  endtask

  // SAMPLE CLOCK GAPS
  // A low phase stretched by one clk cycle now and then gives the core the uneven beat spacing of a
  // sample clock that is not locked to clk. The gap moves over the four pairs.
  int gap_spacing = 0;             // sample times between gaps, 0 for none
  int gaps = 0;

  initial begin
    sample_window = $test$plusargs("sample_window");
    void'($value$plusargs("sample_gap=%d", gap_spacing));
    if (gap_spacing > 0) begin
      forever begin
        wait_sample(stream.now_index + gap_spacing);
        repeat (gaps % 4) @(negedge smp_clk);
        sample_clock_hold = 1;
        gaps++;
      end
    end
  end

  // BLOCK POSITION
  // Core cycles since rst_n rose. The partitions count their blocks from the synchronized reset a few
  // cycles later, so callers aim well inside a block.
  int core_cycles = 0;

  always @(posedge clk) core_cycles = rst_n ? core_cycles + 1 : 0;

  function automatic int frame_cycle();
    return core_cycles % 512;
  endfunction

  task automatic wait_block(input int block);
    do @(posedge clk); while (frame_cycle() != 64 * block);
  endtask

  // REPORT MONITOR
  bit [15:0] first_beat;
  bit have_first = 1'b0;
  bit in_core_reset = 1'b1;
  int report_count = 0;

  always @(negedge rst_n) have_first = 1'b0;

  // In test mode the output carries the scan chains, and sym_clk is clk. Until the first reset the
  // output stage holds its power-up state, so beats before then are not judged.
  always @(negedge sym_clk) begin
    if (test_mode) begin
      have_first = 1'b0;
    end else begin
      if (rst_n && !in_core_reset && $isunknown(sym_valid)) fail("sym_valid is unknown");
      if (sym_valid === 1'b1) begin
        if (!have_first) begin
          first_beat = sym_data;
          have_first = 1'b1;
        end else begin
          have_first = 1'b0;
          report_count++;
          if (!rst_n || in_core_reset) fail($sformatf("report 0x%04h%04h while the core is in reset", first_beat, sym_data));
          else scoreboard.report({first_beat, sym_data}, $realtime);
        end
      end else begin
        if (have_first && rst_n && !in_core_reset) fail("report with one beat");
        have_first = 1'b0;
      end
    end
  end

  // APB MASTER
  int apb_cycles;                  // access cycles of the last transfer

  // Starts a transfer at once: the caller must be at a rising edge of pclk.
  task automatic apb_now(input bit write, input bit [11:0] address, input bit [31:0] data,
                         output bit [31:0] read_data, output bit error, output bit aborted);
    psel <= 1'b1;
    penable <= 1'b0;
    pwrite <= write;
    paddr <= address[11:2];
    pwdata <= data;
    read_data = '0;
    error = 1'b0;
    aborted = 1'b0;
    apb_cycles = 0;
    @(posedge pclk);
    penable <= 1'b1;
    forever begin
      @(posedge pclk);
      apb_cycles++;
      if (!presetn) begin
        aborted = 1'b1;
        break;
      end
      if (pready === 1'b1) begin
        read_data = prdata;
        error = pslverr;
        break;
      end
      if (apb_cycles > 300) begin
        fail($sformatf("APB access to 0x%03h never completed", address));
        aborted = 1'b1;
        break;
      end
    end
    psel <= 1'b0;
    penable <= 1'b0;
  endtask

  // BUS OPERATIONS
  // Every sequence runs in the one process below, so the simulator builds it once and not at every call.
  localparam int OP_RAW = 0;
  localparam int OP_WRITE = 1;
  localparam int OP_READ = 2;
  localparam int OP_EXPECT = 3;
  localparam int OP_SLVERR = 4;
  localparam int OP_COMMAND = 5;
  localparam int OP_RESERVE = 6;
  localparam int OP_RECORD_WRITE = 7;
  localparam int OP_RECORD_READ = 8;
  localparam int OP_DIRECTORY = 9;
  localparam int OP_SLOT_STATE = 10;

  int request_op;
  bit request_write;
  bit [11:0] request_address;
  bit [63:0] request_data;
  bit [31:0] request_mask;
  int request_slot;
  int request_word;
  bit request_expect_error;
  bit request_now;
  string request_label;
  bit [63:0] result_data;
  bit result_error;
  bit result_aborted;
  int requests_issued = 0;
  int requests_done = 0;
  bit [31:0] record_high_written = 32'hFFFF_FFFF;

  task automatic access(input bit write, input bit [11:0] address, input bit [31:0] data, input bit expect_error,
                        output bit [31:0] read_data);
    bit error, aborted;
    apb_now(write, address, data, read_data, error, aborted);
    if (error != expect_error || aborted)
      fail($sformatf("%s of 0x%03h: pslverr %0d, expected %0d%s", write ? "write" : "read", address, error,
                     expect_error, aborted ? ", cut off" : ""));
    @(posedge pclk);
  endtask

  always begin
    bit [31:0] data, high;
    bit error, aborted;
    wait (requests_issued != requests_done);
    if (!request_now) @(posedge pclk);
    case (request_op)
      OP_RAW: begin
        apb_now(request_write, request_address, request_data[31:0], data, error, aborted);
        result_data = {32'd0, data};
        result_error = error;
        result_aborted = aborted;
      end
      OP_WRITE: access(1'b1, request_address, request_data[31:0], 1'b0, data);
      OP_READ: begin
        access(1'b0, request_address, '0, 1'b0, data);
        result_data = {32'd0, data};
      end
      OP_EXPECT: begin
        access(1'b0, request_address, '0, 1'b0, data);
        result_data = {32'd0, data};
        if ((data & request_mask) != (request_data[31:0] & request_mask))
          fail($sformatf("%sregister 0x%03h reads 0x%08h, expected 0x%08h under mask 0x%08h", request_label,
                         request_address, data, request_data[31:0], request_mask));
      end
      OP_SLVERR: begin
        apb_now(request_write, request_address, request_data[31:0], data, error, aborted);
        if (!error || aborted) fail({request_label, " did not complete with pslverr"});
      end
      OP_COMMAND: access(1'b1, REG_CMD, request_data[31:0], request_expect_error, data);
      OP_RESERVE: begin
        access(1'b1, REG_CMD, 32'(CMD_RESERVE), 1'b0, data);
        access(1'b0, REG_RESULT, '0, 1'b0, data);
        result_data = {32'd0, data};
      end
      OP_RECORD_WRITE: begin
        access(1'b1, REG_REC_ADDR, {21'd0, 3'(request_word), 2'd0, 6'(request_slot)}, 1'b0, data);
        access(1'b1, REG_REC_LO, request_data[31:0], 1'b0, data);
        if (request_data[63:32] != record_high_written) begin
          access(1'b1, REG_REC_HI, request_data[63:32], 1'b0, data);
          record_high_written = request_data[63:32];
        end
        access(1'b1, REG_REC_CTRL, 32'd1, request_expect_error, data);
      end
      OP_RECORD_READ: begin
        access(1'b1, REG_REC_ADDR, {21'd0, 3'(request_word), 2'd0, 6'(request_slot)}, 1'b0, data);
        access(1'b1, REG_REC_CTRL, 32'd0, 1'b0, data);
        access(1'b0, REG_REC_LO, '0, 1'b0, data);
        access(1'b0, REG_REC_HI, '0, 1'b0, high);
        record_high_written = high;
        result_data = {high, data};
      end
      OP_DIRECTORY: begin
        access(1'b1, REG_DIR_ADDR, 32'(request_slot), 1'b0, data);
        access(1'b0, REG_DIR_LO, '0, 1'b0, data);
        access(1'b0, REG_DIR_HI, '0, 1'b0, high);
        result_data = {high, data};
      end
      OP_SLOT_STATE: begin
        access(1'b0, REG_SLOT_MAP + 12'(4 * (request_slot / 16)), '0, 1'b0, data);
        if (data[2 * (request_slot % 16) +: 2] != request_data[1:0])
          fail($sformatf("%s: slot %0d is in state %0d, expected %0d", request_label, request_slot,
                         data[2 * (request_slot % 16) +: 2], request_data[1:0]));
      end
      default: fail("unknown bus operation");
    endcase
    requests_done++;
  end

  task automatic bus(input int op, input bit [11:0] address = '0, input bit [63:0] data = '0,
                     input bit [31:0] mask = '1, input int slot = 0, input int word = 0,
                     input bit expect_error = 1'b0, input bit write = 1'b0, input bit now = 1'b0,
                     input string label = "");
    request_op = op;
    request_address = address;
    request_data = data;
    request_mask = mask;
    request_slot = slot;
    request_word = word;
    request_expect_error = expect_error;
    request_write = write;
    request_now = now;
    request_label = label;
    requests_issued++;
    wait (requests_done == requests_issued);
  endtask

  task automatic apb_start(input bit write, input bit [11:0] address, input bit [31:0] data, input bit now,
                           output bit [31:0] read_data, output bit error, output bit aborted);
    bus(OP_RAW, address, {32'd0, data}, '1, 0, 0, 1'b0, write, now);
    read_data = result_data[31:0];
    error = result_error;
    aborted = result_aborted;
  endtask

  task automatic reg_write(input bit [11:0] address, input bit [31:0] data);
    bus(OP_WRITE, address, {32'd0, data});
  endtask

  task automatic reg_read(input bit [11:0] address, output bit [31:0] data);
    bus(OP_READ, address);
    data = result_data[31:0];
  endtask

  task automatic reg_expect(input bit [11:0] address, input bit [31:0] value, input bit [31:0] mask = '1);
    bus(OP_EXPECT, address, {32'd0, value}, mask);
  endtask

  task automatic expect_slverr(input bit write, input bit [11:0] address, input bit [31:0] data, input string label);
    bus(OP_SLVERR, address, {32'd0, data}, '1, 0, 0, 1'b0, write, 1'b0, label);
  endtask

  task automatic command(input int code, input int slot, input int link = 0, input bit expect_error = 1'b0);
    bus(OP_COMMAND, REG_CMD, {41'd0, 7'(link), 2'd0, 6'(slot), 5'd0, 3'(code)}, '1, slot, 0, expect_error);
  endtask

  task automatic reserve(output int slot, output bit valid);
    bus(OP_RESERVE);
    valid = result_data[6];
    slot = int'(result_data[5:0]);
  endtask

  task automatic record_write(input int slot, input int word, input bit [63:0] data, input bit expect_error = 1'b0);
    bus(OP_RECORD_WRITE, '0, data, '1, slot, word, expect_error);
  endtask

  task automatic record_read(input int slot, input int word, output bit [63:0] data);
    bus(OP_RECORD_READ, '0, '0, '1, slot, word);
    data = result_data;
  endtask

  task automatic directory_read(input int slot, output bit [63:0] data);
    bus(OP_DIRECTORY, '0, '0, '1, slot);
    data = result_data;
  endtask

  task automatic expect_slot_state(input int slot, input bit [1:0] state, input string label);
    bus(OP_SLOT_STATE, '0, {62'd0, state}, '1, slot, 0, 1'b0, 1'b0, 1'b0, label);
  endtask

  task automatic rewrite(input user_track user, input int slot, input bit [63:0] header);
    reg_write(REG_REC_LO, header[31:0]);
    reg_write(REG_REC_HI, header[63:32]);
    record_high_written = header[63:32];
    command(CMD_REWRITE, slot);
    scoreboard.add_event(user, EVENT_REWRITE, slot, header, '0, '0, $realtime);
  endtask

  // Reads words 1 to 6 of a live user's record between its reports and compares them with the model.
  task automatic check_record_words(input user_track user, input int slot, input int count);
    for (int k = 0; k < count; k++) begin
      int word = 1 + k % 6;
      int reports = user.matched;
      bit [63:0] value;
      while (user.matched == reports && !user.closed) @(negedge smp_clk);
      repeat (100) @(posedge clk);
      record_read(slot, word, value);
      check(scoreboard.record_matches(user, word, value),
            $sformatf("%s: record word %0d reads 0x%016h, which the model never held", user.name, word, value));
    end
  endtask

  // COMMON STEPS
  int slips_after_start = 0;

  task automatic wait_core_ready();
    bit [31:0] data;
    bit error, aborted;
    int tries = 0;
    do begin
      apb_start(1'b0, REG_STATUS, '0, 1'b0, data, error, aborted);
      tries++;
    end while ((error || aborted) && tries < 200);
    check(!error && !aborted, "core registers never came out of reset");
  endtask

  task automatic expect_reset_values();
    reg_expect(REG_STATUS, 32'h0000_0040, 32'h0000_7F7F);
    reg_expect(REG_CTRL, 0);
    reg_expect(REG_THRESHOLD, 32'h3FFF);
    reg_expect(REG_HOLDOFF, 256);
    reg_expect(REG_QUEUE_DROPS, 0);
    reg_expect(REG_ARRIVALS, 0);
    reg_expect(REG_ARRIVAL_DROPS, 0);
    reg_expect(REG_LINK_ERRORS, 0);
    reg_expect(REG_IRQ_STATUS, 0);
    for (int word = 0; word < 4; word++) reg_expect(REG_SLOT_MAP + 12'(4 * word), 0);
  endtask

  // Both resets fall just after time 0, so that flops on a clock that is stopped in reset see an edge.
  initial begin
    #1.0;
    rst_n = 1'b0;
    presetn = 1'b0;
  end

  task automatic start_up();
    bit [31:0] data;
    scoreboard.new_epoch();
    repeat (12) @(posedge clk);
    rst_n <= 1'b1;
    @(posedge pclk);
    presetn <= 1'b1;
    in_core_reset = 1'b0;
    repeat (2) @(posedge pclk);
    reg_expect(REG_ID, ID_VALUE);
    check(apb_cycles == 2, $sformatf("ID took %0d access cycles, expected one wait state", apb_cycles));
    reg_expect(REG_SCRATCH, 0);
    wait_core_ready();
    expect_reset_values();
    reg_read(REG_FRAME_SLIPS, data);
    slips_after_start = int'(data);
    check(data <= 3, $sformatf("%0d frame slips at start", data));
    check(irq === 1'b0, "irq is high after reset");
  endtask

  task automatic finish_checks();
    bit [31:0] data;
    reg_expect(REG_QUEUE_DROPS, 0);
    reg_read(REG_FRAME_SLIPS, data);
    check(int'(data) == slips_after_start, $sformatf("frame slips went from %0d to %0d", slips_after_start, data));
    scoreboard.check_all();
  endtask

  bit [63:0] host_header[64];      // last header that start_host_user wrote to each slot

  // One host user: header into a reserved slot once its signal has started, then activation.
  task automatic start_host_user(input string name, input int slot, input int band, input int start, input int code,
                                 input int select, input int octant_value, input int needed, output user_track user);
    bit [63:0] header;
    if (stream.now_index > start + 150) fail($sformatf("%s set up too late for its signal", name));
    wait_sample(start + 72);
    header = make_header(band, (start - scoreboard.delta_guess()) & 255, 0, octant_value, code, select);
    record_write(slot, 0, header);
    host_header[slot] = header;
    command(CMD_ACTIVATE, slot);
    user = scoreboard.add_user(name, slot, header, start, needed, $realtime);
  endtask

  // The limits of wait_reports and wait_delta count from the sample time at which the test began.
  int test_start = 0;

  task automatic wait_reports(input int count, input int limit_sample);
    while (!scoreboard.all_reported(count) && stream.now_index < test_start + limit_sample) @(negedge smp_clk);
    if (!scoreboard.all_reported(count))
      fail($sformatf("users still short of %0d reports at sample time %0d", count, stream.now_index));
  endtask

  task automatic wait_user(input user_track user, input int count, input int limit_sample);
    while (user.matched < count && !user.closed && stream.now_index < limit_sample) @(negedge smp_clk);
    check(user.matched >= count, $sformatf("%s has %0d reports, expected %0d", user.name, user.matched, count));
  endtask

  task automatic wait_delta(input int limit_sample);
    while (!scoreboard.delta_known && stream.now_index < test_start + limit_sample) @(negedge smp_clk);
    check(scoreboard.delta_known, "the receiver's sample time 0 was not found");
  endtask

  // Planned users and their signals.
  int plan_band[64];
  int plan_start[64];
  int plan_code[64];
  int plan_octant[64];
  int plan_select[64];

  function automatic void plan_users(input int count, input int first_start, input int spacing, input int select);
    for (int u = 0; u < count; u++) begin
      real phase = 6.283185307 * stream.random_uniform();
      real offset = (stream.random_uniform() - 0.5) * 0.0016;
      real amplitude = 8.0 + 8.0 * stream.random_uniform();
      plan_band[u] = u % 8;
      plan_start[u] = first_start + (u == 0 ? 0 : 380 + spacing * (u - 1));
      plan_code[u] = (u * 23 + 7 + seed) % 64;
      plan_select[u] = select;
      plan_octant[u] = int'(phase / 0.785398163) % 8;
      stream.add_user_signal(plan_band[u], plan_start[u], amplitude, offset, phase, plan_code[u], select);
    end
  endfunction

  // Reserves the slots and starts the planned users in them, user 0 first so that the offset is known early.
  task automatic start_planned_users(input int count, input int needed);
    int slot;
    bit valid;
    user_track user;
    reserve(slot, valid);
    check(valid && slot == 0, $sformatf("first reserve gave slot %0d, valid %0d", slot, valid));
    start_host_user("user 0", 0, plan_band[0], plan_start[0], plan_code[0], plan_select[0], plan_octant[0], needed, user);
    for (int u = 1; u < count; u++) begin
      if (u == 1 || u == count - 1) begin
        reserve(slot, valid);
        check(valid && slot == u, $sformatf("reserve %0d gave slot %0d, valid %0d", u, slot, valid));
      end else begin
        command(CMD_RESERVE, 0);
      end
    end
    for (int u = 1; u < count; u++)
      start_host_user($sformatf("user %0d", u), u, plan_band[u], plan_start[u], plan_code[u], plan_select[u],
                      plan_octant[u], needed, user);
  endtask

  // TESTS
  task automatic test_workload(input bit with_rewrites, input bit with_releases = 1'b0);
    int needed = with_rewrites || with_releases ? 10 : 16;
    int full;
    bit [31:0] data;
    start_up();
    plan_users(64, stream.now_index + 80, 22, 0);
    start_planned_users(64, needed);
    reserve_expect_none();
    reg_expect(REG_STATUS, 32'h0000_4000, 32'h0000_7F7F);
    if (with_rewrites) begin
      // rewrites under full load: new code indices, one new sub-band and one longer spreading factor
      wait_reports(3, 2600);
      for (int u = 0; u < 64; u += 9) begin
        bit [63:0] header = make_header(u == 18 ? (plan_band[u] + 1) % 8 : plan_band[u], 0, 0, 0,
                                        (plan_code[u] + 5) % 64, u == 27 ? 1 : 0);
        rewrite(scoreboard.users[u], u, header);
      end
    end
    if (!with_rewrites) begin
      check_record_words(scoreboard.users[3], 3, 6);
      check_record_words(scoreboard.users[60], 60, 6);
    end
    wait_reports(needed, 3600);

    // A release writes nothing back, so record 0 of every lane keeps the host's header after it.
    if (with_releases) begin
      for (int slot = 0; slot < 64; slot += 8) begin
        command(CMD_RELOAD, slot, 0);
        scoreboard.add_event(scoreboard.users[slot], EVENT_STOP, slot, '0, '0, '0, $realtime);
      end
      wait_sample(stream.now_index + 160);
      for (int slot = 0; slot < 64; slot += 8) begin
        bit [63:0] word0;
        expect_slot_state(slot, SLOT_FREE, "released slot");
        record_read(slot, 0, word0);
        check(word0 == host_header[slot], $sformatf("word 0 of released slot %0d reads 0x%016h, expected 0x%016h",
                                                    slot, word0, host_header[slot]));
      end
      lane_requests();
    end
    finish_checks();
    full = scoreboard.full_rate_users(needed, 64);
    $display("FIGURE full_rate_users %0d", full);
    $display("FIGURE cycles %0d", int'($realtime / period_ns));
    check(full == 64, $sformatf("only %0d of 64 users at full rate", full));
  endtask

  // Requests that meet an activation in the same lane, in every lane, with record 0 free and record 1 live.
  // Record 0 is activated in block 7 and released at once. Its next block does not begin with its current
  // state, so the release waits a frame and word 0 keeps the header. Then a rewrite of record 1 is
  // pending while record 0 is activated again, and it must still be applied.
  task automatic lane_requests();
    bit [63:0] rewritten[8];
    for (int lane = 0; lane < 8; lane++) begin
      int slot = 8 * lane;
      int given, start;
      bit valid;
      bit [63:0] header, word0;

      reserve(given, valid);
      check(valid && given == slot, $sformatf("reserve gave slot %0d, expected %0d", given, slot));
      header = make_header(plan_band[slot], (stream.now_index - 100 - scoreboard.delta) & 255, 0,
                           plan_octant[slot], plan_code[slot], 0);
      record_write(slot, 0, header);
      wait_block(7);
      command(CMD_ACTIVATE, slot);
      command(CMD_RELOAD, slot, 0);
      repeat (2) wait_block(2);
      record_read(slot, 0, word0);
      check(word0 == header, $sformatf("word 0 of slot %0d reads 0x%016h after its release, expected 0x%016h",
                                       slot, word0, header));

      // The two commands below enter the partition about 40 cycles apart, which must not span the end of block 1.
      reserve(given, valid);
      check(valid && given == slot, $sformatf("reserve gave slot %0d, expected %0d", given, slot));
      start = stream.now_index - 100;
      header = make_header(plan_band[slot], (start - scoreboard.delta) & 255, 0, plan_octant[slot], plan_code[slot], 0);
      record_write(slot, 0, header);
      if (frame_cycle() < 64 || frame_cycle() >= 448) wait_block(1);
      rewritten[lane] = make_header(plan_band[slot + 1], 0, 0, 0, (plan_code[slot + 1] + 5) % 64, 0);
      rewrite(scoreboard.users[slot + 1], slot + 1, rewritten[lane]);
      command(CMD_ACTIVATE, slot);
      void'(scoreboard.add_user($sformatf("user %0d again", slot), slot, header, start, 0, $realtime));
    end
    wait_sample(stream.now_index + 140);
    for (int lane = 0; lane < 8; lane++) begin
      bit [63:0] word0;
      record_read(8 * lane + 1, 0, word0);
      check(word0 == rewritten[lane], $sformatf("word 0 of slot %0d reads 0x%016h after a rewrite to 0x%016h",
                                                8 * lane + 1, word0, rewritten[lane]));
    end
  endtask

  task automatic reserve_expect_none();
    int slot;
    bit valid;
    reserve(slot, valid);
    check(!valid, "a reserve with no free slot returned a slot");
  endtask


  task automatic test_idle();
    int start_count;
    start_up();
    plan_users(16, stream.now_index + 20, 10, 0);
    reg_write(REG_CTRL, 32'h1);
    reg_expect(REG_THRESHOLD, 32'h3FFF);
    wait_sample(test_start + 200);
    start_count = report_count;
    $display("FIGURE idle_start_ns %0d", int'($realtime));
    repeat (4096) @(posedge clk);
    $display("FIGURE idle_end_ns %0d", int'($realtime));
    check(report_count == start_count, "reports while idle");
    reg_expect(REG_ARRIVALS, 0);
    reg_expect(REG_STATUS, 32'h0000_0040, 32'h0000_7F7F);
    finish_checks();
  endtask

  task automatic test_reset_core();
    user_track user;
    bit [31:0] data;
    bit error, aborted;
    int slot, failures, tries, taken_at, first_time;
    bit valid;
    start_up();
    plan_users(6, stream.now_index + 80, 20, 0);
    start_planned_users(6, 3);
    wait_reports(3, 1400);
    reg_write(REG_SCRATCH, 32'h0BAD_F00D);

    // core reset in the middle of an open core access
    fork
      begin
        @(posedge pclk);
        apb_now(1'b0, REG_STATUS, '0, data, error, aborted);
        check(error && !aborted, "a core access open when the core entered reset did not fail");
      end
      begin
        @(posedge pclk);
        @(posedge pclk);
        @(posedge pclk);
        #3.1;
        rst_n = 1'b0;
        in_core_reset = 1'b1;
      end
    join
    scoreboard.new_epoch();

    // in reset: core accesses fail at once, the pclk side works
    repeat (4) @(posedge pclk);
    apb_start(1'b1, REG_CTRL, 32'h301, 1'b0, data, error, aborted);
    check(error && apb_cycles <= 2, $sformatf("core write in reset: pslverr %0d after %0d cycles", error, apb_cycles));
    apb_start(1'b0, REG_STATUS, '0, 1'b0, data, error, aborted);
    check(error && apb_cycles <= 2, $sformatf("core read in reset: pslverr %0d after %0d cycles", error, apb_cycles));
    expect_slverr(1'b1, REG_CMD, 32'h0, "reserve in reset");
    reg_expect(REG_ID, ID_VALUE);
    reg_expect(REG_SCRATCH, 32'h0BAD_F00D);
    reg_write(REG_SCRATCH, 32'h1234_5678);
    reg_expect(REG_SCRATCH, 32'h1234_5678);
    repeat (20) @(posedge clk);
    check(sym_valid !== 1'b1, "sym_valid high in reset");

    // out of reset: poll back to back, the first access that passes must read the reset state
    @(posedge clk);
    rst_n <= 1'b1;
    in_core_reset = 1'b0;
    scoreboard.new_epoch();
    @(posedge pclk);
    failures = 0;
    forever begin
      apb_now(1'b0, REG_STATUS, '0, data, error, aborted);
      if (!error || aborted || failures > 200) break;
      failures++;
    end
    check(!error && !aborted, "core registers never came back");
    check(data[14:0] == 15'h0040, $sformatf("first STATUS after reset reads 0x%08h", data));
    expect_reset_values();
    reg_expect(REG_SCRATCH, 32'h1234_5678);
    reg_read(REG_FRAME_SLIPS, data);
    check(data <= 3, $sformatf("%0d frame slips after the core reset", data));

    // FIRST ACCESS AFTER A CORE RESET
    // One core reset for each start of a single write, from the first pclk cycle after rst_n rises on. Until
    // the core is seen out of reset the write fails after one wait state and has no effect. From the first
    // start that is taken, every later start must be taken too.
    taken_at = -1;
    for (int delay = 0; delay < 12 && (taken_at < 0 || delay < taken_at + 2); delay++) begin
      @(posedge pclk);
      #5.0;
      rst_n = 1'b0;
      in_core_reset = 1'b1;
      repeat (3) @(posedge pclk);
      #5.0;
      rst_n = 1'b1;
      in_core_reset = 1'b0;
      repeat (delay) @(posedge pclk);
      apb_now(1'b1, REG_THRESHOLD, 32'h200 + delay, data, error, aborted);
      check(!aborted, $sformatf("core write %0d pclk cycles after the core reset was cut off", delay));
      if (!error) begin
        if (taken_at < 0) taken_at = delay;
        reg_expect(REG_THRESHOLD, 32'h200 + delay);
      end else begin
        check(apb_cycles == 2, $sformatf("core write %0d pclk cycles after the core reset failed after %0d cycles",
                                         delay, apb_cycles));
        check(taken_at < 0, $sformatf("core write %0d pclk cycles after the core reset failed, one at %0d was taken",
                                      delay, taken_at));
        wait_core_ready();
        reg_expect(REG_THRESHOLD, 32'h3FFF);
      end
    end
    check(taken_at >= 0, "no core write in the first 12 pclk cycles after a core reset was taken");
    $display("[%0t] first core write taken when started %0d pclk cycles after rst_n rose", $time, taken_at);
    scoreboard.new_epoch();

    // Core resets with smp_clk stopped: no beat reaches the core, so FRAME_SLIPS stays 0. The first write
    // waits for the directory clear and must still take effect. It starts one to four pclk cycles after the
    // release, so that the wait ends in a different cycle of the APB request each time.
    withhold_frame = 1'b1;
    wait_sample(stream.now_index + 4);
    sample_clock_stopped = 1'b1;
    first_time = stream.now_index;
    for (int delay = 1; delay <= 4; delay++) begin
      rst_n = 1'b0;
      in_core_reset = 1'b1;
      repeat (4) @(posedge pclk);
      #5.0;
      rst_n = 1'b1;
      in_core_reset = 1'b0;
      repeat (delay) @(posedge pclk);
      tries = 0;
      do begin
        apb_now(1'b1, REG_THRESHOLD, 32'h100 + delay, data, error, aborted);
        tries++;
      end while ((error || aborted) && tries < 200);
      reg_expect(REG_THRESHOLD, 32'h100 + delay);
      reg_expect(REG_FRAME_SLIPS, 0);
    end
    sample_clock_stopped = 1'b0;
    withhold_frame = 1'b0;
    scoreboard.new_epoch();
    wait_sample(stream.now_index + 8);
    reg_read(REG_FRAME_SLIPS, data);
    check(data <= 3, $sformatf("%0d frame slips after smp_clk restarted", data));
    slips_after_start = int'(data);

    // a fresh user works again
    begin
      int start = stream.now_index + 30;
      stream.add_user_signal(2, start, 30.0, 0.0003, 0.4, 41, 0);
      reserve(slot, valid);
      check(valid && slot == 0, $sformatf("reserve after reset gave slot %0d", slot));
      start_host_user("user after reset", slot, 2, start, 41, 0, 0, 4, user);
      wait_user(user, 4, stream.now_index + 700);
      check_first_time("user after reset", first_time);
    end
    finish_checks();

    // a core reset in the middle of a report takes sym_valid low at once
    fork
      wait (sym_valid === 1'b1);
      wait_sample(stream.now_index + 300);
    join_any
    disable fork;
    check(sym_valid === 1'b1, "no report to cut with a core reset");
    rst_n = 1'b0;
    in_core_reset = 1'b1;
    #1.0;
    check(sym_valid === 1'b0, "sym_valid still high after the core reset");
  endtask

  // Sample time 0 of the receiver must fall on a beat that the FIFO took after the release.
  task automatic check_first_time(input string label, input int earliest);
    int limit = stream.now_index + 400;
    while (!scoreboard.delta_known && stream.now_index < limit) @(negedge smp_clk);
    check(scoreboard.delta_known, $sformatf("%s: the receiver's sample time 0 was not found", label));
    check(scoreboard.delta >= earliest, $sformatf("%s: sample time 0 is bench sample time %0d, before %0d",
                                                  label, scoreboard.delta, earliest));
    $display("[%0t] %s: sample time 0 is %0d sample times after the first that may be taken", $time, label,
             scoreboard.delta - earliest);
  endtask

  task automatic fresh_user(input string label, input int band, input int earliest);
    user_track user;
    bit [31:0] data;
    int slot;
    bit valid;
    int start = stream.now_index + 30;
    stream.add_user_signal(band, start, 30.0, -0.0002, 1.1, 17 + band, 0);
    reserve(slot, valid);
    check(valid && slot == 0, $sformatf("%s: reserve gave slot %0d, valid %0d", label, slot, valid));
    start_host_user(label, slot, band, start, 17 + band, 0, 1, 3, user);
    wait_user(user, 3, stream.now_index + 600);
    check_first_time(label, earliest);
    reg_read(REG_FRAME_SLIPS, data);
    check(data <= 3, $sformatf("%s: %0d frame slips", label, data));
    slips_after_start = int'(data);
  endtask

  task automatic test_reset_fifo();
    bit [31:0] data;
    bit error, aborted;
    int earliest, failures;
    start_up();
    plan_users(2, stream.now_index + 80, 20, 0);
    start_planned_users(2, 2);
    wait_reports(2, 1400);

    // CORE RESET WITH BOTH CLOCKS RUNNING
    rst_n = 1'b0;
    in_core_reset = 1'b1;
    scoreboard.new_epoch();
    repeat (8) @(posedge clk);
    rst_n = 1'b1;
    in_core_reset = 1'b0;
    earliest = stream.now_index;
    scoreboard.new_epoch();
    wait_core_ready();
    fresh_user("user after a core reset", 5, earliest);

    // READ SIDE HELD IN RESET
    // clk stops, so the core and the FIFO's read side stay in reset after rst_n rises, while the write side
    // is released and takes the sample clock of many beats. None of them may reach the core.
    core_clock_stopped = 1'b1;
    #(2.0 * period_ns);
    rst_n = 1'b0;
    in_core_reset = 1'b1;
    scoreboard.new_epoch();
    wait_sample(stream.now_index + 2);
    rst_n = 1'b1;
    apb_start(1'b0, REG_STATUS, '0, 1'b0, data, error, aborted);
    check(error && !aborted && apb_cycles == 2,
          $sformatf("core read with the core clock stopped: pslverr %0d after %0d cycles", error, apb_cycles));
    reg_write(REG_SCRATCH, 32'h0F1F_0001);
    reg_expect(REG_SCRATCH, 32'h0F1F_0001);
    wait_sample(stream.now_index + 4);

    // restart, then core reads back to back from the first pclk cycle
    // The clock restarts just after pair 0 of this sample time is taken at the input, so that beat and every
    // earlier one went by while the read side was in reset, and sample time 0 must come later.
    @(posedge smp_clk);
    earliest = stream.now_index + 1;
    core_clock_stopped = 1'b0;
    in_core_reset = 1'b0;
    scoreboard.new_epoch();
    @(posedge pclk);
    failures = 0;
    forever begin
      apb_now(1'b0, REG_STATUS, '0, data, error, aborted);
      if (!error || aborted || failures > 200) break;
      check(apb_cycles == 2, $sformatf("core read after the clock restart failed after %0d cycles", apb_cycles));
      failures++;
    end
    check(!error && !aborted, "core registers never came back after the clock restart");
    check(data[14:0] == 15'h0040, $sformatf("first STATUS after the clock restart reads 0x%08h", data));
    fresh_user("user after a held read side", 6, earliest);
    finish_checks();
  endtask

  task automatic test_reset_apb();
    bit [31:0] data;
    bit error, aborted;
    start_up();
    plan_users(6, stream.now_index + 80, 20, 0);
    start_planned_users(6, 6);
    wait_reports(2, 1400);
    reg_write(REG_SCRATCH, 32'hCAFE_0001);

    // APB reset in the middle of a core access, released with a transfer already set up
    fork
      begin
        @(posedge pclk);
        apb_now(1'b0, REG_STATUS, '0, data, error, aborted);
        check(aborted, "the transfer open at the APB reset was not cut off");
      end
      begin
        repeat (3) @(posedge pclk);
        #5.0;
        presetn = 1'b0;
      end
    join
    check(pready !== 1'b1 || psel === 1'b0, "pready high during the APB reset");
    repeat (6) @(posedge pclk);
    presetn <= 1'b1;
    apb_now(1'b0, REG_SCRATCH, '0, data, error, aborted);
    check(!error && !aborted && data == 0, $sformatf("first SCRATCH read after the APB reset: 0x%08h", data));
    reg_expect(REG_ID, ID_VALUE);
    reg_expect(REG_STATUS, 32'h0000_0600, 32'h0000_7F00);
    reg_write(REG_SCRATCH, 32'h0000_00A5);
    reg_expect(REG_SCRATCH, 32'h0000_00A5);

    // APB resets while a record read is under way in the core, at several points of the crossing.
    // The next core access must complete normally every time.
    for (int delay = 2; delay < 10; delay++) begin
      reg_write(REG_REC_ADDR, 32'h0000_0100);
      fork
        begin
          @(posedge pclk);
          apb_now(1'b1, REG_REC_CTRL, 32'h0, data, error, aborted);
        end
        begin
          @(posedge pclk);
          repeat (delay) @(posedge pclk);
          #5.0;
          presetn = 1'b0;
        end
      join
      repeat (4) @(posedge pclk);
      presetn <= 1'b1;
      repeat (2) @(posedge pclk);
      reg_expect(REG_REC_ADDR, 32'h0000_0100);
    end

    // Accesses set up in the first or the second pclk cycle after presetn rises. Core accesses wait for the
    // crossing and then complete normally.
    for (int step = 0; step < 6; step++) begin
      bit write = step % 2 == 0;
      int cycle = step < 4 ? 1 + step / 2 : step - 3;
      bit [11:0] address = step < 4 ? REG_THRESHOLD : REG_SCRATCH;
      bit [31:0] value = 32'h0100 + 32'(step / 2);
      @(posedge pclk);
      #5.0;
      presetn = 1'b0;
      repeat (3) @(posedge pclk);
      #5.0;
      presetn = 1'b1;
      if (cycle == 2) @(posedge pclk);
      apb_now(write, address, write ? value : 32'd0, data, error, aborted);
      check(!error && !aborted, $sformatf("%s of 0x%03h in pclk cycle %0d after the APB reset: pslverr %0d%s",
                                          write ? "write" : "read", address, cycle, error, aborted ? ", cut off" : ""));
      if (!write && address == REG_SCRATCH)
        check(data == 0, $sformatf("SCRATCH reads 0x%08h in pclk cycle %0d after the APB reset", data, cycle));
      else if (!write)
        check(data == value, $sformatf("THRESHOLD reads 0x%08h in pclk cycle %0d after the APB reset", data, cycle));
      if (write) reg_expect(address, value);
    end
    wait_reports(6, 2400);
    finish_checks();

    // In test mode sym_data[7:0] carries the scan chains. With scan_en high and the scan inputs held at 0,
    // it settles within 8192 shifts, more than any chain holds, and then stays put while the users report.
    begin
      bit [7:0] settled;
      int changes = 0;
      sample_clock_stopped = 1'b1;
      repeat (4) @(posedge clk);
      smp_frame = 1'b0;
      smp_data = '0;
      test_mode = 1'b1;
      scan_en = 1'b1;
      repeat (8192) @(posedge clk);
      @(negedge clk);
      settled = sym_data[7:0];
      repeat (2048) begin
        @(negedge clk);
        if (sym_data[7:0] !== settled) changes++;
      end
      check(changes == 0, $sformatf("sym_data[7:0] changed %0d times during a scan shift", changes));
    end
  endtask

  // One detection: waits for irq, then checks count, directory, record word 0 and the detector's arithmetic.
  task automatic expect_arrivals(input int bands[$], input int start, input int slots[$], input int threshold,
                                 input int arrivals_before, input int needed, output user_track claimed[$]);
    bit [31:0] data;
    bit [63:0] entry, word0;
    realtime rise;
    fork
      begin
        wait (irq === 1'b1);
      end
      begin
        wait_sample(start + LATENCY_LIMIT + LATENCY_MARGIN + 40);
      end
    join_any
    disable fork;
    rise = $realtime;
    check(irq === 1'b1, $sformatf("no arrival interrupt for the preamble at sample time %0d", start));
    check(rise - stream.drive_time[start] <= (LATENCY_LIMIT + LATENCY_MARGIN) * 8.0 * period_ns,
          $sformatf("arrival reported %0.1f sample times after the preamble began",
                    (rise - stream.drive_time[start]) / (8.0 * period_ns)));
    reg_expect(REG_IRQ_STATUS, 32'h1, 32'h1);
    reg_write(REG_IRQ_STATUS, 32'h1);
    reg_expect(REG_IRQ_STATUS, 32'h0, 32'h1);
    repeat (4) @(posedge pclk);
    check(irq === 1'b0, "irq stays high after IRQ_STATUS was cleared");
    reg_expect(REG_ARRIVALS, arrivals_before + bands.size());
    foreach (bands[b]) begin
      int slot = slots[b];
      int time_index, phase_index, tau0, window_start, best_phase, metric, value_i, value_q;
      byte window_i[32], window_q[32];
      directory_read(slot, entry);
      record_read(slot, 0, word0);
      check(entry[63:62] == SLOT_LIVE, $sformatf("directory of claimed slot %0d shows state %0d", slot, entry[63:62]));
      check(entry[27:0] == word0[27:0], $sformatf("directory 0x%07h and record word 0 0x%07h of slot %0d differ",
                                                  entry[27:0], word0[27:0], slot));
      check(word0[63:28] == 0, $sformatf("record word 0 of slot %0d has bits above 27", slot));
      check(int'(entry[2:0]) == bands[b], $sformatf("slot %0d claimed for sub-band %0d, expected %0d", slot,
                                                    entry[2:0], bands[b]));
      check(int'(entry[24:19]) == slot, $sformatf("code index %0d in slot %0d", entry[24:19], slot));
      check(entry[27:25] == 0, "spreading select of an arrival is not CTRL's");
      time_index = int'(entry[10:3]);
      phase_index = int'(entry[15:11]);
      check(((time_index + scoreboard.delta - start) % 32 + 32) % 32 == 0,
            $sformatf("slot %0d time index %0d is not the preamble start modulo 32", slot, time_index));
      tau0 = scoreboard.bench_time((time_index - ((32 - phase_index) % 32) + 256) % 256, scoreboard.delta, start + 48);
      check(tau0 > start - 32 && tau0 < start + 128, $sformatf("window at %0d for a preamble at %0d", tau0, start));
      for (int n = 0; n < 32; n++) begin
        window_i[n] = stream.sample_i[bands[b]][tau0 + n];
        window_q[n] = stream.sample_q[bands[b]][tau0 + n];
      end
      detect_group(window_i, window_q, phase_index / 8, best_phase, metric, value_i, value_q);
      check(best_phase == phase_index, $sformatf("slot %0d: phase %0d, the model finds %0d", slot, phase_index,
                                                 best_phase));
      check(metric >= threshold, $sformatf("slot %0d: metric %0d under the threshold", slot, metric));
      check(int'(entry[18:16]) == octant(value_i, value_q),
            $sformatf("slot %0d: octant %0d, the model finds %0d", slot, entry[18:16], octant(value_i, value_q)));
      claimed.push_back(scoreboard.add_user($sformatf("arrival in slot %0d", slot), slot, word0, start + 64, needed, $realtime));
    end
  endtask

  task automatic test_arrivals();
    user_track claimed[$], more[$], user;
    int slot;
    bit valid;
    bit [31:0] data;
    int start;
    start_up();
    plan_users(5, stream.now_index + 80, 20, 0);
    start_planned_users(5, 4);
    reserve(slot, valid);
    check(valid && slot == 5, "staging slot is not 5");
    record_write(5, 0, make_header(plan_band[1], 0, 0, plan_octant[1], plan_code[1], 0));
    record_write(5, 1, 64'd0);
    record_write(5, 2, {32'd0, 7'd0, CODE_NOMINAL});
    wait_delta(1200);
    reg_write(REG_THRESHOLD, 1200);
    reg_write(REG_CTRL, 32'h101);

    // both sub-bands of pair 1 in one pass, with a handoff of slot 1 into slot 5 pending in the same bank
    start = stream.now_index + 40;
    stream.add_preamble(2, start, 50.0, 0.3);
    stream.add_preamble(3, start, 50.0, 2.5);
    wait_sample(start + 60);
    command(CMD_RELOAD, 1, 64 + 5);
    scoreboard.add_event(scoreboard.users[1], EVENT_HANDOFF, 5, make_header(plan_band[1], 0, 0, plan_octant[1], plan_code[1], 0),
                      64'd0, {32'd0, 7'd0, CODE_NOMINAL}, $realtime);
    expect_arrivals('{2, 3}, start, '{6, 7}, 1200, 0, 3, claimed);
    expect_slot_state(5, SLOT_LIVE, "handoff target");
    expect_slot_state(1, SLOT_FREE, "handed-over slot");
    wait_user(claimed[1], 3, stream.now_index + 800);
    command(CMD_FREE, 6);
    scoreboard.add_event(claimed[0], EVENT_STOP, 6, '0, '0, '0, $realtime);
    command(CMD_FREE, 7);
    scoreboard.add_event(claimed[1], EVENT_STOP, 7, '0, '0, '0, $realtime);

    // another block phase, then holdoff: a repeat inside 256 sample times is not reported
    start = stream.now_index + 45;
    stream.add_preamble(5, start, 45.0, 4.0);
    stream.add_preamble(5, start + 136, 45.0, 4.0);
    expect_arrivals('{5}, start, '{1}, 1200, 2, 2, more);
    wait_sample(start + 136 + 128 + 60);
    reg_expect(REG_ARRIVALS, 3);
    start = stream.now_index + 30;
    stream.add_preamble(5, start, 45.0, 1.0);
    expect_arrivals('{5}, start, '{6}, 1200, 3, 2, more);

    // no free slot: the arrival is dropped and counted
    reg_write(REG_CTRL, 32'h201);
    do reserve(slot, valid); while (valid);
    reg_expect(REG_STATUS, 32'h0, 32'h7F);
    start = stream.now_index + 30;
    stream.add_preamble(0, start, 50.0, 0.0);
    wait_sample(start + LATENCY_LIMIT + 20);
    reg_expect(REG_ARRIVAL_DROPS, 1);
    reg_expect(REG_ARRIVALS, 4);
    reg_expect(REG_IRQ_STATUS, 32'h2, 32'h2);
    check(irq === 1'b1, "no drop interrupt");
    reg_write(REG_IRQ_STATUS, 32'h3);
    foreach (more[u]) wait_user(more[u], 2, stream.now_index + 600);
    finish_checks();
  endtask

  // Reserves slots up to the wanted one. Those taken on the way stay staged and are added to held.
  task automatic reserve_up_to(input int wanted, inout int held[$]);
    int slot;
    bit valid;
    do begin
      reserve(slot, valid);
      if (valid && slot != wanted) held.push_back(slot);
    end while (valid && slot < wanted);
    check(valid && slot == wanted, $sformatf("staging reserve gave slot %0d, expected %0d", slot, wanted));
  endtask

  // Hands user 0 over into a reserved slot. Its staged words read back as written before the handoff.
  task automatic hand_over(input int source, input int target);
    user_track user = scoreboard.users[0];
    int partial_count = user.partial_reports;
    bit [63:0] words[3], value;
    expect_slot_state(target, SLOT_STAGED, "reserved slot");
    words[0] = make_header(plan_band[0], 0, 0, 0, plan_code[0], 0);
    words[1] = 64'd0;
    words[2] = {32'd0, 7'd0, CODE_NOMINAL};
    foreach (words[word]) record_write(target, word, words[word]);
    foreach (words[word]) begin
      record_read(target, word, value);
      check(value == words[word], $sformatf("staged word %0d of slot %0d reads 0x%016h", word, target, value));
    end
    command(CMD_RELOAD, source, 64 + target);
    scoreboard.add_event(user, EVENT_HANDOFF, target, words[0], words[1], words[2], $realtime);
    wait_user(user, user.matched + 2, stream.now_index + 600);
    check(user.partial_reports == partial_count + 1, "a handoff did not give exactly one partial report");
    check(user.last_slot == target, $sformatf("user 0 does not report from slot %0d", target));
    expect_slot_state(source, SLOT_FREE, "slot after its handoff");
    expect_slot_state(target, SLOT_LIVE, "slot after taking a handoff");
  endtask

  task automatic test_link();
    user_track claimed[$];
    int slot;
    bit valid;
    bit [31:0] data;
    int start;
    int held[$];
    bit [63:0] word0, word2;
    start_up();
    plan_users(4, stream.now_index + 80, 20, 0);
    start_planned_users(4, 4);
    wait_reports(2, 1200);
    word2 = {32'd0, 7'd0, CODE_NOMINAL};

    // repeated handoffs of user 0 between slots 4 and 0, each with a partial first report
    for (int round = 0; round < 3; round++) begin
      int target = round % 2 == 0 ? 4 : 0;
      reserve(slot, valid);
      check(valid && slot == target, $sformatf("staging reserve gave slot %0d, expected %0d", slot, target));
      hand_over(4 - target, target);
    end

    // null link releases, a link to a slot that is not staged frees the slot and counts
    command(CMD_RELOAD, 1, 0);
    scoreboard.add_event(scoreboard.users[1], EVENT_STOP, 1, '0, '0, '0, $realtime);
    command(CMD_RELOAD, 2, 64 + 60);
    scoreboard.add_event(scoreboard.users[2], EVENT_STOP, 2, '0, '0, '0, $realtime);
    command(CMD_RELOAD, 50, 64 + 5, 1'b1);
    command(CMD_REWRITE, 51, 0, 1'b1);
    command(CMD_ACTIVATE, 52, 0, 1'b1);
    repeat (2) @(posedge pclk);
    wait_sample(stream.now_index + 160);
    expect_slot_state(1, SLOT_FREE, "released slot");
    expect_slot_state(2, SLOT_FREE, "slot with a bad link");
    reg_expect(REG_LINK_ERRORS, 1);

    // an arrival while a replacement is staged takes another slot
    reserve(slot, valid);
    check(valid && slot == 0, $sformatf("staging reserve gave slot %0d", slot));
    word0 = make_header(plan_band[3], 0, 0, 0, plan_code[3], 0);
    record_write(0, 0, word0);
    record_write(0, 1, 64'd0);
    record_write(0, 2, word2);
    reg_write(REG_THRESHOLD, 1200);
    reg_write(REG_CTRL, 32'h101);
    start = stream.now_index + 30;
    stream.add_preamble(6, start, 50.0, 5.0);
    expect_arrivals('{6}, start, '{1}, 1200, 0, 2, claimed);
    expect_slot_state(0, SLOT_STAGED, "staged slot during an arrival");
    command(CMD_RELOAD, 3, 64 + 0);
    scoreboard.add_event(scoreboard.users[3], EVENT_HANDOFF, 0, word0, 64'd0, word2, $realtime);
    wait_user(scoreboard.users[3], scoreboard.users[3].matched + 2, stream.now_index + 600);
    check(scoreboard.users[3].last_slot == 0, "user 3 does not report from slot 0");
    wait_user(claimed[0], 2, stream.now_index + 600);

    // user 0 on into lane 1 of partition 0, then twice within partition 1
    reg_write(REG_CTRL, 32'h0);
    reserve_up_to(8, held);
    hand_over(4, 8);
    reserve_up_to(16, held);
    hand_over(8, 16);
    reserve_up_to(17, held);
    hand_over(16, 17);
    foreach (held[k]) command(CMD_FREE, held[k]);
    finish_checks();
  endtask

  task automatic test_regs();
    bit [31:0] data;
    bit error, aborted;
    int slot;
    bit valid;
    bit [63:0] entry, header;
    user_track user;
    start_up();

    // pclk side
    reg_write(REG_SCRATCH, 32'hFFFF_FFFF);
    reg_expect(REG_SCRATCH, 32'hFFFF_FFFF);
    reg_write(REG_SCRATCH, 32'h5A5A_0F0F);
    reg_expect(REG_SCRATCH, 32'h5A5A_0F0F);
    expect_slverr(1'b0, 12'h03C, '0, "read of an unlisted address");
    expect_slverr(1'b1, 12'h058, '0, "write of an unlisted address");
    expect_slverr(1'b0, 12'h070, '0, "read past SLOT_MAP3");

    // read-write fields and reserved bits
    reg_write(REG_CTRL, 32'hFFFF_FFFF);
    reg_expect(REG_CTRL, 32'h0000_030F);
    reg_write(REG_CTRL, 32'h0);
    reg_write(REG_THRESHOLD, 32'hFFFF_FFFF);
    reg_expect(REG_THRESHOLD, 32'h3FFF);
    reg_write(REG_THRESHOLD, 32'h1234);
    reg_expect(REG_THRESHOLD, 32'h1234);
    reg_write(REG_HOLDOFF, 32'hFFFF_FC05);
    reg_expect(REG_HOLDOFF, 32'h005);
    reg_write(REG_HOLDOFF, 256);
    reg_write(REG_REC_ADDR, 32'hFFFF_FFFF);
    reg_expect(REG_REC_ADDR, 32'h0000_073F);
    reg_write(REG_REC_LO, 32'h8765_4321);
    reg_expect(REG_REC_LO, 32'h8765_4321);
    reg_write(REG_REC_HI, 32'hFEDC_BA98);
    reg_expect(REG_REC_HI, 32'hFEDC_BA98);
    record_high_written = 32'hFEDC_BA98;
    reg_write(REG_DIR_ADDR, 32'hFFFF_FFFF);
    reg_expect(REG_DIR_ADDR, 32'h3F);
    reg_expect(REG_RESULT, 0, 32'h40);

    // read-only registers ignore writes, write-only ones read 0, unused commands fail
    reg_write(REG_STATUS, 32'h0);
    reg_expect(REG_STATUS, 32'h0000_0040, 32'h7F7F);
    reg_write(REG_ARRIVALS, 32'h1234);
    reg_expect(REG_ARRIVALS, 0);
    reg_write(REG_RESULT, 32'h7F);
    reg_expect(REG_RESULT, 0, 32'h40);
    reg_expect(REG_CMD, 0);
    reg_expect(REG_REC_CTRL, 0);
    for (int code = 5; code < 8; code++) command(code, 0, 0, 1'b1);

    // slot map, states and commands that must fail
    reserve(slot, valid);
    check(valid && slot == 0, "first reserve");
    reserve(slot, valid);
    check(valid && slot == 1, "second reserve");
    command(CMD_ACTIVATE, 2, 0, 1'b1);
    command(CMD_RELOAD, 0, 0, 1'b1);
    command(CMD_REWRITE, 1, 0, 1'b1);
    record_write(0, 0, make_header(3, 17, 9, 5, 44, 2));
    directory_read(0, entry);
    check(entry == {2'(SLOT_STAGED), 34'd0, make_header(3, 17, 9, 5, 44, 2)[27:0]},
          $sformatf("directory of staged slot 0 reads 0x%016h", entry));
    record_write(0, 3, 64'h0000_00AB_0000_0001);
    record_read(0, 0, entry);
    check(entry == make_header(3, 17, 9, 5, 44, 2), $sformatf("record word 0 of slot 0 reads 0x%016h", entry));
    record_read(0, 1, entry);
    record_write(0, 1, 64'h1111_2222_3333_4444);
    record_read(0, 1, entry);
    check(entry == 64'h1111_2222_3333_4444, $sformatf("record word 1 of slot 0 reads 0x%016h", entry));
    reg_expect(REG_SLOT_MAP, 32'h0000_0005);
    reg_expect(REG_STATUS, 32'h0000_003E, 32'h7F7F);
    command(CMD_FREE, 1);
    reg_expect(REG_SLOT_MAP, 32'h0000_0001);
    header = make_header(3, (stream.now_index - 120 - scoreboard.delta_guess()) & 255, 9, 5, 44, 2);
    record_write(0, 0, header);
    command(CMD_ACTIVATE, 0);
    user = scoreboard.add_user("user in slot 0", 0, header, stream.now_index - 120, 0, $realtime);
    reg_expect(REG_SLOT_MAP, 32'h0000_0002);
    reg_expect(REG_STATUS, 32'h0000_013F, 32'h7F7F);
    record_write(0, 1, 64'd5, 1'b1);
    directory_read(0, entry);
    check(entry[63:62] == SLOT_LIVE, "directory of live slot 0 does not show it live");
    command(CMD_FREE, 0);
    scoreboard.add_event(user, EVENT_STOP, 0, '0, '0, '0, $realtime);
    wait_sample(stream.now_index + 80);
    reg_expect(REG_SLOT_MAP, 32'h0);

    // slots 16 and up read through the other map words
    for (int k = 0; k < 18; k++) command(CMD_RESERVE, 0);
    reg_expect(REG_SLOT_MAP, 32'h5555_5555);
    reg_expect(REG_SLOT_MAP + 4, 32'h0000_0005);
    reg_expect(REG_STATUS, 32'h0000_002E, 32'h7F7F);
    for (int k = 0; k < 18; k++) command(CMD_FREE, k);

    // interrupts: a dropped arrival with the drop interrupt enabled
    reg_write(REG_THRESHOLD, 0);
    reg_write(REG_CTRL, 32'h200);
    repeat (8) @(posedge pclk);
    check(irq === 1'b0, "irq high with no event");
    reg_write(REG_CTRL, 32'h0);
    reg_write(REG_THRESHOLD, 32'h3FFF);

    // a frame bit on the wrong pair counts a slip
    slip_frame = 1'b1;
    wait_sample(stream.now_index + 4);
    repeat (8) @(posedge pclk);
    reg_read(REG_FRAME_SLIPS, data);
    check(int'(data) > slips_after_start, "a frame bit on pair 2 was not counted as a slip");
    slips_after_start = int'(data);
    finish_checks();
  endtask

  task automatic test_spreading();
    // SF 128, 256, 512 and select 6, which acts as 4 (1024 chips)
    int selects[6] = '{1, 1, 2, 2, 3, 6};
    int slot;
    bit valid;
    user_track user;
    start_up();
    for (int u = 0; u < 6; u++) begin
      real phase = 6.283185307 * stream.random_uniform();
      plan_band[u] = (3 * u + 1) % 8;
      plan_start[u] = stream.now_index + 80 + (u == 0 ? 0 : 380 + 20 * (u - 1));
      plan_code[u] = (u * 29 + 3) % 64;
      plan_select[u] = selects[u];
      plan_octant[u] = int'(phase / 0.785398163) % 8;
      stream.add_user_signal(plan_band[u], plan_start[u], 20.0, 0.0002 * (u - 3), phase, plan_code[u], selects[u]);
    end
    start_planned_users(6, 1);
    for (int u = 0; u < 2; u++) check_record_words(scoreboard.users[u], u, 6);
    foreach (scoreboard.users[u]) wait_user(scoreboard.users[u], u == 5 ? 1 : 2, test_start + 3000);
    foreach (scoreboard.users[u]) check(scoreboard.users[u].matched >= 1, $sformatf("%s has no report", scoreboard.users[u].name));
    finish_checks();
  endtask

  // SLOT MAP AND COUNTS
  bit [1:0] map_state[64];         // SLOT_MAP as last read

  task automatic read_slot_map();
    bit [31:0] data;
    for (int word = 0; word < 4; word++) begin
      reg_read(REG_SLOT_MAP + 12'(4 * word), data);
      for (int k = 0; k < 16; k++) map_state[16 * word + k] = data[2 * k +: 2];
    end
  endtask

  // SLOT_MAP and STATUS agree on the counts, and every slot is free, staged or live.
  task automatic expect_slot_counts(input int free_slots, input int staged_slots, input int live_slots,
                                    input string label);
    int counted[4] = '{0, 0, 0, 0};
    bit [31:0] status;
    read_slot_map();
    foreach (map_state[k]) counted[map_state[k]]++;
    reg_read(REG_STATUS, status);
    check(counted[0] + counted[1] + counted[2] == 64,
          $sformatf("%s: free, staged and live slots add to %0d", label, counted[0] + counted[1] + counted[2]));
    check(counted[0] == free_slots && counted[1] == staged_slots && counted[2] == live_slots,
          $sformatf("%s: SLOT_MAP has %0d free, %0d staged, %0d live, expected %0d, %0d, %0d", label, counted[0],
                    counted[1], counted[2], free_slots, staged_slots, live_slots));
    check(int'(status[6:0]) == counted[0] && int'(status[14:8]) == counted[2],
          $sformatf("%s: STATUS reads %0d free and %0d live, SLOT_MAP %0d and %0d", label, status[6:0],
                    status[14:8], counted[0], counted[2]));
  endtask

  // Slots that were free in previous_map and are live now were claimed by arrivals. Each becomes a user of the
  // scoreboard, and its directory entry is returned.
  task automatic adopt_claims(input bit [1:0] previous_map[64], input int reference, input int needed,
                              output int slots[$], output bit [63:0] entries[$], output user_track users[$]);
    read_slot_map();
    slots.delete();
    entries.delete();
    users.delete();
    for (int slot = 0; slot < 64; slot++) begin
      bit [63:0] entry;
      if (previous_map[slot] != SLOT_FREE || map_state[slot] != SLOT_LIVE) continue;
      directory_read(slot, entry);
      slots.push_back(slot);
      entries.push_back(entry);
      users.push_back(scoreboard.add_user($sformatf("arrival in slot %0d", slot), slot, {36'd0, entry[27:0]},
                                          reference, needed, $realtime));
    end
  endtask

  // DIRECTORY
  // Every entry reads zero after the clear that follows a core reset, whatever the memory held, and then
  // keeps the last header that a record write to word 0 gave it. A second clear would wipe them again.
  task automatic test_directory();
    bit [63:0] entry;
    bit [63:0] headers[64];
    start_up();
    for (int slot = 0; slot < 64; slot++) begin
      directory_read(slot, entry);
      check(entry == 0, $sformatf("directory of slot %0d reads 0x%016h after the clear", slot, entry));
    end

    for (int slot = 0; slot < 64; slot++) begin
      headers[slot] = {36'd0, 28'(stream.random_word())};
      record_write(slot, 0, headers[slot]);
    end
    for (int slot = 0; slot < 64; slot++) begin
      directory_read(slot, entry);
      check(entry == headers[slot], $sformatf("directory of slot %0d reads 0x%016h, expected 0x%016h", slot, entry,
                                              headers[slot]));
    end
    finish_checks();
  endtask

  // HANDOFFS BETWEEN LANES
  // User 0 moves through record 0 of lanes in every partition, so its lag stays put, and each partition
  // takes handoffs from both lanes of the others. Every other slot stays staged, the one just left
  // included.
  task automatic test_handoff_lanes();
    int targets[$] = '{8, 24, 0, 40, 8, 56, 0, 16, 8, 32, 0, 48, 8};
    int source = 0;
    int slot;
    bit valid;
    start_up();
    plan_users(1, stream.now_index + 80, 20, 0);
    start_planned_users(1, 4);
    for (int k = 1; k < 64; k++) command(CMD_RESERVE, 0);
    wait_reports(2, 1200);

    foreach (targets[k]) begin
      hand_over(source, targets[k]);
      reserve(slot, valid);
      check(valid && slot == source, $sformatf("staging reserve gave slot %0d, expected %0d", slot, source));
      source = targets[k];
    end
    finish_checks();
  endtask

  // HANDOFFS AT ONCE
  // Users in record 0 of lane 0 of partitions 0 to 2 hand over at the end of the same block, so that the top
  // sends each handoff right behind the one before. Every user stays in record 0, so its lag stays put.
  task automatic test_handoff_burst();
    int sources[3] = '{0, 16, 32};
    int rounds[$][3] = '{'{24, 40, 8}, '{0, 16, 32}, '{24, 56, 8}};
    user_track user;
    int slot;
    bit valid;
    start_up();
    plan_users(3, stream.now_index + 400, 20, 0);
    for (int k = 0; k < 64; k++) command(CMD_RESERVE, 0);
    foreach (sources[u])
      start_host_user($sformatf("user %0d", u), sources[u], plan_band[u], plan_start[u], plan_code[u], plan_select[u],
                      plan_octant[u], 4, user);
    wait_reports(2, 1800);

    foreach (rounds[r]) begin
      int matched[3];
      foreach (sources[u]) begin
        bit [63:0] words[3];
        int target = rounds[r][u];
        expect_slot_state(target, SLOT_STAGED, "reserved slot");
        words[0] = make_header(plan_band[u], 0, 0, 0, plan_code[u], 0);
        words[1] = 64'd0;
        words[2] = {32'd0, 7'd0, CODE_NOMINAL};
        foreach (words[word]) record_write(target, word, words[word]);
      end
      wait_block(1);
      foreach (sources[u]) begin
        int target = rounds[r][u];
        command(CMD_RELOAD, sources[u], 64 + target);
        scoreboard.add_event(scoreboard.users[u], EVENT_HANDOFF, target,
                             make_header(plan_band[u], 0, 0, 0, plan_code[u], 0), 64'd0,
                             {32'd0, 7'd0, CODE_NOMINAL}, $realtime);
        matched[u] = scoreboard.users[u].matched;
      end
      foreach (sources[u]) begin
        wait_user(scoreboard.users[u], matched[u] + 2, stream.now_index + 600);
        check(scoreboard.users[u].last_slot == rounds[r][u],
              $sformatf("user %0d does not report from slot %0d", u, rounds[r][u]));
        expect_slot_state(rounds[r][u], SLOT_LIVE, "slot after taking a handoff");
        reserve(slot, valid);
        check(valid && slot inside {sources[0], sources[1], sources[2]},
              $sformatf("staging reserve gave slot %0d", slot));
      end
      foreach (sources[u]) sources[u] = rounds[r][u];
    end
    finish_checks();
  endtask

  // A NEW USER IN A REUSED SLOT
  // Slot 5 is released by a null link after its user has run long enough for the loop filter to leave rate
  // words of its own. An arrival then claims slot 5, and its user must start from its header alone.
  task automatic test_slot_reuse();
    user_track claimed[$];
    bit [63:0] word1, word2;
    int start;
    start_up();
    record_read(5, 1, word1);
    record_read(5, 2, word2);
    $display("slot 5 before any user: word 1 0x%016h, word 2 0x%016h", word1, word2);
    plan_users(6, stream.now_index + 80, 20, 0);
    start_planned_users(6, 4);
    wait_reports(4, 1600);
    record_read(5, 1, word1);
    record_read(5, 2, word2);
    $display("slot 5 of its first user: word 1 0x%016h, word 2 0x%016h", word1, word2);
    check(word1 != 0 && word2 != {32'd0, 7'd0, CODE_NOMINAL}, "the first user of slot 5 left no rate words of its own");

    command(CMD_RELOAD, 5, 0);
    scoreboard.add_event(scoreboard.users[5], EVENT_STOP, 5, '0, '0, '0, $realtime);
    wait_sample(stream.now_index + 160);
    expect_slot_state(5, SLOT_FREE, "released slot");
    expect_slot_counts(59, 0, 5, "after the release");

    // new user on sub-band 6: preamble, then data on code 5 with a carrier offset
    reg_write(REG_THRESHOLD, 1200);
    reg_write(REG_CTRL, 32'h101);
    start = stream.now_index + 40;
    stream.add_preamble(6, start, 50.0, 2.0);
    stream.add_user_signal(6, start + 128, 14.0, 0.0006, 2.0, 5, 0);
    expect_arrivals('{6}, start, '{5}, 1200, 0, 8, claimed);
    check_record_words(claimed[0], 5, 6);
    wait_user(claimed[0], 8, stream.now_index + 1200);
    expect_slot_state(5, SLOT_LIVE, "slot 5 of the new user");
    expect_slot_counts(58, 0, 6, "with the new user");
    finish_checks();
  endtask

  // ONE PREAMBLE, ONE SLOT
  localparam int PREAMBLE_THRESHOLD = 1000;
  localparam real ON_PHASE_AMPLITUDE = 40.0;   // full window 1280, best other phase 480
  localparam real HALF_CHIP_AMPLITUDE = 90.0;  // both phases 1260, best other phase 720
  localparam int HOLD_FLOOR = 160;             // shortest hold in sample times, whatever HOLDOFF holds

  // Reports that the detector rules give for a preamble alone, without noise, on one sub-band. The passes
  // of pair q and group g start their windows at schedule + 4q + 16g modulo 64 in bench sample times.
  // A report within hold sample times of the last is held off.
  function automatic int preamble_reports(input int band, input int start, input bit half_late, input int schedule,
                                          input int hold, output string windows);
    real amplitude = half_late ? HALF_CHIP_AMPLITUDE : ON_PHASE_AMPLITUDE;
    int pair = band / 2;
    int first = start - 40;
    int last_report = -1000;
    int reports = 0;
    windows = "";
    first += ((schedule + 4 * pair - first) % 16 + 16) % 16;
    for (int tau0 = first; tau0 < start + 170; tau0 += 16) begin
      int group = (((tau0 - schedule - 4 * pair) % 64 + 64) % 64) / 16;
      real best = -1.0;
      int best_phase = 0;
      for (int phase_index = 8 * group; phase_index < 8 * group + 8; phase_index++) begin
        real sum = 0.0;
        for (int n = 0; n < 32; n++)
          sum += preamble_level(tau0 + n - start, half_late) * real'(preamble_sign(n + phase_index));
        sum = sum < 0.0 ? -sum * amplitude : sum * amplitude;
        if (sum > best) begin
          best = sum;
          best_phase = phase_index;
        end
      end
      if (best >= real'(PREAMBLE_THRESHOLD)) begin
        bit held = tau0 - last_report < hold;
        windows = {windows, $sformatf(" %0d:%0d%s", tau0 - start, best_phase, held ? "(held)" : "")};
        if (!held) begin
          reports++;
          last_report = tau0;
        end
      end
    end
    return reports;
  endfunction

  task automatic test_preamble_once();
    int holdoffs[4] = '{256, 128, 64, 16};
    int schedule = -1;
    int claims_total = 0;
    int next_base;
    start_up();
    plan_users(1, stream.now_index + 80, 20, 0);
    start_planned_users(1, 2);
    wait_delta(1200);
    reg_write(REG_THRESHOLD, PREAMBLE_THRESHOLD);
    reg_write(REG_CTRL, 32'h1);
    next_base = stream.now_index + 40;

    foreach (holdoffs[round]) begin
      int holdoff = holdoffs[round];
      int starts[8], predicted[8], claims[8];
      string windows[8];
      bit [1:0] previous_map[64];
      int slots[$];
      bit [63:0] entries[$];
      user_track users[$];
      bit [31:0] arrivals_before, data;
      int base, latest;
      int hold = holdoff < HOLD_FLOOR ? HOLD_FLOOR : holdoff;

      if (holdoff != 256) reg_write(REG_HOLDOFF, holdoff);
      read_slot_map();
      previous_map = map_state;
      reg_read(REG_ARRIVALS, arrivals_before);

      // All sub-bands at once in the first round, so that two users in one pass and in other pairs arrive
      // together. Later each start is the one that gives the most reports under HOLDOFF alone, so that the
      // hold floor is what keeps it to one claim.
      wait_sample(next_base - 40);
      base = stream.now_index + 40;
      latest = base;
      for (int band = 0; band < 8; band++) begin
        bit half_late = band[0];
        starts[band] = base;
        if (schedule >= 0) begin
          int most = -1;
          for (int offset = 0; offset < 64; offset++) begin
            string unused;
            int count = preamble_reports(band, base + offset, half_late, schedule, holdoff, unused);
            if (count > most) begin
              most = count;
              starts[band] = base + offset;
            end
          end
        end
        stream.add_preamble(band, starts[band], half_late ? HALF_CHIP_AMPLITUDE : ON_PHASE_AMPLITUDE, 0.0,
                            half_late);
        if (starts[band] > latest) latest = starts[band];
      end
      wait_sample(latest + 129 + LATENCY_LIMIT + LATENCY_MARGIN + 40);

      adopt_claims(previous_map, base + 64, 0, slots, entries, users);
      reg_read(REG_ARRIVALS, data);
      check(int'(data - arrivals_before) == slots.size(),
            $sformatf("HOLDOFF %0d: ARRIVALS went up by %0d for %0d newly live slots", holdoff,
                      data - arrivals_before, slots.size()));
      foreach (claims[band]) claims[band] = 0;
      foreach (entries[k]) begin
        int band = int'(entries[k][2:0]);
        int phase_index = int'(entries[k][15:11]);
        int tau0 = scoreboard.bench_time((int'(entries[k][10:3]) - ((32 - phase_index) % 32) + 256) % 256,
                                         scoreboard.delta, starts[band] + 48);
        int found = ((tau0 - 4 * (band / 2) - 16 * (phase_index / 8)) % 64 + 64) % 64;
        claims[band]++;
        $display("HOLDOFF %0d: slot %0d claimed for sub-band %0d, phase %0d, window at %0d from the preamble start",
                 holdoff, slots[k], band, phase_index, tau0 - starts[band]);
        if (schedule < 0) schedule = found;
        else if (found != schedule)
          $display("  pass schedule from this claim is %0d, from the first %0d", found, schedule);
      end
      for (int band = 0; band < 8; band++) begin
        predicted[band] = schedule < 0 ? -1
                        : preamble_reports(band, starts[band], band[0], schedule, hold, windows[band]);
        $display("HOLDOFF %0d: %s preamble on sub-band %0d at sample time %0d claimed %0d slots, rules give %0d, windows%s",
                 holdoff, band[0] ? "half-chip" : "on-phase", band, starts[band], claims[band], predicted[band],
                 windows[band]);
        check(predicted[band] == 1, $sformatf("HOLDOFF %0d: the rules give %0d claims for sub-band %0d", holdoff,
                                              predicted[band], band));
        check(claims[band] == 1, $sformatf("HOLDOFF %0d: %s preamble on sub-band %0d claimed %0d slots", holdoff,
                                           band[0] ? "half-chip" : "on-phase", band, claims[band]));
      end
      claims_total += slots.size();
      expect_slot_counts(63 - claims_total, 0, 1 + claims_total, $sformatf("HOLDOFF %0d", holdoff));
      next_base = stream.now_index + 256 + 40;
    end
    reg_expect(REG_ARRIVALS, claims_total);
    reg_expect(REG_ARRIVAL_DROPS, 0);
    finish_checks();
  endtask

  // A STAGED SLOT IS FREEABLE
  task automatic test_staged_free();
    user_track claimed[$], user;
    int slot, given, start, staged;
    bit valid, error, aborted;
    bit [31:0] data;
    bit [63:0] words[3];
    start_up();
    plan_users(4, stream.now_index + 80, 20, 0);
    start_planned_users(4, 3);
    wait_reports(3, 1400);
    words[1] = 64'd0;
    words[2] = {32'd0, 7'd0, CODE_NOMINAL};

    // replacement for user 3 staged, then user 3 released with a null link, then the replacement freed
    reserve(slot, valid);
    check(valid && slot == 4, $sformatf("reserve gave slot %0d, valid %0d", slot, valid));
    words[0] = make_header(plan_band[3], 0, 0, 0, plan_code[3], 0);
    foreach (words[word]) record_write(4, word, words[word]);
    command(CMD_RELOAD, 3, 0);
    scoreboard.add_event(scoreboard.users[3], EVENT_STOP, 3, '0, '0, '0, $realtime);
    wait_sample(stream.now_index + 160);
    expect_slot_state(3, SLOT_FREE, "released slot");
    expect_slot_state(4, SLOT_STAGED, "replacement after the release");
    expect_slot_counts(60, 1, 3, "staged replacement");
    command(CMD_FREE, 4);
    expect_slot_state(4, SLOT_FREE, "freed replacement");
    expect_slot_counts(61, 0, 3, "replacement freed");

    // the two free slots taken by two arrivals in one pass
    reg_write(REG_THRESHOLD, 1200);
    reg_write(REG_CTRL, 32'h101);
    start = stream.now_index + 40;
    stream.add_preamble(6, start, 50.0, 0.7);
    stream.add_preamble(7, start, 50.0, 3.9);
    expect_arrivals('{6, 7}, start, '{3, 4}, 1200, 0, 2, claimed);
    reg_write(REG_CTRL, 32'h0);
    expect_slot_counts(59, 0, 5, "after the arrivals");

    // APB reset between the reserve and the RESULT read: the host finds the staged slot in SLOT_MAP
    command(CMD_RESERVE, 0);
    @(posedge pclk);
    #5.0;
    presetn = 1'b0;
    repeat (4) @(posedge pclk);
    presetn <= 1'b1;
    read_slot_map();
    staged = -1;
    foreach (map_state[k]) if (map_state[k] == SLOT_STAGED) staged = k;
    check(staged == 5, $sformatf("after an APB reset slot %0d is staged, expected 5", staged));
    reg_expect(REG_RESULT, 32'h45);
    expect_slot_counts(58, 1, 5, "reserve across an APB reset");
    command(CMD_FREE, staged);
    expect_slot_counts(59, 0, 5, "staged slot freed after an APB reset");

    // APB reset during the reserve write: it may or may not be staged, and is freed either way
    fork
      begin
        @(posedge pclk);
        apb_now(1'b1, REG_CMD, 32'(CMD_RESERVE), data, error, aborted);
        check(aborted, "the reserve open at the APB reset was not cut off");
      end
      begin
        repeat (3) @(posedge pclk);
        #5.0;
        presetn = 1'b0;
      end
    join
    repeat (4) @(posedge pclk);
    presetn <= 1'b1;
    read_slot_map();
    staged = 0;
    foreach (map_state[k]) begin
      if (map_state[k] != SLOT_STAGED) continue;
      check(k == 5, $sformatf("slot %0d staged by a reserve cut off by an APB reset", k));
      staged++;
      command(CMD_FREE, k);
    end
    $display("reserve cut off by an APB reset staged %0d slots", staged);
    expect_slot_counts(59, 0, 5, "after a reserve cut off by an APB reset");

    // free of the staged target before the handed words: the link fails, slot 1 is freed and counted
    reserve(given, valid);
    check(valid && given == 5, $sformatf("reserve gave slot %0d", given));
    words[0] = make_header(plan_band[1], 0, 0, 0, plan_code[1], 0);
    foreach (words[word]) record_write(5, word, words[word]);
    wait_block(2);
    command(CMD_RELOAD, 1, 64 + 5);
    command(CMD_FREE, 5);
    scoreboard.add_event(scoreboard.users[1], EVENT_STOP, 1, '0, '0, '0, $realtime);
    wait_sample(stream.now_index + 160);
    expect_slot_state(1, SLOT_FREE, "source of a handoff to a freed slot");
    expect_slot_state(5, SLOT_FREE, "target freed before its handoff");
    reg_expect(REG_LINK_ERRORS, 1);
    expect_slot_counts(60, 0, 4, "after a handoff to a freed slot");

    // free of the target after it turned live: the user stops there
    user = scoreboard.users[2];
    reserve(given, valid);
    check(valid && given == 1, $sformatf("reserve gave slot %0d", given));
    words[0] = make_header(plan_band[2], 0, 0, 0, plan_code[2], 0);
    foreach (words[word]) record_write(1, word, words[word]);
    command(CMD_RELOAD, 2, 64 + 1);
    scoreboard.add_event(user, EVENT_HANDOFF, 1, words[0], words[1], words[2], $realtime);
    wait_user(user, user.matched + 2, stream.now_index + 600);
    check(user.last_slot == 1, "user 2 does not report from slot 1");
    expect_slot_state(1, SLOT_LIVE, "handoff target");
    expect_slot_state(2, SLOT_FREE, "handoff source");
    command(CMD_FREE, 1);
    scoreboard.add_event(user, EVENT_STOP, 1, '0, '0, '0, $realtime);
    wait_sample(stream.now_index + 100);
    expect_slot_state(1, SLOT_FREE, "target freed after its handoff");
    reg_expect(REG_LINK_ERRORS, 1);
    expect_slot_counts(61, 0, 3, "after the handoff target was freed");

    // the host frees every slot
    for (int k = 0; k < 64; k++) command(CMD_FREE, k);
    scoreboard.add_event(scoreboard.users[0], EVENT_STOP, 0, '0, '0, '0, $realtime);
    foreach (claimed[k]) scoreboard.add_event(claimed[k], EVENT_STOP, 3 + k, '0, '0, '0, $realtime);
    wait_sample(stream.now_index + 100);
    expect_slot_counts(64, 0, 0, "after freeing every slot");
    for (int k = 0; k < 64; k++) scoreboard.release_slot(k);

    // 64 arrivals, eight sub-bands at a time
    reg_write(REG_CTRL, 32'h1);
    for (int round = 0; round < 8; round++) begin
      bit [1:0] previous_map[64];
      int slots[$];
      bit [63:0] entries[$];
      user_track users[$];
      read_slot_map();
      previous_map = map_state;
      start = stream.now_index + 40;
      for (int band = 0; band < 8; band++) stream.add_preamble(band, start, 50.0, 0.4 * band + 0.2 * round);
      wait_sample(start + LATENCY_LIMIT + LATENCY_MARGIN + 40);
      adopt_claims(previous_map, start + 64, 0, slots, entries, users);
      check(slots.size() == 8, $sformatf("arrival round %0d claimed %0d slots", round, slots.size()));
      foreach (slots[k])
        check(slots[k] == 8 * round + k, $sformatf("arrival round %0d claimed slot %0d", round, slots[k]));
      expect_slot_counts(56 - 8 * round, 0, 8 + 8 * round, $sformatf("arrival round %0d", round));
      wait_sample(start + 256 + 8);
    end
    reg_expect(REG_ARRIVALS, 2 + 64);
    reg_expect(REG_ARRIVAL_DROPS, 0);
    finish_checks();
  endtask

  // TWO REPORTS FOUR CYCLES APART
  // Users with one header in lanes 0 and 1 of partition 1, record 2. The lane 1 user is first served a frame
  // after the lane 0 user, so it runs the same blocks a frame late and ends each symbol four or five samples
  // earlier in the block than the lane 0 user ends the next one. The partition then offers the second report
  // about four cycles after the first, and the collector must take both.
  task automatic test_report_collection();
    int slots[2] = '{18, 26};
    int held[$];
    int start;
    bit [63:0] header;
    user_track pair[2];
    start_up();
    reserve_up_to(slots[0], held);
    reserve_up_to(slots[1], held);
    foreach (held[k]) command(CMD_FREE, held[k]);

    // Activations in block 3 of the next two frames, well clear of block 1. The lane 0 user is first served
    // 96 sample times behind its start, the lane 1 user 160, give or take the error of the offset guess.
    wait_block(3);
    start = stream.now_index + 24;
    stream.add_user_signal(5, start, 14.0, 0.0004, 1.1, 27, 0);
    header = make_header(5, (start - scoreboard.delta_guess()) & 255, 0, 1, 27, 0);
    foreach (slots[k]) record_write(slots[k], 0, header);
    foreach (slots[k]) begin
      wait_block(3);
      command(CMD_ACTIVATE, slots[k]);
      pair[k] = scoreboard.add_user($sformatf("user in slot %0d", slots[k]), slots[k], header, start, 24, $realtime);
    end
    foreach (pair[k]) wait_user(pair[k], 24, stream.now_index + 2400);
    finish_checks();
  endtask

  // RUN CONTROL
  // A run may list several tests, separated by commas. Both resets fall between two tests, and the signals of
  // the last one end.
  int watchdog_us = 400;

  task automatic restart();
    repeat (4) @(posedge pclk);
    in_core_reset = 1'b1;
    rst_n = 1'b0;
    presetn = 1'b0;
    stream.clear_ahead();
    scoreboard.clear_users();
    record_high_written = 32'hFFFF_FFFF;
    repeat (4) @(posedge pclk);
    test_start = stream.now_index;
  endtask

  task automatic run_test(input string name);
    case (name)
      "workload": test_workload(1'b0);
      "rewrite": test_workload(1'b1);
      "workload_release": test_workload(1'b0, 1'b1);
      "idle": test_idle();
      "reset_core": test_reset_core();
      "reset_apb": test_reset_apb();
      "reset_fifo": test_reset_fifo();
      "arrivals": test_arrivals();
      "link": test_link();
      "regs": test_regs();
      "spreading": test_spreading();
      "slot_reuse": test_slot_reuse();
      "preamble_once": test_preamble_once();
      "staged_free": test_staged_free();
      "report_collection": test_report_collection();
      "directory": test_directory();
      "handoff_lanes": test_handoff_lanes();
      "handoff_burst": test_handoff_burst();
      default: fail($sformatf("unknown test %s", name));
    endcase
  endtask

  initial begin
    string names[$];
    int first;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    stream.seed(seed);
    first = 0;
    for (int k = 0; k <= test_name.len(); k++) begin
      if (k == test_name.len() || test_name[k] == ",") begin
        names.push_back(test_name.substr(first, k - 1));
        first = k + 1;
      end
    end
    foreach (names[k]) begin
      if (k > 0) restart();
      if (names.size() > 1) $display("[%0t] test %s", $time, names[k]);
      run_test(names[k]);
    end
    repeat (4) @(posedge pclk);
    finish_bench();
  end

  initial begin
    void'($value$plusargs("watchdog_us=%d", watchdog_us));
    #(watchdog_us * 1000.0);
    fail($sformatf("watchdog: %s still running after %0d us", test_name, watchdog_us));
    finish_bench();
  end

endmodule
