// Slot allocator, user directory and APB register block.
module dar_ctrl (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 pclk,
  input  logic                 prst_n,
  input  logic                 test_mode,

  // APB
  input  logic                 psel,
  input  logic                 penable,
  input  logic                 pwrite,
  input  logic [11:2]          paddr,
  input  logic [31:0]          pwdata,
  output logic [31:0]          prdata,
  output logic                 pready,
  output logic                 pslverr,
  output logic                 irq,

  // DETECTOR
  input  logic                 arr_valid,
  input  logic [27:0]          arr_header,     // code index and spreading select zero
  output logic                 det_enable,
  output logic [13:0]          det_threshold,
  output logic [9:0]           det_holdoff,

  // EVENTS
  input  logic                 frame_slip,
  input  logic                 queue_drop,

  // PARTITIONS
  output logic [3:0][1:0]      lane_en,
  output logic [3:0][15:0]     rec_live,
  output logic [3:0]           rec_wr_valid,
  output logic [3:0][1:0]      rec_wr_kind,
  output logic [3:0][3:0]      rec_wr_slot,
  output logic [3:0][2:0]      rec_wr_word,
  output logic [3:0][63:0]     rec_wr_data,
  output logic [3:0]           rec_rd_valid,
  output logic [3:0]           rec_req_valid,
  output logic [3:0]           rec_req_kind,
  output logic [3:0][6:0]      rec_req_link,
  input  logic [3:0]           rec_host_done,
  input  logic [3:0]           rec_host_err,
  input  logic [3:0][63:0]     rec_rd_data,
  input  logic [3:0]           rec_rep_valid,
  input  logic [3:0][3:0]      rec_rep_slot,
  input  logic [3:0][6:0]      rec_rep_link,
  input  logic [3:0][127:0]    rec_rep_state
);

  // HOST INTERFACE
  logic core_ready;
  logic core_req;
  logic [6:2] core_addr;
  logic [31:0] core_wdata;
  logic core_write;
  logic core_done;
  logic [31:0] core_rdata;
  logic core_err;
  logic core_irq;

  dar_apb u_apb (
    .pclk       (pclk),
    .prst_n     (prst_n),
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .psel       (psel),
    .penable    (penable),
    .pwrite     (pwrite),
    .paddr      (paddr),
    .pwdata     (pwdata),
    .prdata     (prdata),
    .pready     (pready),
    .pslverr    (pslverr),
    .irq        (irq),
    .core_ready (core_ready),
    .core_req   (core_req),
    .core_addr  (core_addr),
    .core_wdata (core_wdata),
    .core_write (core_write),
    .core_done  (core_done),
    .core_rdata (core_rdata),
    .core_err   (core_err),
    .core_irq   (core_irq)
  );

  // SLOT ALLOCATOR
  logic claim_ok;
  logic [5:0] claim_slot;
  logic res_go;
  logic res_ok;
  logic [5:0] res_slot;
  logic free_go;
  logic [5:0] free_slot;
  logic act_go;
  logic [5:0] act_slot;
  logic handoff_go;
  logic [5:0] handoff_slot;
  logic ask_go;
  logic [5:0] ask_slot;
  logic [3:0] rel_valid;
  logic [3:0][3:0] rel_slot;
  logic [3:0] rel_taken;
  logic [63:0][1:0] slot_map;
  logic [6:0] free_count;
  logic [6:0] live_count;

  dar_alloc u_alloc (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_mode    (test_mode),
    .arr_valid    (arr_valid),
    .claim_ok     (claim_ok),
    .claim_slot   (claim_slot),
    .res_go       (res_go),
    .res_ok       (res_ok),
    .res_slot     (res_slot),
    .free_go      (free_go),
    .free_slot    (free_slot),
    .act_go       (act_go),
    .act_slot     (act_slot),
    .handoff_go   (handoff_go),
    .handoff_slot (handoff_slot),
    .ask_go       (ask_go),
    .ask_slot     (ask_slot),
    .rel_valid    (rel_valid),
    .rel_slot     (rel_slot),
    .rel_taken    (rel_taken),
    .slot_map     (slot_map),
    .rec_live     (rec_live),
    .lane_en      (lane_en),
    .free_count   (free_count),
    .live_count   (live_count)
  );

  // ARRIVAL HEADER
  logic [2:0] arr_select;
  logic [27:0] claim_header;

  assign claim_header = {arr_select, claim_slot, arr_header[18:0]};

  // REGISTERS
  logic link_error;
  logic op_wr;
  logic op_rd;
  logic op_req;
  logic [1:0] op_wr_kind;
  logic op_req_kind;
  logic [5:0] op_slot;
  logic [2:0] op_word;
  logic [63:0] op_data;
  logic [6:0] op_link;
  logic op_grant;
  logic dir_wr;
  logic [5:0] dir_wr_slot;
  logic [27:0] dir_wr_data;
  logic dir_rd;
  logic [5:0] dir_rd_slot;
  logic dir_rd_grant;
  logic [61:0] dir_rd_data;

  dar_regs u_regs (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_mode     (test_mode),
    .core_req      (core_req),
    .core_addr     (core_addr),
    .core_wdata    (core_wdata),
    .core_write    (core_write),
    .core_done     (core_done),
    .core_rdata    (core_rdata),
    .core_err      (core_err),
    .core_irq      (core_irq),
    .det_enable    (det_enable),
    .det_threshold (det_threshold),
    .det_holdoff   (det_holdoff),
    .arr_select    (arr_select),
    .arr_claim     (claim_ok),
    .claim_slot    (claim_slot),
    .arr_drop      (arr_valid && !claim_ok),
    .frame_slip    (frame_slip),
    .queue_drop    (queue_drop),
    .link_error    (link_error),
    .slot_map      (slot_map),
    .free_count    (free_count),
    .live_count    (live_count),
    .res_go        (res_go),
    .res_ok        (res_ok),
    .res_slot      (res_slot),
    .free_go       (free_go),
    .free_slot     (free_slot),
    .op_wr         (op_wr),
    .op_rd         (op_rd),
    .op_req        (op_req),
    .op_wr_kind    (op_wr_kind),
    .op_req_kind   (op_req_kind),
    .op_slot       (op_slot),
    .op_word       (op_word),
    .op_data       (op_data),
    .op_link       (op_link),
    .op_grant      (op_grant),
    .host_done     (rec_host_done),
    .host_err      (rec_host_err),
    .host_rd_data  (rec_rd_data),
    .dir_wr        (dir_wr),
    .dir_wr_slot   (dir_wr_slot),
    .dir_wr_data   (dir_wr_data),
    .dir_rd        (dir_rd),
    .dir_rd_slot   (dir_rd_slot),
    .dir_rd_grant  (dir_rd_grant),
    .dir_rd_data   (dir_rd_data)
  );

  // DIRECTORY
  dar_dir u_dir (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_mode     (test_mode),
    .arr_wr        (claim_ok),
    .arr_slot      (claim_slot),
    .arr_header    (claim_header),
    .host_wr       (dir_wr),
    .host_slot     (dir_wr_slot),
    .host_header   (dir_wr_data),
    .host_rd       (dir_rd),
    .host_rd_slot  (dir_rd_slot),
    .host_rd_grant (dir_rd_grant),
    .rd_data       (dir_rd_data),
    .ready         (core_ready)
  );

  // RECORD PORTS
  dar_recport u_recport (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_mode     (test_mode),
    .claim_ok      (claim_ok),
    .claim_slot    (claim_slot),
    .claim_header  (claim_header),
    .op_wr         (op_wr),
    .op_rd         (op_rd),
    .op_req        (op_req),
    .op_wr_kind    (op_wr_kind),
    .op_req_kind   (op_req_kind),
    .op_slot       (op_slot),
    .op_word       (op_word),
    .op_data       (op_data),
    .op_link       (op_link),
    .op_grant      (op_grant),
    .slot_map      (slot_map),
    .act_go        (act_go),
    .act_slot      (act_slot),
    .handoff_go    (handoff_go),
    .handoff_slot  (handoff_slot),
    .ask_go        (ask_go),
    .ask_slot      (ask_slot),
    .rel_valid     (rel_valid),
    .rel_slot      (rel_slot),
    .rel_taken     (rel_taken),
    .link_error    (link_error),
    .rec_wr_valid  (rec_wr_valid),
    .rec_wr_kind   (rec_wr_kind),
    .rec_wr_slot   (rec_wr_slot),
    .rec_wr_word   (rec_wr_word),
    .rec_wr_data   (rec_wr_data),
    .rec_rd_valid  (rec_rd_valid),
    .rec_req_valid (rec_req_valid),
    .rec_req_kind  (rec_req_kind),
    .rec_req_link  (rec_req_link),
    .rec_rep_valid (rec_rep_valid),
    .rec_rep_slot  (rec_rep_slot),
    .rec_rep_link  (rec_rep_link),
    .rec_rep_state (rec_rep_state)
  );

  // ASSERTIONS
  /* verilator lint_off SYNCASYNCNET */
  // Every report is claimed and sent to its partition in the next cycle, or it is dropped for want of a free slot.
  a_arrival_sent: assert property (@(posedge clk) disable iff (!rst_n)
    arr_valid |=> !$past(claim_ok)
      || (rec_wr_valid[$past(claim_slot[5:4])]
          && rec_wr_kind[$past(claim_slot[5:4])] == dar_pkg::WR_ARRIVAL
          && rec_wr_slot[$past(claim_slot[5:4])] == $past(claim_slot[3:0])));

  logic any_free;

  always_comb begin
    any_free = 1'b0;
    for (int k = 0; k < 64; k++) begin
      if (slot_map[k] == dar_pkg::SLOT_FREE) any_free = 1'b1;
    end
  end

  a_arrival_dropped: assert property (@(posedge clk) disable iff (!rst_n)
    arr_valid && !claim_ok |-> !any_free);

  a_header_clear: assert property (@(posedge clk) disable iff (!rst_n)
    arr_valid |-> arr_header[27:19] == 9'd0);
  /* verilator lint_on SYNCASYNCNET */

endmodule
