// Receiver die: pads, input capture, arrival detector, slot allocator, symbol output and four partitions.
module dar_top (
  // WEST
  input  logic         smp_clk,
  input  logic         smp_frame,
  input  logic [31:0]  smp_data,

  // EAST
  output logic         sym_clk,
  output logic         sym_valid,
  output logic [15:0]  sym_data,

  // NORTH
  input  logic         pclk,
  input  logic         presetn,
  input  logic         psel,
  input  logic         penable,
  input  logic         pwrite,
  input  logic [11:2]  paddr,
  input  logic [31:0]  pwdata,
  output logic [31:0]  prdata,
  output logic         pready,
  output logic         pslverr,
  output logic         irq,

  // SOUTH
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,
  input  logic         scan_en
);

  import dar_pkg::WR_ARRIVAL;

  // PAD NETS
  logic         smp_clk_core;
  logic         smp_frame_core;
  logic [31:0]  smp_data_core;
  logic         sym_clk_core;
  logic         sym_valid_core;
  logic [15:0]  sym_data_core;
  logic         pclk_core;
  logic         presetn_core;
  logic         psel_core;
  logic         penable_core;
  logic         pwrite_core;
  logic [11:2]  paddr_core;
  logic [31:0]  pwdata_core;
  logic [31:0]  prdata_core;
  logic         pready_core;
  logic         pslverr_core;
  logic         irq_core;
  logic         clk_core;
  logic         rst_n_core;
  logic         test_mode_core;
  logic         scan_en_core;

  // WEST PADS
  dar_pad_in u_pad_smp_clk (.pad(smp_clk), .core(smp_clk_core));
  dar_pad_in u_pad_smp_frame (.pad(smp_frame), .core(smp_frame_core));
  dar_pad_in u_pad_smp_data_0 (.pad(smp_data[0]), .core(smp_data_core[0]));
  dar_pad_in u_pad_smp_data_1 (.pad(smp_data[1]), .core(smp_data_core[1]));
  dar_pad_in u_pad_smp_data_2 (.pad(smp_data[2]), .core(smp_data_core[2]));
  dar_pad_in u_pad_smp_data_3 (.pad(smp_data[3]), .core(smp_data_core[3]));
  dar_pad_in u_pad_smp_data_4 (.pad(smp_data[4]), .core(smp_data_core[4]));
  dar_pad_in u_pad_smp_data_5 (.pad(smp_data[5]), .core(smp_data_core[5]));
  dar_pad_in u_pad_smp_data_6 (.pad(smp_data[6]), .core(smp_data_core[6]));
  dar_pad_in u_pad_smp_data_7 (.pad(smp_data[7]), .core(smp_data_core[7]));
  dar_pad_in u_pad_smp_data_8 (.pad(smp_data[8]), .core(smp_data_core[8]));
  dar_pad_in u_pad_smp_data_9 (.pad(smp_data[9]), .core(smp_data_core[9]));
  dar_pad_in u_pad_smp_data_10 (.pad(smp_data[10]), .core(smp_data_core[10]));
  dar_pad_in u_pad_smp_data_11 (.pad(smp_data[11]), .core(smp_data_core[11]));
  dar_pad_in u_pad_smp_data_12 (.pad(smp_data[12]), .core(smp_data_core[12]));
  dar_pad_in u_pad_smp_data_13 (.pad(smp_data[13]), .core(smp_data_core[13]));
  dar_pad_in u_pad_smp_data_14 (.pad(smp_data[14]), .core(smp_data_core[14]));
  dar_pad_in u_pad_smp_data_15 (.pad(smp_data[15]), .core(smp_data_core[15]));
  dar_pad_in u_pad_smp_data_16 (.pad(smp_data[16]), .core(smp_data_core[16]));
  dar_pad_in u_pad_smp_data_17 (.pad(smp_data[17]), .core(smp_data_core[17]));
  dar_pad_in u_pad_smp_data_18 (.pad(smp_data[18]), .core(smp_data_core[18]));
  dar_pad_in u_pad_smp_data_19 (.pad(smp_data[19]), .core(smp_data_core[19]));
  dar_pad_in u_pad_smp_data_20 (.pad(smp_data[20]), .core(smp_data_core[20]));
  dar_pad_in u_pad_smp_data_21 (.pad(smp_data[21]), .core(smp_data_core[21]));
  dar_pad_in u_pad_smp_data_22 (.pad(smp_data[22]), .core(smp_data_core[22]));
  dar_pad_in u_pad_smp_data_23 (.pad(smp_data[23]), .core(smp_data_core[23]));
  dar_pad_in u_pad_smp_data_24 (.pad(smp_data[24]), .core(smp_data_core[24]));
  dar_pad_in u_pad_smp_data_25 (.pad(smp_data[25]), .core(smp_data_core[25]));
  dar_pad_in u_pad_smp_data_26 (.pad(smp_data[26]), .core(smp_data_core[26]));
  dar_pad_in u_pad_smp_data_27 (.pad(smp_data[27]), .core(smp_data_core[27]));
  dar_pad_in u_pad_smp_data_28 (.pad(smp_data[28]), .core(smp_data_core[28]));
  dar_pad_in u_pad_smp_data_29 (.pad(smp_data[29]), .core(smp_data_core[29]));
  dar_pad_in u_pad_smp_data_30 (.pad(smp_data[30]), .core(smp_data_core[30]));
  dar_pad_in u_pad_smp_data_31 (.pad(smp_data[31]), .core(smp_data_core[31]));

  // EAST PADS
  dar_pad_out u_pad_sym_clk (.core(sym_clk_core), .pad(sym_clk));
  dar_pad_out u_pad_sym_valid (.core(sym_valid_core), .pad(sym_valid));
  dar_pad_out u_pad_sym_data_0 (.core(sym_data_core[0]), .pad(sym_data[0]));
  dar_pad_out u_pad_sym_data_1 (.core(sym_data_core[1]), .pad(sym_data[1]));
  dar_pad_out u_pad_sym_data_2 (.core(sym_data_core[2]), .pad(sym_data[2]));
  dar_pad_out u_pad_sym_data_3 (.core(sym_data_core[3]), .pad(sym_data[3]));
  dar_pad_out u_pad_sym_data_4 (.core(sym_data_core[4]), .pad(sym_data[4]));
  dar_pad_out u_pad_sym_data_5 (.core(sym_data_core[5]), .pad(sym_data[5]));
  dar_pad_out u_pad_sym_data_6 (.core(sym_data_core[6]), .pad(sym_data[6]));
  dar_pad_out u_pad_sym_data_7 (.core(sym_data_core[7]), .pad(sym_data[7]));
  dar_pad_out u_pad_sym_data_8 (.core(sym_data_core[8]), .pad(sym_data[8]));
  dar_pad_out u_pad_sym_data_9 (.core(sym_data_core[9]), .pad(sym_data[9]));
  dar_pad_out u_pad_sym_data_10 (.core(sym_data_core[10]), .pad(sym_data[10]));
  dar_pad_out u_pad_sym_data_11 (.core(sym_data_core[11]), .pad(sym_data[11]));
  dar_pad_out u_pad_sym_data_12 (.core(sym_data_core[12]), .pad(sym_data[12]));
  dar_pad_out u_pad_sym_data_13 (.core(sym_data_core[13]), .pad(sym_data[13]));
  dar_pad_out u_pad_sym_data_14 (.core(sym_data_core[14]), .pad(sym_data[14]));
  dar_pad_out u_pad_sym_data_15 (.core(sym_data_core[15]), .pad(sym_data[15]));

  // NORTH PADS
  dar_pad_in u_pad_pclk (.pad(pclk), .core(pclk_core));
  dar_pad_in u_pad_presetn (.pad(presetn), .core(presetn_core));
  dar_pad_in u_pad_psel (.pad(psel), .core(psel_core));
  dar_pad_in u_pad_penable (.pad(penable), .core(penable_core));
  dar_pad_in u_pad_pwrite (.pad(pwrite), .core(pwrite_core));
  dar_pad_in u_pad_paddr_2 (.pad(paddr[2]), .core(paddr_core[2]));
  dar_pad_in u_pad_paddr_3 (.pad(paddr[3]), .core(paddr_core[3]));
  dar_pad_in u_pad_paddr_4 (.pad(paddr[4]), .core(paddr_core[4]));
  dar_pad_in u_pad_paddr_5 (.pad(paddr[5]), .core(paddr_core[5]));
  dar_pad_in u_pad_paddr_6 (.pad(paddr[6]), .core(paddr_core[6]));
  dar_pad_in u_pad_paddr_7 (.pad(paddr[7]), .core(paddr_core[7]));
  dar_pad_in u_pad_paddr_8 (.pad(paddr[8]), .core(paddr_core[8]));
  dar_pad_in u_pad_paddr_9 (.pad(paddr[9]), .core(paddr_core[9]));
  dar_pad_in u_pad_paddr_10 (.pad(paddr[10]), .core(paddr_core[10]));
  dar_pad_in u_pad_paddr_11 (.pad(paddr[11]), .core(paddr_core[11]));
  dar_pad_in u_pad_pwdata_0 (.pad(pwdata[0]), .core(pwdata_core[0]));
  dar_pad_in u_pad_pwdata_1 (.pad(pwdata[1]), .core(pwdata_core[1]));
  dar_pad_in u_pad_pwdata_2 (.pad(pwdata[2]), .core(pwdata_core[2]));
  dar_pad_in u_pad_pwdata_3 (.pad(pwdata[3]), .core(pwdata_core[3]));
  dar_pad_in u_pad_pwdata_4 (.pad(pwdata[4]), .core(pwdata_core[4]));
  dar_pad_in u_pad_pwdata_5 (.pad(pwdata[5]), .core(pwdata_core[5]));
  dar_pad_in u_pad_pwdata_6 (.pad(pwdata[6]), .core(pwdata_core[6]));
  dar_pad_in u_pad_pwdata_7 (.pad(pwdata[7]), .core(pwdata_core[7]));
  dar_pad_in u_pad_pwdata_8 (.pad(pwdata[8]), .core(pwdata_core[8]));
  dar_pad_in u_pad_pwdata_9 (.pad(pwdata[9]), .core(pwdata_core[9]));
  dar_pad_in u_pad_pwdata_10 (.pad(pwdata[10]), .core(pwdata_core[10]));
  dar_pad_in u_pad_pwdata_11 (.pad(pwdata[11]), .core(pwdata_core[11]));
  dar_pad_in u_pad_pwdata_12 (.pad(pwdata[12]), .core(pwdata_core[12]));
  dar_pad_in u_pad_pwdata_13 (.pad(pwdata[13]), .core(pwdata_core[13]));
  dar_pad_in u_pad_pwdata_14 (.pad(pwdata[14]), .core(pwdata_core[14]));
  dar_pad_in u_pad_pwdata_15 (.pad(pwdata[15]), .core(pwdata_core[15]));
  dar_pad_in u_pad_pwdata_16 (.pad(pwdata[16]), .core(pwdata_core[16]));
  dar_pad_in u_pad_pwdata_17 (.pad(pwdata[17]), .core(pwdata_core[17]));
  dar_pad_in u_pad_pwdata_18 (.pad(pwdata[18]), .core(pwdata_core[18]));
  dar_pad_in u_pad_pwdata_19 (.pad(pwdata[19]), .core(pwdata_core[19]));
  dar_pad_in u_pad_pwdata_20 (.pad(pwdata[20]), .core(pwdata_core[20]));
  dar_pad_in u_pad_pwdata_21 (.pad(pwdata[21]), .core(pwdata_core[21]));
  dar_pad_in u_pad_pwdata_22 (.pad(pwdata[22]), .core(pwdata_core[22]));
  dar_pad_in u_pad_pwdata_23 (.pad(pwdata[23]), .core(pwdata_core[23]));
  dar_pad_in u_pad_pwdata_24 (.pad(pwdata[24]), .core(pwdata_core[24]));
  dar_pad_in u_pad_pwdata_25 (.pad(pwdata[25]), .core(pwdata_core[25]));
  dar_pad_in u_pad_pwdata_26 (.pad(pwdata[26]), .core(pwdata_core[26]));
  dar_pad_in u_pad_pwdata_27 (.pad(pwdata[27]), .core(pwdata_core[27]));
  dar_pad_in u_pad_pwdata_28 (.pad(pwdata[28]), .core(pwdata_core[28]));
  dar_pad_in u_pad_pwdata_29 (.pad(pwdata[29]), .core(pwdata_core[29]));
  dar_pad_in u_pad_pwdata_30 (.pad(pwdata[30]), .core(pwdata_core[30]));
  dar_pad_in u_pad_pwdata_31 (.pad(pwdata[31]), .core(pwdata_core[31]));
  dar_pad_out u_pad_prdata_0 (.core(prdata_core[0]), .pad(prdata[0]));
  dar_pad_out u_pad_prdata_1 (.core(prdata_core[1]), .pad(prdata[1]));
  dar_pad_out u_pad_prdata_2 (.core(prdata_core[2]), .pad(prdata[2]));
  dar_pad_out u_pad_prdata_3 (.core(prdata_core[3]), .pad(prdata[3]));
  dar_pad_out u_pad_prdata_4 (.core(prdata_core[4]), .pad(prdata[4]));
  dar_pad_out u_pad_prdata_5 (.core(prdata_core[5]), .pad(prdata[5]));
  dar_pad_out u_pad_prdata_6 (.core(prdata_core[6]), .pad(prdata[6]));
  dar_pad_out u_pad_prdata_7 (.core(prdata_core[7]), .pad(prdata[7]));
  dar_pad_out u_pad_prdata_8 (.core(prdata_core[8]), .pad(prdata[8]));
  dar_pad_out u_pad_prdata_9 (.core(prdata_core[9]), .pad(prdata[9]));
  dar_pad_out u_pad_prdata_10 (.core(prdata_core[10]), .pad(prdata[10]));
  dar_pad_out u_pad_prdata_11 (.core(prdata_core[11]), .pad(prdata[11]));
  dar_pad_out u_pad_prdata_12 (.core(prdata_core[12]), .pad(prdata[12]));
  dar_pad_out u_pad_prdata_13 (.core(prdata_core[13]), .pad(prdata[13]));
  dar_pad_out u_pad_prdata_14 (.core(prdata_core[14]), .pad(prdata[14]));
  dar_pad_out u_pad_prdata_15 (.core(prdata_core[15]), .pad(prdata[15]));
  dar_pad_out u_pad_prdata_16 (.core(prdata_core[16]), .pad(prdata[16]));
  dar_pad_out u_pad_prdata_17 (.core(prdata_core[17]), .pad(prdata[17]));
  dar_pad_out u_pad_prdata_18 (.core(prdata_core[18]), .pad(prdata[18]));
  dar_pad_out u_pad_prdata_19 (.core(prdata_core[19]), .pad(prdata[19]));
  dar_pad_out u_pad_prdata_20 (.core(prdata_core[20]), .pad(prdata[20]));
  dar_pad_out u_pad_prdata_21 (.core(prdata_core[21]), .pad(prdata[21]));
  dar_pad_out u_pad_prdata_22 (.core(prdata_core[22]), .pad(prdata[22]));
  dar_pad_out u_pad_prdata_23 (.core(prdata_core[23]), .pad(prdata[23]));
  dar_pad_out u_pad_prdata_24 (.core(prdata_core[24]), .pad(prdata[24]));
  dar_pad_out u_pad_prdata_25 (.core(prdata_core[25]), .pad(prdata[25]));
  dar_pad_out u_pad_prdata_26 (.core(prdata_core[26]), .pad(prdata[26]));
  dar_pad_out u_pad_prdata_27 (.core(prdata_core[27]), .pad(prdata[27]));
  dar_pad_out u_pad_prdata_28 (.core(prdata_core[28]), .pad(prdata[28]));
  dar_pad_out u_pad_prdata_29 (.core(prdata_core[29]), .pad(prdata[29]));
  dar_pad_out u_pad_prdata_30 (.core(prdata_core[30]), .pad(prdata[30]));
  dar_pad_out u_pad_prdata_31 (.core(prdata_core[31]), .pad(prdata[31]));
  dar_pad_out u_pad_pready (.core(pready_core), .pad(pready));
  dar_pad_out u_pad_pslverr (.core(pslverr_core), .pad(pslverr));
  dar_pad_out u_pad_irq (.core(irq_core), .pad(irq));

  // SOUTH PADS
  dar_pad_in u_pad_clk (.pad(clk), .core(clk_core));
  dar_pad_in u_pad_rst_n (.pad(rst_n), .core(rst_n_core));
  dar_pad_in u_pad_test_mode (.pad(test_mode), .core(test_mode_core));
  dar_pad_in u_pad_scan_en (.pad(scan_en), .core(scan_en_core));

  // SUPPLY PADS
  (* keep *) dar_pad_vdd u_sup_n_vdd0 ();
  (* keep *) dar_pad_vdd u_sup_n_vdd1 ();
  (* keep *) dar_pad_vdd u_sup_n_vdd2 ();
  (* keep *) dar_pad_vss u_sup_n_vss0 ();
  (* keep *) dar_pad_vss u_sup_n_vss1 ();
  (* keep *) dar_pad_vss u_sup_n_vss2 ();
  (* keep *) dar_pad_iovdd u_sup_n_iovdd0 ();
  (* keep *) dar_pad_iovdd u_sup_n_iovdd1 ();
  (* keep *) dar_pad_iovdd u_sup_n_iovdd2 ();
  (* keep *) dar_pad_iovss u_sup_n_iovss0 ();
  (* keep *) dar_pad_iovss u_sup_n_iovss1 ();
  (* keep *) dar_pad_iovss u_sup_n_iovss2 ();
  (* keep *) dar_pad_vdd u_sup_w_vdd0 ();
  (* keep *) dar_pad_vdd u_sup_w_vdd1 ();
  (* keep *) dar_pad_vss u_sup_w_vss0 ();
  (* keep *) dar_pad_vss u_sup_w_vss1 ();
  (* keep *) dar_pad_iovdd u_sup_w_iovdd0 ();
  (* keep *) dar_pad_iovdd u_sup_w_iovdd1 ();
  (* keep *) dar_pad_iovss u_sup_w_iovss0 ();
  (* keep *) dar_pad_iovss u_sup_w_iovss1 ();
  (* keep *) dar_pad_vdd u_sup_e_vdd0 ();
  (* keep *) dar_pad_vdd u_sup_e_vdd1 ();
  (* keep *) dar_pad_vss u_sup_e_vss0 ();
  (* keep *) dar_pad_vss u_sup_e_vss1 ();
  (* keep *) dar_pad_iovdd u_sup_e_iovdd0 ();
  (* keep *) dar_pad_iovdd u_sup_e_iovdd1 ();
  (* keep *) dar_pad_iovss u_sup_e_iovss0 ();
  (* keep *) dar_pad_iovss u_sup_e_iovss1 ();
  (* keep *) dar_pad_vdd u_sup_s_vdd0 ();
  (* keep *) dar_pad_vdd u_sup_s_vdd1 ();
  (* keep *) dar_pad_vss u_sup_s_vss0 ();
  (* keep *) dar_pad_vss u_sup_s_vss1 ();
  (* keep *) dar_pad_iovdd u_sup_s_iovdd0 ();
  (* keep *) dar_pad_iovdd u_sup_s_iovdd1 ();
  (* keep *) dar_pad_iovss u_sup_s_iovss0 ();
  (* keep *) dar_pad_iovss u_sup_s_iovss1 ();

  // CLOCKS AND RESETS
  logic smp_clk_sel;
  logic sym_clk_sel;
  logic pclk_sel;
  // The core reset also disables the arrival path check, which lint takes for a synchronous use.
  /* verilator lint_off SYNCASYNCNET */
  logic clk_rst_n;
  /* verilator lint_on SYNCASYNCNET */
  logic smp_rst_n;
  logic sym_rst_n;
  logic pclk_rst_n;

  dar_clkrst u_clkrst (
    .clk        (clk_core),
    .smp_clk_in (smp_clk_core),
    .pclk_in    (pclk_core),
    .rst_n      (rst_n_core),
    .presetn    (presetn_core),
    .test_mode  (test_mode_core),
    .smp_clk    (smp_clk_sel),
    .sym_clk    (sym_clk_sel),
    .pclk       (pclk_sel),
    .clk_rst_n  (clk_rst_n),
    .smp_rst_n  (smp_rst_n),
    .sym_rst_n  (sym_rst_n),
    .pclk_rst_n (pclk_rst_n)
  );

  assign sym_clk_core = sym_clk_sel;

  // INPUT CAPTURE
  logic        beat_valid;
  logic        beat_frame;
  logic [31:0] beat_data;

  dar_capture u_capture (
    .smp_clk    (smp_clk_sel),
    .smp_rst_n  (smp_rst_n),
    .smp_frame  (smp_frame_core),
    .smp_data   (smp_data_core),
    .clk        (clk_core),
    .rst_n      (clk_rst_n),
    .beat_valid (beat_valid),
    .beat_frame (beat_frame),
    .beat_data  (beat_data)
  );

  // SAMPLE BROADCAST
  logic             frame_slip;
  logic             tick;
  logic [7:0]       write_time;
  logic             word_valid;
  logic [7:0]       hist_addr;
  logic [31:0]      word_data;
  logic [3:0]       bc_valid;
  logic [3:0][9:0]  bc_addr;
  logic [3:0][31:0] bc_data;

  dar_bcast u_bcast (
    .clk        (clk_core),
    .rst_n      (clk_rst_n),
    .test_mode  (test_mode_core),
    .beat_valid (beat_valid),
    .beat_frame (beat_frame),
    .beat_data  (beat_data),
    .frame_slip (frame_slip),
    .tick       (tick),
    .write_time (write_time),
    .word_valid (word_valid),
    .hist_addr  (hist_addr),
    .word_data  (word_data),
    .bc_valid   (bc_valid),
    .bc_addr    (bc_addr),
    .bc_data    (bc_data)
  );

  // ARRIVAL DETECTOR
  logic        arr_valid;
  logic [27:0] arr_header;
  logic        det_enable;
  logic [13:0] det_threshold;
  logic [9:0]  det_holdoff;

  dar_detect u_detect (
    .clk        (clk_core),
    .rst_n      (clk_rst_n),
    .test_mode  (test_mode_core),
    .word_valid (word_valid),
    .hist_addr  (hist_addr),
    .word_data  (word_data),
    .tick       (tick),
    .write_time (write_time),
    .enable     (det_enable),
    .threshold  (det_threshold),
    .holdoff    (det_holdoff),
    .arr_valid  (arr_valid),
    .arr_header (arr_header)
  );

  // CONTROL
  logic             queue_drop;
  logic [3:0][1:0]  lane_en;
  logic [3:0][15:0] rec_live;
  logic [3:0]       rec_wr_valid;
  logic [3:0][1:0]  rec_wr_kind;
  logic [3:0][3:0]  rec_wr_slot;
  logic [3:0][2:0]  rec_wr_word;
  logic [3:0][63:0] rec_wr_data;
  logic [3:0]       rec_rd_valid;
  logic [3:0]       rec_req_valid;
  logic [3:0]       rec_req_kind;
  logic [3:0][6:0]  rec_req_link;
  logic [3:0]       rec_host_done;
  logic [3:0]       rec_host_err;
  logic [3:0][63:0] rec_rd_data;
  logic [3:0]       rec_rep_valid;
  logic [3:0][3:0]  rec_rep_slot;
  logic [3:0][6:0]  rec_rep_link;
  logic [3:0][127:0] rec_rep_state;

  dar_ctrl u_ctrl (
    .clk           (clk_core),
    .rst_n         (clk_rst_n),
    .pclk          (pclk_sel),
    .prst_n        (pclk_rst_n),
    .test_mode     (test_mode_core),
    .psel          (psel_core),
    .penable       (penable_core),
    .pwrite        (pwrite_core),
    .paddr         (paddr_core),
    .pwdata        (pwdata_core),
    .prdata        (prdata_core),
    .pready        (pready_core),
    .pslverr       (pslverr_core),
    .irq           (irq_core),
    .arr_valid     (arr_valid),
    .arr_header    (arr_header),
    .det_enable    (det_enable),
    .det_threshold (det_threshold),
    .det_holdoff   (det_holdoff),
    .frame_slip    (frame_slip),
    .queue_drop    (queue_drop),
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
    .rec_rep_state (rec_rep_state)
  );

  // PARTITIONS
  logic [3:0]       pq_valid;
  logic [3:0][31:0] pq_data;
  logic [3:0]       pq_ready;
  logic [3:0][1:0]  scan_out;

  dar_part u_part0 (
    .clk           (clk_core),
    .rst_n         (clk_rst_n),
    .bc_valid      (bc_valid[0]),
    .bc_addr       (bc_addr[0]),
    .bc_data       (bc_data[0]),
    .lane_en       (lane_en[0]),
    .rec_live      (rec_live[0]),
    .rec_wr_valid  (rec_wr_valid[0]),
    .rec_wr_kind   (rec_wr_kind[0]),
    .rec_wr_slot   (rec_wr_slot[0]),
    .rec_wr_word   (rec_wr_word[0]),
    .rec_wr_data   (rec_wr_data[0]),
    .rec_rd_valid  (rec_rd_valid[0]),
    .rec_req_valid (rec_req_valid[0]),
    .rec_req_kind  (rec_req_kind[0]),
    .rec_req_link  (rec_req_link[0]),
    .rec_host_done (rec_host_done[0]),
    .rec_host_err  (rec_host_err[0]),
    .rec_rd_data   (rec_rd_data[0]),
    .rec_rep_valid (rec_rep_valid[0]),
    .rec_rep_slot  (rec_rep_slot[0]),
    .rec_rep_link  (rec_rep_link[0]),
    .rec_rep_state (rec_rep_state[0]),
    .pq_valid      (pq_valid[0]),
    .pq_data       (pq_data[0]),
    .pq_ready      (pq_ready[0]),
    .test_mode     (test_mode_core),
    .scan_en       (scan_en_core),
    .scan_in       (smp_data_core[1:0]),
    .scan_out      (scan_out[0])
  );

  dar_part u_part1 (
    .clk           (clk_core),
    .rst_n         (clk_rst_n),
    .bc_valid      (bc_valid[1]),
    .bc_addr       (bc_addr[1]),
    .bc_data       (bc_data[1]),
    .lane_en       (lane_en[1]),
    .rec_live      (rec_live[1]),
    .rec_wr_valid  (rec_wr_valid[1]),
    .rec_wr_kind   (rec_wr_kind[1]),
    .rec_wr_slot   (rec_wr_slot[1]),
    .rec_wr_word   (rec_wr_word[1]),
    .rec_wr_data   (rec_wr_data[1]),
    .rec_rd_valid  (rec_rd_valid[1]),
    .rec_req_valid (rec_req_valid[1]),
    .rec_req_kind  (rec_req_kind[1]),
    .rec_req_link  (rec_req_link[1]),
    .rec_host_done (rec_host_done[1]),
    .rec_host_err  (rec_host_err[1]),
    .rec_rd_data   (rec_rd_data[1]),
    .rec_rep_valid (rec_rep_valid[1]),
    .rec_rep_slot  (rec_rep_slot[1]),
    .rec_rep_link  (rec_rep_link[1]),
    .rec_rep_state (rec_rep_state[1]),
    .pq_valid      (pq_valid[1]),
    .pq_data       (pq_data[1]),
    .pq_ready      (pq_ready[1]),
    .test_mode     (test_mode_core),
    .scan_en       (scan_en_core),
    .scan_in       (smp_data_core[3:2]),
    .scan_out      (scan_out[1])
  );

  dar_part u_part2 (
    .clk           (clk_core),
    .rst_n         (clk_rst_n),
    .bc_valid      (bc_valid[2]),
    .bc_addr       (bc_addr[2]),
    .bc_data       (bc_data[2]),
    .lane_en       (lane_en[2]),
    .rec_live      (rec_live[2]),
    .rec_wr_valid  (rec_wr_valid[2]),
    .rec_wr_kind   (rec_wr_kind[2]),
    .rec_wr_slot   (rec_wr_slot[2]),
    .rec_wr_word   (rec_wr_word[2]),
    .rec_wr_data   (rec_wr_data[2]),
    .rec_rd_valid  (rec_rd_valid[2]),
    .rec_req_valid (rec_req_valid[2]),
    .rec_req_kind  (rec_req_kind[2]),
    .rec_req_link  (rec_req_link[2]),
    .rec_host_done (rec_host_done[2]),
    .rec_host_err  (rec_host_err[2]),
    .rec_rd_data   (rec_rd_data[2]),
    .rec_rep_valid (rec_rep_valid[2]),
    .rec_rep_slot  (rec_rep_slot[2]),
    .rec_rep_link  (rec_rep_link[2]),
    .rec_rep_state (rec_rep_state[2]),
    .pq_valid      (pq_valid[2]),
    .pq_data       (pq_data[2]),
    .pq_ready      (pq_ready[2]),
    .test_mode     (test_mode_core),
    .scan_en       (scan_en_core),
    .scan_in       (smp_data_core[5:4]),
    .scan_out      (scan_out[2])
  );

  dar_part u_part3 (
    .clk           (clk_core),
    .rst_n         (clk_rst_n),
    .bc_valid      (bc_valid[3]),
    .bc_addr       (bc_addr[3]),
    .bc_data       (bc_data[3]),
    .lane_en       (lane_en[3]),
    .rec_live      (rec_live[3]),
    .rec_wr_valid  (rec_wr_valid[3]),
    .rec_wr_kind   (rec_wr_kind[3]),
    .rec_wr_slot   (rec_wr_slot[3]),
    .rec_wr_word   (rec_wr_word[3]),
    .rec_wr_data   (rec_wr_data[3]),
    .rec_rd_valid  (rec_rd_valid[3]),
    .rec_req_valid (rec_req_valid[3]),
    .rec_req_kind  (rec_req_kind[3]),
    .rec_req_link  (rec_req_link[3]),
    .rec_host_done (rec_host_done[3]),
    .rec_host_err  (rec_host_err[3]),
    .rec_rd_data   (rec_rd_data[3]),
    .rec_rep_valid (rec_rep_valid[3]),
    .rec_rep_slot  (rec_rep_slot[3]),
    .rec_rep_link  (rec_rep_link[3]),
    .rec_rep_state (rec_rep_state[3]),
    .pq_valid      (pq_valid[3]),
    .pq_data       (pq_data[3]),
    .pq_ready      (pq_ready[3]),
    .test_mode     (test_mode_core),
    .scan_en       (scan_en_core),
    .scan_in       (smp_data_core[7:6]),
    .scan_out      (scan_out[3])
  );

  // SYMBOL OUTPUT
  logic        sym_valid_data;
  logic [15:0] sym_data_data;

  dar_symq u_symq (
    .clk        (clk_core),
    .rst_n      (clk_rst_n),
    .test_mode  (test_mode_core),
    .pq_valid   (pq_valid),
    .pq_data    (pq_data),
    .pq_ready   (pq_ready),
    .queue_drop (queue_drop),
    .sym_clk    (sym_clk_sel),
    .sym_rst_n  (sym_rst_n),
    .sym_valid  (sym_valid_data),
    .sym_data   (sym_data_data)
  );

  // SCAN OUTPUTS
  assign sym_valid_core = sym_valid_data;
  assign sym_data_core[15:8] = sym_data_data[15:8];
  assign sym_data_core[7:0] = test_mode_core ? scan_out : sym_data_data[7:0];

  // ARRIVAL PATH CHECK
  // Every arrival header at a partition port follows a detector report by one cycle and carries its global slot as code index.
  // The forward direction, a report that is claimed or dropped, is checked inside the control block.
  for (genvar p = 0; p < 4; p++) begin : g_arrival_check
    a_arrival_source: assert property (@(posedge clk_core) disable iff (!clk_rst_n)
      rec_wr_valid[p] && rec_wr_kind[p] == WR_ARRIVAL |->
        $past(arr_valid) &&
        rec_wr_word[p] == 3'd0 &&
        rec_wr_data[p][18:0] == $past(arr_header[18:0]) &&
        rec_wr_data[p][24:19] == {2'(p), rec_wr_slot[p]});
  end

endmodule
