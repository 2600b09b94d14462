// Unit testbench of the partition against a per-block reference model of the despreader.
module dar_part_tb;
  import dar_pkg::*;

  localparam int FRAMES = 48;
  localparam int FILL = 3 * 512;               // cycles added ahead of the first user
  localparam int NSLOT = 16;
  localparam int MAXT = 8192;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         bc_valid = 1'b0;
  logic [9:0]   bc_addr = '0;
  logic [31:0]  bc_data = '0;
  logic [1:0]   lane_en = 2'b11;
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

  // BLOCK COUNTER
  // The main cycle takes the count held since the falling edge. A gate netlist's flops can change in the same
  // region as the main cycle's rising edge, and reading them there would race.
  logic [8:0] cnt;
  logic [8:0] cnt_fall;

`ifdef GATE_NETLIST
  assign cnt = {dut.\cnt[8] , dut.\cnt[7] , dut.\cnt[6] , dut.\cnt[5] , dut.\cnt[4] , dut.\cnt[3] , dut.\cnt[2] ,
                dut.\cnt[1] , dut.\cnt[0] };
`else
  assign cnt = dut.cnt;
`endif

  always @(negedge clk) cnt_fall = cnt;

  // SAMPLE HISTORY
  logic [31:0] beat_mem [MAXT][4];
  int          t_abs = 0;                      // sample time of the next beat
  int          pair = 0;
  int          last_t [$];                     // last beat time per driven cycle

  // MODEL RECORDS
  typedef struct {
    bit              live;
    bit              fresh;
    bit              staged;
    int              last_write;               // input register cycle of the last arrival, handoff or activation
    logic [27:0]     hdr;
    logic [31:0]     prate;
    logic [31:0]     icar;
    logic [24:0]     crate;
    logic [31:0]     icode;
    logic [31:0]     phase;
    logic [7:0]      tidx;
    bit              sums_valid;
    bit              partial;
    logic [7:0]      symbols;
    logic [9:0]      g1;
    logic [9:0]      g2;
    logic [9:0]      chips;
    logic [23:0]     frac;
    bit              prev;
    logic [17:0]     si [5];
    logic [17:0]     sq [5];
  } rec_t;

  rec_t rec [NSLOT];
  bit   asked [NSLOT];                          // reload outstanding
  logic [31:0] expect_q [NSLOT][$];
  logic [31:0] got_q [NSLOT][$];
  int errors = 0;
  int served_blocks = 0;
  int handoffs = 0;
  int reads_checked = 0;

  // MODEL ARITHMETIC
  function automatic logic [17:0] mag18(logic [17:0] x);
    return x[17] ? -x : x;
  endfunction

  function automatic logic [18:0] env(logic [17:0] i, logic [17:0] q);
    return {1'b0, mag18(i)} + {1'b0, mag18(q)};
  endfunction

  function automatic logic [31:0] sext32(longint v);
    return 32'(v);
  endfunction

  task automatic model_block(int s, int w_abs);
    rec_t r;
    int ptap;
    logic [31:0] ic0;
    logic [31:0] id0;
    logic [31:0] lf_icar;
    logic [31:0] lf_prate;
    logic [31:0] lf_icode;
    logic [24:0] lf_crate;
    bit          lf_new;
    r = rec[s];
    lf_new = 0;
    ptap = (TAPS - 1) / 2;
    if (r.fresh) begin
      r.phase = {r.hdr[18:16], 29'd0};
      r.tidx = r.hdr[10:3];
      r.prate = 0;
      r.crate = CODE_NOMINAL;
      r.icar = 0;
      r.icode = 0;
      r.g1 = 10'h3FF;
      r.g2 = {r.hdr[24:19], 4'hF};
      r.chips = 0;
      r.frac = 0;
      r.prev = 0;
      r.symbols = 0;
      r.partial = 0;
      r.sums_valid = 0;
      r.fresh = 0;
    end
    if (!r.sums_valid) begin
      for (int j = 0; j < 5; j++) begin
        r.si[j] = 0;
        r.sq[j] = 0;
      end
    end
    ic0 = r.icar;
    id0 = r.icode;
    for (int i = 0; i < 64; i++) begin
      int idx;
      int tt;
      logic [31:0] w;
      logic signed [7:0] xi;
      logic signed [7:0] xq;
      int k;
      int mi;
      int mq;
      bit cur;
      bit nxt;
      bit h;
      bit chip;
      logic [24:0] fs;
      int sf;
      idx = (int'(r.tidx) + i) % 256;
      tt = w_abs - ((w_abs - idx) & 255);
      w = beat_mem[tt % MAXT][r.hdr[2:1]];
      xi = r.hdr[0] ? w[23:16] : w[7:0];
      xq = r.hdr[0] ? w[31:24] : w[15:8];
      k = int'(r.phase[31:27]);
      mi = (int'(xi) * int'(COS_TABLE[k]) + int'(xq) * int'(SIN_TABLE[k])) >>> 8;
      mq = (int'(xq) * int'(COS_TABLE[k]) - int'(xi) * int'(SIN_TABLE[k])) >>> 8;
      cur = r.g1[9] ^ r.g2[9];
      nxt = r.g1[8] ^ r.g2[8];
      h = r.frac[23];
      for (int j = 0; j < TAPS; j++) begin
        int d;
        d = ptap - j;
        case (d)
          0: chip = cur;
          1: chip = h ? nxt : cur;
          2: chip = nxt;
          -1: chip = h ? cur : r.prev;
          default: chip = r.prev;
        endcase
        r.si[j] = chip ? r.si[j] - 18'(mi) : r.si[j] + 18'(mi);
        r.sq[j] = chip ? r.sq[j] - 18'(mq) : r.sq[j] + 18'(mq);
      end
      r.phase = r.phase + r.prate;
      fs = {1'b0, r.frac} + r.crate;
      r.frac = fs[23:0];
      sf = 64 << ((r.hdr[27:25] > 4) ? 4 : r.hdr[27:25]);
      if (fs[24]) begin
        r.prev = cur;
        r.g1 = {r.g1[8:0], r.g1[2] ^ r.g1[9]};
        r.g2 = {r.g2[8:0], r.g2[1] ^ r.g2[2] ^ r.g2[5] ^ r.g2[7] ^ r.g2[8] ^ r.g2[9]};
        if (int'(r.chips) + 1 == sf) begin
          logic [17:0] pi_;
          logic [17:0] pq_;
          logic [31:0] rep;
          logic signed [18:0] ec;
          logic signed [19:0] ed;
          logic [31:0] icn;
          logic [31:0] idn;
          longint code;
          pi_ = r.si[ptap];
          pq_ = r.sq[ptap];
          rep[31:26] = 6'(s);
          rep[25:16] = pi_[17:8];
          rep[15:6] = pq_[17:8];
          rep[5] = r.partial;
          rep[4] = {1'b0, mag18(pi_)} > {mag18(pq_), 1'b0};
          rep[3] = (env(pi_, pq_) > env(r.si[ptap-1], r.sq[ptap-1]))
                && (env(pi_, pq_) > env(r.si[ptap+1], r.sq[ptap+1]));
          rep[2:0] = r.symbols[2:0];
          expect_q[s].push_back(rep);
          ec = pi_[17] ? -19'($signed(pq_)) : 19'($signed(pq_));
          ed = 20'(env(r.si[ptap-1], r.sq[ptap-1])) - 20'(env(r.si[ptap+1], r.sq[ptap+1]));
          icn = ic0 + sext32(longint'(ec) * 4);
          lf_icar = icn;
          lf_prate = icn + sext32(longint'(ec) * 64);
          idn = id0 + sext32(longint'(ed));
          lf_icode = idn;
          lf_new = 1;
          code = longint'(CODE_NOMINAL) + longint'($signed(idn) >>> 4) + 4 * longint'(ed);
          if (code < longint'(CODE_RATE_MIN)) code = longint'(CODE_RATE_MIN);
          if (code > longint'(CODE_RATE_MAX)) code = longint'(CODE_RATE_MAX);
          lf_crate = 25'(code);
          for (int j = 0; j < 5; j++) begin
            r.si[j] = 0;
            r.sq[j] = 0;
          end
          r.chips = 0;
          r.g1 = 10'h3FF;
          r.g2 = {r.hdr[24:19], 4'hF};
          r.symbols = r.symbols + 1;
          r.partial = 0;
        end else begin
          r.chips = r.chips + 1;
        end
      end
    end
    r.tidx = r.tidx + 8'd64;
    if (lf_new) begin
      r.icar = lf_icar;
      r.prate = lf_prate;
      r.icode = lf_icode;
      r.crate = lf_crate;
    end
    r.sums_valid = 1;
    rec[s] = r;
    served_blocks++;
  endtask

  // STIMULUS QUEUE
  typedef struct {
    int          kind;                          // 0..3 record write kinds, 4 read, 5 reload, 6 rewrite, 7 free
    int          slot;
    int          word;
    logic [63:0] data;                          // write data, or the expected data of a read
    int          link;
  } op_t;

  op_t ops [$];
  int  ncyc = 0;
  int  wait_done = 0;
  int  skip = 0;
  int  pending_live [NSLOT];
  bit  read_open = 0;
  op_t read_op;

  function automatic logic [27:0] header(int sub, int start, int oct, int code, int sel);
    return {3'(sel), 6'(code), 3'(oct), 5'd0, 8'(start), 3'(sub)};
  endfunction

  // MAIN CYCLE
  always @(posedge clk) begin
    int cur;
    cur = ncyc;
    ncyc++;
    if (rst_n) begin
      // model decisions at cycle 0 of every block
      if (cnt_fall[5:0] == 6'd0) begin
        int b;
        int w_abs;
        b = int'(cnt_fall[8:6]);
        w_abs = (last_t.size() >= 3) ? last_t[last_t.size() - 3] : -1;
        for (int l = 0; l < 2; l++) begin
          int s;
          s = 8 * l + b;
          if (rec[s].live && pending_live[s] <= cur && w_abs >= 0
              && !(rec[s].last_write >= cur - 64 && rec[s].last_write <= cur)) begin
            logic [7:0] t0;
            logic [7:0] lag;
            t0 = rec[s].fresh ? rec[s].hdr[10:3] : rec[s].tidx;
            lag = 8'(w_abs) - t0;
            if (lag >= 64) begin
              if ($test$plusargs("trace")) begin
                $display("%0d block %0d slot %0d t %0d lag %0d", cur, b, s, t0, lag);
              end
              model_block(s, w_abs);
            end
          end
        end
      end

      // symbol reports
      pq_ready <= 1'b0;
      if (skip > 0) begin
        skip--;
      end else if (pq_valid) begin
        got_q[pq_data[29:26]].push_back(pq_data);
        pq_ready <= 1'b1;
        skip = 2;
      end

      // boundary reports: model the allocator for handoffs
      if (rec_rep_valid) begin
        int os;
        logic [127:0] state;
        os = int'(rec_rep_slot);
        if ($test$plusargs("trace")) begin
          $display("%0d report slot %0d link %02h", cur, os, rec_rep_link);
        end
        if (!asked[os]) begin
          $display("%0d: boundary report for slot %0d with no reload outstanding", cur, os);
          errors++;
        end
        asked[os] = 0;
        rec[os].live = 0;

        // a record never served hands its initial state
        if (rec[os].fresh) begin
          state = {9'd0, 1'b0, 24'd0, 10'd0, rec[os].hdr[24:19], 4'hF, 10'h3FF,
                   8'd0, 8'd0, 6'd0, 1'b1, 1'b0, rec[os].hdr[10:3], rec[os].hdr[18:16], 29'd0};
        end else begin
          state = {9'd0, rec[os].prev, rec[os].frac, rec[os].chips, rec[os].g2, rec[os].g1,
                   8'd0, rec[os].symbols, 6'd0, 1'b1, 1'b0, rec[os].tidx, rec[os].phase};
        end
        if (rec_rep_state !== state) begin
          $display("%0d: slot %0d: handoff state %032h differs from the model", cur, os, rec_rep_state);
          $display("  model %032h", state);
          errors++;
        end
        if (rec_rep_link[6]) begin
          int ns;
          op_t o;
          ns = int'(rec_rep_link[3:0]);
          handoffs++;
          o.kind = 1;
          o.slot = ns;
          o.word = 3;
          o.data = rec_rep_state[63:0];
          o.link = 0;
          ops.push_front(o);
          o.word = 4;
          o.data = rec_rep_state[127:64];
          ops.insert(1, o);
        end
      end
    end

    // sample beats every second cycle
    if (rst_n && cur[0]) begin
      logic [31:0] d;
      d = $urandom();
      beat_mem[t_abs % MAXT][pair] = d;
      bc_valid <= 1'b1;
      bc_addr <= {8'(t_abs), 2'(pair)};
      bc_data <= d;
      last_t.push_back(t_abs);
      if (pair == 3) begin
        pair = 0;
        t_abs++;
      end else begin
        pair++;
      end
    end else begin
      bc_valid <= 1'b0;
      last_t.push_back(last_t.size() > 0 ? last_t[last_t.size() - 1] : -1);
    end
    if (last_t.size() > 6) begin
      void'(last_t.pop_front());
    end

    // record port
    rec_wr_valid <= 1'b0;
    rec_rd_valid <= 1'b0;
    rec_req_valid <= 1'b0;

    // Each host access waits for its answer before the next op goes out, so no new owner meets a waiting write
    // and no write is dropped.
    if (rst_n && rec_host_err !== 1'b0) begin
      $display("%0d: rec_host_err %b with rec_host_done %b", cur, rec_host_err, rec_host_done);
      errors++;
    end
    if (rec_host_done) begin
      wait_done = 0;
      if (read_open) begin
        read_open = 0;
        reads_checked++;
        if (rec_rd_data !== read_op.data) begin
          $display("%0d: slot %0d word %0d reads %016h, expected %016h", cur, read_op.slot, read_op.word,
                   rec_rd_data, read_op.data);
          errors++;
        end
      end
    end
    if (rst_n && wait_done == 0 && ops.size() > 0 && ops[0].kind >= 0) begin
      op_t o;
      o = ops.pop_front();
      if ($test$plusargs("trace")) begin
        $display("%0d op %0d slot %0d word %0d at block %0d cycle %0d", cur, o.kind, o.slot, o.word,
                 cnt_fall[8:6], cnt_fall[5:0]);
      end
      rec_wr_slot <= 4'(o.slot);
      rec_wr_word <= 3'(o.word);
      rec_wr_data <= o.data;
      case (o.kind)
        0, 1, 2, 3: begin
          rec_wr_valid <= 1'b1;
          rec_wr_kind <= 2'(o.kind);
        end
        4: begin
          rec_rd_valid <= 1'b1;
          read_open = 1;
          read_op = o;
        end
        5, 6: begin
          rec_req_valid <= 1'b1;
          rec_req_kind <= (o.kind == 6);
          rec_req_link <= 7'(o.link);
        end
        default: ;
      endcase
      if (o.kind == 2 || o.kind == 4) begin
        wait_done = 1;
      end
      if (o.kind == 0 || o.kind == 1 || o.kind == 3) begin
        rec[o.slot].last_write = cur + 2;
      end

      // reload outstanding as the allocator marks it
      if (o.kind == 5) begin
        asked[o.slot] = 1;
      end else if (o.kind != 2 && o.kind != 4) begin
        asked[o.slot] = 0;
      end
      if (o.kind == 7) begin
        rec[o.slot].live = 0;
      end
      if (o.kind == 0) begin
        rec[o.slot].hdr = o.data[27:0];
        rec[o.slot].fresh = 1;
        rec[o.slot].live = 1;
        pending_live[o.slot] = cur + 2;
        rec_live[o.slot] <= 1'b1;
      end
      if (o.kind == 3) begin
        rec[o.slot].fresh = 1;
        rec[o.slot].live = 1;
        pending_live[o.slot] = cur + 2;
        rec_live[o.slot] <= 1'b1;
      end
      if (o.kind == 2 && !rec[o.slot].live) begin
        case (o.word)
          0: rec[o.slot].hdr = o.data[27:0];
          1: begin
            rec[o.slot].prate = o.data[31:0];
            rec[o.slot].icar = o.data[63:32];
          end
          2: begin
            rec[o.slot].crate = o.data[24:0];
            rec[o.slot].icode = o.data[63:32];
          end
          default: ;
        endcase
      end
      if (o.kind == 1) begin
        if (o.word == 3) begin
          rec[o.slot].phase = o.data[31:0];
          rec[o.slot].tidx = o.data[39:32];
          rec[o.slot].sums_valid = o.data[40];
          rec[o.slot].partial = o.data[41];
          rec[o.slot].symbols = o.data[55:48];
        end else begin
          rec[o.slot].g1 = o.data[9:0];
          rec[o.slot].g2 = o.data[19:10];
          rec[o.slot].chips = o.data[29:20];
          rec[o.slot].frac = o.data[53:30];
          rec[o.slot].prev = o.data[54];
          rec[o.slot].fresh = 0;
          rec[o.slot].live = 1;
          pending_live[o.slot] = cur + 2;
          rec_live[o.slot] <= 1'b1;
        end
      end
    end
    for (int s = 0; s < NSLOT; s++) begin
      if (!rec[s].live) begin
        rec_live[s] <= 1'b0;
      end
    end
  end

  // DIRECTED STIMULUS
  function automatic op_t make_op(int kind, int slot, int word, logic [63:0] data, int link);
    op_t n;
    n.kind = kind;
    n.slot = slot;
    n.word = word;
    n.data = data;
    n.link = link;
    return n;
  endfunction

  // Waits so that the next op reaches the partition's input register in cycle c of block b.
  task automatic at_block(int b, int c);
    int waited;
    waited = 0;
    @(negedge clk);
    while (cnt !== 9'((64 * b + c - 2 + 512) % 512) && waited < 512) begin
      @(negedge clk);
      waited++;
    end
    if (waited == 512) begin
      $display("%0d: block counter %b never reached block %0d cycle %0d", ncyc, cnt, b, c);
      errors++;
    end
    if (ops.size() != 0 || wait_done != 0) begin
      $display("%0d: port busy, directed op for block %0d cycle %0d is late", ncyc, b, c);
      errors++;
    end
  endtask

  task automatic stage(int slot, logic [27:0] hdr, logic [31:0] prate, logic [24:0] crate);
    ops.push_back(make_op(2, slot, 0, 64'(hdr), 0));
    ops.push_back(make_op(2, slot, 1, {32'd0, prate}, 0));
    ops.push_back(make_op(2, slot, 2, {39'd0, crate}, 0));
  endtask

  // Handoff words of a user part way through a symbol.
  task automatic hand_in(int slot, int tidx, int code);
    ops.push_back(make_op(1, slot, 3, {8'd0, 8'd5, 6'd0, 1'b1, 1'b0, 8'(tidx), 32'h1234_5678}, 0));
    ops.push_back(make_op(1, slot, 4, {9'd0, 1'b0, 24'h400000, 10'd17, 6'(code), 4'hF, 10'h155}, 0));
  endtask

  // DIRECTED CASES
  // An arrival drops the reload that the slot's previous user left pending.
  task automatic case_reload_dropped();
    at_block(4, 10);
    ops.push_back(make_op(0, 3, 0, 64'(header(1, (t_abs - 100) & 255, 2, 3, 0)), 0));
    at_block(5, 10);
    ops.push_back(make_op(5, 3, 0, 64'd0, 0));
    at_block(6, 10);
    ops.push_back(make_op(7, 3, 0, 64'd0, 0));
    at_block(7, 10);
    ops.push_back(make_op(0, 3, 0, 64'(header(4, (t_abs - 90) & 255, 1, 35, 0)), 0));
  endtask

  // An arrival drops the pending header rewrite of the previous user.
  task automatic case_rewrite_dropped();
    at_block(5, 10);
    ops.push_back(make_op(0, 4, 0, 64'(header(3, (t_abs - 100) & 255, 5, 4, 0)), 0));
    at_block(6, 10);
    ops.push_back(make_op(6, 4, 0, 64'(header(6, (t_abs - 150) & 255, 0, 44, 2)), 0));
    at_block(7, 10);
    ops.push_back(make_op(7, 4, 0, 64'd0, 0));
    at_block(0, 10);
    ops.push_back(make_op(0, 4, 0, 64'(header(2, (t_abs - 80) & 255, 7, 36, 0)), 0));
  endtask

  // An activation drops the write-back of the previous user, with its applied rewrite, from the cycle in which it
  // enters the partition. The rewritten word 0 is due in cycle 48 of the block.
  task automatic case_write_back_dropped(int slot, int activation);
    int r;
    r = slot % 8;
    at_block((r + 1) % 8, 10);
    ops.push_back(make_op(0, slot, 0, 64'(header(7, (t_abs - 100) & 255, 3, slot, 0)), 0));
    at_block((r + 2) % 8, 10);
    ops.push_back(make_op(6, slot, 0, 64'(header(0, (t_abs - 120) & 255, 4, 45, 1)), 0));
    at_block((r + 1) % 8, 3);
    ops.push_back(make_op(7, slot, 0, 64'd0, 0));
    stage(slot, header(5, (t_abs - 100) & 255, 6, 37, 0), 32'd0, 25'h0F00000);
    at_block((r + 1) % 8, activation);
    ops.push_back(make_op(3, slot, 0, 64'd0, 0));
  endtask

  // A slot freed in the last cycle of its block keeps the words that the host stages.
  task automatic case_freed_slot_kept();
    at_block(2, 10);
    ops.push_back(make_op(0, 1, 0, 64'(header(4, (t_abs - 100) & 255, 2, 1, 0)), 0));
    at_block(2, 1);
    ops.push_back(make_op(7, 1, 0, 64'd0, 0));
    ops.push_back(make_op(2, 1, 3, 64'hA5A5_0001_5A5A_0003, 0));
    ops.push_back(make_op(2, 1, 0, 64'h0000_0000_0BAD_0001, 0));
    at_block(3, 10);
    ops.push_back(make_op(4, 1, 3, 64'hA5A5_0001_5A5A_0003, 0));
    ops.push_back(make_op(4, 1, 0, 64'h0000_0000_0BAD_0001, 0));
  endtask

  // A fresh record held by its lag hands its initial state.
  task automatic case_fresh_held();
    stage(14, header(6, 0, 0, 14, 0), 32'd2000, 25'h0F08000);
    at_block(2, 10);
    ops.push_back(make_op(0, 9, 0, 64'(header(3, (t_abs + 34) & 255, 6, 9, 0)), 0));
    at_block(3, 10);
    ops.push_back(make_op(5, 9, 0, 64'd0, 7'h40 | 14));
  endtask

  // A reload that meets the record's activation within its block waits for the next block.
  task automatic case_late_activation();
    stage(11, header(2, (t_abs - 70) & 255, 1, 11, 0), 32'd0, 25'h0F00000);
    stage(15, header(2, 0, 0, 15, 0), 32'd0, 25'h0F00000);
    at_block(3, 5);
    ops.push_back(make_op(3, 11, 0, 64'd0, 0));
    at_block(3, 20);
    ops.push_back(make_op(5, 11, 0, 64'd0, 7'h40 | 15));
  endtask

  // A reload of a record held for its handoff words waits for the next block.
  task automatic case_handed_held();
    stage(0, header(1, 0, 0, 20, 0), 32'd1000, 25'h0F10000);
    stage(8, header(1, 0, 0, 21, 0), 32'd1000, 25'h0F10000);
    at_block(7, 40);
    hand_in(0, (t_abs - 80) & 255, 20);
    at_block(0, 10);
    ops.push_back(make_op(5, 0, 0, 64'd0, 7'h40 | 8));
  endtask

  // Handoff words into a fresh record clear its fresh flag.
  task automatic case_handoff_clears_fresh();
    at_block(5, 10);
    ops.push_back(make_op(0, 12, 0, 64'(header(0, (t_abs - 100) & 255, 2, 12, 0)), 0));
    at_block(6, 10);
    ops.push_back(make_op(7, 12, 0, 64'd0, 0));
    stage(12, header(6, 0, 0, 22, 1), 32'd500, 25'h0F00000);
    at_block(7, 30);
    hand_in(12, (t_abs - 90) & 255, 22);
  endtask

  // Every case by default, one with +case=NAME, or none with +case=none.
  task automatic directed();
    string name;
    if (!$value$plusargs("case=%s", name)) name = "all";
    if (!(name inside {"all", "none", "reload_dropped", "rewrite_dropped", "write_back_dropped", "freed_slot_kept",
                       "fresh_held", "late_activation", "handed_held", "handoff_clears_fresh"})) begin
      $display("unknown case %s", name);
      errors++;
    end
    if (name == "all" || name == "reload_dropped") case_reload_dropped();
    if (name == "all" || name == "rewrite_dropped") case_rewrite_dropped();
    if (name == "all" || name == "write_back_dropped") begin
      case_write_back_dropped(5, 28);
      case_write_back_dropped(7, 48);
    end
    if (name == "all" || name == "freed_slot_kept") case_freed_slot_kept();
    if (name == "all" || name == "fresh_held") case_fresh_held();
    if (name == "all" || name == "late_activation") case_late_activation();
    if (name == "all" || name == "handed_held") case_handed_held();
    if (name == "all" || name == "handoff_clears_fresh") case_handoff_clears_fresh();
  endtask

  // SCENARIO
  op_t o;
  int arrival_cycle;
  int reload_cycle;

  initial begin
    for (int s = 0; s < NSLOT; s++) begin
      rec[s].live = 0;
      rec[s].fresh = 0;
      rec[s].last_write = -1000;
      pending_live[s] = 0;
      asked[s] = 0;
    end
    if (!$value$plusargs("arrival=%d", arrival_cycle)) arrival_cycle = FILL + 1500;
    if (!$value$plusargs("reload=%d", reload_cycle)) reload_cycle = FILL + 12000;
    repeat (5) @(posedge clk);
    rst_n = 1'b1;

    // Every ring word is written before the first user starts. A start time ahead of the first write would
    // read ring words that the memory model still holds as unknown.
    repeat (FILL + 600) @(posedge clk);

    // staged user on lane 1 record 5, spreading factor 128, activated by the host
    o.kind = 2; o.slot = 13; o.word = 0; o.link = 0;
    o.data = 64'(header(2, (t_abs - 100) & 255, 5, 13, 1));
    ops.push_back(o);
    o.kind = 3; o.word = 0; o.data = 0;
    ops.push_back(o);

    // replacement slot on lane 0 record 6, staged with its own words 0 to 2
    o.kind = 2; o.slot = 6; o.word = 0;
    o.data = 64'(header(5, 0, 0, 2, 0));
    ops.push_back(o);
    o.word = 1; o.data = {32'd0, 32'd4000};
    ops.push_back(o);
    o.word = 2; o.data = {32'd0, 7'd0, 25'h0F10000};
    ops.push_back(o);

    while (ncyc < arrival_cycle) @(posedge clk);

    // arrival on lane 0 record 2, spreading factor 64
    o.kind = 0; o.slot = 2; o.word = 0;
    o.data = 64'(header(5, (t_abs - 40) & 255, 3, 2, 0));
    ops.push_back(o);

    // second arrival on lane 1 record 2 in the next cycle, spreading factor 256
    o.kind = 0; o.slot = 10; o.word = 0;
    o.data = 64'(header(0, (t_abs - 30) & 255, 6, 10, 2));
    ops.push_back(o);

    repeat (100) @(posedge clk);
    directed();

    while (ncyc < reload_cycle) @(posedge clk);

    // hand the lane 0 record 2 user over to record 6
    o.kind = 5; o.slot = 2; o.word = 0; o.data = 0; o.link = 7'h40 | 6;
    ops.push_back(o);

    while (ncyc < FILL + 600 + FRAMES * 512) @(posedge clk);

    // free every slot and let the blocks in flight report
    for (int s = 0; s < NSLOT; s++) begin
      rec[s].live = 0;
    end
    repeat (600) @(posedge clk);

    for (int s = 0; s < NSLOT; s++) begin
      if (got_q[s].size() != expect_q[s].size()) begin
        $display("slot %0d: %0d reports, expected %0d", s, got_q[s].size(), expect_q[s].size());
        errors++;
      end
      for (int n = 0; n < got_q[s].size() && n < expect_q[s].size(); n++) begin
        if (got_q[s][n] !== expect_q[s][n]) begin
          if (errors < 20) begin
            $display("slot %0d report %0d: got %08h expected %08h", s, n, got_q[s][n], expect_q[s][n]);
          end
          errors++;
        end
      end
    end
    for (int s = 0; s < NSLOT; s++) begin
      if (expect_q[s].size() > 0) begin
        $display("slot %0d: %0d reports compared", s, expect_q[s].size());
      end
    end
    $display("TAPS=%0d served blocks %0d, handoffs %0d, reads checked %0d", TAPS, served_blocks, handoffs,
             reads_checked);
    if (errors == 0 && served_blocks > 0) begin
      $display("dar_part_tb: PASS");
    end else begin
      $display("dar_part_tb: FAIL, %0d mismatches", errors);
      $fatal(1);
    end
    $finish;
  end

endmodule
