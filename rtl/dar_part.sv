// Partition: two despreader lanes with their record sequencers and a shared loop filter.
module dar_part (
  input  logic         clk,
  input  logic         rst_n,

  // RING WRITE BUS
  input  logic         bc_valid,
  input  logic [9:0]   bc_addr,
  input  logic [31:0]  bc_data,

  // LANE ENABLES
  input  logic [1:0]   lane_en,

  // RECORD ACCESS
  input  logic [15:0]  rec_live,
  input  logic         rec_wr_valid,
  input  logic [1:0]   rec_wr_kind,
  input  logic [3:0]   rec_wr_slot,
  input  logic [2:0]   rec_wr_word,
  input  logic [63:0]  rec_wr_data,
  input  logic         rec_rd_valid,
  input  logic         rec_req_valid,
  input  logic         rec_req_kind,
  input  logic [6:0]   rec_req_link,
  output logic         rec_host_done,
  output logic         rec_host_err,
  output logic [63:0]  rec_rd_data,
  output logic         rec_rep_valid,
  output logic [3:0]   rec_rep_slot,
  output logic [6:0]   rec_rep_link,
  output logic [127:0] rec_rep_state,

  // SYMBOL REPORTS
  output logic         pq_valid,
  output logic [31:0]  pq_data,
  input  logic         pq_ready,

  // TEST
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [1:0]   scan_in,
  output logic [1:0]   scan_out
);
  localparam int SUMW = 2 * dar_pkg::SUM_BITS * dar_pkg::TAPS;
  localparam int DUMPW = 6 * dar_pkg::SUM_BITS;

  // PARTITION INPUT REGISTER
  logic         bc_valid_q;
  logic [9:0]   bc_addr_q;
  logic [31:0]  bc_data_q;
  logic [1:0]   lane_en_q;
  logic [15:0]  rec_live_q;
  logic         rec_wr_valid_q;
  logic [1:0]   rec_wr_kind_q;
  logic [3:0]   rec_wr_slot_q;
  logic [2:0]   rec_wr_word_q;
  logic [63:0]  rec_wr_data_q;
  logic         rec_rd_valid_q;
  logic         rec_req_valid_q;
  logic         rec_req_kind_q;
  logic [6:0]   rec_req_link_q;
  logic         pq_ready_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bc_valid_q <= 1'b0;
    end else begin
      bc_valid_q <= bc_valid;
    end
  end

  // The lane enables, live flags, valid bits and ready stay level for long
  // stretches, so their registers take a clock only in a cycle where one of
  // them changes.
  logic level_clk;
  logic level_en;

  assign level_en = {lane_en, rec_live, rec_wr_valid, rec_rd_valid, rec_req_valid, pq_ready}
                    != {lane_en_q, rec_live_q, rec_wr_valid_q, rec_rd_valid_q, rec_req_valid_q, pq_ready_q}
                    || !rst_n;

  dar_clk_gate u_level_gate (
    .clk     (clk),
    .en      (level_en),
    .test_en (test_mode),
    .gclk    (level_clk)
  );

  always_ff @(posedge level_clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_en_q <= '0;
      rec_live_q <= '0;
      rec_wr_valid_q <= 1'b0;
      rec_rd_valid_q <= 1'b0;
      rec_req_valid_q <= 1'b0;
      pq_ready_q <= 1'b0;
    end else begin
      lane_en_q <= lane_en;
      rec_live_q <= rec_live;
      rec_wr_valid_q <= rec_wr_valid;
      rec_rd_valid_q <= rec_rd_valid;
      rec_req_valid_q <= rec_req_valid;
      pq_ready_q <= pq_ready;
    end
  end

  // The top changes these fields only along with their valid bits, so the
  // registers load with them, on clocks gated from the ports.
  logic bc_clk;
  logic port_clk;
  logic port_en;

  dar_clk_gate u_bc_gate (
    .clk     (clk),
    .en      (bc_valid),
    .test_en (test_mode),
    .gclk    (bc_clk)
  );

  always_ff @(posedge bc_clk) begin
    bc_addr_q <= bc_addr;
    bc_data_q <= bc_data;
  end

  always_ff @(posedge port_clk) begin
    if (rec_wr_valid || rec_rd_valid || rec_req_valid) begin
      rec_wr_kind_q <= rec_wr_kind;
      rec_wr_slot_q <= rec_wr_slot;
      rec_wr_word_q <= rec_wr_word;
      rec_wr_data_q <= rec_wr_data;
      rec_req_kind_q <= rec_req_kind;
      rec_req_link_q <= rec_req_link;
    end
  end

  // BLOCK COUNTER
  logic [8:0] cnt;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cnt <= '0;
    end else begin
      cnt <= cnt + 9'd1;
    end
  end

  // RING WRITE TIME
  logic [7:0] ring_time;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ring_time <= '0;
    end else if (bc_valid_q) begin
      ring_time <= bc_addr_q[9:2];
    end
  end

  // LANE CLOCKS
  // The allocator's enable drops as soon as a lane's last slot is freed, so the sequencer's busy
  // flag keeps the gate open until the block in flight has left the pipeline.
  logic [1:0] lane_clk;
  logic [1:0] lane_gate_en;
  logic [1:0] busy;

  assign lane_gate_en = lane_en_q | busy;

  dar_clk_gate u_lane_gate0 (
    .clk     (clk),
    .en      (lane_gate_en[0]),
    .test_en (test_mode),
    .gclk    (lane_clk[0])
  );

  dar_clk_gate u_lane_gate1 (
    .clk     (clk),
    .en      (lane_gate_en[1]),
    .test_en (test_mode),
    .gclk    (lane_clk[1])
  );

  // UNIT CLOCKS
  // Each sequencer and its context bank, the loop filter, the formatter and
  // the handoff queue run on a clock of their own that stops while they hold
  // no work. Every gate also opens in reset, because Verilator starts the
  // reset low without an edge and a flop then takes its reset value only on
  // a clock edge.
  logic [1:0] seq_clk;
  logic [1:0] seq_awake;
  logic       loop_clk;
  logic       loop_en;
  logic       loop_busy;
  logic       fmt_clk;
  logic       fmt_en;
  logic       fmt_busy;
  logic       handq_clk;
  logic       handq_push;
  logic       handq_busy;

  dar_clk_gate u_seq_gate0 (
    .clk     (clk),
    .en      (seq_awake[0] || !rst_n),
    .test_en (test_mode),
    .gclk    (seq_clk[0])
  );

  dar_clk_gate u_seq_gate1 (
    .clk     (clk),
    .en      (seq_awake[1] || !rst_n),
    .test_en (test_mode),
    .gclk    (seq_clk[1])
  );

  dar_clk_gate u_loop_gate (
    .clk     (clk),
    .en      (loop_en),
    .test_en (test_mode),
    .gclk    (loop_clk)
  );

  dar_clk_gate u_fmt_gate (
    .clk     (clk),
    .en      (fmt_en),
    .test_en (test_mode),
    .gclk    (fmt_clk)
  );

  dar_clk_gate u_handq_gate (
    .clk     (clk),
    .en      (handq_push || handq_busy || !rst_n),
    .test_en (test_mode),
    .gclk    (handq_clk)
  );

  // SAMPLE RINGS
  logic [1:0]       ring_ren;
  logic [1:0][9:0]  ring_raddr;
  logic [1:0][31:0] ring_rdata;

  dar_ram_ring u_ring0 (
    .wclk  (clk),
    .wen   (bc_valid_q),
    .waddr (bc_addr_q),
    .wdata (bc_data_q),
    .rclk  (lane_clk[0]),
    .ren   (ring_ren[0]),
    .raddr (ring_raddr[0]),
    .rdata (ring_rdata[0])
  );

  dar_ram_ring u_ring1 (
    .wclk  (clk),
    .wen   (bc_valid_q),
    .waddr (bc_addr_q),
    .wdata (bc_data_q),
    .rclk  (lane_clk[1]),
    .ren   (ring_ren[1]),
    .raddr (ring_raddr[1]),
    .rdata (ring_rdata[1])
  );

  // CONTEXT BANKS
  logic [1:0]       bank_en;
  logic [1:0]       bank_we;
  logic [1:0][5:0]  bank_addr;
  logic [1:0][63:0] bank_wdata;
  logic [1:0][63:0] bank_rdata;

  dar_ram_bank u_bank0 (
    .clk   (seq_clk[0]),
    .en    (bank_en[0]),
    .we    (bank_we[0]),
    .addr  (bank_addr[0]),
    .wdata (bank_wdata[0]),
    .rdata (bank_rdata[0])
  );

  dar_ram_bank u_bank1 (
    .clk   (seq_clk[1]),
    .en    (bank_en[1]),
    .we    (bank_we[1]),
    .addr  (bank_addr[1]),
    .wdata (bank_wdata[1]),
    .rdata (bank_rdata[1])
  );

  // HANDOFF QUEUE
  logic        ho_valid;
  logic [3:0]  ho_slot;
  logic [2:0]  ho_word;
  logic [63:0] ho_data;
  logic [15:0] ho_queued;
  logic [1:0]  ho_take;

  assign handq_push = rec_wr_valid_q && rec_wr_kind_q == dar_pkg::WR_HANDOFF;

  dar_handq u_handq (
    .clk        (handq_clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .push       (handq_push),
    .push_slot  (rec_wr_slot_q),
    .push_word  (rec_wr_word_q),
    .push_data  (rec_wr_data_q),
    .head_valid (ho_valid),
    .head_slot  (ho_slot),
    .head_word  (ho_word),
    .head_data  (ho_data),
    .pop        (|ho_take),
    .queued     (ho_queued),
    .busy       (handq_busy)
  );

  // HOST REQUEST
  logic        host_valid;
  logic        host_we;
  logic [3:0]  host_slot;
  logic [2:0]  host_word;
  logic [63:0] host_data;
  logic [1:0]  host_take;
  logic        host_drop;

  // A host write still waiting when an arrival header, activation or handed
  // word for its record enters the input register would land after the
  // record's new owner, so it is dropped and the access ends with an error.
  assign host_drop = host_valid && host_we && !(|host_take) && rec_wr_valid_q
                     && rec_wr_kind_q != dar_pkg::WR_HOST && rec_wr_slot_q == host_slot;

  always_ff @(posedge port_clk or negedge rst_n) begin
    if (!rst_n) begin
      host_valid <= 1'b0;
      host_we <= 1'b0;
    end else if (rec_wr_valid_q && rec_wr_kind_q == dar_pkg::WR_HOST) begin
      host_valid <= 1'b1;
      host_we <= 1'b1;
    end else if (rec_rd_valid_q) begin
      host_valid <= 1'b1;
      host_we <= 1'b0;
    end else if (|host_take || host_drop) begin
      host_valid <= 1'b0;
    end
  end

  always_ff @(posedge port_clk) begin
    if ((rec_wr_valid_q && rec_wr_kind_q == dar_pkg::WR_HOST) || rec_rd_valid_q) begin
      host_slot <= rec_wr_slot_q;
      host_word <= rec_wr_word_q;
      host_data <= rec_wr_data_q;
    end
  end

  // LOOP FILTER WRITES
  logic [1:0]  lf_valid;
  logic [2:0]  lf_rec;
  logic [2:0]  lf_word;
  logic [63:0] lf_data;
  logic [1:0]  lf_take;

  // LANES
  logic [1:0]                    host_wr_done;
  logic [1:0]                    host_rd_done;
  logic [1:0][63:0]              host_rd_data;
  logic [1:0]                    ev_dump;
  logic [1:0]                    ev_dump_par;
  logic [1:0]                    ev_fresh;
  logic [1:0][2:0]               ev_fresh_rec;
  logic [1:0]                    rep_pend;
  logic [1:0][2:0]               rep_rec;
  logic [1:0][6:0]               rep_link;
  logic [1:0][127:0]             rep_state;
  logic [1:0]                    rep_taken;
  logic [1:0][1:0][DUMPW-1:0]    dump_sums;
  logic [1:0][1:0][2:0]          dump_rec;
  logic [1:0][1:0][7:0]          dump_symbols;
  logic [1:0][1:0]               dump_partial;
  logic [1:0][1:0][31:0]         dump_icar;
  logic [1:0][1:0][31:0]         dump_icode;

  for (genvar j = 0; j < 2; j++) begin : g_lane
    logic              ld;
    logic              ld_par;
    logic [31:0]       ld_phase;
    logic [31:0]       ld_prate;
    logic [7:0]        ld_time;
    logic [2:0]        ld_sub;
    logic [5:0]        ld_code;
    logic [2:0]        ld_sel;
    logic [24:0]       ld_crate;
    logic [23:0]       ld_frac;
    logic [9:0]        ld_g1;
    logic [9:0]        ld_g2;
    logic [9:0]        ld_chips;
    logic              ld_prev;
    logic [7:0]        ld_symbols;
    logic              ld_partial;
    logic [2:0]        ld_rec;
    logic [31:0]       ld_icar;
    logic [31:0]       ld_icode;
    logic              adv;
    logic              adv_par;
    logic              acc;
    logic              acc_par;
    logic              acc_first;
    logic [SUMW-1:0]   acc_init;
    logic [31:0]       nx_phase;
    logic [7:0]        nx_time;
    logic [23:0]       nx_frac;
    logic [9:0]        nx_g1;
    logic [9:0]        nx_g2;
    logic [9:0]        nx_chips;
    logic              nx_prev;
    logic [7:0]        nx_symbols;
    logic              nx_partial;
    logic [SUMW-1:0]   sums;
    logic              acc_end;

    dar_seq #(
      .LANE (1'(j))
    ) u_seq (
      .clk          (seq_clk[j]),
      .rst_n        (rst_n),
      .test_mode    (test_mode),
      .cnt          (cnt),
      .ring_time    (ring_time),
      .live         (rec_live_q[8*j +: 8]),
      .in_wr_valid  (rec_wr_valid_q),
      .in_wr_kind   (rec_wr_kind_q),
      .in_wr_slot   (rec_wr_slot_q),
      .in_hdr       (rec_wr_data_q[27:0]),
      .in_req_valid (rec_req_valid_q),
      .in_req_kind  (rec_req_kind_q),
      .in_req_link  (rec_req_link_q),
      .ho_valid     (ho_valid && ho_slot[3] == 1'(j)),
      .ho_rec       (ho_slot[2:0]),
      .ho_word      (ho_word),
      .ho_data      (ho_data),
      .ho_queued    (ho_queued[8*j +: 8]),
      .ho_take      (ho_take[j]),
      .lf_valid     (lf_valid[j]),
      .lf_rec       (lf_rec),
      .lf_word      (lf_word),
      .lf_data      (lf_data),
      .lf_take      (lf_take[j]),
      .host_valid   (host_valid && host_slot[3] == 1'(j)),
      .host_we      (host_we),
      .host_rec     (host_slot[2:0]),
      .host_word    (host_word),
      .host_data    (host_data),
      .host_take    (host_take[j]),
      .host_wr_done (host_wr_done[j]),
      .host_rd_done (host_rd_done[j]),
      .host_rd_data (host_rd_data[j]),
      .bank_en      (bank_en[j]),
      .bank_we      (bank_we[j]),
      .bank_addr    (bank_addr[j]),
      .bank_wdata   (bank_wdata[j]),
      .bank_rdata   (bank_rdata[j]),
      .ld           (ld),
      .ld_par       (ld_par),
      .ld_phase     (ld_phase),
      .ld_prate     (ld_prate),
      .ld_time      (ld_time),
      .ld_sub       (ld_sub),
      .ld_code      (ld_code),
      .ld_sel       (ld_sel),
      .ld_crate     (ld_crate),
      .ld_frac      (ld_frac),
      .ld_g1        (ld_g1),
      .ld_g2        (ld_g2),
      .ld_chips     (ld_chips),
      .ld_prev      (ld_prev),
      .ld_symbols   (ld_symbols),
      .ld_partial   (ld_partial),
      .ld_rec       (ld_rec),
      .ld_icar      (ld_icar),
      .ld_icode     (ld_icode),
      .adv          (adv),
      .adv_par      (adv_par),
      .acc          (acc),
      .acc_par      (acc_par),
      .acc_first    (acc_first),
      .acc_init     (acc_init),
      .busy         (busy[j]),
      .awake        (seq_awake[j]),
      .nx_phase     (nx_phase),
      .nx_time      (nx_time),
      .nx_frac      (nx_frac),
      .nx_g1        (nx_g1),
      .nx_g2        (nx_g2),
      .nx_chips     (nx_chips),
      .nx_prev      (nx_prev),
      .nx_symbols   (nx_symbols),
      .nx_partial   (nx_partial),
      .sums         (sums),
      .acc_end      (acc_end),
      .ev_dump      (ev_dump[j]),
      .ev_dump_par  (ev_dump_par[j]),
      .ev_fresh     (ev_fresh[j]),
      .ev_fresh_rec (ev_fresh_rec[j]),
      .rep_pend     (rep_pend[j]),
      .rep_rec      (rep_rec[j]),
      .rep_link     (rep_link[j]),
      .rep_state    (rep_state[j]),
      .rep_taken    (rep_taken[j])
    );

    dar_lane u_lane (
      .clk          (lane_clk[j]),
      .rst_n        (rst_n),
      .ld           (ld),
      .ld_par       (ld_par),
      .ld_phase     (ld_phase),
      .ld_prate     (ld_prate),
      .ld_time      (ld_time),
      .ld_sub       (ld_sub),
      .ld_code      (ld_code),
      .ld_sel       (ld_sel),
      .ld_crate     (ld_crate),
      .ld_frac      (ld_frac),
      .ld_g1        (ld_g1),
      .ld_g2        (ld_g2),
      .ld_chips     (ld_chips),
      .ld_prev      (ld_prev),
      .ld_symbols   (ld_symbols),
      .ld_partial   (ld_partial),
      .ld_rec       (ld_rec),
      .ld_icar      (ld_icar),
      .ld_icode     (ld_icode),
      .adv          (adv),
      .adv_par      (adv_par),
      .acc          (acc),
      .acc_par      (acc_par),
      .acc_first    (acc_first),
      .acc_init     (acc_init),
      .ring_ren     (ring_ren[j]),
      .ring_raddr   (ring_raddr[j]),
      .ring_rdata   (ring_rdata[j]),
      .nx_phase     (nx_phase),
      .nx_time      (nx_time),
      .nx_frac      (nx_frac),
      .nx_g1        (nx_g1),
      .nx_g2        (nx_g2),
      .nx_chips     (nx_chips),
      .nx_prev      (nx_prev),
      .nx_symbols   (nx_symbols),
      .nx_partial   (nx_partial),
      .sums         (sums),
      .acc_end      (acc_end),
      .dump_sums    (dump_sums[j]),
      .dump_rec     (dump_rec[j]),
      .dump_symbols (dump_symbols[j]),
      .dump_partial (dump_partial[j]),
      .dump_icar    (dump_icar[j]),
      .dump_icode   (dump_icode[j])
    );
  end


  // LOOP FILTER
  assign loop_en = |ev_dump || |ev_fresh || loop_busy || !rst_n;

  dar_loop u_loop (
    .clk          (loop_clk),
    .rst_n        (rst_n),
    .test_mode    (test_mode),
    .ev_dump      (ev_dump),
    .ev_dump_par  (ev_dump_par),
    .ev_fresh     (ev_fresh),
    .ev_fresh_rec (ev_fresh_rec),
    .dump_sums    (dump_sums),
    .dump_rec     (dump_rec),
    .dump_icar    (dump_icar),
    .dump_icode   (dump_icode),
    .lf_valid     (lf_valid),
    .lf_rec       (lf_rec),
    .lf_word      (lf_word),
    .lf_data      (lf_data),
    .lf_take      (lf_take),
    .busy         (loop_busy)
  );

  // SYMBOL FORMATTER
  assign fmt_en = |ev_dump || fmt_busy || !rst_n;

  dar_fmt u_fmt (
    .clk          (fmt_clk),
    .rst_n        (rst_n),
    .test_mode    (test_mode),
    .ev_dump      (ev_dump),
    .ev_dump_par  (ev_dump_par),
    .dump_sums    (dump_sums),
    .dump_rec     (dump_rec),
    .dump_symbols (dump_symbols),
    .dump_partial (dump_partial),
    .pq_valid     (pq_valid),
    .pq_data      (pq_data),
    .pq_ready     (pq_ready_q),
    .busy         (fmt_busy)
  );

  // HOST RESPONSE
  always_ff @(posedge port_clk or negedge rst_n) begin
    if (!rst_n) begin
      rec_host_done <= 1'b0;
      rec_host_err <= 1'b0;
    end else begin
      rec_host_done <= |{host_wr_done, host_rd_done, host_drop};
      rec_host_err <= host_drop;
    end
  end

  always_ff @(posedge port_clk) begin
    if (host_rd_done[0]) begin
      rec_rd_data <= host_rd_data[0];
    end else if (host_rd_done[1]) begin
      rec_rd_data <= host_rd_data[1];
    end
  end

  // BOUNDARY REPORTS
  assign rep_taken[0] = (cnt[5:0] == 6'd1);
  assign rep_taken[1] = (cnt[5:0] == 6'd2);

  always_ff @(posedge port_clk or negedge rst_n) begin
    if (!rst_n) begin
      rec_rep_valid <= 1'b0;
    end else begin
      rec_rep_valid <= |(rep_pend & rep_taken);
    end
  end

  always_ff @(posedge port_clk) begin
    if (rep_taken[0] && rep_pend[0]) begin
      rec_rep_slot <= {1'b0, rep_rec[0]};
      rec_rep_link <= rep_link[0];
      rec_rep_state <= rep_state[0];
    end else if (rep_taken[1] && rep_pend[1]) begin
      rec_rep_slot <= {1'b1, rep_rec[1]};
      rec_rep_link <= rep_link[1];
      rec_rep_state <= rep_state[1];
    end
  end

  // PORT CLOCK
  // The record fields of the input register, the host request and the
  // boundary responses hold while no access, response or report is under way.
  assign port_en = rec_wr_valid || rec_rd_valid || rec_req_valid || rec_wr_valid_q || rec_rd_valid_q || host_valid
                   || |host_wr_done || |host_rd_done || rec_host_done || |rep_pend || rec_rep_valid || !rst_n;

  dar_clk_gate u_port_gate (
    .clk     (clk),
    .en      (port_en),
    .test_en (test_mode),
    .gclk    (port_clk)
  );

  // SCAN
  // Chains are stitched after synthesis, so the scan pins only reach the flow.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [2:0] scan_unused;
  assign scan_unused = {scan_en, scan_in};
  /* verilator lint_on UNUSEDSIGNAL */
  assign scan_out = 2'b00;

endmodule
