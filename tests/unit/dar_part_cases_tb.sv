// Directed partition cases, checked by rules rather than by a reference model.
module dar_part_cases_tb;
  import dar_pkg::*;

  localparam int NSLOT = 16;
  localparam int MAXT = 65536;
  localparam int SUMW = 2 * SUM_BITS * TAPS;
  localparam int MAX_MESSAGES = 40;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         bc_valid = 1'b0;
  logic [9:0]   bc_addr = '0;
  logic [31:0]  bc_data = '0;
  logic [1:0]   lane_en = 2'b00;
  logic [15:0]  rec_live = '0;
  logic         rec_wr_valid = 1'b0;
  logic [1:0]   rec_wr_kind = '0;
  logic [3:0]   rec_wr_slot = '0;
  logic [2:0]   rec_wr_word = '0;
  logic [63:0]  rec_wr_data = '0;
  logic         rec_rd_valid = 1'b0;
  logic         rec_req_valid = 1'b0;
  logic         rec_req_kind = 1'b0;
  logic [6:0]   rec_req_link = '0;
  logic         rec_host_done;
  logic         rec_host_err;
  logic [63:0]  rec_rd_data;
  logic         rec_rep_valid;
  logic [3:0]   rec_rep_slot;
  logic [6:0]   rec_rep_link;
  logic [127:0] rec_rep_state;
  logic         pq_valid;
  logic [31:0]  pq_data;
  logic         pq_ready = 1'b0;
  logic [1:0]   scan_out;

  always #5 clk = ~clk;

  dar_part dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .bc_valid      (bc_valid),
    .bc_addr       (bc_addr),
    .bc_data       (bc_data),
    .lane_en       (lane_en),
    .rec_live      (rec_live),
    .rec_wr_valid  (rec_wr_valid),
    .rec_wr_kind   (rec_wr_kind),
    .rec_wr_slot   (rec_wr_slot),
    .rec_wr_word   (rec_wr_word),
    .rec_wr_data   (rec_wr_data),
    .rec_rd_valid  (rec_rd_valid),
    .rec_req_valid (rec_req_valid),
    .rec_req_kind  (rec_req_kind),
    .rec_req_link  (rec_req_link),
    .rec_host_done (rec_host_done),
    .rec_host_err  (rec_host_err),
    .rec_rd_data   (rec_rd_data),
    .rec_rep_valid (rec_rep_valid),
    .rec_rep_slot  (rec_rep_slot),
    .rec_rep_link  (rec_rep_link),
    .rec_rep_state (rec_rep_state),
    .pq_valid      (pq_valid),
    .pq_data       (pq_data),
    .pq_ready      (pq_ready),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (2'b00),
    .scan_out      (scan_out)
  );

  // LANE PROBES
  logic [1:0]            p_serve;
  logic [1:0]            p_fresh;
  logic [1:0][7:0]       p_ld_time;
  logic [1:0][2:0]       p_ld_sub;
  logic [1:0][5:0]       p_ld_code;
  logic [1:0][2:0]       p_ld_sel;
  logic [1:0][31:0]      p_ld_phase;
  logic [1:0][31:0]      p_ld_prate;
  logic [1:0][24:0]      p_ld_crate;
  logic [1:0][31:0]      p_ld_icar;
  logic [1:0][31:0]      p_ld_icode;
  logic [1:0][23:0]      p_ld_frac;
  logic [1:0][9:0]       p_ld_g1;
  logic [1:0][9:0]       p_ld_g2;
  logic [1:0][9:0]       p_ld_chips;
  logic [1:0]            p_ld_prev;
  logic [1:0][7:0]       p_ld_symbols;
  logic [1:0]            p_ld_partial;
  logic [1:0][2:0]       p_ld_rec;
  logic [1:0]            p_adv;
  logic [1:0]            p_carry;
  logic [1:0]            p_sym_end;
  logic [1:0]            p_acc_first;
  logic [1:0][SUMW-1:0]  p_acc_init;
  logic [1:0][SUMW-1:0]  p_sums;
  logic [1:0][31:0]      p_prate_q;
  logic [1:0][24:0]      p_crate_q;
  logic [1:0]            p_ring_ren;
  logic [1:0][9:0]       p_ring_raddr;
  logic [1:0][31:0]      p_ring_rdata;

  for (genvar j = 0; j < 2; j++) begin : g_probe
    assign p_serve[j] = dut.g_lane[j].u_seq.serve;
    assign p_fresh[j] = dut.g_lane[j].u_seq.fresh_b;
    assign p_ld_time[j] = dut.g_lane[j].ld_time;
    assign p_ld_sub[j] = dut.g_lane[j].ld_sub;
    assign p_ld_code[j] = dut.g_lane[j].ld_code;
    assign p_ld_sel[j] = dut.g_lane[j].ld_sel;
    assign p_ld_phase[j] = dut.g_lane[j].ld_phase;
    assign p_ld_prate[j] = dut.g_lane[j].ld_prate;
    assign p_ld_crate[j] = dut.g_lane[j].ld_crate;
    assign p_ld_icar[j] = dut.g_lane[j].ld_icar;
    assign p_ld_icode[j] = dut.g_lane[j].ld_icode;
    assign p_ld_frac[j] = dut.g_lane[j].ld_frac;
    assign p_ld_g1[j] = dut.g_lane[j].ld_g1;
    assign p_ld_g2[j] = dut.g_lane[j].ld_g2;
    assign p_ld_chips[j] = dut.g_lane[j].ld_chips;
    assign p_ld_prev[j] = dut.g_lane[j].ld_prev;
    assign p_ld_symbols[j] = dut.g_lane[j].ld_symbols;
    assign p_ld_partial[j] = dut.g_lane[j].ld_partial;
    assign p_ld_rec[j] = dut.g_lane[j].ld_rec;
    assign p_adv[j] = dut.g_lane[j].adv;
    assign p_carry[j] = dut.g_lane[j].u_lane.carry;
    assign p_sym_end[j] = dut.g_lane[j].u_lane.sym_end;
    assign p_acc_first[j] = dut.g_lane[j].acc_first;
    assign p_acc_init[j] = dut.g_lane[j].acc_init;
    assign p_sums[j] = dut.g_lane[j].sums;
    assign p_prate_q[j] = dut.g_lane[j].u_lane.prate_q;
    assign p_crate_q[j] = dut.g_lane[j].u_lane.crate_q;
    assign p_ring_ren[j] = dut.ring_ren[j];
    assign p_ring_raddr[j] = dut.ring_raddr[j];
    assign p_ring_rdata[j] = dut.ring_rdata[j];
  end

  // MESSAGES
  int errors = 0;

  function automatic void fail(string what);
    errors++;
    if (errors <= MAX_MESSAGES) begin
      $error("%s", what);
    end
  endfunction

  // USERS
  // A user keeps its identity across a handoff, so the checks follow it from slot to slot.
  typedef struct {
    string           name;
    int              slot;
    int              next_abs;                  // absolute time index of its next block
    logic [27:0]     hdr;
    int              sf;
    int              chips;                     // chips since its last symbol end
    int              symbols;
    bit              partial;                   // its next symbol is partial
    bit              fresh;                     // its next serve starts from the header
    bit              zero_sums;
    bit              sums_known;
    logic [SUMW-1:0] sums_end;
    bit              asked;                     // a reload was requested for it
    bit              strict;                    // served at every block of its slot once started
    bit              rates_due;                 // the loop filter's fresh rates must show at its next serve
    bit              dumped;
    int              serves;
    int              serves_after_handoff;
    int              first_serve;
    int              handoffs;
    int              symbols_at_handoff;
    int              min_lag;
    int              max_lag;
    logic [27:0]     old_hdr;                   // header that must never be used for it
    bit              old_known;
    int              link_lag;                  // lag the link rule gave its replacement, -1 if none
  } user_t;

  user_t users [$];
  int owner [NSLOT];                            // user of each slot as driven on the port
  int owner_in [NSLOT];                         // as held in the partition's input register
  int last_owner [NSLOT];

  function automatic int sf_of(logic [27:0] hdr);
    return 64 << ((hdr[27:25] > 3'd4) ? 4 : int'(hdr[27:25]));
  endfunction

  function automatic logic [27:0] header(int sub, int start, int oct, int code, int sel);
    return {3'(sel), 6'(code), 3'(oct), 5'd0, 8'(start), 3'(sub)};
  endfunction

  // TOP MODEL
  // Slot map, reload marks and the record port, with the top's timing: the old slot is freed two cycles after
  // its boundary report, and the first handed word goes out a cycle later together with the new slot's live bit.
  logic [1:0] slot_state [NSLOT];               // 0 free, 1 staged, 2 live
  bit         asked [NSLOT];
  logic [27:0] staged_hdr [NSLOT];

  typedef struct {
    int          kind;                          // 0 arrival, 2 host write, 4 read, 5 reload, 7 free, 8 reserve
    int          slot;
    int          word;
    logic [63:0] data;
    int          link;
    int          due;
    bit          exact;
    int          lag;                           // arrival: lag of its start time at the port cycle
    int          sub;
    int          oct;
    int          code;
    int          sel;
    string       name;
    bit          watch;                         // host write: its word is followed into the bank
  } op_t;

  op_t ops [$];

  typedef struct {
    int           at;
    int           slot;
    logic [6:0]   link;
    logic [127:0] state;
    int           user;
  } release_t;

  release_t releases [$];

  typedef struct {
    int          slot;
    int          word;
    logic [63:0] data;
    int          user;
    int          due;                           // first port cycle, 0 for at once
    bit          exact;
  } hand_t;

  hand_t hand_q [$];

  int cycle = -1;
  int cnt_offset = 0;
  bit host_wait = 0;
  bit host_write_open = 0;                      // the open host access is a write
  int host_writes_done = 0;                     // host writes answered without an error
  int host_drops = 0;                           // host writes answered with rec_host_err
  bit read_open = 0;
  logic [63:0] read_expect;                     // unknown for a read that is compared by its task
  logic [63:0] read_data;
  int last_arrival [NSLOT];
  int reports_seen [NSLOT];

  // WATCHED HOST WRITE
  // One host write followed into the bank: the cycle in which the bank took its word (-1 not yet), and the cycle
  // and error bit of its answer (-1 not yet).
  int hw_slot = -1;
  int hw_word;
  logic [63:0] hw_data;
  int hw_taken;
  int hw_done;
  logic hw_err;

  function automatic int cnt_at(int n);
    return (n + cnt_offset) % 512;
  endfunction

  // First cycle at or after not_before in which the partition's block counter reads count.
  function automatic int cycle_for(int count, int not_before);
    int n;
    n = not_before;
    while (cnt_at(n) != count) n++;
    return n;
  endfunction

  // SAMPLES
  logic [31:0] beat_mem [MAXT][4];
  int  t_next = 0;
  int  pair_next = 0;
  bit  port_bc = 0;
  int  port_abs = 0;
  bit  inreg_bc = 0;
  int  inreg_abs = 0;
  int  w_abs = -1;                              // last ring word written

  // LANE TRACKING
  int lane_user [2] = '{-1, -1};
  int lane_prev_user [2] = '{-1, -1};
  int lane_abs [2];
  int lane_reads [2];
  int lane_slot [2];
  bit lane_fresh_block [2];
  bit rd_pend [2] = '{0, 0};
  int rd_abs [2];
  int rd_pair [2];
  int rd_bad [2] = '{0, 0};                     // reads of this block that missed
  int rd_close [2] = '{-2, -2};                 // block just ended: its slot, -1 if not served, -2 none
  int rep_owner [2] = '{-1, -1};

  typedef struct {
    bit   partial;
    int   symbols;
    int   user;
  } exp_rep_t;

  exp_rep_t exp_rep [NSLOT][$];
  int pq_skip = 0;
  int reports_checked = 0;
  int blocks_checked = 0;
  int reads_checked = 0;
  int symbols_checked = 0;
  int trials = 0;

  // LINK LAG LIMIT
  int link_sent [NSLOT];                        // port cycle of a reload with a link not yet decided, or -1
  int link_dest [NSLOT];
  int link_lag [NSLOT];                         // lag the rule gave at the decision, -1 before it
  bit link_refused [NSLOT];
  int link_taken = 0;
  int link_refusals = 0;
  int watched = -1;                             // linked slot of a refused reload

  // The lane decides at cycle 0 of the block after the old record's block. The replacement's lag is the lag after
  // that block plus 8 sample times for each block up to the replacement's first block position.
  task automatic link_decide(int j, int b);
    int p;
    int ps;
    int u;
    int step;
    int blocks;
    p = (b + 7) % 8;
    ps = 8 * j + p;
    u = lane_user[j];
    if (link_sent[ps] < 0 || link_sent[ps] > cycle - 2 || u < 0 || lane_slot[j] != ps) return;
    step = (link_dest[ps] - p + 8) % 8;
    case (step)
      0: blocks = 7;
      1: blocks = 8;
      2: blocks = 9;
      default: blocks = step - 1;
    endcase
    link_lag[ps] = ((w_abs - users[u].next_abs) & 255) + 8 * blocks;
    link_refused[ps] = (link_lag[ps] > 247);
    link_sent[ps] = -1;
    if (link_refused[ps]) begin
      link_refusals++;
      users[u].asked = 0;
      users[u].link_lag = -1;
      watched = link_dest[ps];
    end else begin
      link_taken++;
      users[u].link_lag = link_lag[ps];
    end
  endtask

  // SERVE AT A BLOCK START
  task automatic block_start(int j);
    int b;
    int s;
    int u;
    int lag_abs;
    logic [7:0] lag_mod;
    b = int'(dut.cnt[8:6]);
    s = 8 * j + b;
    u = owner_in[s];

    // boundary reports of this block start belong to the user that held the previous record
    rep_owner[j] = owner_in[8 * j + ((b + 7) % 8)];
    link_decide(j, b);

    // close the previous block
    if (lane_user[j] >= 0 && lane_reads[j] != 64) begin
      fail($sformatf("%0d: lane %0d slot %0d: block read %0d samples, expected 64", cycle, j, lane_slot[j],
                     lane_reads[j]));
    end
    rd_close[j] = (lane_user[j] >= 0) ? lane_slot[j] : -1;
    lane_prev_user[j] = lane_user[j];
    lane_user[j] = -1;

    if (p_ld_rec[j] != 3'(b)) begin
      fail($sformatf("%0d: lane %0d loads record %0d in block %0d", cycle, j, p_ld_rec[j], b));
    end

    if (!p_serve[j]) begin
      if (u >= 0 && users[u].strict && users[u].serves > 0) begin
        fail($sformatf("%0d: %s in slot %0d held after its first block", cycle, users[u].name, s));
      end
      return;
    end

    if (u < 0) begin
      fail($sformatf("%0d: slot %0d served with no user in it (sub-band %0d, time %0d, code %0d)", cycle, s,
                     p_ld_sub[j], p_ld_time[j], p_ld_code[j]));
      return;
    end

    blocks_checked++;
    lag_abs = w_abs - users[u].next_abs;
    lag_mod = 8'(dut.ring_time) - p_ld_time[j];
    if (8'(dut.ring_time) !== 8'(w_abs)) begin
      fail($sformatf("%0d: bench ring time %0d differs from the partition's %0d", cycle, w_abs & 255,
                     dut.ring_time));
    end

    // continuity: the block starts where the user's last block ended
    if (p_ld_time[j] !== 8'(users[u].next_abs)) begin
      fail($sformatf("%0d: %s in slot %0d: block starts at time index %0d, expected %0d", cycle, users[u].name, s,
                     p_ld_time[j], users[u].next_abs & 255));
    end

    // every sample of the block is written and still in the ring
    if (lag_mod < 8'd64) begin
      fail($sformatf("%0d: %s in slot %0d: lag (W - t) mod 256 = %0d below 64", cycle, users[u].name, s, lag_mod));
    end
    if (lag_abs < 64 || lag_abs > 255) begin
      fail($sformatf("%0d: %s in slot %0d: true lag %0d outside 64..255 (W %0d, t %0d), samples already overwritten",
                     cycle, users[u].name, s, lag_abs, w_abs, users[u].next_abs));
    end
    if (lag_abs < users[u].min_lag) users[u].min_lag = lag_abs;
    if (lag_abs > users[u].max_lag) users[u].max_lag = lag_abs;

    // first block after a handoff, a frame later if the rule's lag is below 64
    if (users[u].handoffs > 0 && users[u].serves_after_handoff == 0 && users[u].link_lag >= 0) begin
      int expected;
      expected = (users[u].link_lag < 64) ? users[u].link_lag + 64 : users[u].link_lag;
      if (lag_abs != expected) begin
        fail($sformatf("%0d: %s in slot %0d: first block after its handoff at lag %0d, the link rule gives %0d",
                       cycle, users[u].name, s, lag_abs, expected));
      end
      users[u].link_lag = -1;
    end

    // header fields of the slot's current header
    if (p_ld_sub[j] !== users[u].hdr[2:0] || p_ld_code[j] !== users[u].hdr[24:19]
        || p_ld_sel[j] !== users[u].hdr[27:25]) begin
      fail($sformatf("%0d: %s in slot %0d: loads sub-band %0d code %0d select %0d, header has %0d %0d %0d", cycle,
                     users[u].name, s, p_ld_sub[j], p_ld_code[j], p_ld_sel[j], users[u].hdr[2:0],
                     users[u].hdr[24:19], users[u].hdr[27:25]));
    end
    if (users[u].old_known && (p_ld_sub[j] === users[u].old_hdr[2:0] || p_ld_code[j] === users[u].old_hdr[24:19]
                               || (users[u].fresh && p_ld_time[j] === users[u].old_hdr[10:3]))) begin
      fail($sformatf("%0d: %s in slot %0d: block uses the slot's old header (sub-band %0d, time %0d, code %0d)",
                     cycle, users[u].name, s, p_ld_sub[j], p_ld_time[j], p_ld_code[j]));
    end

    if (users[u].fresh) begin
      // initial state of a fresh record
      if (!p_fresh[j] || p_ld_prate[j] !== 32'd0 || p_ld_crate[j] !== CODE_NOMINAL || p_ld_icar[j] !== 32'd0
          || p_ld_icode[j] !== 32'd0 || p_ld_phase[j] !== {users[u].hdr[18:16], 29'd0} || p_ld_frac[j] !== 24'd0
          || p_ld_g1[j] !== 10'h3FF || p_ld_g2[j] !== {users[u].hdr[24:19], 4'hF} || p_ld_chips[j] !== 10'd0
          || p_ld_prev[j] !== 1'b0 || p_ld_symbols[j] !== 8'd0 || p_ld_partial[j] !== 1'b0) begin
        fail($sformatf({"%0d: %s in slot %0d: first block not from the header: fresh %b carrier rate %h code rate %h ",
                        "integrators %h %h phase %h chips %0d symbols %0d partial %b"}, cycle, users[u].name, s,
                       p_fresh[j], p_ld_prate[j], p_ld_crate[j], p_ld_icar[j], p_ld_icode[j], p_ld_phase[j],
                       p_ld_chips[j], p_ld_symbols[j], p_ld_partial[j]));
      end
      users[u].fresh = 0;
      users[u].zero_sums = 1;
      users[u].rates_due = 1;
      users[u].first_serve = cycle;
    end else begin
      // state handed on from the user's last block
      if (p_fresh[j] || p_ld_chips[j] !== 10'(users[u].chips) || p_ld_symbols[j] !== 8'(users[u].symbols)
          || p_ld_partial[j] !== users[u].partial) begin
        fail($sformatf("%0d: %s in slot %0d: fresh %b chips %0d symbols %0d partial %b, expected 0 %0d %0d %b",
                       cycle, users[u].name, s, p_fresh[j], p_ld_chips[j], p_ld_symbols[j], p_ld_partial[j],
                       users[u].chips, users[u].symbols & 255, users[u].partial));
      end
      if (users[u].rates_due && !users[u].dumped) begin
        if (p_ld_prate[j] !== 32'd0 || p_ld_crate[j] !== CODE_NOMINAL || p_ld_icar[j] !== 32'd0
            || p_ld_icode[j] !== 32'd0) begin
          fail($sformatf("%0d: %s in slot %0d: second block has carrier rate %h code rate %h integrators %h %h",
                         cycle, users[u].name, s, p_ld_prate[j], p_ld_crate[j], p_ld_icar[j], p_ld_icode[j]));
        end
      end
      users[u].rates_due = 0;
    end

    users[u].serves++;
    if (users[u].handoffs > 0) users[u].serves_after_handoff++;
    users[u].dumped = 0;
    lane_user[j] = u;
    lane_slot[j] = s;
    lane_abs[j] = users[u].next_abs;
    lane_reads[j] = 0;
    lane_fresh_block[j] = users[u].zero_sums;
    users[u].next_abs += 64;
    if ($test$plusargs("trace")) begin
      $display("%0d: block %0d lane %0d slot %0d %s t %0d lag %0d", cycle, b, j, s, users[u].name,
               p_ld_time[j], lag_abs);
    end
  endtask

  // LANE MONITOR
  task automatic lane_monitor(int j);
    bit gate;
    int u;
    gate = dut.lane_gate_en[j];

    // ring data of the read issued in the last cycle
    if (rd_pend[j]) begin
      reads_checked++;
      if (rd_abs[j] < 0 || rd_abs[j] > w_abs) begin
        if (rd_bad[j]++ == 0) begin
          fail($sformatf("%0d: lane %0d reads time %0d, which the ring has not been written with (W %0d)", cycle, j,
                         rd_abs[j], w_abs));
        end
      end else if (p_ring_rdata[j] !== beat_mem[rd_abs[j] % MAXT][rd_pair[j]] && rd_bad[j]++ == 0) begin
        fail($sformatf("%0d: lane %0d read %h for time %0d pair %0d, the ring word written then was %h", cycle, j,
                       p_ring_rdata[j], rd_abs[j], rd_pair[j], beat_mem[rd_abs[j] % MAXT][rd_pair[j]]));
      end
      rd_pend[j] = 0;
    end
    if (rd_close[j] != -2) begin
      if (rd_close[j] >= 0 && rd_bad[j] > 1) begin
        fail($sformatf("%0d: lane %0d slot %0d: %0d of its block's reads missed", cycle, j, rd_close[j],
                       rd_bad[j]));
      end
      rd_bad[j] = 0;
      rd_close[j] = -2;
    end

    // sums at the first sample of a block
    if (gate && p_acc_first[j]) begin
      u = lane_user[j];
      if (u >= 0) begin
        if (lane_fresh_block[j] && p_acc_init[j] !== '0) begin
          fail($sformatf("%0d: %s: block after a start or handoff begins with sums %h", cycle, users[u].name,
                         p_acc_init[j]));
        end
        if (!lane_fresh_block[j] && users[u].sums_known && p_acc_init[j] !== users[u].sums_end) begin
          fail($sformatf("%0d: %s: block begins with sums %h, its last block ended with %h", cycle, users[u].name,
                         p_acc_init[j], users[u].sums_end));
        end
        users[u].zero_sums = 0;
      end
    end

    // sums at the end of the last block, as they are written back
    if (dut.cnt[5:0] == 6'd6 && lane_prev_user[j] >= 0) begin
      users[lane_prev_user[j]].sums_end = p_sums[j];
      users[lane_prev_user[j]].sums_known = 1;
    end

    // rates the lane runs with in a fresh block
    if (dut.cnt[5:0] == 6'd2 && lane_user[j] >= 0 && users[lane_user[j]].rates_due
        && users[lane_user[j]].first_serve == cycle - 2) begin
      if (p_prate_q[j] !== 32'd0 || p_crate_q[j] !== CODE_NOMINAL) begin
        fail($sformatf("%0d: %s: first block runs carrier rate %h code rate %h", cycle, users[lane_user[j]].name,
                       p_prate_q[j], p_crate_q[j]));
      end
    end

    // sample read at the end of this cycle
    if (gate && p_ring_ren[j]) begin
      u = lane_user[j];
      if (u < 0) begin
        fail($sformatf("%0d: lane %0d reads the ring outside a served block", cycle, j));
      end else begin
        int a;
        a = lane_abs[j] + lane_reads[j];
        if (lane_reads[j] >= 64) begin
          fail($sformatf("%0d: lane %0d slot %0d reads more than 64 samples in a block", cycle, j, lane_slot[j]));
        end
        if (p_ring_raddr[j] !== {8'(a), users[u].hdr[2:1]}) begin
          fail($sformatf("%0d: %s: reads ring address %h, expected time %0d pair %0d", cycle, users[u].name,
                         p_ring_raddr[j], a & 255, users[u].hdr[2:1]));
        end
        rd_pend[j] = 1;
        rd_abs[j] = a;
        rd_pair[j] = int'(users[u].hdr[2:1]);
        lane_reads[j]++;

        // code chips of this sample
        if (p_adv[j] && p_carry[j]) begin
          users[u].chips++;
        end
        if (p_sym_end[j]) begin
          exp_rep_t e;
          symbols_checked++;
          if (users[u].chips != users[u].sf) begin
            fail($sformatf("%0d: %s: symbol %0d ends after %0d chips, spreading factor %0d", cycle, users[u].name,
                           users[u].symbols, users[u].chips, users[u].sf));
          end
          e.partial = users[u].partial;
          e.symbols = users[u].symbols;
          e.user = u;
          exp_rep[lane_slot[j]].push_back(e);
          users[u].chips = 0;
          users[u].symbols++;
          users[u].partial = 0;
          users[u].dumped = 1;
        end
      end
    end else if (gate && p_adv[j] && lane_user[j] >= 0) begin
      fail($sformatf("%0d: lane %0d advances without a ring read", cycle, j));
    end

    if (dut.cnt[5:0] == 6'd0) begin
      block_start(j);
    end
  endtask

  // SYMBOL REPORTS
  task automatic report_monitor();
    pq_ready = 1'b0;
    if (pq_skip > 0) begin
      pq_skip--;
    end else if (pq_valid) begin
      int s;
      s = int'(pq_data[29:26]);
      pq_ready = 1'b1;
      pq_skip = 2;
      if (exp_rep[s].size() == 0) begin
        fail($sformatf("%0d: symbol report %h for slot %0d with no symbol end", cycle, pq_data, s));
      end else begin
        exp_rep_t e;
        e = exp_rep[s].pop_front();
        reports_checked++;
        if (pq_data[5] !== e.partial || pq_data[2:0] !== 3'(e.symbols)) begin
          fail($sformatf("%0d: %s slot %0d: report %h has partial %b symbol %0d, expected %b %0d", cycle,
                         users[e.user].name, s, pq_data, pq_data[5], pq_data[2:0], e.partial, e.symbols & 7));
        end
      end
    end
  endtask

  // BOUNDARY REPORTS
  task automatic boundary_monitor();
    int os;
    int u;
    release_t r;
    if (!rec_rep_valid) return;
    os = int'(rec_rep_slot);
    u = rep_owner[os / 8];
    reports_seen[os]++;
    if (link_refused[os]) begin
      fail($sformatf("%0d: boundary report for slot %0d (link %h) after the link rule refused its reload at lag %0d",
                     cycle, os, rec_rep_link, link_lag[os]));
    end
    if (u < 0 || !users[u].asked) begin
      fail($sformatf("%0d: boundary report for slot %0d (link %h) whose user %s asked for no reload", cycle, os,
                     rec_rep_link, (u < 0) ? "none" : users[u].name));
      u = -1;
    end
    if (u >= 0 && rec_rep_link[6]) begin
      if (rec_rep_state[39:32] !== 8'(users[u].next_abs) || rec_rep_state[41:40] !== 2'b10
          || rec_rep_state[55:48] !== 8'(users[u].symbols)
          || rec_rep_state[64 + 29:64 + 20] !== 10'(users[u].chips)) begin
        fail($sformatf("%0d: %s: handed state time %0d flags %b symbols %0d chips %0d, expected %0d 10 %0d %0d",
                       cycle, users[u].name, rec_rep_state[39:32], rec_rep_state[41:40], rec_rep_state[55:48],
                       rec_rep_state[64 + 29:64 + 20], users[u].next_abs & 255, users[u].symbols & 255,
                       users[u].chips));
      end
    end
    if (asked[os]) begin
      r.at = cycle + 2;
      r.slot = os;
      r.link = rec_rep_link;
      r.state = rec_rep_state;
      r.user = u;
      releases.push_back(r);
    end
  endtask

  // Bank writes to the watched host write's word, in the cycle the bank takes them.
  function automatic string at_count(int n);
    return $sformatf("block %0d cycle %0d", cnt_at(n) / 64, cnt_at(n) % 64);
  endfunction

  task automatic hw_monitor();
    int j;
    j = hw_slot / 8;
    if (dut.bank_en[j] && dut.bank_we[j] && dut.bank_addr[j] == {3'(hw_slot % 8), 3'(hw_word)}) begin
      if ($test$plusargs("trace")) begin
        $display("%0d: %s: slot %0d word %0d written with %h", cycle, at_count(cycle), hw_slot, hw_word,
                 dut.bank_wdata[j]);
      end
      if (dut.bank_wdata[j] === hw_data) begin
        if (hw_taken < 0) hw_taken = cycle;
        if (hw_done >= 0 && hw_err === 1'b1) begin
          fail($sformatf("%0d: %s: slot %0d word %0d written with the host's word %h after its write was dropped",
                         cycle, at_count(cycle), hw_slot, hw_word, hw_data));
        end
      end
    end
  endtask

  // PORT DRIVER
  task automatic new_user(int slot, logic [27:0] hdr, int abs_start, string name);
    user_t n;
    n.name = name;
    n.slot = slot;
    n.next_abs = abs_start;
    n.hdr = hdr;
    n.sf = sf_of(hdr);
    n.chips = 0;
    n.symbols = 0;
    n.partial = 0;
    n.fresh = 1;
    n.zero_sums = 1;
    n.sums_known = 0;
    n.asked = 0;
    n.strict = 0;
    n.rates_due = 0;
    n.dumped = 0;
    n.serves = 0;
    n.serves_after_handoff = 0;
    n.first_serve = -1;
    n.handoffs = 0;
    n.symbols_at_handoff = 0;
    n.min_lag = 1000;
    n.max_lag = -1;
    n.old_known = 0;
    n.link_lag = -1;
    users.push_back(n);
    owner[slot] = users.size() - 1;
  endtask

  task automatic drop_user(int slot);
    link_sent[slot] = -1;
    link_refused[slot] = 0;
    if (owner[slot] >= 0) begin
      users[owner[slot]].slot = -1;
      last_owner[slot] = owner[slot];
    end
    owner[slot] = -1;
  endtask

  task automatic drive();
    bit port_used;
    port_used = 0;
    rec_wr_valid = 1'b0;
    rec_rd_valid = 1'b0;
    rec_req_valid = 1'b0;

    // releases and handoff checks two cycles after the report
    for (int i = 0; i < releases.size(); i++) begin
      if (releases[i].at == cycle) begin
        release_t r;
        int u;
        r = releases[i];
        u = r.user;
        slot_state[r.slot] = 2'd0;
        asked[r.slot] = 0;
        drop_user(r.slot);
        if (r.link[6]) begin
          int ns;
          ns = int'(r.link[3:0]);
          if (r.link[5:4] != 2'd0 || slot_state[ns] != 2'd1) begin
            fail($sformatf("%0d: handoff link %h is not a staged slot of this partition", cycle, r.link));
          end else begin
            hand_t h;
            h.slot = ns;
            h.user = u;
            h.due = 0;
            h.exact = 0;
            h.word = 3;
            h.data = r.state[63:0];
            hand_q.push_back(h);
            h.word = 4;
            h.data = r.state[127:64];
            hand_q.push_back(h);
          end
        end
        releases.delete(i);
        i--;
      end
    end

    // arrivals first, then handoff words, then the rest in order
    for (int pass = 0; pass < 3; pass++) begin
      if (pass == 1) begin
        if (hand_q.size() > 0 && hand_q[0].exact && hand_q[0].due <= cycle
            && (port_used || hand_q[0].due < cycle)) begin
          fail($sformatf("%0d: bench: handed word %0d for slot %0d due at %0d, port %s", cycle, hand_q[0].word,
                         hand_q[0].slot, hand_q[0].due, port_used ? "busy" : "missed"));
        end
        if (!port_used && hand_q.size() > 0 && hand_q[0].due <= cycle) begin
          hand_t h;
          h = hand_q.pop_front();
          port_used = 1;
          rec_wr_valid = 1'b1;
          rec_wr_kind = WR_HANDOFF;
          rec_wr_slot = 4'(h.slot);
          rec_wr_word = 3'(h.word);
          rec_wr_data = h.data;
          if (h.word == 3) begin
            slot_state[h.slot] = 2'd2;
            owner[h.slot] = h.user;
            if (h.user >= 0) begin
              users[h.user].slot = h.slot;
              users[h.user].hdr = staged_hdr[h.slot];
              users[h.user].sf = sf_of(staged_hdr[h.slot]);
              users[h.user].partial = 1;
              users[h.user].zero_sums = 1;
              users[h.user].fresh = 0;
              users[h.user].asked = 0;
              users[h.user].handoffs++;
              users[h.user].symbols_at_handoff = users[h.user].symbols;
              users[h.user].serves_after_handoff = 0;
            end
          end
        end
        continue;
      end
      for (int i = 0; i < ops.size(); i++) begin
        op_t o;
        bit go;
        o = ops[i];
        if (o.due > cycle || ((o.kind == 0) != (pass == 0))) continue;
        go = 0;
        case (o.kind)
          7: begin
            slot_state[o.slot] = 2'd0;
            asked[o.slot] = 0;
            drop_user(o.slot);
            go = 1;
          end
          8: begin
            if (slot_state[o.slot] != 2'd0) fail($sformatf("%0d: reserve of slot %0d, not free", cycle, o.slot));
            slot_state[o.slot] = 2'd1;
            go = 1;
          end
          default: begin
            if (!port_used && !(host_wait && (o.kind == 2 || o.kind == 4))) begin
              go = 1;
              port_used = 1;
              rec_wr_slot = 4'(o.slot);
              rec_wr_word = 3'(o.word);
              rec_wr_data = o.data;
              case (o.kind)
                0: begin
                  int a;
                  logic [27:0] hdr;
                  if (slot_state[o.slot] != 2'd0) begin
                    fail($sformatf("%0d: arrival into slot %0d, which is not free", cycle, o.slot));
                  end
                  a = w_abs - o.lag;
                  hdr = header(o.sub, a & 255, o.oct, o.code, o.sel);
                  rec_wr_data = {36'd0, hdr};
                  rec_wr_valid = 1'b1;
                  rec_wr_kind = WR_ARRIVAL;
                  slot_state[o.slot] = 2'd2;
                  asked[o.slot] = 0;
                  drop_user(o.slot);
                  new_user(o.slot, hdr, a, o.name);
                  last_arrival[o.slot] = cycle;
                end
                2: begin
                  if (slot_state[o.slot] == 2'd2) fail($sformatf("%0d: host write to live slot %0d", cycle, o.slot));
                  rec_wr_valid = 1'b1;
                  rec_wr_kind = WR_HOST;
                  host_wait = 1;
                  host_write_open = 1;
                  if (o.word == 0) staged_hdr[o.slot] = o.data[27:0];
                  if (o.watch) begin
                    hw_slot = o.slot;
                    hw_word = o.word;
                    hw_data = o.data;
                    hw_taken = -1;
                    hw_done = -1;
                    hw_err = 1'bx;
                  end
                end
                4: begin
                  rec_rd_valid = 1'b1;
                  host_wait = 1;
                  host_write_open = 0;
                  read_open = 1;
                  read_expect = o.data;
                end
                5: begin
                  if (slot_state[o.slot] != 2'd2) fail($sformatf("%0d: reload of slot %0d, not live", cycle, o.slot));
                  rec_req_valid = 1'b1;
                  rec_req_kind = 1'b0;
                  rec_req_link = 7'(o.link);
                  asked[o.slot] = 1;
                  if (owner[o.slot] >= 0) users[owner[o.slot]].asked = 1;
                  link_sent[o.slot] = o.link[6] ? cycle : -1;
                  link_dest[o.slot] = o.link % 16;
                  link_lag[o.slot] = -1;
                  link_refused[o.slot] = 0;
                end
                default: fail($sformatf("unknown op kind %0d", o.kind));
              endcase
            end
          end
        endcase
        if (go) begin
          if (o.exact && o.due != cycle) begin
            fail($sformatf("%0d: bench: op %0d for slot %0d went out %0d cycles late", cycle, o.kind, o.slot,
                           cycle - o.due));
          end
          ops.delete(i);
          i--;
        end else if (o.exact) begin
          fail($sformatf("%0d: bench: port busy for a timed op %0d on slot %0d", cycle, o.kind, o.slot));
        end
      end
    end

    for (int s = 0; s < NSLOT; s++) begin
      rec_live[s] = (slot_state[s] == 2'd2);
    end
    lane_en[0] = |rec_live[7:0];
    lane_en[1] = |rec_live[15:8];

    // a sample beat every second cycle
    inreg_bc = port_bc;
    inreg_abs = port_abs;
    port_bc = cycle[0];
    bc_valid = port_bc;
    if (port_bc) begin
      logic [31:0] d;
      d = $urandom();
      beat_mem[t_next % MAXT][pair_next] = d;
      bc_addr = {8'(t_next), 2'(pair_next)};
      bc_data = d;
      port_abs = t_next;
      if (pair_next == 3) begin
        pair_next = 0;
        t_next++;
      end else begin
        pair_next++;
      end
    end
  endtask

  // MAIN CYCLE
  always @(negedge clk) begin
    if (rst_n) begin
      cycle++;
      if (cycle == 0) cnt_offset = (int'(dut.cnt) + 512) % 512;
      if (cnt_at(cycle) != int'(dut.cnt)) fail($sformatf("%0d: bench lost the block count", cycle));
      for (int s = 0; s < NSLOT; s++) owner_in[s] = owner[s];

      if (rec_host_done !== 1'b1 && rec_host_err !== 1'b0) begin
        fail($sformatf("%0d: rec_host_err %b without rec_host_done", cycle, rec_host_err));
      end
      if (rec_host_done) begin
        host_wait = 0;
        if (read_open) begin
          read_data = rec_rd_data;
          if (!$isunknown(read_expect) && rec_rd_data !== read_expect) begin
            fail($sformatf("%0d: read %h, expected %h", cycle, rec_rd_data, read_expect));
          end
          if (rec_host_err !== 1'b0) begin
            fail($sformatf("%0d: host read answered with rec_host_err %b", cycle, rec_host_err));
          end
        end else if (host_write_open) begin
          if (rec_host_err === 1'b1) host_drops++;
          if (rec_host_err === 1'b0) host_writes_done++;
          if (hw_slot >= 0 && hw_done < 0) begin
            hw_done = cycle;
            hw_err = rec_host_err;
          end else if (rec_host_err !== 1'b0) begin
            fail($sformatf("%0d: host write answered with rec_host_err %b, with no new owner for its record", cycle,
                           rec_host_err));
          end
        end
        read_open = 0;
        host_write_open = 0;
      end
      lane_monitor(0);
      lane_monitor(1);
      if (watched >= 0 && dut.bank_en[watched / 8] && dut.bank_we[watched / 8]
          && dut.bank_addr[watched / 8][5:3] == 3'(watched % 8)) begin
        fail($sformatf("%0d: word %0d of slot %0d written after the link rule refused the handoff to it", cycle,
                       dut.bank_addr[watched / 8][2:0], watched));
      end
      if (hw_slot >= 0) hw_monitor();
      if (inreg_bc) begin
        if (dut.bc_addr_q[9:2] !== 8'(inreg_abs)) fail($sformatf("%0d: bench lost the ring time", cycle));
        w_abs = inreg_abs;
      end
      report_monitor();
      boundary_monitor();
      drive();
    end
  end

  // DIRECTED TASKS
  function automatic op_t make_op(int kind, int slot, int word, logic [63:0] data, int link);
    op_t n;
    n.kind = kind;
    n.slot = slot;
    n.word = word;
    n.data = data;
    n.link = link;
    n.due = cycle + 1;
    n.exact = 0;
    n.lag = 0;
    n.sub = 0;
    n.oct = 0;
    n.code = 0;
    n.sel = 0;
    n.name = "";
    n.watch = 0;
    return n;
  endfunction

  task automatic wait_cycle(int n);
    while (cycle < n) @(posedge clk);
  endtask

  task automatic wait_idle();
    while (ops.size() > 0 || host_wait || hand_q.size() > 0 || releases.size() > 0) @(posedge clk);
  endtask

  // Puts an op on the port in the cycle before the partition's input register holds it at count inreg_cnt.
  task automatic at_inreg(op_t o, int inreg_cnt, int not_before);
    o.due = cycle_for((inreg_cnt + 511) % 512, not_before);
    o.exact = 1;
    ops.push_back(o);
  endtask

  task automatic arrive(int slot, int lag, int sub, int oct, int code, int sel, string name, int inreg_cnt = -1);
    op_t o;
    o = make_op(0, slot, 0, 64'd0, 0);
    o.lag = lag;
    o.sub = sub;
    o.oct = oct;
    o.code = code;
    o.sel = sel;
    o.name = name;
    if (inreg_cnt >= 0) begin
      at_inreg(o, inreg_cnt, cycle + 2);
    end else begin
      ops.push_back(o);
    end
  endtask

  task automatic host_write(int slot, int word, logic [63:0] data);
    ops.push_back(make_op(2, slot, word, data, 0));
  endtask

  task automatic stage(int slot, logic [27:0] hdr, logic [31:0] prate, logic [24:0] crate);
    ops.push_back(make_op(8, slot, 0, 64'd0, 0));
    host_write(slot, 0, 64'(hdr));
    host_write(slot, 1, {32'd0, prate});
    host_write(slot, 2, {39'd0, crate});
  endtask

  task automatic free_slot(int slot);
    ops.push_back(make_op(7, slot, 0, 64'd0, 0));
  endtask

  task automatic read_word(int slot, int word, output logic [63:0] data);
    wait_idle();
    ops.push_back(make_op(4, slot, word, 'x, 0));
    wait_idle();
    data = read_data;
  endtask

  task automatic reload(int slot, int link, int inreg_cnt = -1);
    op_t o;
    o = make_op(5, slot, 0, 64'd0, link);
    if (inreg_cnt >= 0) begin
      at_inreg(o, inreg_cnt, cycle + 2);
    end else begin
      ops.push_back(o);
    end
  endtask

  task automatic wait_serves(int u, int n, int limit, string what);
    int start;
    start = cycle;
    while (users[u].serves < n && cycle < start + limit) @(posedge clk);
    if (users[u].serves < n) begin
      fail($sformatf("%0d: %s served %0d times by %s, expected %0d", cycle, users[u].name, users[u].serves, what, n));
    end
  endtask

  task automatic wait_block(int count);
    wait_cycle(cycle_for(count, cycle + 1));
  endtask

  // CASE A: HANDOFF
  // User u in slot cur is handed to dest, staged here, by a reload that is in the partition's input register at
  // count req_cnt. Taken, the user must be served serves_after times in dest. Refused, it must go on in cur for
  // three frames as if no reload had been asked for, and dest is freed. Result 1 taken, 0 refused, -1 failed.
  task automatic handoff_hop(int u, int cur, int dest, int req_cnt, int serves_after, string name, output int result);
    int n0;
    int reports;
    int handoffs;
    int served;
    result = -1;
    stage(dest, header(users[u].hdr[2:0], 0, 0, users[u].hdr[24:19], users[u].hdr[27:25]), 32'd0, CODE_NOMINAL);
    wait_idle();
    reports = reports_seen[cur];
    handoffs = users[u].handoffs;
    reload(cur, 7'h40 | dest, req_cnt);
    wait_idle();
    n0 = cycle;
    while (link_lag[cur] < 0 && cycle < n0 + 1200) @(posedge clk);
    if (link_lag[cur] < 0) begin
      fail($sformatf("%0d: %s: the reload to slot %0d met no served block of slot %0d", cycle, name, dest, cur));
      return;
    end

    if (!link_refused[cur]) begin
      n0 = cycle;
      while (users[u].handoffs == handoffs && cycle < n0 + 600) @(posedge clk);
      if (users[u].handoffs == handoffs) begin
        fail($sformatf("%0d: %s: handoff to slot %0d at lag %0d did not happen", cycle, name, dest, link_lag[cur]));
        return;
      end
      n0 = cycle;
      while (users[u].serves_after_handoff < serves_after && cycle < n0 + (serves_after + 2) * 512) @(posedge clk);
      if (users[u].serves_after_handoff < serves_after) begin
        fail($sformatf("%0d: %s served %0d times in slot %0d after its handoff, expected %0d", cycle, name,
                       users[u].serves_after_handoff, dest, serves_after));
        return;
      end
      result = 1;
      return;
    end

    // refused
    users[u].strict = 1;
    served = users[u].serves;
    wait_cycle(cycle + 3 * 512 + 64);
    users[u].strict = 0;
    watched = -1;
    if (reports_seen[cur] != reports) begin
      fail($sformatf("%0d: %s: %0d boundary reports from slot %0d after the refused handoff to slot %0d", cycle,
                     name, reports_seen[cur] - reports, cur, dest));
      return;
    end
    if (users[u].serves != served + 3) begin
      fail($sformatf("%0d: %s served %0d times in slot %0d in the three frames after the refused handoff", cycle,
                     name, users[u].serves - served, cur));
      return;
    end
    free_slot(dest);
    wait_idle();
    result = 0;
  endtask

  // The user starts in slot 0 at about the given lag, runs two frames, and is handed to dest by a reload that
  // enters in block 7, so that it is applied at the end of its block 0.
  task automatic handoff_trial(int dest, int lag, int sel, string name);
    int u;
    int result;
    int slot;
    trials++;
    wait_idle();

    // arrival in block 6, first served in block 0, 118 cycles later
    arrive(0, lag - 15, 3, 5, 17, sel, name, 6 * 64 + 11);
    wait_idle();
    u = owner[0];
    wait_serves(u, 2, 1200, "its second frame");
    handoff_hop(u, 0, dest, 7 * 64 + 20, 6, name, result);
    slot = (result == 1) ? dest : 0;

    // after a handoff, the partial symbol and at least one whole symbol after it, all reported
    repeat (200) @(posedge clk);
    if (result == 1 && users[u].symbols < users[u].symbols_at_handoff + 2) begin
      fail($sformatf("%0d: %s ended %0d symbols after its handoff, expected a partial one and a whole one", cycle,
                     name, users[u].symbols - users[u].symbols_at_handoff));
    end
    if (exp_rep[slot].size() != 0) begin
      fail($sformatf("%0d: %s: %0d symbol reports of slot %0d missing", cycle, name, exp_rep[slot].size(), slot));
    end
    $display("handoff %s: slot 0 to %0d %s at rule lag %0d, lag %0d to %0d, %0d symbols", name, dest,
             (result == 1) ? "taken" : (result == 0) ? "refused" : "failed", link_lag[0], users[u].min_lag,
             users[u].max_lag, users[u].symbols);
    free_slot(slot);
    wait_idle();
    repeat (600) @(posedge clk);
  endtask

  // A path of handoffs from an arrival in slot 0, first climb moves to the next record, then the given moves. Each
  // move is a record step, plus 8 for a change of lane. After a refused handoff the next move starts from the
  // same slot.
  task automatic handoff_path(int climb, int moves [], int lag, string name);
    int u;
    int cur;
    trials++;
    wait_idle();
    arrive(0, lag - 15, 2, 1, 9, 0, name, 6 * 64 + 11);
    wait_idle();
    u = owner[0];
    wait_serves(u, 1, 1200, "its first frame");
    cur = 0;
    for (int m = 0; m < climb + moves.size(); m++) begin
      int move;
      int dest;
      int result;
      move = (m < climb) ? 1 : moves[m - climb];
      dest = 8 * ((cur / 8) ^ (move / 8)) + (cur + move) % 8;
      users[u].min_lag = 1000;
      users[u].max_lag = -1;
      handoff_hop(u, cur, dest, (cur % 8) * 64 + 20, 1, $sformatf("%s, move %0d", name, m + 1), result);
      $display("%s: move %0d, slot %0d to %0d %s at rule lag %0d, lag %0d to %0d", name, m + 1, cur, dest,
               (result == 1) ? "taken" : (result == 0) ? "refused" : "failed", link_lag[cur], users[u].min_lag,
               users[u].max_lag);
      if (result < 0) break;
      if (result == 1) cur = dest;
    end
    free_slot(cur);
    wait_idle();
    repeat (600) @(posedge clk);
  endtask

  task automatic case_handoff();
    handoff_trial(7, 100, 0, "same lane record 7");
    handoff_trial(7, 67, 0, "same lane record 7, held a frame");
    handoff_trial(8, 100, 0, "other lane record 0");
    handoff_trial(15, 67, 1, "other lane record 7, held a frame");
    handoff_trial(1, 100, 0, "same lane record 1");
    handoff_trial(2, 100, 1, "same lane record 2");
    handoff_trial(9, 120, 0, "other lane record 1");
    handoff_trial(4, 200, 0, "same lane record 4");
  endtask

  // The rule gives lag + 8, + 16 and the same lag for the next record, the one after and the same record in the
  // other lane, and 8 (d - 1) - 56 more for a record d = 3 to 7 ahead. Limit 247.
  task automatic case_handoff_lag();
    // refused at 258, 250 and 266, taken at 215 and 218
    handoff_trial(1, 250, 0, "same lane record 1 at lag 250");
    handoff_trial(8, 250, 0, "other lane record 0 at lag 250");
    handoff_trial(10, 250, 1, "other lane record 2 at lag 250");
    handoff_trial(3, 255, 0, "same lane record 3 at lag 255");
    handoff_trial(12, 250, 1, "other lane record 4 at lag 250");

    // from 120 to 240, then refused at 248 and 256, taken at 240, refused at 248, taken at 216, 232, refused at 248,
    // taken at 240 and 200
    handoff_path(15, '{1, 2, 8, 9, 5, 2, 2, 1, 3}, 120, "path from lag 120");

    // from 119 to 239, then taken at 247 twice, refused at 255 and 263, taken at 239, refused at 255, taken at
    // 207, 223, 231 and 247
    handoff_path(15, '{1, 8, 1, 2, 7, 10, 4, 2, 1, 2}, 119, "path from lag 119");
  endtask

  // CASE B: ARRIVAL MEETS THE FETCH
  // The slot is free and holds an old header and old state. The arrival header is in the partition's input
  // register at count inreg_cnt.
  task automatic arrival_trial(int slot, int inreg_cnt);
    int u;
    int n0;
    int r;
    logic [27:0] old;
    r = slot % 8;
    trials++;
    wait_idle();
    old = header(6, (w_abs + 100) & 255, 7, 40 + r, 0);
    host_write(slot, 0, 64'(old));
    host_write(slot, 1, {32'h1111_0000 + 32'(r), 32'h0700_0000});
    host_write(slot, 2, {32'h2222_0000, 7'd0, 25'h0FF0000});
    host_write(slot, 3, {8'd0, 8'd77, 6'd0, 1'b1, 1'b1, 8'((w_abs - 20) & 255), 32'h4000_0000});
    host_write(slot, 4, {9'd0, 1'b1, 24'h800000, 10'd33, 6'd40, 4'h3, 10'h2AA});
    for (int w = 5; w < 8; w++) host_write(slot, w, {$urandom(), $urandom()});
    wait_idle();
    arrive(slot, 100, 1, 3, 20 + r, 0, $sformatf("arrival %0d at count %0d", slot, inreg_cnt), inreg_cnt);
    n0 = cycle;
    wait_idle();
    u = owner[slot];
    users[u].old_hdr = old;
    users[u].old_known = 1;
    while (users[u].serves == 0 && cycle < n0 + 1024 + 64) @(posedge clk);
    if (users[u].serves == 0) begin
      fail($sformatf("%0d: %s not served within two frames", cycle, users[u].name));
    end else if (users[u].first_serve > last_arrival[slot] + 1024) begin
      fail($sformatf("%0d: %s first served %0d cycles after its arrival", cycle, users[u].name,
                     users[u].first_serve - last_arrival[slot]));
    end
    free_slot(slot);
    wait_idle();
    repeat (100) @(posedge clk);
  endtask

  task automatic case_arrival();
    int step;
    if (!$value$plusargs("step=%d", step)) step = 1;
    for (int c = 0; c < 512; c += step) arrival_trial(0, c);
    for (int c = 0; c < 512; c += step) arrival_trial(3, c);
    for (int c = 0; c < 512; c += step) arrival_trial(15, c);
    $display("arrival: %0d trials", trials);
  endtask

  // CASE C: NEW USER IN A REUSED SLOT
  // Every bank word starts random. The old user of slot 5 is released by a reload with a null link, or freed with
  // the reload still pending, and a new user claims the slot.
  task automatic new_user_check(int u);
    users[u].strict = 1;
    wait_serves(u, 7, 9 * 512, "seven frames");
  endtask

  task automatic reuse_after_release(int delay);
    int u1;
    int u2;
    int n0;
    int reports;
    trials++;
    wait_idle();
    arrive(5, 90, 4, 2, 11, 0, "old user", 3 * 64 + 10);
    wait_idle();
    u1 = owner[5];
    wait_serves(u1, 2, 1200, "two frames");
    reload(5, 0, 4 * 64 + 30);
    wait_idle();
    reports = reports_seen[5];
    n0 = cycle;
    while (reports_seen[5] == reports && cycle < n0 + 600) @(posedge clk);
    if (reports_seen[5] == reports) fail($sformatf("%0d: no release report for the old user", cycle));
    wait_cycle(cycle + 1);
    begin
      op_t o;
      o = make_op(0, 5, 0, 64'd0, 0);
      o.lag = 70 + delay % 50;
      o.sub = 6;
      o.oct = 4;
      o.code = 33;
      o.sel = 1;
      o.name = $sformatf("new user %0d cycles after the release", delay);
      o.due = cycle + 2 + delay;
      o.exact = 1;
      ops.push_back(o);
    end
    wait_idle();
    u2 = owner[5];
    users[u2].old_hdr = users[u1].hdr;
    users[u2].old_known = 1;
    new_user_check(u2);
    $display("%s: %0d blocks, %0d symbols", users[u2].name, users[u2].serves, users[u2].symbols);
    free_slot(5);
    wait_idle();
    repeat (300) @(posedge clk);
  endtask

  // The reload enters at count req_cnt, the slot is freed at count free_cnt (port) and the new user arrives
  // delay cycles later.
  task automatic reuse_pending(int req_cnt, int free_cnt, int delay);
    int u1;
    int u2;
    int n0;
    int reports;
    trials++;
    wait_idle();
    arrive(5, 90, 4, 2, 11, 0, "old user", 3 * 64 + 10);
    wait_idle();
    u1 = owner[5];
    wait_serves(u1, 2, 1200, "two frames");
    reload(5, 0, req_cnt);
    wait_idle();
    begin
      op_t o;
      o = make_op(7, 5, 0, 64'd0, 0);
      o.due = cycle_for(free_cnt, cycle + 1);
      o.exact = 1;
      ops.push_back(o);
      n0 = o.due;
      o = make_op(0, 5, 0, 64'd0, 0);
      o.lag = 80;
      o.sub = 7;
      o.oct = 6;
      o.code = 50;
      o.sel = 0;
      o.name = $sformatf("new user after a pending reload, free at %0d, %0d cycles later", free_cnt, delay);
      o.due = n0 + delay;
      o.exact = 1;
      ops.push_back(o);
    end
    wait_idle();
    u2 = owner[5];
    users[u2].old_hdr = users[u1].hdr;
    users[u2].old_known = 1;
    new_user_check(u2);
    $display("%s: %0d blocks, %0d symbols", users[u2].name, users[u2].serves, users[u2].symbols);
    free_slot(5);
    wait_idle();
    repeat (300) @(posedge clk);
  endtask

  task automatic case_reuse();
    int delays [] = '{0, 1, 2, 3, 4, 5, 20, 26, 27, 28, 29, 30, 58, 60, 61, 62, 100, 250, 380, 440};
    foreach (delays[i]) reuse_after_release(delays[i]);

    // reload before the old user's block, freed before the block, arrival before or after it
    reuse_pending(4 * 64 + 10, 4 * 64 + 30, 1);
    reuse_pending(4 * 64 + 10, 4 * 64 + 30, 40);
    reuse_pending(4 * 64 + 10, 4 * 64 + 30, 97);
    reuse_pending(4 * 64 + 10, 4 * 64 + 30, 98);
    reuse_pending(4 * 64 + 10, 4 * 64 + 30, 200);

    // reload in the old user's own block, freed in the same block or in the next block's first cycles
    reuse_pending(5 * 64 + 10, 5 * 64 + 20, 1);
    reuse_pending(5 * 64 + 10, 5 * 64 + 20, 43);
    reuse_pending(5 * 64 + 10, 5 * 64 + 62, 1);
    reuse_pending(5 * 64 + 10, 5 * 64 + 62, 2);
    reuse_pending(5 * 64 + 10, 5 * 64 + 63, 1);
    reuse_pending(5 * 64 + 10, 5 * 64 + 63, 3);
    reuse_pending(5 * 64 + 10, 6 * 64 + 0, 1);
    reuse_pending(5 * 64 + 10, 6 * 64 + 0, 2);
    reuse_pending(5 * 64 + 10, 6 * 64 + 1, 1);
    reuse_pending(5 * 64 + 60, 5 * 64 + 62, 1);
  endtask

  // CASE D: DELAYED FRESH WRITE
  // Words 1 and 2 of record 2 hold rates planted by the host when a new user arrives in it. The loop filter's
  // fresh rates for the record are ready in cycle 3 of the user's first block. A second arrival in the same lane
  // enters the input register at the given offset into that block and takes the bank first, so the fresh words
  // may be written late, but both must be in the record when the second block loads it. Offset 2 puts the header
  // in the cycle of the word 1 write, offsets 3 and 4 in that of word 2.
  task automatic fresh_write_trial(int lane, int offset);
    int slot;
    int other;
    int u;
    int v;
    trials++;
    wait_idle();
    slot = 8 * lane + 2;
    other = 8 * lane + 5;
    host_write(slot, 1, {32'h0123_4567, 32'h89AB_CDEF});
    host_write(slot, 2, {32'h7654_3210, 7'd0, 25'h0E1_2345});
    wait_idle();

    // first served in block 2, 117 cycles after its arrival
    arrive(slot, 100, 1, 2, 30 + offset, 0, $sformatf("lane %0d record 2, offset %0d", lane, offset), 11);
    wait_idle();
    u = owner[slot];
    arrive(other, 90, 5, 6, 50, 0, $sformatf("lane %0d record 5, offset %0d", lane, offset), 2 * 64 + offset);
    wait_idle();
    v = owner[other];

    // the second block's load is checked against the fresh rates
    wait_serves(u, 2, 1200, "its second frame");
    wait_serves(v, 1, 1200, "its first frame");
    $display("fresh write: lane %0d, arrival at offset %0d, %0d blocks", lane, offset, users[u].serves);
    free_slot(slot);
    free_slot(other);
    wait_idle();
    repeat (100) @(posedge clk);
  endtask

  // Every trial ends with a dump, so a late write in the later trials meets a real result in the loop filter.
  task automatic case_fresh_write();
    for (int lane = 0; lane < 2; lane++) begin
      for (int offset = 0; offset < 8; offset++) fresh_write_trial(lane, offset);
    end
  endtask

  // CASE E: CARRIER TABLE, LANE AGAINST LANE
  // Twin users in record 3 of both lanes are handed the same state, with the carrier rate zero and the phase in
  // the middle of one table entry, so the first block mixes all its samples with that entry. The two rings hold
  // the same samples, so the twins' record words must stay equal, down to the low bits of the sums that the
  // symbol reports drop.
  task automatic twin_compare(int entry, int frame);
    for (int w = 1; w < 7; w++) begin
      logic [63:0] d0;
      logic [63:0] d1;
      read_word(3, w, d0);
      read_word(11, w, d1);
      if (d0 !== d1) begin
        fail($sformatf("%0d: carrier entry %0d, frame %0d: word %0d of slot 3 is %h, of slot 11 %h", cycle, entry,
                       frame, w, d0, d1));
      end
    end
  endtask

  task automatic twin_trial(int entry);
    logic [27:0] hdr;
    logic [31:0] phase;
    int a;
    int u [2];
    trials++;
    wait_idle();
    hdr = header(5, 0, 0, 12 + entry % 16, 0);
    phase = {5'(entry), 27'h400_0000};
    stage(3, hdr, 32'd0, CODE_NOMINAL);
    stage(11, hdr, 32'd0, CODE_NOMINAL);
    wait_idle();

    // handed in block 0, first served in block 3 at a lag of about 100
    wait_block(10);
    a = w_abs - 80;
    for (int j = 0; j < 2; j++) begin
      hand_t h;
      new_user(8 * j + 3, hdr, a, $sformatf("twin %0d at carrier entry %0d", j, entry));
      u[j] = owner[8 * j + 3];
      h.slot = 8 * j + 3;
      h.user = u[j];
      h.due = 0;
      h.exact = 0;
      h.word = 3;
      h.data = {8'd0, 8'd0, 6'd0, 1'b1, 1'b0, 8'(a), phase};
      hand_q.push_back(h);
      h.word = 4;
      h.data = {9'd0, 1'b0, 24'd0, 10'd0, hdr[24:19], 4'hF, 10'h3FF};
      hand_q.push_back(h);
    end
    wait_idle();

    // sums after the first block, then the loop filter's first rates after the second
    for (int frame = 1; frame <= 2; frame++) begin
      wait_serves(u[0], frame, 1200, $sformatf("frame %0d", frame));
      wait_serves(u[1], frame, 1200, $sformatf("frame %0d", frame));
      wait_block(6 * 64 + 10);
      twin_compare(entry, frame);
    end
    free_slot(3);
    free_slot(11);
    wait_idle();
    repeat (100) @(posedge clk);
  endtask

  task automatic case_carrier_twins();
    for (int entry = 0; entry < 32; entry++) twin_trial(entry);
  endtask

  // CASE F: HOST WRITE MEETS A NEW OWNER
  // A host write to a free or staged record waits in the partition for an external cycle. The new owner's word, an
  // arrival header or handed word 3 for the same record, enters the input register at count claim_cnt, one cycle
  // after the host write. With claim_cnt a lane cycle (c % 4 == 0) the host write is then still waiting, and must be
  // dropped: answered with rec_host_err and never written, so the bank ends with the new owner's word. With
  // claim_cnt an external cycle the bank can take the host write in that cycle, before the new owner's word, and
  // then answers it without an error; whichever it does, the bank must end with the new owner's word.

  // Waits for the watched host write's answer, judges it by the cycle in which the bank took the host's word, and
  // reads the word back. claim is the cycle in which the new owner's word is in the input register.
  task automatic host_meets_owner(int claim, bit must_drop, logic [63:0] owner_word, string name);
    int n0;
    bit taken_first;
    string taken;
    logic [63:0] d;
    n0 = cycle;
    while (hw_done < 0 && cycle < n0 + 300) @(posedge clk);
    if (hw_done < 0) begin
      fail($sformatf("%0d: %s: host write not answered within 300 cycles", cycle, name));
      host_wait = 0;
      return;
    end
    taken_first = (hw_taken >= 0 && hw_taken <= claim);
    taken = (hw_taken < 0) ? "not written" : $sformatf("written at %s", at_count(hw_taken));
    if (hw_taken > claim) begin
      fail($sformatf("%0d: %s: host word written at %s, after the new owner's word entered the input register at %s",
                     cycle, name, at_count(hw_taken), at_count(claim)));
    end
    if (must_drop && taken_first) begin
      fail($sformatf("%0d: %s: bench: host word written at %s, before the new owner's word entered at %s", cycle,
                     name, at_count(hw_taken), at_count(claim)));
    end
    if (hw_err !== !taken_first) begin
      fail($sformatf("%0d: %s: host write answered at %s with rec_host_err %b, expected %b (host word %s)", cycle,
                     name, at_count(hw_done), hw_err, !taken_first, taken));
    end
    repeat (8) @(posedge clk);
    read_word(hw_slot, hw_word, d);
    if (d !== owner_word) begin
      fail($sformatf("%0d: %s: word %0d of slot %0d holds %h, expected the new owner's %h (host wrote %h)", cycle,
                     name, hw_word, hw_slot, d, owner_word, hw_data));
    end
    $display("%s: host word %s, answered at %s with rec_host_err %b, word %0d reads %h", name, taken,
             at_count(hw_done), hw_err, hw_word, d);
  endtask

  // The host write to word 0 of a free slot, then an arrival that claims the slot.
  task automatic host_arrival_trial(int slot, int claim_cnt, bit must_drop);
    op_t h;
    op_t a;
    int u;
    int claim;
    string name;
    trials++;
    wait_idle();
    name = $sformatf("host write meets arrival, slot %0d, header in at block %0d cycle %0d", slot, claim_cnt / 64,
                     claim_cnt % 64);

    // an older header in the record, by an ordinary write
    host_write(slot, 0, 64'(header(6, (w_abs + 100) & 255, 7, 40 + slot % 8, 1)));
    wait_idle();

    h = make_op(2, slot, 0, 64'h0000_0000_05E5_E23A, 0);
    h.due = cycle_for((claim_cnt + 510) % 512, cycle + 2);
    h.exact = 1;
    h.watch = 1;
    a = make_op(0, slot, 0, 64'd0, 0);
    a.lag = 100;
    a.sub = 5;
    a.oct = 3;
    a.code = 20 + slot % 8;
    a.sel = 0;
    a.name = name;
    a.due = h.due + 1;
    a.exact = 1;
    claim = a.due + 1;
    ops.push_back(h);
    ops.push_back(a);
    wait_cycle(claim);
    u = owner[slot];
    host_meets_owner(claim, must_drop, {36'd0, users[u].hdr}, name);
    wait_serves(u, 2, 2 * 1024, "two frames");
    free_slot(slot);
    wait_idle();
    hw_slot = -1;
    repeat (100) @(posedge clk);
  endtask

  // The host write to word 0 of a free slot, then an arrival that claims another record: the next record of the
  // same lane, or the same record of the other lane. The write is kept, answered without an error and read back.
  task automatic host_other_trial(int slot, int arr_slot, int claim_cnt);
    op_t h;
    op_t a;
    int u;
    int n0;
    logic [63:0] d;
    string name;
    trials++;
    wait_idle();
    name = $sformatf("host write to slot %0d, arrival in slot %0d, header in at block %0d cycle %0d", slot, arr_slot,
                     claim_cnt / 64, claim_cnt % 64);
    h = make_op(2, slot, 0, 64'h0000_0000_05E5_E23A, 0);
    h.due = cycle_for((claim_cnt + 510) % 512, cycle + 2);
    h.exact = 1;
    h.watch = 1;
    a = make_op(0, arr_slot, 0, 64'd0, 0);
    a.lag = 100;
    a.sub = 5;
    a.oct = 3;
    a.code = 20 + arr_slot % 8;
    a.sel = 0;
    a.name = name;
    a.due = h.due + 1;
    a.exact = 1;
    ops.push_back(h);
    ops.push_back(a);
    wait_cycle(a.due + 1);
    u = owner[arr_slot];
    n0 = cycle;
    while (hw_done < 0 && cycle < n0 + 300) @(posedge clk);
    if (hw_done < 0) begin
      fail($sformatf("%0d: %s: host write not answered within 300 cycles", cycle, name));
      host_wait = 0;
    end else begin
      if (hw_err !== 1'b0 || hw_taken < 0) begin
        fail($sformatf("%0d: %s: host write answered at %s with rec_host_err %b, %s, expected kept", cycle, name,
                       at_count(hw_done), hw_err, (hw_taken < 0) ? "not written" : "written"));
      end
      read_word(slot, 0, d);
      if (d !== hw_data) begin
        fail($sformatf("%0d: %s: word 0 of slot %0d holds %h, expected the host's %h", cycle, name, slot, d, hw_data));
      end
      $display("%s: host word %s, answered at %s with rec_host_err %b, word 0 reads %h", name,
               (hw_taken < 0) ? "not written" : $sformatf("written at %s", at_count(hw_taken)), at_count(hw_done),
               hw_err, d);
    end
    wait_serves(u, 2, 2 * 1024, "two frames");
    free_slot(arr_slot);
    wait_idle();
    hw_slot = -1;
    repeat (100) @(posedge clk);
  endtask

  // The host write to word 3 of a staged slot, then the handed words 3 and 4 that make it live.
  task automatic host_handoff_trial(int slot, int claim_cnt, bit must_drop);
    logic [27:0] hdr;
    op_t h;
    hand_t w;
    logic [63:0] word3;
    int a;
    int u;
    int claim;
    string name;
    trials++;
    wait_idle();
    name = $sformatf("host write meets handoff, slot %0d, word 3 in at block %0d cycle %0d", slot, claim_cnt / 64,
                     claim_cnt % 64);
    hdr = header(4, 0, 2, 20 + slot % 8, 0);
    stage(slot, hdr, 32'd0, CODE_NOMINAL);
    host_write(slot, 3, 64'h0000_0000_1111_1111);
    wait_idle();

    h = make_op(2, slot, 3, 64'h0098_12DE_9E26_9973, 0);
    h.due = cycle_for((claim_cnt + 510) % 512, cycle + 2);
    h.exact = 1;
    h.watch = 1;
    ops.push_back(h);
    claim = h.due + 2;

    // lag about 70 when the words land, first served within two frames
    a = w_abs + (claim - cycle) / 8 - 70;
    word3 = {8'd0, 8'd0, 6'd0, 1'b1, 1'b0, 8'(a), 32'h7FC1_C000};
    new_user(slot, hdr, a, name);
    u = owner[slot];
    w.slot = slot;
    w.user = u;
    w.exact = 1;
    w.word = 3;
    w.due = claim - 1;
    w.data = word3;
    hand_q.push_back(w);
    w.word = 4;
    w.due = claim;
    w.data = {9'd0, 1'b0, 24'd0, 10'd0, hdr[24:19], 4'hF, 10'h3FF};
    hand_q.push_back(w);
    wait_cycle(claim);
    host_meets_owner(claim, must_drop, word3, name);
    wait_serves(u, 2, 2 * 1024, "two frames");
    free_slot(slot);
    wait_idle();
    hw_slot = -1;
    repeat (100) @(posedge clk);
  endtask

  // At least must_drops writes of the case dropped, and ordinary writes answered without an error.
  task automatic host_answers(int drops_before, int must_drops);
    if (host_drops - drops_before < must_drops) begin
      fail($sformatf("%0d host writes dropped, expected at least %0d", host_drops - drops_before, must_drops));
    end
    if (host_writes_done == 0) fail("no host write answered without an error");
    $display("host writes: %0d answered without an error, %0d dropped", host_writes_done, host_drops);
  endtask

  // Lane 1 record 4 and lane 0 record 4 at c = 48, a write-back cycle; at c = 0, the fetch of the record itself, and
  // at c = 32 and 60; then external cycles, where the bank may take the host write first; then arrivals in other
  // records, which must leave the waiting write alone.
  task automatic case_host_arrival();
    int drops;
    drops = host_drops;
    host_arrival_trial(12, 4 * 64 + 48, 1);
    host_arrival_trial(4, 4 * 64 + 48, 1);
    host_arrival_trial(12, 3 * 64 + 0, 1);
    host_arrival_trial(12, 7 * 64 + 32, 1);
    host_arrival_trial(4, 0 * 64 + 60, 1);
    host_arrival_trial(12, 4 * 64 + 49, 0);
    host_arrival_trial(4, 2 * 64 + 50, 0);
    host_other_trial(12, 13, 4 * 64 + 48);
    host_other_trial(12, 4, 4 * 64 + 48);
    host_answers(drops, 5);
  endtask

  // Lane 0 record 3 at c = 4 and c = 32, lane 1 records 3 and 5 at c = 0 and 60; then external cycles, where the
  // bank may take the host write first.
  task automatic case_host_handoff();
    int drops;
    drops = host_drops;
    host_handoff_trial(3, 0 * 64 + 4, 1);
    host_handoff_trial(3, 1 * 64 + 32, 1);
    host_handoff_trial(11, 6 * 64 + 0, 1);
    host_handoff_trial(13, 4 * 64 + 60, 1);
    host_handoff_trial(3, 0 * 64 + 5, 0);
    host_handoff_trial(11, 6 * 64 + 2, 0);
    host_answers(drops, 4);
  endtask

  // SCENARIO
  initial begin
    string name;
    for (int s = 0; s < NSLOT; s++) begin
      slot_state[s] = 2'd0;
      asked[s] = 0;
      owner[s] = -1;
      owner_in[s] = -1;
      last_owner[s] = -1;
      staged_hdr[s] = 'x;
      last_arrival[s] = -1;
      reports_seen[s] = 0;
      link_sent[s] = -1;
      link_dest[s] = 0;
      link_lag[s] = -1;
      link_refused[s] = 0;
    end

    // random context banks, so that nothing a new user reads is left at zero by chance
    for (int a = 0; a < 64; a++) begin
      dut.u_bank0.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[a] = {$urandom(), $urandom()};
      dut.u_bank1.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[a] = {$urandom(), $urandom()};
    end

    repeat (5) @(posedge clk);
    rst_n = 1'b1;

    // fill the rings once before any user starts
    repeat (4 * 512 + 100) @(posedge clk);

    if (!$value$plusargs("case=%s", name)) name = "handoff";
    case (name)
      "handoff": case_handoff();
      "handoff_lag": case_handoff_lag();
      "arrival": case_arrival();
      "reuse": case_reuse();
      "fresh_write": case_fresh_write();
      "carrier_twins": case_carrier_twins();
      "host_arrival": case_host_arrival();
      "host_handoff": case_host_handoff();
      default: fail($sformatf("unknown case %s", name));
    endcase

    // drain the symbol reports
    repeat (300) @(posedge clk);
    for (int s = 0; s < NSLOT; s++) begin
      if (exp_rep[s].size() != 0) begin
        fail($sformatf("slot %0d: %0d symbol reports missing", s, exp_rep[s].size()));
      end
    end
    $display("case %s: %0d trials, %0d blocks, %0d ring reads, %0d symbols, %0d reports checked", name, trials,
             blocks_checked, reads_checked, symbols_checked, reports_checked);
    $display("case %s: the link rule took %0d handoffs and refused %0d", name, link_taken, link_refusals);
    if (errors == 0 && blocks_checked >= trials && (reports_checked > 0 || name == "arrival")) begin
      $display("dar_part_cases_tb: PASS");
    end else begin
      $fatal(1, "dar_part_cases_tb: FAIL, %0d errors in case %s", errors, name);
    end
    $finish;
  end

endmodule
