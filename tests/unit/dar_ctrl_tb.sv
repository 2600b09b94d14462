// Unit testbench of the top's control block.
`timescale 1ps/1ps

module dar_ctrl_tb;

  import dar_pkg::*;

  // CLOCKS AND RESETS
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_pad = 1'b0;
  logic presetn = 1'b0;
  logic [1:0] rst_sync = 2'b00;
  logic [1:0] prst_sync = 2'b00;
  logic rst_n;
  logic prst_n;

  always #4883 clk = !clk;
  always #20000 pclk = !pclk;

  always @(posedge clk or negedge rst_pad) begin
    if (!rst_pad) rst_sync <= 2'b00;
    else rst_sync <= {rst_sync[0], 1'b1};
  end

  always @(posedge pclk or negedge presetn) begin
    if (!presetn) prst_sync <= 2'b00;
    else prst_sync <= {prst_sync[0], 1'b1};
  end

  assign rst_n = rst_sync[1];
  assign prst_n = prst_sync[1];

  // DUT
  logic psel = 1'b0;
  logic penable = 1'b0;
  logic pwrite = 1'b0;
  logic [11:2] paddr = '0;
  logic [31:0] pwdata = '0;
  logic [31:0] prdata;
  logic pready;
  logic pslverr;
  logic irq;
  logic arr_drive = 1'b0;
  logic collide = 1'b0;
  logic arr_valid;
  logic [27:0] arr_header = '0;
  logic det_enable;
  logic [13:0] det_threshold;
  logic [9:0] det_holdoff;
  logic frame_slip = 1'b0;
  logic queue_drop = 1'b0;
  logic [3:0][1:0] lane_en;
  logic [3:0][15:0] rec_live;
  logic [3:0] rec_wr_valid;
  logic [3:0][1:0] rec_wr_kind;
  logic [3:0][3:0] rec_wr_slot;
  logic [3:0][2:0] rec_wr_word;
  logic [3:0][63:0] rec_wr_data;
  logic [3:0] rec_rd_valid;
  logic [3:0] rec_req_valid;
  logic [3:0] rec_req_kind;
  logic [3:0][6:0] rec_req_link;
  logic [3:0] rec_host_done = '0;
  logic [3:0] rec_host_err = '0;
  logic [3:0][63:0] rec_rd_data = '0;
  logic [3:0] rec_rep_valid = '0;
  logic [3:0][3:0] rec_rep_slot = '0;
  logic [3:0][6:0] rec_rep_link = '0;
  logic [3:0][127:0] rec_rep_state = '0;

  // A reserve can be made to meet an arrival by raising the report in the cycle the reserve is applied.
  assign arr_valid = arr_drive || (collide && u_dut.u_regs.res_go);

  dar_ctrl u_dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .pclk          (pclk),
    .prst_n        (prst_n),
    .test_mode     (1'b0),
    .psel          (psel),
    .penable       (penable),
    .pwrite        (pwrite),
    .paddr         (paddr),
    .pwdata        (pwdata),
    .prdata        (prdata),
    .pready        (pready),
    .pslverr       (pslverr),
    .irq           (irq),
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

  // REGISTER OFFSETS
  localparam logic [11:0] R_ID = 12'h000;
  localparam logic [11:0] R_SCRATCH = 12'h004;
  localparam logic [11:0] R_CTRL = 12'h008;
  localparam logic [11:0] R_STATUS = 12'h00C;
  localparam logic [11:0] R_THRESHOLD = 12'h010;
  localparam logic [11:0] R_HOLDOFF = 12'h014;
  localparam logic [11:0] R_CMD = 12'h018;
  localparam logic [11:0] R_RESULT = 12'h01C;
  localparam logic [11:0] R_REC_ADDR = 12'h020;
  localparam logic [11:0] R_REC_LO = 12'h024;
  localparam logic [11:0] R_REC_HI = 12'h028;
  localparam logic [11:0] R_REC_CTRL = 12'h02C;
  localparam logic [11:0] R_DIR_ADDR = 12'h030;
  localparam logic [11:0] R_DIR_LO = 12'h034;
  localparam logic [11:0] R_DIR_HI = 12'h038;
  localparam logic [11:0] R_ARRIVALS = 12'h040;
  localparam logic [11:0] R_ARRIVAL_DROPS = 12'h044;
  localparam logic [11:0] R_QUEUE_DROPS = 12'h048;
  localparam logic [11:0] R_FRAME_SLIPS = 12'h04C;
  localparam logic [11:0] R_LINK_ERRORS = 12'h050;
  localparam logic [11:0] R_IRQ_STATUS = 12'h054;
  localparam logic [11:0] R_SLOT_MAP0 = 12'h060;

  // CHECKING
  int errors = 0;
  int checks = 0;

  task automatic check(input bit ok, input string what);
    checks++;
    if (!ok) begin
      errors++;
      $display("FAIL %0t: %s", $time, what);
    end
  endtask

  // MONITOR
  typedef struct {
    int cycle;
    int part;
    logic [1:0] kind;
    logic [3:0] slot;
    logic [2:0] word;
    logic [63:0] data;
  } write_t;

  typedef struct {
    int cycle;
    int part;
    logic [3:0] slot;
    logic kind;
    logic [6:0] link;
    logic [63:0] data;
  } request_t;

  int cycle = 0;
  write_t writes[$];
  request_t requests[$];
  int arrival_cycles[$];
  int live_rise[64];
  logic [3:0][15:0] live_before = '0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    live_before <= rec_live;
    if (rst_n && arr_valid) arrival_cycles.push_back(cycle);
    for (int p = 0; p < 4; p++) begin
      if (rec_wr_valid[p]) begin
        writes.push_back('{cycle, p, rec_wr_kind[p], rec_wr_slot[p], rec_wr_word[p], rec_wr_data[p]});
        check(!rec_rd_valid[p] && !rec_req_valid[p], "one access a cycle on a partition port");
      end
      if (rec_req_valid[p]) begin
        requests.push_back('{cycle, p, rec_wr_slot[p], rec_req_kind[p], rec_req_link[p], rec_wr_data[p]});
        check(!rec_rd_valid[p], "request and read apart");
      end
      for (int i = 0; i < 16; i++) begin
        if (rec_live[p][i] && !live_before[p][i]) live_rise[16 * p + i] = cycle;
      end
      for (int j = 0; j < 2; j++) begin
        logic any_live;
        any_live = |rec_live[p][8 * j +: 8];
        check(lane_en[p][j] == any_live, $sformatf("lane_en[%0d][%0d] follows the live slots", p, j));
      end
    end
  end

  // PARTITION MODEL
  // A partition answers a host write with an error, as when the write is dropped for a new owner of its record,
  // if drop_next is set for it when the write arrives.
  logic [3:0] hold_done = '0;
  logic [3:0] drop_next = '0;
  logic [3:0] answer_err = '0;
  int done_wait[4] = '{0, 0, 0, 0};
  logic [3:0][63:0] read_answer;

  always @(posedge clk) begin
    for (int p = 0; p < 4; p++) begin
      rec_host_done[p] <= 1'b0;
      rec_host_err[p] <= 1'b0;
      if (rec_rd_valid[p] || (rec_wr_valid[p] && rec_wr_kind[p] == WR_HOST)) begin
        check(done_wait[p] == 0, "one host access at a time");
        done_wait[p] = 4;
        read_answer[p] = {32'hC0DE0000 | 32'(p << 8) | 32'(rec_wr_slot[p] << 4) | 32'(rec_wr_word[p]), 32'h600DF00D};
        answer_err[p] = rec_wr_valid[p] && drop_next[p];
        if (rec_wr_valid[p]) drop_next[p] = 1'b0;
      end else if (done_wait[p] > 0 && !hold_done[p]) begin
        done_wait[p] = done_wait[p] - 1;
        if (done_wait[p] == 0) begin
          rec_host_done[p] <= 1'b1;
          rec_host_err[p] <= answer_err[p];
          rec_rd_data[p] <= read_answer[p];
        end
      end
    end
  end

  // APB
  task automatic apb(input logic write, input logic [11:0] addr, input logic [31:0] wdata,
                     output logic [31:0] rdata, output logic err, output int waits);
    int limit;
    @(posedge pclk) #1;
    psel = 1'b1;
    penable = 1'b0;
    pwrite = write;
    paddr = addr[11:2];
    pwdata = wdata;
    @(posedge pclk) #1;
    penable = 1'b1;
    waits = 0;
    limit = 0;
    forever begin
      @(negedge pclk);
      if (pready) break;
      waits++;
      limit++;
      if (limit > 200) begin
        check(0, $sformatf("APB access to %03h timed out", addr));
        break;
      end
    end
    rdata = prdata;
    err = pslverr;
    @(posedge pclk) #1;
    psel = 1'b0;
    penable = 1'b0;
  endtask

  task automatic wr(input logic [11:0] addr, input logic [31:0] wdata, input logic expect_err = 1'b0);
    logic [31:0] rdata;
    logic err;
    int waits;
    apb(1'b1, addr, wdata, rdata, err, waits);
    check(err == expect_err, $sformatf("write %03h = %08h: pslverr %0b, expected %0b", addr, wdata, err, expect_err));
  endtask

  task automatic rd(input logic [11:0] addr, output logic [31:0] rdata, input logic expect_err = 1'b0);
    logic err;
    int waits;
    apb(1'b0, addr, 32'd0, rdata, err, waits);
    check(err == expect_err, $sformatf("read %03h: pslverr %0b, expected %0b", addr, err, expect_err));
  endtask

  task automatic rd_check(input logic [11:0] addr, input logic [31:0] expected, input string what);
    logic [31:0] rdata;
    rd(addr, rdata);
    check(rdata == expected, $sformatf("%s: read %03h = %08h, expected %08h", what, addr, rdata, expected));
  endtask

  // STIMULUS HELPERS
  task automatic clocks(input int n);
    repeat (n) @(posedge clk) #1;
  endtask

  task automatic report_boundary(input int part, input logic [3:0] slot, input logic [6:0] link,
                                 input logic [127:0] state);
    @(posedge clk) #1;
    rec_rep_valid[part] = 1'b1;
    rec_rep_slot[part] = slot;
    rec_rep_link[part] = link;
    rec_rep_state[part] = state;
    @(posedge clk) #1;
    rec_rep_valid[part] = 1'b0;
  endtask

  function automatic logic [1:0] map_state(input int slot);
    return u_dut.slot_map[slot];
  endfunction

  function automatic int count_writes(input int from_cycle, input logic [1:0] kind);
    int n = 0;
    foreach (writes[i]) begin
      if (writes[i].cycle >= from_cycle && writes[i].kind == kind) n++;
    end
    return n;
  endfunction

  function automatic int find_write(input int from_cycle, input logic [1:0] kind);
    foreach (writes[i]) begin
      if (writes[i].cycle >= from_cycle && writes[i].kind == kind) return i;
    end
    return -1;
  endfunction

  // TESTS
  logic [31:0] value;
  logic err;
  int waits;
  int mark;
  int index;
  int slot_a;
  int slot_b;
  int slot_r;

  task automatic test_registers();
    apb(1'b0, R_ID, 32'd0, value, err, waits);
    check(value == 32'h44415231 && !err, "ID value");
    check(waits == 1, $sformatf("ID answers in one wait state, took %0d", waits));
    wr(R_SCRATCH, 32'hA5A5_1234);
    rd_check(R_SCRATCH, 32'hA5A5_1234, "SCRATCH");
    rd(12'h03C, value, 1'b1);
    wr(12'h100, 32'd1, 1'b1);
    rd(12'h070, value, 1'b1);
    rd_check(R_THRESHOLD, 32'h3FFF, "THRESHOLD reset");
    rd_check(R_HOLDOFF, 32'd256, "HOLDOFF reset");
    rd_check(R_CTRL, 32'd0, "CTRL reset");
    rd_check(R_STATUS, 32'd64, "STATUS after reset");
    wr(R_CTRL, 32'hFFFF_FFFF);
    rd_check(R_CTRL, 32'h0000_030F, "CTRL reserved bits");
    check(det_enable, "detector enable follows CTRL");
    wr(R_CTRL, 32'h0000_0007);
    rd_check(R_CTRL, 32'h0000_0007, "CTRL");
    wr(R_THRESHOLD, 32'h1234);
    wr(R_HOLDOFF, 32'h3C0);
    clocks(2);
    check(det_threshold == 14'h1234 && det_holdoff == 10'h3C0, "detector settings");
    wr(R_REC_ADDR, 32'hFFFF_FFFF);
    rd_check(R_REC_ADDR, 32'h0000_073F, "REC_ADDR fields");
    wr(R_CMD, 32'h0000_0007, 1'b1);
    rd_check(R_CMD, 32'd0, "CMD reads 0");
    rd_check(R_SLOT_MAP0, 32'd0, "SLOT_MAP0 after reset");
    frame_slip = 1'b1;
    queue_drop = 1'b1;
    clocks(3);
    frame_slip = 1'b0;
    queue_drop = 1'b0;
    rd_check(R_FRAME_SLIPS, 32'd3, "FRAME_SLIPS");
    rd_check(R_QUEUE_DROPS, 32'd3, "QUEUE_DROPS");
    rd_check(R_IRQ_STATUS, 32'd2, "drop interrupt status");
    wr(R_IRQ_STATUS, 32'd2);
    rd_check(R_IRQ_STATUS, 32'd0, "IRQ_STATUS write-one-to-clear");
  endtask

  task automatic test_commands();
    wr(R_CMD, 32'h0000_0000);
    rd_check(R_RESULT, 32'h40, "reserve takes slot 0");
    rd_check(R_SLOT_MAP0, 32'h1, "slot 0 staged");
    wr(R_CMD, 32'h0000_0000);
    rd_check(R_RESULT, 32'h41, "second reserve takes slot 1");
    wr(R_CMD, 32'h0000_0201, 1'b1);
    check(map_state(2) == SLOT_FREE, "activate on a free slot leaves it");
    mark = cycle;
    wr(R_CMD, 32'h0000_0001);
    index = find_write(mark, WR_ACTIVATE);
    check(index >= 0 && writes[index].part == 0 && writes[index].slot == 4'd0, "activation sent to partition 0 slot 0");
    check(count_writes(mark, WR_ACTIVATE) == 1, "one activation");
    check(index >= 0 && live_rise[0] == writes[index].cycle, "live bit with the activation");
    rd_check(R_SLOT_MAP0, 32'h6, "slot 0 live, slot 1 staged");
    rd_check(R_STATUS, {17'd0, 7'd1, 1'b0, 7'd62}, "STATUS counts");
    wr(R_CMD, 32'h0000_0001, 1'b1);
    wr(R_CMD, 32'h0000_0102);
    wr(R_CMD, 32'h0000_0002);
    rd_check(R_SLOT_MAP0, 32'h0, "both slots freed");
    check(lane_en == '0, "no lane enabled");
  endtask

  task automatic test_two_arrivals();
    wr(R_CTRL, 32'h0000_0105);
    mark = cycle;
    @(posedge clk) #1;
    arr_drive = 1'b1;
    arr_header = 28'h0012345;
    @(posedge clk) #1;
    arr_header = 28'h0054321;
    @(posedge clk) #1;
    arr_drive = 1'b0;
    clocks(4);
    check(arrival_cycles.size() >= 2, "two arrivals seen");
    check(count_writes(mark, WR_ARRIVAL) == 2, "two arrival headers sent");
    index = find_write(mark, WR_ARRIVAL);
    if (index >= 0 && count_writes(mark, WR_ARRIVAL) == 2) begin
      int first_cycle;
      first_cycle = arrival_cycles[arrival_cycles.size() - 2];
      check(writes[index].cycle == first_cycle + 1, "first header in cycle 1");
      check(writes[index + 1].cycle == first_cycle + 2, "second header in cycle 2");
      slot_a = 16 * writes[index].part + int'(writes[index].slot);
      slot_b = 16 * writes[index + 1].part + int'(writes[index + 1].slot);
      check(slot_a == 0 && slot_b == 1, $sformatf("arrivals take slots 0 and 1, took %0d and %0d", slot_a, slot_b));
      check(writes[index].word == 3'd0 && writes[index].data == {36'd0, 3'd2, 6'(slot_a), 19'h12345},
            $sformatf("first header %h", writes[index].data));
      check(writes[index + 1].data == {36'd0, 3'd2, 6'(slot_b), 19'h54321},
            $sformatf("second header %h", writes[index + 1].data));
      check(live_rise[slot_a] == writes[index].cycle && live_rise[slot_b] == writes[index + 1].cycle,
            "live bits with the arrival headers");
    end
    check(map_state(0) == SLOT_LIVE && map_state(1) == SLOT_LIVE, "both arrivals live");
    check(lane_en[0][0] && rec_live[0][1:0] == 2'b11, "lane enable and live bits");
    rd_check(R_ARRIVALS, 32'd2, "ARRIVALS");
    rd_check(R_IRQ_STATUS, 32'd1, "arrival interrupt status");
    clocks(8);
    check(irq, "irq raised with the arrival interrupt enabled");
    wr(R_IRQ_STATUS, 32'd1);
    repeat (6) @(posedge pclk) #1;
    check(!irq, "irq cleared");
    wr(R_DIR_ADDR, 32'd1);
    rd_check(R_DIR_LO, {4'd0, 3'd2, 6'd1, 19'h54321}, "directory entry of the second arrival");
    rd_check(R_DIR_HI, 32'h8000_0000, "directory state bits live");
  endtask

  task automatic test_arrival_meets_reserve();
    mark = cycle;
    arr_header = 28'h0000777;
    collide = 1'b1;
    wr(R_CMD, 32'h0000_0000);
    collide = 1'b0;
    index = find_write(mark, WR_ARRIVAL);
    check(index >= 0 && writes[index].slot == 4'd2 && writes[index].part == 0, "arrival takes slot 2");
    rd_check(R_RESULT, 32'h43, "reserve in the same cycle takes slot 3");
    check(map_state(2) == SLOT_LIVE && map_state(3) == SLOT_STAGED, "slot 2 live, slot 3 staged");
  endtask

  task automatic test_handoff();
    logic [127:0] state;
    // reserve slot 4, hand slot 1 over to it
    wr(R_CMD, 32'h0000_0000);
    rd_check(R_RESULT, 32'h44, "reserve slot 4");
    state = {64'hFEED_0004_0000_0004, 64'hBEEF_0003_0000_0003};
    wr(R_CMD, 32'h0044_0103);
    mark = cycle;
    report_boundary(0, 4'd1, 7'h44, state);
    clocks(8);
    check(map_state(1) == SLOT_FREE, "old slot freed by the handoff");
    check(map_state(4) == SLOT_LIVE, "linked slot live");
    check(count_writes(mark, WR_HANDOFF) == 2, "two handed words");
    index = find_write(mark, WR_HANDOFF);
    if (index >= 0 && count_writes(mark, WR_HANDOFF) == 2) begin
      check(writes[index].slot == 4'd4 && writes[index].word == 3'd3 && writes[index].data == state[63:0], "word 3 handed");
      check(writes[index + 1].slot == 4'd4 && writes[index + 1].word == 3'd4 && writes[index + 1].data == state[127:64],
            "word 4 handed");
      check(writes[index + 1].cycle == writes[index].cycle + 1, "handed words on consecutive cycles");
      check(live_rise[4] == writes[index].cycle, "linked slot live with its first word");
    end
    // staged slot 3 in partition 0 from slot 4, with an arrival to partition 0 meeting the first word
    wr(R_CMD, 32'h0043_0403);
    mark = cycle;
    arr_header = 28'h0000111;
    fork
      report_boundary(0, 4'd4, 7'h43, ~state);
      begin
        clocks(2);
        arr_drive = 1'b1;
        @(posedge clk) #1;
        arr_drive = 1'b0;
      end
    join
    clocks(8);
    check(count_writes(mark, WR_HANDOFF) == 2, "two handed words behind an arrival");
    check(count_writes(mark, WR_ARRIVAL) == 1, "arrival header sent");
    check(map_state(3) == SLOT_LIVE && map_state(4) == SLOT_FREE, "slot 3 live, slot 4 freed");
    // link to a slot that is not staged
    wr(R_CMD, 32'h0050_0303);
    mark = cycle;
    report_boundary(0, 4'd3, 7'h50, state);
    clocks(8);
    check(count_writes(mark, WR_HANDOFF) == 0, "no words to a slot that is not staged");
    check(map_state(3) == SLOT_FREE && map_state(16) == SLOT_FREE, "old slot freed, link untouched");
    rd_check(R_LINK_ERRORS, 32'd1, "LINK_ERRORS");
    // release
    wr(R_CMD, 32'h0000_0203);
    report_boundary(0, 4'd2, 7'h00, state);
    clocks(4);
    check(map_state(2) == SLOT_FREE, "release frees the slot");
  endtask

  task automatic test_record_access();
    // slot 20 is free, in partition 1
    wr(R_REC_ADDR, 32'h0000_0014);
    wr(R_REC_LO, 32'h0ABC_DEF1);
    wr(R_REC_HI, 32'h1357_9BDF);
    mark = cycle;
    wr(R_REC_CTRL, 32'd1);
    index = find_write(mark, WR_HOST);
    check(index >= 0 && writes[index].part == 1 && writes[index].slot == 4'd4 && writes[index].word == 3'd0
          && writes[index].data == 64'h1357_9BDF_0ABC_DEF1, "host write to slot 20 word 0");
    wr(R_DIR_ADDR, 32'd20);
    rd_check(R_DIR_LO, 32'h0ABC_DEF1, "directory takes the word 0 write");
    rd_check(R_DIR_HI, 32'd0, "directory bits 63:32 of a free slot");
    wr(R_REC_ADDR, 32'h0000_0514);
    wr(R_REC_CTRL, 32'd0);
    rd_check(R_REC_HI, 32'hC0DE_0145, "read data high");
    rd_check(R_REC_LO, 32'h600D_F00D, "read data low");
    // slot 0 is live
    wr(R_REC_ADDR, 32'h0000_0300);
    mark = cycle;
    wr(R_REC_CTRL, 32'd1, 1'b1);
    check(count_writes(mark, WR_HOST) == 0, "no write to a live slot");
    wr(R_REC_CTRL, 32'd0);
    // boundary requests
    mark = requests.size();
    wr(R_CMD, 32'h00C5_0003);
    wr(R_REC_LO, 32'h0000_0042);
    wr(R_REC_HI, 32'h0000_0000);
    wr(R_CMD, 32'h0000_0004);
    wr(R_CMD, 32'h0000_1403, 1'b1);
    wr(R_CMD, 32'h0000_1404, 1'b1);
    check(requests.size() == mark + 2, "two boundary requests");
    if (requests.size() == mark + 2) begin
      check(requests[mark].part == 0 && requests[mark].slot == 4'd0 && requests[mark].kind == 1'b0
            && requests[mark].link == 7'h45, "reload request");
      check(requests[mark + 1].kind == 1'b1 && requests[mark + 1].data == 64'h42, "rewrite request with its data");
    end
  endtask

  // A record write that its partition answers with done and rec_host_err ends with pslverr, after the partition's
  // answer; the same write answered with done alone ends without it. Slot 20 (partition 1) is free.
  task automatic test_record_write_dropped();
    logic [31:0] rdata;
    int waits_err;
    int waits_ok;
    wr(R_REC_ADDR, 32'h0000_0314);
    wr(R_REC_LO, 32'h9E26_9973);
    wr(R_REC_HI, 32'h0098_12DE);
    drop_next[1] = 1'b1;
    mark = cycle;
    apb(1'b1, R_REC_CTRL, 32'd1, rdata, err, waits_err);
    check(err === 1'b1, $sformatf("record write answered with rec_host_err: pslverr %b, expected 1", err));
    check(count_writes(mark, WR_HOST) == 1 && !drop_next[1], "the dropped write was sent to partition 1");
    mark = cycle;
    apb(1'b1, R_REC_CTRL, 32'd1, rdata, err, waits_ok);
    check(err === 1'b0, $sformatf("record write answered without rec_host_err: pslverr %b, expected 0", err));
    check(count_writes(mark, WR_HOST) == 1, "the second write was sent to partition 1");
    check(waits_err >= waits_ok - 1, $sformatf("the failed write ended after %0d wait states, before its answer (%0d)",
                                               waits_err, waits_ok));
    wr(R_REC_CTRL, 32'd0);
    rd_check(R_REC_HI, 32'hC0DE_0143, "read after a dropped write, data high");
  endtask

  function automatic int lowest_free();
    for (int i = 0; i < 64; i++) begin
      if (map_state(i) == SLOT_FREE) return i;
    end
    return -1;
  endfunction

  // A word-0 write that its partition answers with rec_host_err leaves the directory entry as it was. A word-0 write
  // to the lowest free slot is held in its partition after the grant while an arrival claims that slot, at offsets
  // around the answer, and the entry must end with the arrival's header every time.
  task automatic test_dropped_write_directory();
    logic [31:0] rdata;
    int slot;
    int part;
    int sent;
    wr(R_REC_ADDR, 32'h0000_0014);
    wr(R_REC_LO, 32'h0777_1977);
    drop_next[1] = 1'b1;
    wr(R_REC_CTRL, 32'd1, 1'b1);
    wr(R_DIR_ADDR, 32'd20);
    rd_check(R_DIR_LO, 32'h0ABC_DEF1, "directory entry after a dropped word-0 write");
    wr(R_REC_LO, 32'h0123_4567);
    wr(R_REC_CTRL, 32'd1);
    wr(R_DIR_ADDR, 32'd20);
    rd_check(R_DIR_LO, 32'h0123_4567, "directory entry after a word-0 write that landed");
    for (int offset = 0; offset < 8; offset++) begin
      slot = lowest_free();
      part = slot / 16;
      wr(R_REC_ADDR, 32'(slot));
      wr(R_REC_LO, 32'h0C71_9000 | 32'(offset));
      hold_done[part] = 1'b1;
      mark = cycle;
      arr_header = 28'h0030000 | 28'(offset);
      fork
        apb(1'b1, R_REC_CTRL, 32'd1, rdata, err, waits);
        begin
          sent = 0;
          while (count_writes(mark, WR_HOST) == 0 && sent < 200) begin
            clocks(1);
            sent++;
          end
          clocks(2);
          hold_done[part] = 1'b0;
          clocks(offset);
          arr_drive = 1'b1;
          @(posedge clk) #1;
          arr_drive = 1'b0;
        end
      join
      check(err === 1'b0, $sformatf("held word-0 write at offset %0d: pslverr %b", offset, err));
      clocks(4);
      check(map_state(slot) == SLOT_LIVE, $sformatf("arrival claims slot %0d at offset %0d", slot, offset));
      wr(R_DIR_ADDR, 32'(slot));
      rd_check(R_DIR_LO, {4'd0, 3'd2, 6'(slot), 19'h30000 | 19'(offset)},
               $sformatf("directory entry of slot %0d after a claim %0d cycles after the answer was released",
                         slot, offset));
      wr(R_CMD, 32'(slot << 8) | 32'h2);
      clocks(4);
    end
  endtask

  // Claims slot 2, the lowest free slot, for a new user, and waits until it is live.
  task automatic claim_slot_2();
    @(posedge clk) #1;
    arr_drive = 1'b1;
    arr_header = 28'h0000222;
    @(posedge clk) #1;
    arr_drive = 1'b0;
    clocks(2);
    check(map_state(2) == SLOT_LIVE, "arrival claims slot 2");
  endtask

  // A report that reaches the allocator after its slot was freed, at an offset from the free, with an arrival
  // claiming the slot again in the cycle after the free.
  task automatic stale_report(input int offset, input logic [6:0] link);
    string what;
    what = $sformatf("report %0d cycles after the free, link %02h", offset, link);
    claim_slot_2();
    wr(R_CMD, 32'(link) << 16 | 32'h0000_0203);
    mark = cycle;
    fork
      wr(R_CMD, 32'h0000_0202);
      begin
        wait (u_dut.u_regs.free_go === 1'b1);
        #1;
        fork
          begin
            repeat (offset) @(posedge clk) #1;
            rec_rep_valid[0] = 1'b1;
            rec_rep_slot[0] = 4'd2;
            rec_rep_link[0] = link;
            rec_rep_state[0] = {64'h4444, 64'h3333};
            @(posedge clk) #1;
            rec_rep_valid[0] = 1'b0;
          end
          begin
            @(posedge clk) #1;
            arr_drive = 1'b1;
            @(posedge clk) #1;
            arr_drive = 1'b0;
          end
        join
      end
    join
    clocks(8);
    check(map_state(2) == SLOT_LIVE, {"new user of slot 2 kept, ", what});
    check(count_writes(mark, WR_HANDOFF) == 0, {"no handoff, ", what});
    check(link[6] == 1'b0 || map_state(int'(link[5:0])) == SLOT_STAGED, {"link still staged, ", what});
    wr(R_CMD, 32'h0000_0202);
  endtask

  task automatic test_stale_reports();
    rd_check(R_SLOT_MAP0, 32'h0000_000A, "slots 0 and 1 live before the stale reports");
    wr(R_CMD, 32'h0000_0000);
    rd_check(R_RESULT, 32'h42, "reserve slot 2");
    wr(R_CMD, 32'h0000_0000);
    rd_check(R_RESULT, 32'h43, "reserve slot 3 as a link");
    wr(R_CMD, 32'h0000_0202);
    for (int offset = 0; offset < 4; offset++) begin
      stale_report(offset, 7'h00);
      stale_report(offset, 7'h43);
    end

    // a report with no reload asked for
    claim_slot_2();
    mark = cycle;
    report_boundary(0, 4'd2, 7'h43, '0);
    clocks(8);
    check(map_state(2) == SLOT_LIVE && map_state(3) == SLOT_STAGED, "report with no reload ignored");
    check(count_writes(mark, WR_HANDOFF) == 0, "no handoff without a reload");

    // a second report after the first was taken and the slot claimed again
    wr(R_CMD, 32'h0000_0203);
    report_boundary(0, 4'd2, 7'h00, '0);
    clocks(4);
    check(map_state(2) == SLOT_FREE, "release taken");
    claim_slot_2();
    report_boundary(0, 4'd2, 7'h00, '0);
    clocks(4);
    check(map_state(2) == SLOT_LIVE, "repeated report ignored");
    wr(R_CMD, 32'h0000_0202);
    wr(R_CMD, 32'h0000_0302);
    rd_check(R_SLOT_MAP0, 32'h0000_000A, "slots 0 and 1 live after the stale reports");
  endtask

  task automatic test_full_map();
    int claimed;
    // fill every slot with arrivals, one a cycle
    wr(R_CTRL, 32'h0000_0301);
    mark = cycle;
    @(posedge clk) #1;
    arr_drive = 1'b1;
    arr_header = 28'h0000000;
    repeat (70) @(posedge clk) #1;
    arr_drive = 1'b0;
    clocks(4);
    claimed = count_writes(mark, WR_ARRIVAL);
    rd_check(R_STATUS, {17'd0, 7'd64, 1'b0, 7'd0}, "map full");
    rd(R_ARRIVAL_DROPS, value);
    check(value == 32'(70 - claimed) && value != 0, $sformatf("ARRIVAL_DROPS %0d after %0d claims", value, claimed));
    wr(R_CMD, 32'h0000_0000);
    rd_check(R_RESULT, 32'h00, "reserve on a full map returns none");
    clocks(4);
    check(irq, "drop interrupt");
    // one slot left: the arrival wins it and the reserve returns none
    wr(R_CMD, 32'h0000_2502);
    collide = 1'b1;
    mark = cycle;
    wr(R_CMD, 32'h0000_0000);
    collide = 1'b0;
    index = find_write(mark, WR_ARRIVAL);
    check(index >= 0 && writes[index].part == 2 && writes[index].slot == 4'd5, "last slot to the arrival");
    rd_check(R_RESULT, 32'h00, "reserve meeting the last claim returns none");
  endtask

  task automatic test_handoff_burst();
    // four partitions hand over in one cycle, all into partition 0
    for (int i = 5; i < 9; i++) begin
      wr(R_CMD, 32'(i << 8) | 32'd2);
    end
    for (int i = 5; i < 9; i++) begin
      wr(R_CMD, 32'h0000_0000);
      rd_check(R_RESULT, 32'h40 | 32'(i), "reserve a handoff target");
    end
    for (int p = 0; p < 4; p++) begin
      wr(R_CMD, 32'(7'h40 | 7'(5 + p)) << 16 | 32'(16 * p) << 8 | 32'd3);
    end
    mark = cycle;
    @(posedge clk) #1;
    for (int p = 0; p < 4; p++) begin
      rec_rep_valid[p] = 1'b1;
      rec_rep_slot[p] = 4'd0;
      rec_rep_link[p] = 7'h40 | 7'(5 + p);
      rec_rep_state[p] = {32'(p), 32'h4444, 32'(p), 32'h3333};
    end
    @(posedge clk) #1;
    rec_rep_valid = '0;
    clocks(20);
    check(count_writes(mark, WR_HANDOFF) == 8, $sformatf("eight handed words, saw %0d", count_writes(mark, WR_HANDOFF)));
    for (int p = 0; p < 4; p++) begin
      check(map_state(16 * p) == SLOT_FREE, $sformatf("old slot %0d freed", 16 * p));
      check(map_state(5 + p) == SLOT_LIVE, $sformatf("target slot %0d live", 5 + p));
    end
    foreach (writes[i]) begin
      if (writes[i].cycle >= mark && writes[i].kind == WR_HANDOFF) begin
        int source;
        source = int'(writes[i].slot) - 5;
        check(writes[i].part == 0 && writes[i].data[31:0] == (writes[i].word == 3'd3 ? 32'h3333 : 32'h4444)
              && writes[i].data[63:32] == 32'(source), "handed word content");
      end
    end
  endtask

  task automatic test_saturation();
    frame_slip = 1'b1;
    repeat (65540) @(posedge clk);
    #1;
    frame_slip = 1'b0;
    rd_check(R_FRAME_SLIPS, 32'hFFFF, "FRAME_SLIPS saturates");
  endtask

  task automatic core_reset(input int length);
    @(negedge clk);
    rst_pad = 1'b0;
    repeat (length) @(negedge clk);
    rst_pad = 1'b1;
  endtask

  task automatic test_core_reset();
    // an access open when the core enters reset
    wr(R_CMD, 32'h0000_0002);
    wr(R_REC_ADDR, 32'h0000_0000);
    hold_done[0] = 1'b1;
    fork
      rd_check_err_open();
      begin
        repeat (6) @(posedge pclk) #1;
        check(psel && penable && !pready, "record read still open");
        core_reset(200);
      end
    join
    hold_done[0] = 1'b0;
    done_wait[0] = 0;
    // core held in reset, presetn high
    @(negedge clk);
    rst_pad = 1'b0;
    repeat (4) @(posedge pclk) #1;
    apb(1'b0, R_CTRL, 32'd0, value, err, waits);
    check(err && waits == 1, $sformatf("core access in reset: pslverr %0b after %0d wait states", err, waits));
    apb(1'b1, R_CTRL, 32'h1, value, err, waits);
    check(err, "core write in reset fails");
    rd_check(R_SCRATCH, 32'hA5A5_1234, "SCRATCH kept through a core reset");
    rd_check(R_ID, 32'h44415231, "ID in core reset");
    rst_pad = 1'b1;
    repeat (4) @(posedge pclk) #1;
    rd_check(R_CTRL, 32'd0, "CTRL reset by the core reset");
    rd_check(R_SLOT_MAP0, 32'd0, "map cleared by the core reset");
    rd_check(R_ARRIVALS, 32'd0, "counters cleared by the core reset");
    wr(R_CMD, 32'h0000_0000);
    rd_check(R_RESULT, 32'h40, "reserve after the core reset");
    // a core reset shorter than a pclk period, during an open access
    hold_done[0] = 1'b1;
    wr(R_REC_ADDR, 32'h0000_0100);
    fork
      rd_check_err_open();
      begin
        repeat (6) @(posedge pclk) #1;
        core_reset(1);
      end
    join
    hold_done[0] = 1'b0;
    done_wait[0] = 0;
    rd_check(R_SLOT_MAP0, 32'd0, "short reset cleared the map");
    wr(R_THRESHOLD, 32'h0055);
    rd_check(R_THRESHOLD, 32'h0055, "normal operation after a short core reset");
  endtask

  task automatic rd_check_err_open();
    apb(1'b1, R_REC_CTRL, 32'd0, value, err, waits);
    check(err, "open access completes with pslverr on a core reset");
  endtask

  task automatic test_apb_reset();
    // presetn alone during an open access: no response, core state kept
    wr(R_CTRL, 32'h0000_0004);
    hold_done[0] = 1'b1;
    wr(R_REC_ADDR, 32'h0000_0000);
    @(posedge pclk) #1;
    psel = 1'b1;
    pwrite = 1'b1;
    paddr = R_REC_CTRL[11:2];
    pwdata = 32'd0;
    @(posedge pclk) #1;
    penable = 1'b1;
    repeat (8) @(posedge pclk) #1;
    presetn = 1'b0;
    psel = 1'b0;
    penable = 1'b0;
    repeat (2) @(posedge pclk) #1;
    presetn = 1'b1;
    repeat (3) @(posedge pclk) #1;
    // the next access starts while the withdrawn one is still in the core
    fork
      rd_check(R_THRESHOLD, 32'h0055, "first core access after presetn answers its own read");
      begin
        repeat (12) @(posedge pclk) #1;
        check(psel && !pready, "new access waits behind the withdrawn one");
        hold_done[0] = 1'b0;
      end
    join
    rd_check(R_CTRL, 32'h0000_0004, "core register kept through presetn");
    rd_check(R_SCRATCH, 32'd0, "SCRATCH cleared by presetn");
  endtask

  initial begin
    int timeout;
    rst_pad = 1'b0;
    presetn = 1'b0;
    repeat (3) @(posedge pclk) #1;
    rst_pad = 1'b1;
    presetn = 1'b1;
    repeat (3) @(posedge pclk) #1;
    test_registers();
    test_commands();
    test_two_arrivals();
    test_arrival_meets_reserve();
    test_handoff();
    test_record_access();
    test_record_write_dropped();
    test_dropped_write_directory();
    test_stale_reports();
    test_full_map();
    test_handoff_burst();
    test_saturation();
    test_core_reset();
    test_apb_reset();
    $display("%0d checks, %0d failed", checks, errors);
    if (errors != 0) begin
      $display("dar_ctrl_tb: FAIL, %0d of %0d checks", errors, checks);
      $fatal(1, "dar_ctrl unit test failed");
    end
    $display("dar_ctrl_tb: PASS");
    $finish;
  end

  initial begin
    #5ms;
    $display("dar_ctrl_tb: FAIL, simulation time limit with %0d of %0d checks failed", errors, checks);
    $fatal(1, "simulation time limit");
  end

endmodule
