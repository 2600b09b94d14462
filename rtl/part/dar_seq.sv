// Record sequencer of one lane: context bank schedule, fetch buffer, serve decision, write-back and boundary requests.
module dar_seq
  import dar_pkg::*;
#(
  parameter bit LANE = 1'b0
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          test_mode,  // qualifies assertions only
  input  logic [8:0]                    cnt,
  input  logic [7:0]                    ring_time,
  input  logic [7:0]                    live,

  // PARTITION INPUT REGISTER
  input  logic                          in_wr_valid,
  input  logic [1:0]                    in_wr_kind,
  input  logic [3:0]                    in_wr_slot,
  input  logic [27:0]                   in_hdr,
  input  logic                          in_req_valid,
  input  logic                          in_req_kind,
  input  logic [6:0]                    in_req_link,

  // HANDOFF QUEUE
  input  logic                          ho_valid,
  input  logic [2:0]                    ho_rec,
  input  logic [2:0]                    ho_word,
  input  logic [63:0]                   ho_data,
  input  logic [7:0]                    ho_queued,
  output logic                          ho_take,

  // LOOP FILTER WRITES
  input  logic                          lf_valid,
  input  logic [2:0]                    lf_rec,
  input  logic [2:0]                    lf_word,
  input  logic [63:0]                   lf_data,
  output logic                          lf_take,

  // HOST ACCESS
  input  logic                          host_valid,
  input  logic                          host_we,
  input  logic [2:0]                    host_rec,
  input  logic [2:0]                    host_word,
  input  logic [63:0]                   host_data,
  output logic                          host_take,
  output logic                          host_wr_done,
  output logic                          host_rd_done,
  output logic [63:0]                   host_rd_data,

  // CONTEXT BANK
  output logic                          bank_en,
  output logic                          bank_we,
  output logic [5:0]                    bank_addr,
  output logic [63:0]                   bank_wdata,
  input  logic [63:0]                   bank_rdata,

  // LANE LOAD
  output logic                          ld,
  output logic                          ld_par,
  output logic [31:0]                   ld_phase,
  output logic [31:0]                   ld_prate,
  output logic [7:0]                    ld_time,
  output logic [2:0]                    ld_sub,
  output logic [5:0]                    ld_code,
  output logic [2:0]                    ld_sel,
  output logic [24:0]                   ld_crate,
  output logic [23:0]                   ld_frac,
  output logic [9:0]                    ld_g1,
  output logic [9:0]                    ld_g2,
  output logic [9:0]                    ld_chips,
  output logic                          ld_prev,
  output logic [7:0]                    ld_symbols,
  output logic                          ld_partial,
  output logic [2:0]                    ld_rec,
  output logic [31:0]                   ld_icar,
  output logic [31:0]                   ld_icode,

  // LANE SAMPLE CONTROL
  output logic                          adv,
  output logic                          adv_par,
  output logic                          acc,
  output logic                          acc_par,
  output logic                          acc_first,
  output logic [2*SUM_BITS*TAPS-1:0]    acc_init,
  output logic                          busy,
  output logic                          awake,

  // LANE STATE
  input  logic [31:0]                   nx_phase,
  input  logic [7:0]                    nx_time,
  input  logic [23:0]                   nx_frac,
  input  logic [9:0]                    nx_g1,
  input  logic [9:0]                    nx_g2,
  input  logic [9:0]                    nx_chips,
  input  logic                          nx_prev,
  input  logic [7:0]                    nx_symbols,
  input  logic                          nx_partial,
  input  logic [2*SUM_BITS*TAPS-1:0]    sums,
  input  logic                          acc_end,

  // EVENTS
  output logic                          ev_dump,
  output logic                          ev_dump_par,
  output logic                          ev_fresh,
  output logic [2:0]                    ev_fresh_rec,

  // BOUNDARY REPORT
  output logic                          rep_pend,
  output logic [2:0]                    rep_rec,
  output logic [6:0]                    rep_link,
  output logic [127:0]                  rep_state,
  input  logic                          rep_taken
);

  localparam int SUMW = 2 * SUM_BITS * TAPS;
  localparam int NSW = (SUMW + 63) / 64;      // sum words in the record

  // BLOCK POSITION
  logic [2:0] blk;
  logic [5:0] cyc;
  logic [2:0] rec_next;
  logic [2:0] rec_prev;
  logic       blk_start;

  assign blk = cnt[8:6];
  assign cyc = cnt[5:0];
  assign rec_next = blk + 3'd1;
  assign rec_prev = blk - 3'd1;
  assign blk_start = (cyc == 6'd0);

  // INPUT REGISTER HITS
  logic       mine;
  logic       hit;
  logic [2:0] hit_rec;
  logic       arr_push;

  assign mine = (in_wr_slot[3] == LANE);
  assign hit = in_wr_valid && mine && (in_wr_kind != WR_HOST);
  assign hit_rec = in_wr_slot[2:0];
  assign arr_push = in_wr_valid && mine && (in_wr_kind == WR_ARRIVAL);

  // ARRIVAL QUEUE
  logic [1:0]       arr_v;
  logic [1:0][2:0]  arr_rec;
  logic [1:0][27:0] arr_hdr;
  logic             arr_age;                    // head waited one cycle
  logic             arr_take;
  logic [1:0]       arr_v_n;
  logic [1:0][2:0]  arr_rec_n;
  logic [1:0][27:0] arr_hdr_n;
  logic             arr_age_n;

  always_comb begin
    arr_v_n = arr_v;
    arr_rec_n = arr_rec;
    arr_hdr_n = arr_hdr;
    arr_age_n = arr_v[0];
    if (arr_take) begin
      arr_v_n = {1'b0, arr_v[1]};
      arr_age_n = arr_v[1];
      arr_rec_n[0] = arr_rec[1];
      arr_hdr_n[0] = arr_hdr[1];
    end
    if (arr_push) begin
      if (!arr_v_n[0]) begin
        arr_v_n[0] = 1'b1;
        arr_age_n = 1'b0;
        arr_rec_n[0] = hit_rec;
        arr_hdr_n[0] = in_hdr;
      end else begin
        arr_v_n[1] = 1'b1;
        arr_rec_n[1] = hit_rec;
        arr_hdr_n[1] = in_hdr;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      arr_v <= '0;
      arr_age <= 1'b0;
    end else begin
      arr_v <= arr_v_n;
      arr_age <= arr_age_n;
    end
  end

  always_ff @(posedge clk) begin
    arr_rec <= arr_rec_n;
    arr_hdr <= arr_hdr_n;
  end

  // An arrival header must reach the bank within two cycles of the input register.
  a_arrival_in_time: assert property (@(posedge clk) disable iff (!rst_n || test_mode)
    !(arr_v[0] && arr_age && !arr_take));
  a_arrival_room: assert property (@(posedge clk) disable iff (!rst_n || test_mode)
    !(arr_push && arr_v[1] && !arr_take));

  // RECORD FLAGS
  logic [7:0] fresh_q;
  logic [7:0] wsf_q;                            // written since fetch
  logic [7:0] fresh_n;
  logic [7:0] wsf_n;
  logic       queued_next;
  logic       serve;
  logic       fresh_b;

  always_comb begin
    queued_next = ho_queued[rec_next];
    for (int e = 0; e < 2; e++) begin
      if (arr_v[e] && arr_rec[e] == rec_next) begin
        queued_next = 1'b1;
      end
    end
  end

  always_comb begin
    fresh_n = fresh_q;
    wsf_n = wsf_q;
    if (blk_start) begin
      wsf_n[rec_next] = queued_next;
      if (serve && fresh_b) begin
        fresh_n[blk] = 1'b0;
      end
    end
    if (hit) begin
      wsf_n[hit_rec] = 1'b1;
      if (in_wr_kind == WR_HANDOFF) begin
        fresh_n[hit_rec] = 1'b0;
      end else begin
        fresh_n[hit_rec] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fresh_q <= '0;
      wsf_q <= '0;
    end else begin
      fresh_q <= fresh_n;
      wsf_q <= wsf_n;
    end
  end

  // FETCH BUFFER
  logic [2:0]      fb_sub;
  logic [7:0]      fb_start;
  logic [2:0]      fb_octant;
  logic [5:0]      fb_code;
  logic [2:0]      fb_sel;
  logic [31:0]     fb_prate;
  logic [31:0]     fb_icar;
  logic [24:0]     fb_crate;
  logic [31:0]     fb_icode;
  logic [31:0]     fb_phase;
  logic [7:0]      fb_time;
  logic            fb_valid_sums;
  logic            fb_partial;
  logic [7:0]      fb_symbols;
  logic [9:0]      fb_g1;
  logic [9:0]      fb_g2;
  logic [9:0]      fb_chips;
  logic [23:0]     fb_frac;
  logic            fb_prev;
  logic [SUMW-1:0] fb_sums;

  // READ TAGS
  logic [63:0] rd_q;
  logic        rd1_fetch;
  logic        rd1_host;
  logic [2:0]  rd1_word;
  logic        rd2_fetch;
  logic        rd2_host;
  logic [2:0]  rd2_word;
  logic        port_fetch;
  logic        port_host_rd;

  always_ff @(posedge clk) begin
    if (rd1_fetch || rd1_host) begin
      rd_q <= bank_rdata;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd1_fetch <= 1'b0;
      rd1_host <= 1'b0;
      rd2_fetch <= 1'b0;
      rd2_host <= 1'b0;
      rd1_word <= '0;
      rd2_word <= '0;
    end else begin
      rd1_fetch <= port_fetch;
      rd1_host <= port_host_rd;
      if (port_fetch) begin
        rd1_word <= cyc[4:2];
      end
      rd2_fetch <= rd1_fetch;
      rd2_host <= rd1_host;
      rd2_word <= rd1_word;
    end
  end

  always_ff @(posedge clk) begin
    if (rd2_fetch) begin
      case (rd2_word)
        3'd0: begin
          fb_sub <= rd_q[2:0];
          fb_start <= rd_q[10:3];
          fb_octant <= rd_q[18:16];
          fb_code <= rd_q[24:19];
          fb_sel <= rd_q[27:25];
        end
        3'd1: begin
          fb_prate <= rd_q[31:0];
          fb_icar <= rd_q[63:32];
        end
        3'd2: begin
          fb_crate <= rd_q[24:0];
          fb_icode <= rd_q[63:32];
        end
        3'd3: begin
          fb_phase <= rd_q[31:0];
          fb_time <= rd_q[39:32];
          fb_valid_sums <= rd_q[40];
          fb_partial <= rd_q[41];
          fb_symbols <= rd_q[55:48];
        end
        3'd4: begin
          fb_g1 <= rd_q[9:0];
          fb_g2 <= rd_q[19:10];
          fb_chips <= rd_q[29:20];
          fb_frac <= rd_q[53:30];
          fb_prev <= rd_q[54];
        end
        default: ;
      endcase
    end
  end

  for (genvar m = 0; m < NSW; m++) begin : g_fb_sums
    localparam int W = (SUMW - 64 * m < 64) ? SUMW - 64 * m : 64;
    always_ff @(posedge clk) begin
      if (rd2_fetch && rd2_word == 3'(5 + m)) begin
        fb_sums[64*m +: W] <= rd_q[W-1:0];
      end
    end
  end

  assign host_rd_done = rd2_host;
  assign host_rd_data = rd_q;

  // SERVE DECISION
  logic [7:0] start_time;
  logic [7:0] lag;
  logic       blocked;

  assign fresh_b = fresh_q[blk];
  assign start_time = fresh_b ? fb_start : fb_time;
  assign lag = ring_time - start_time;
  assign blocked = wsf_q[blk] || (hit && hit_rec == blk);
  assign serve = blk_start && live[blk] && !blocked && (lag >= 8'd64);

  // LANE LOAD
  assign ld = blk_start;
  assign ld_par = blk[0];
  assign ld_phase = fresh_b ? {fb_octant, 29'd0} : fb_phase;
  assign ld_prate = fresh_b ? 32'd0 : fb_prate;
  assign ld_time = start_time;
  assign ld_sub = fb_sub;
  assign ld_code = fb_code;
  assign ld_sel = fb_sel;
  assign ld_crate = fresh_b ? CODE_NOMINAL : fb_crate;
  assign ld_frac = fresh_b ? 24'd0 : fb_frac;
  assign ld_g1 = fresh_b ? 10'h3FF : fb_g1;
  assign ld_g2 = fresh_b ? {fb_code, 4'hF} : fb_g2;
  assign ld_chips = fresh_b ? 10'd0 : fb_chips;
  assign ld_prev = fresh_b ? 1'b0 : fb_prev;
  assign ld_symbols = fresh_b ? 8'd0 : fb_symbols;
  assign ld_partial = fresh_b ? 1'b0 : fb_partial;
  assign ld_rec = blk;
  assign ld_icar = fresh_b ? 32'd0 : fb_icar;
  assign ld_icode = fresh_b ? 32'd0 : fb_icode;

  // SAMPLE PIPELINE CONTROL
  logic       srv;
  logic       start_ok;                         // block began live on a current fetch
  logic       par0;
  logic       zero_sums;
  logic [4:0] act_sr;
  logic [4:0] par_sr;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      srv <= 1'b0;
      start_ok <= 1'b0;
      par0 <= 1'b0;
      zero_sums <= 1'b0;
      act_sr <= '0;
      par_sr <= '0;
      ev_fresh <= 1'b0;
      ev_fresh_rec <= '0;
      ev_dump <= 1'b0;
      ev_dump_par <= 1'b0;
    end else begin
      if (blk_start) begin
        srv <= serve;
        start_ok <= live[blk] && !blocked;
      end
      if (serve) begin
        par0 <= blk[0];
        zero_sums <= fresh_b || !fb_valid_sums;
      end
      act_sr <= {act_sr[3:0], srv};
      par_sr <= {par_sr[3:0], par0};
      ev_fresh <= serve && fresh_b;
      if (serve && fresh_b) begin
        ev_fresh_rec <= blk;
      end
      ev_dump <= acc && acc_end;
      ev_dump_par <= acc_par;
    end
  end

  assign adv = srv;
  assign adv_par = par0;
  assign acc = act_sr[4];
  assign acc_par = par_sr[4];
  assign acc_first = act_sr[4] && (cyc == 6'd6);
  assign acc_init = zero_sums ? '0 : fb_sums;
  assign busy = (blk_start && live[blk]) || srv || (act_sr != 5'd0);

  // FINAL STATE OF THE PREVIOUS BLOCK
  logic [31:0]     fin_phase;
  logic [7:0]      fin_time;
  logic [23:0]     fin_frac;
  logic [9:0]      fin_g1;
  logic [9:0]      fin_g2;
  logic [9:0]      fin_chips;
  logic            fin_prev;
  logic [7:0]      fin_symbols;
  logic            fin_partial;
  logic [SUMW-1:0] fin_sums;
  logic            wb_state;

  // Only a block that began live on a current fetch is written back or reported.
  always_ff @(posedge clk) begin
    if (blk_start && start_ok) begin
      fin_phase <= nx_phase;
      fin_time <= nx_time;
      fin_frac <= nx_frac;
      fin_g1 <= nx_g1;
      fin_g2 <= nx_g2;
      fin_chips <= nx_chips;
      fin_prev <= nx_prev;
      fin_symbols <= nx_symbols;
      fin_partial <= nx_partial;
    end
    if (cyc == 6'd6 && wb_state) begin
      fin_sums <= sums;
    end
  end

  // BOUNDARY REQUESTS
  logic [7:0]      rl_v;
  logic [7:0][6:0] rl_link;
  logic            rw_v;
  logic [2:0]      rw_rec;
  logic [27:0]     rw_hdr;
  logic [7:0]      rl_v_n;
  logic            rw_v_n;
  logic            live_prev;
  logic            hit_prev;
  logic            hit_rw;
  logic            clean_prev;
  logic            rl_apply;
  logic            rl_refuse;
  logic            rw_apply;
  logic            req_mine;
  logic [2:0]      link_step;
  logic [3:0]      link_wait;
  logic [8:0]      link_lag;

  // A reload waits for the record's next block if this one began without a current fetch or saw a new user
  // arrive, because the lane then holds the state of another user.
  assign live_prev = live[rec_prev];
  assign hit_prev = hit && (hit_rec == rec_prev);
  assign hit_rw = hit && (hit_rec == rw_rec);
  assign clean_prev = start_ok && !wsf_q[rec_prev] && !hit_prev;
  assign rl_apply = blk_start && rl_v[rec_prev] && live_prev && clean_prev && !rl_refuse;

  // LINK LAG LIMIT
  // A replacement one or two positions after the old record is first served a frame later, which
  // adds 8 or 16 sample times of lag. A handoff that would serve it past 247 sample times of lag is
  // dropped, because the ring would already have overwritten its samples.
  assign link_step = rl_link[rec_prev][2:0] - rec_prev;

  always_comb begin
    case (link_step)
      3'd0:    link_wait = 4'd7;
      3'd1:    link_wait = 4'd8;
      3'd2:    link_wait = 4'd9;
      default: link_wait = 4'(link_step - 3'd1);
    endcase
  end

  assign link_lag = 9'(8'(ring_time - nx_time)) + {2'd0, link_wait, 3'd0};
  assign rl_refuse = rl_link[rec_prev][6] && (link_lag > 9'd247);
  assign rw_apply = blk_start && rw_v && (rw_rec == rec_prev) && live_prev && !hit_rw;
  assign req_mine = in_req_valid && mine;

  always_comb begin
    rl_v_n = rl_v;
    rw_v_n = rw_v;
    if (blk_start) begin
      if (!live_prev || clean_prev) begin
        rl_v_n[rec_prev] = 1'b0;
      end
      if (rw_rec == rec_prev) begin
        rw_v_n = 1'b0;
      end
    end

    // new user of the record
    if (hit) begin
      rl_v_n[hit_rec] = 1'b0;
      if (hit_rw) begin
        rw_v_n = 1'b0;
      end
    end

    if (req_mine) begin
      if (in_req_kind == 1'b0) begin
        rl_v_n[hit_rec] = 1'b1;
        if (rw_rec == hit_rec) begin
          rw_v_n = 1'b0;
        end
      end else begin
        rl_v_n[hit_rec] = 1'b0;
        rw_v_n = 1'b1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rl_v <= '0;
      rw_v <= 1'b0;
      rw_rec <= '0;
    end else begin
      rl_v <= rl_v_n;
      rw_v <= rw_v_n;
      if (req_mine && in_req_kind) begin
        rw_rec <= hit_rec;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (req_mine && !in_req_kind) begin
      rl_link[hit_rec] <= in_req_link;
    end
    if (req_mine && in_req_kind) begin
      rw_hdr <= in_hdr;
    end
  end

  // WRITE-BACK PLAN
  logic        wb_hdr_v;
  logic [2:0]  wb_rec;
  logic [27:0] wb_hdr;
  logic        wb_hit;
  logic        wb_live;
  logic        wb_plan;

  assign wb_hit = hit && (hit_rec == wb_rec);
  assign wb_live = live[wb_rec] && !wb_hit;
  assign wb_plan = (srv && clean_prev && !rl_apply) || rw_apply;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wb_state <= 1'b0;
      wb_hdr_v <= 1'b0;
      wb_rec <= '0;
      rep_pend <= 1'b0;
      rep_rec <= '0;
    end else begin
      if (blk_start) begin
        wb_state <= srv && clean_prev && !rl_apply;
        wb_hdr_v <= rw_apply;
        if (wb_plan) begin
          wb_rec <= rec_prev;
        end
        if (rl_apply) begin
          rep_rec <= rec_prev;
        end
      end else if (wb_hit) begin
        wb_state <= 1'b0;
        wb_hdr_v <= 1'b0;
      end
      if (rl_apply) begin
        rep_pend <= 1'b1;
      end else if (rep_taken) begin
        rep_pend <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (blk_start && rw_apply) begin
      wb_hdr <= rw_hdr;
    end
    if (rl_apply) begin
      rep_link <= rl_link[rec_prev];
    end
  end

  // RECORD WORDS AFTER THE BLOCK
  logic [63:0]     word3;
  logic [63:0]     word4;
  logic [3:0][63:0] sum_words;
  logic [1:0]       sum_pick;

  assign word3 = {8'd0, fin_symbols, 6'd0, fin_partial, 1'b1, fin_time, fin_phase};
  assign word4 = {9'd0, fin_prev, fin_frac, fin_chips, fin_g2, fin_g1};
  assign sum_words = 256'(fin_sums);
  assign rep_state = {word4, 8'd0, fin_symbols, 6'd0, 1'b1, 1'b0, fin_time, fin_phase};

  // WRITE-BACK SLOT
  logic [2:0]  wb_slot;
  logic [2:0]  wb_count;
  logic        wb_go;
  logic [2:0]  wb_word;
  logic [63:0] wb_data;

  assign wb_slot = cyc[4:2];
  assign sum_pick = 2'(wb_slot - 3'd2);
  assign wb_count = wb_state ? 3'(2 + NSW) : 3'd0;

  always_comb begin
    wb_go = 1'b0;
    wb_word = 3'd0;
    wb_data = {36'd0, wb_hdr};
    if (wb_slot < wb_count) begin
      wb_go = 1'b1;
      wb_word = 3'd3 + wb_slot;
      if (wb_slot == 3'd0) begin
        wb_data = word3;
      end else if (wb_slot == 3'd1) begin
        wb_data = word4;
      end else begin
        wb_data = sum_words[sum_pick];
      end
    end else if (wb_slot == wb_count && wb_hdr_v) begin
      wb_go = 1'b1;
    end
  end

  // BANK PORT
  logic lane_cycle;

  assign lane_cycle = (cyc[1:0] == 2'd0);

  always_comb begin
    bank_en = 1'b0;
    bank_we = 1'b0;
    bank_addr = {rec_next, cyc[4:2]};
    bank_wdata = 64'd0;
    port_fetch = 1'b0;
    port_host_rd = 1'b0;
    arr_take = 1'b0;
    ho_take = 1'b0;
    lf_take = 1'b0;
    host_take = 1'b0;
    // Records that are not live are not fetched. One that turns live during
    // its fetch comes with a write, which blocks its next serve.
    if (lane_cycle) begin
      if (!cyc[5]) begin
        bank_en = live[rec_next];
        port_fetch = live[rec_next];
      end else if (wb_go && wb_live) begin
        bank_en = 1'b1;
        bank_we = 1'b1;
        bank_addr = {wb_rec, wb_word};
        bank_wdata = wb_data;
      end
    end else if (arr_v[0]) begin
      bank_en = 1'b1;
      bank_we = 1'b1;
      bank_addr = {arr_rec[0], 3'd0};
      bank_wdata = {36'd0, arr_hdr[0]};
      arr_take = 1'b1;
    end else if (ho_valid) begin
      bank_en = 1'b1;
      bank_we = 1'b1;
      bank_addr = {ho_rec, ho_word};
      bank_wdata = ho_data;
      ho_take = 1'b1;
    end else if (lf_valid) begin
      bank_en = 1'b1;
      bank_we = 1'b1;
      bank_addr = {lf_rec, lf_word};
      bank_wdata = lf_data;
      lf_take = 1'b1;
    end else if (host_valid) begin
      bank_en = 1'b1;
      bank_we = host_we;
      bank_addr = {host_rec, host_word};
      bank_wdata = host_data;
      host_take = 1'b1;
      port_host_rd = !host_we;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      host_wr_done <= 1'b0;
    end else begin
      host_wr_done <= host_take && host_we;
    end
  end

  // CLOCK ENABLE
  // Every register of the sequencer holds its value while this is low. The
  // flags of records that are not live clear over the eight blocks after the
  // last access, so they keep the clock running until then.
  assign awake = |live || (in_wr_valid && mine) || req_mine || |ho_queued || lf_valid || host_valid
                 || arr_v[0] || srv || start_ok || act_sr != 5'd0 || ev_fresh || ev_dump
                 || rd1_fetch || rd1_host || rd2_fetch || rd2_host || wb_state || wb_hdr_v || rep_pend
                 || |wsf_q || |rl_v || rw_v || host_wr_done;

endmodule
