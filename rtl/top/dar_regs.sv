// Core register block, host command sequencer and event counters.
module dar_regs
  import dar_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              test_mode,

  // HOST REQUESTS
  input  logic              core_req,
  input  logic [6:2]        core_addr,
  input  logic [31:0]       core_wdata,
  input  logic              core_write,
  output logic              core_done,
  output logic [31:0]       core_rdata,
  output logic              core_err,
  output logic              core_irq,

  // DETECTOR
  output logic              det_enable,
  output logic [13:0]       det_threshold,
  output logic [9:0]        det_holdoff,
  output logic [2:0]        arr_select,

  // EVENTS
  input  logic              arr_claim,
  input  logic [5:0]        claim_slot,
  input  logic              arr_drop,
  input  logic              frame_slip,
  input  logic              queue_drop,
  input  logic              link_error,

  // SLOT MAP
  input  logic [63:0][1:0]  slot_map,
  input  logic [6:0]        free_count,
  input  logic [6:0]        live_count,
  output logic              res_go,
  input  logic              res_ok,
  input  logic [5:0]        res_slot,
  output logic              free_go,
  output logic [5:0]        free_slot,

  // PARTITION ACCESS
  output logic              op_wr,
  output logic              op_rd,
  output logic              op_req,
  output logic [1:0]        op_wr_kind,
  output logic              op_req_kind,
  output logic [5:0]        op_slot,
  output logic [2:0]        op_word,
  output logic [63:0]       op_data,
  output logic [6:0]        op_link,
  input  logic              op_grant,
  input  logic [3:0]        host_done,
  input  logic [3:0]        host_err,
  input  logic [3:0][63:0]  host_rd_data,

  // DIRECTORY
  output logic              dir_wr,
  output logic [5:0]        dir_wr_slot,
  output logic [27:0]       dir_wr_data,
  output logic              dir_rd,
  output logic [5:0]        dir_rd_slot,
  input  logic              dir_rd_grant,
  input  logic [61:0]       dir_rd_data
);

  // REGISTER MAP
  localparam logic [6:2] ADDR_CTRL = 5'd2;
  localparam logic [6:2] ADDR_STATUS = 5'd3;
  localparam logic [6:2] ADDR_THRESHOLD = 5'd4;
  localparam logic [6:2] ADDR_HOLDOFF = 5'd5;
  localparam logic [6:2] ADDR_CMD = 5'd6;
  localparam logic [6:2] ADDR_RESULT = 5'd7;
  localparam logic [6:2] ADDR_REC_ADDR = 5'd8;
  localparam logic [6:2] ADDR_REC_LO = 5'd9;
  localparam logic [6:2] ADDR_REC_HI = 5'd10;
  localparam logic [6:2] ADDR_REC_CTRL = 5'd11;
  localparam logic [6:2] ADDR_DIR_ADDR = 5'd12;
  localparam logic [6:2] ADDR_DIR_LO = 5'd13;
  localparam logic [6:2] ADDR_DIR_HI = 5'd14;
  localparam logic [6:2] ADDR_ARRIVALS = 5'd16;
  localparam logic [6:2] ADDR_ARRIVAL_DROPS = 5'd17;
  localparam logic [6:2] ADDR_QUEUE_DROPS = 5'd18;
  localparam logic [6:2] ADDR_FRAME_SLIPS = 5'd19;
  localparam logic [6:2] ADDR_LINK_ERRORS = 5'd20;
  localparam logic [6:2] ADDR_IRQ_STATUS = 5'd21;
  localparam logic [6:2] ADDR_SLOT_MAP0 = 5'd24;
  localparam logic [6:2] ADDR_SLOT_MAP1 = 5'd25;
  localparam logic [6:2] ADDR_SLOT_MAP2 = 5'd26;
  localparam logic [6:2] ADDR_SLOT_MAP3 = 5'd27;

  // COMMANDS
  localparam logic [2:0] CMD_RESERVE = 3'd0;
  localparam logic [2:0] CMD_ACTIVATE = 3'd1;
  localparam logic [2:0] CMD_FREE = 3'd2;
  localparam logic [2:0] CMD_RELOAD = 3'd3;
  localparam logic [2:0] CMD_REWRITE = 3'd4;

  typedef enum logic [2:0] {
    S_IDLE,
    S_RESERVE,
    S_OP,
    S_WAIT,
    S_DIR_READ,
    S_DIR_LOAD
  } state_t;

  typedef enum logic [2:0] {
    M_ACTIVATE,
    M_RELOAD,
    M_REWRITE,
    M_WRITE,
    M_READ
  } mode_t;

  state_t state;
  mode_t mode;
  logic reg_clk;                             // stops between host requests and events

  // HOST REGISTERS
  logic detector_on;
  logic [2:0] select;
  logic [1:0] irq_enable;
  logic [13:0] threshold;
  logic [9:0] holdoff;
  logic [6:0] result;
  logic [5:0] rec_slot;
  logic [2:0] rec_word;
  logic [31:0] rec_lo;
  logic [31:0] rec_hi;
  logic [5:0] dir_addr;
  logic [61:0] dir_data;
  logic [6:0] cmd_link;
  logic [15:0] arrivals;
  logic [15:0] arrival_drops;
  logic [15:0] queue_drops;
  logic [15:0] frame_slips;
  logic [15:0] link_errors;
  logic [1:0] irq_status;

  assign det_enable = detector_on;
  assign det_threshold = threshold;
  assign det_holdoff = holdoff;
  assign arr_select = select;

  // REQUEST DECODE
  logic host_write;
  logic [2:0] command;

  assign host_write = core_req && core_write;
  assign command = core_wdata[2:0];

  // SLOT STATE CHECK
  logic [1:0] op_state;
  logic op_allowed;
  logic [1:0] target;

  assign op_state = slot_map[op_slot];
  assign target = op_slot[5:4];

  always_comb begin
    unique case (mode)
      M_ACTIVATE: op_allowed = op_state == SLOT_STAGED;
      M_RELOAD: op_allowed = op_state == SLOT_LIVE;
      M_REWRITE: op_allowed = op_state == SLOT_LIVE;
      M_WRITE: op_allowed = op_state != SLOT_LIVE;
      M_READ: op_allowed = 1'b1;
      default: op_allowed = 1'b0;
    endcase
  end

  // PARTITION ACCESS
  assign op_wr = state == S_OP && op_allowed && (mode == M_ACTIVATE || mode == M_WRITE);
  assign op_rd = state == S_OP && mode == M_READ;
  assign op_req = state == S_OP && op_allowed && (mode == M_RELOAD || mode == M_REWRITE);
  assign op_wr_kind = mode == M_ACTIVATE ? WR_ACTIVATE : WR_HOST;
  assign op_req_kind = mode == M_REWRITE;
  assign op_word = rec_word;
  assign op_data = {rec_hi, rec_lo};
  assign op_link = cmd_link;

  // A word-0 write reaches the directory once its partition answers that it landed, unless an arrival claimed the
  // slot since the grant: the bank then ends with the arrival's header, which the claim writes to the directory.
  logic op_claimed;                          // claimed between the grant and the answer
  logic claim_now;

  assign claim_now = arr_claim && claim_slot == op_slot;
  assign dir_wr = state == S_WAIT && mode == M_WRITE && rec_word == 3'd0 && host_done[target] && !host_err[target]
                  && !op_claimed && !claim_now;
  assign dir_wr_slot = op_slot;
  assign dir_wr_data = rec_lo[27:0];
  assign dir_rd = state == S_DIR_READ;
  assign dir_rd_slot = dir_addr;

  assign free_slot = op_slot;

  // READ DATA
  logic [31:0] read_data;

  always_comb begin
    read_data = 32'd0;
    unique case (core_addr)
      ADDR_CTRL: read_data = {22'd0, irq_enable, 4'd0, select, detector_on};
      ADDR_STATUS: read_data = {17'd0, live_count, 1'b0, free_count};
      ADDR_THRESHOLD: read_data = {18'd0, threshold};
      ADDR_HOLDOFF: read_data = {22'd0, holdoff};
      ADDR_RESULT: read_data = {25'd0, result};
      ADDR_REC_ADDR: read_data = {21'd0, rec_word, 2'd0, rec_slot};
      ADDR_REC_LO: read_data = rec_lo;
      ADDR_REC_HI: read_data = rec_hi;
      ADDR_DIR_ADDR: read_data = {26'd0, dir_addr};
      ADDR_DIR_LO: read_data = dir_data[31:0];
      ADDR_DIR_HI: read_data = {slot_map[dir_addr], dir_data[61:32]};
      ADDR_ARRIVALS: read_data = {16'd0, arrivals};
      ADDR_ARRIVAL_DROPS: read_data = {16'd0, arrival_drops};
      ADDR_QUEUE_DROPS: read_data = {16'd0, queue_drops};
      ADDR_FRAME_SLIPS: read_data = {16'd0, frame_slips};
      ADDR_LINK_ERRORS: read_data = {16'd0, link_errors};
      ADDR_IRQ_STATUS: read_data = {30'd0, irq_status};
      ADDR_SLOT_MAP0: read_data = slot_map[15:0];
      ADDR_SLOT_MAP1: read_data = slot_map[31:16];
      ADDR_SLOT_MAP2: read_data = slot_map[47:32];
      ADDR_SLOT_MAP3: read_data = slot_map[63:48];
      default: read_data = 32'd0;
    endcase
  end

  // SEQUENCER
  always_comb begin
    core_done = 1'b0;
    core_err = 1'b0;
    core_rdata = 32'd0;
    unique case (state)
      S_IDLE: begin
        if (core_req) begin
          core_rdata = core_write ? 32'd0 : read_data;
          if (host_write && core_addr == ADDR_CMD) begin
            core_done = command == CMD_FREE || command > CMD_REWRITE;
            core_err = command > CMD_REWRITE;
          end else if (!(host_write && (core_addr == ADDR_REC_CTRL || core_addr == ADDR_DIR_ADDR))) begin
            core_done = 1'b1;
          end
        end
      end
      S_RESERVE: begin
        core_done = 1'b1;
      end
      S_OP: begin
        core_done = !op_allowed || (op_grant && mode != M_WRITE && mode != M_READ);
        core_err = !op_allowed;
      end
      S_WAIT: begin
        core_done = host_done[target];
        core_err = host_err[target];
      end
      S_DIR_LOAD: begin
        core_done = 1'b1;
      end
      default: begin
      end
    endcase
  end

  always_ff @(posedge reg_clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= S_IDLE;
      mode <= M_ACTIVATE;
      res_go <= 1'b0;
      free_go <= 1'b0;
      op_slot <= 6'd0;
      cmd_link <= 7'd0;
    end else begin
      res_go <= 1'b0;
      free_go <= 1'b0;
      if (core_req) begin
        assert (state == S_IDLE);
      end
      unique case (state)
        S_IDLE: begin
          if (host_write && core_addr == ADDR_CMD) begin
            op_slot <= core_wdata[13:8];
            cmd_link <= core_wdata[22:16];
            unique case (command)
              CMD_RESERVE: begin
                res_go <= 1'b1;
                state <= S_RESERVE;
              end
              CMD_ACTIVATE: begin
                mode <= M_ACTIVATE;
                state <= S_OP;
              end
              CMD_FREE: begin
                free_go <= 1'b1;
              end
              CMD_RELOAD: begin
                mode <= M_RELOAD;
                state <= S_OP;
              end
              CMD_REWRITE: begin
                mode <= M_REWRITE;
                state <= S_OP;
              end
              default: begin
              end
            endcase
          end else if (host_write && core_addr == ADDR_REC_CTRL) begin
            op_slot <= rec_slot;
            mode <= core_wdata[0] ? M_WRITE : M_READ;
            state <= S_OP;
          end else if (host_write && core_addr == ADDR_DIR_ADDR) begin
            state <= S_DIR_READ;
          end
        end
        S_RESERVE: begin
          state <= S_IDLE;
        end
        S_OP: begin
          if (!op_allowed) begin
            state <= S_IDLE;
          end else if (op_grant) begin
            state <= mode == M_WRITE || mode == M_READ ? S_WAIT : S_IDLE;
          end
        end
        S_WAIT: begin
          if (host_done[target]) state <= S_IDLE;
        end
        S_DIR_READ: begin
          if (dir_rd_grant) state <= S_DIR_LOAD;
        end
        S_DIR_LOAD: begin
          state <= S_IDLE;
        end
        default: begin
          state <= S_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge reg_clk or negedge rst_n) begin
    if (!rst_n) begin
      op_claimed <= 1'b0;
    end else if (state == S_OP && op_grant || state == S_WAIT) begin
      op_claimed <= op_claimed || claim_now;
    end else begin
      op_claimed <= 1'b0;
    end
  end

  // HOST REGISTER WRITES
  always_ff @(posedge reg_clk or negedge rst_n) begin
    if (!rst_n) begin
      detector_on <= 1'b0;
      select <= 3'd0;
      irq_enable <= 2'd0;
      threshold <= 14'h3FFF;
      holdoff <= 10'd256;
      result <= 7'd0;
      rec_slot <= 6'd0;
      rec_word <= 3'd0;
      rec_lo <= 32'd0;
      rec_hi <= 32'd0;
      dir_addr <= 6'd0;
    end else begin
      if (host_write && state == S_IDLE) begin
        unique case (core_addr)
          ADDR_CTRL: begin
            detector_on <= core_wdata[0];
            select <= core_wdata[3:1];
            irq_enable <= core_wdata[9:8];
          end
          ADDR_THRESHOLD: threshold <= core_wdata[13:0];
          ADDR_HOLDOFF: holdoff <= core_wdata[9:0];
          ADDR_REC_ADDR: begin
            rec_slot <= core_wdata[5:0];
            rec_word <= core_wdata[10:8];
          end
          ADDR_REC_LO: rec_lo <= core_wdata;
          ADDR_REC_HI: rec_hi <= core_wdata;
          ADDR_DIR_ADDR: dir_addr <= core_wdata[5:0];
          default: begin
          end
        endcase
      end
      if (state == S_RESERVE) begin
        result <= {res_ok, res_slot};
      end
      if (state == S_WAIT && mode == M_READ && host_done[target]) begin
        rec_lo <= host_rd_data[target][31:0];
        rec_hi <= host_rd_data[target][63:32];
      end
    end
  end

  // Loaded straight from the memory's read port.
  always_ff @(posedge reg_clk) begin
    if (state == S_DIR_LOAD) dir_data <= dir_rd_data;
  end

  // EVENT COUNTERS
  logic [1:0] irq_clear;

  assign irq_clear = host_write && state == S_IDLE && core_addr == ADDR_IRQ_STATUS ? core_wdata[1:0] : 2'd0;

  always_ff @(posedge reg_clk or negedge rst_n) begin
    if (!rst_n) begin
      arrivals <= 16'd0;
      arrival_drops <= 16'd0;
      queue_drops <= 16'd0;
      frame_slips <= 16'd0;
      link_errors <= 16'd0;
      irq_status <= 2'd0;
      core_irq <= 1'b0;
    end else begin
      if (arr_claim) arrivals <= arrivals + 16'd1;
      if (arr_drop && arrival_drops != 16'hFFFF) arrival_drops <= arrival_drops + 16'd1;
      if (queue_drop && queue_drops != 16'hFFFF) queue_drops <= queue_drops + 16'd1;
      if (frame_slip && frame_slips != 16'hFFFF) frame_slips <= frame_slips + 16'd1;
      if (link_error && link_errors != 16'hFFFF) link_errors <= link_errors + 16'd1;
      irq_status <= (irq_status & ~irq_clear) | {arr_drop || queue_drop, arr_claim};
      core_irq <= |(irq_status & irq_enable);
    end
  end

  // CLOCK GATE
  // Between requests and events only the interrupt output may still follow
  // a change of its status or enable.
  logic reg_en;

  assign reg_en = core_req || state != S_IDLE || res_go || free_go || arr_claim || arr_drop || frame_slip
                  || queue_drop || link_error || core_irq != |(irq_status & irq_enable) || !rst_n;

  dar_clk_gate u_gate (
    .clk     (clk),
    .en      (reg_en),
    .test_en (test_mode),
    .gclk    (reg_clk)
  );

endmodule
