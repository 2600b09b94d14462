// APB slave with the pclk registers and the request crossing into the core clock.
module dar_apb (
  input  logic         pclk,
  input  logic         prst_n,
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,

  // APB
  input  logic         psel,
  input  logic         penable,
  input  logic         pwrite,
  input  logic [11:2]  paddr,
  input  logic [31:0]  pwdata,
  output logic [31:0]  prdata,
  output logic         pready,
  output logic         pslverr,
  output logic         irq,

  // CORE SIDE
  input  logic         core_ready,
  output logic         core_req,
  output logic [6:2]   core_addr,
  output logic [31:0]  core_wdata,
  output logic         core_write,
  input  logic         core_done,
  input  logic [31:0]  core_rdata,
  input  logic         core_err,
  input  logic         core_irq
);

  localparam logic [31:0] ID_VALUE = 32'h44415231;

  // ADDRESS DECODE
  logic low_page;
  logic is_id;
  logic is_scratch;
  logic is_core;

  assign low_page = paddr[11:7] == 5'd0;
  assign is_id = low_page && paddr[6:2] == 5'd0;
  assign is_scratch = low_page && paddr[6:2] == 5'd1;
  assign is_core = low_page && (paddr[6:2] inside {[5'd2:5'd14], [5'd16:5'd21], [5'd24:5'd27]});

  // CROSSING SYNCHRONIZERS
  logic up_rst_n;
  logic core_up;
  logic ack_p;
  logic req_p;
  logic req_c;
  logic ack_c;

  // The core reset also clears this synchronizer directly, so that a core reset shorter than a pclk period is still seen.
  assign up_rst_n = prst_n & rst_n;

  dar_sync u_up_sync (
    .clk   (pclk),
    .rst_n (up_rst_n),
    .d     (1'b1),
    .q     (core_up)
  );

  dar_sync u_ack_sync (
    .clk   (pclk),
    .rst_n (prst_n),
    .d     (ack_c),
    .q     (ack_p)
  );

  dar_sync u_req_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (req_p),
    .q     (req_c)
  );

  dar_sync u_irq_sync (
    .clk   (pclk),
    .rst_n (prst_n),
    .d     (core_irq),
    .q     (irq)
  );

  // PCLK SIDE
  typedef enum logic [1:0] {
    P_IDLE,
    P_START,
    P_WAIT
  } pstate_t;

  pstate_t pstate;
  logic access;
  logic [1:0] psettle;
  logic [31:0] scratch;
  logic [6:2] hold_addr;
  logic [31:0] hold_wdata;
  logic hold_write;
  logic [31:0] resp_rdata;
  logic resp_err;

  assign access = psel && penable && !pready && pstate == P_IDLE;

  // The synchronizers read low for two cycles after presetn, so the core is taken to be up and idle only after that.
  always_ff @(posedge pclk or negedge prst_n) begin
    if (!prst_n) begin
      psettle <= 2'b00;
    end else begin
      psettle <= {psettle[0], 1'b1};
    end
  end

  // Held while the request is open, so no reset is needed.
  always_ff @(posedge pclk) begin
    if (access && is_core) begin
      hold_addr <= paddr[6:2];
      hold_wdata <= pwdata;
      hold_write <= pwrite;
    end
  end

  always_ff @(posedge pclk or negedge prst_n) begin
    if (!prst_n) begin
      pstate <= P_IDLE;
      req_p <= 1'b0;
      pready <= 1'b0;
      pslverr <= 1'b0;
      prdata <= 32'd0;
      scratch <= 32'd0;
    end else begin
      pready <= 1'b0;
      pslverr <= 1'b0;
      unique case (pstate)
        P_IDLE: begin
          if (access) begin
            prdata <= 32'd0;
            if (is_id) begin
              pready <= 1'b1;
              if (!pwrite) prdata <= ID_VALUE;
            end else if (is_scratch) begin
              pready <= 1'b1;
              if (pwrite) scratch <= pwdata;
              else prdata <= scratch;
            end else if (is_core && (core_up || !psettle[1])) begin
              pstate <= P_START;
            end else begin
              pready <= 1'b1;
              pslverr <= 1'b1;
            end
          end
        end
        P_START: begin
          if (!core_up && psettle[1]) begin
            pready <= 1'b1;
            pslverr <= 1'b1;
            pstate <= P_IDLE;
          end else if (core_up && !ack_p) begin
            req_p <= 1'b1;
            pstate <= P_WAIT;
          end
        end
        P_WAIT: begin
          if (!core_up) begin
            pready <= 1'b1;
            pslverr <= 1'b1;
            req_p <= 1'b0;
            pstate <= P_IDLE;
          end else if (ack_p) begin
            pready <= 1'b1;
            pslverr <= resp_err;
            prdata <= resp_rdata;
            req_p <= 1'b0;
            pstate <= P_IDLE;
          end
        end
        default: begin
          pstate <= P_IDLE;
        end
      endcase
    end
  end

  // CORE SIDE
  typedef enum logic [1:0] {
    C_IDLE,
    C_BUSY,
    C_ACK
  } cstate_t;

  cstate_t cstate;
  logic [1:0] csettle;
  logic armed;
  logic withdrawn;
  logic core_clk;                           // stops between requests once armed

  dar_clk_gate u_core_gate (
    .clk     (clk),
    .en      (!armed || req_c || cstate != C_IDLE || core_req || !rst_n),
    .test_en (test_mode),
    .gclk    (core_clk)
  );

  // After its reset the core waits for a low request line, because a request raised before the reset may still be high.
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      csettle <= 2'b00;
      armed <= 1'b0;
    end else begin
      csettle <= {csettle[0], 1'b1};
      if (csettle[1] && !req_c) armed <= 1'b1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (cstate == C_IDLE && armed && req_c && core_ready) begin
      core_addr <= hold_addr;
      core_wdata <= hold_wdata;
      core_write <= hold_write;
    end
  end

  // A request withdrawn by a pclk reset gets no acknowledge, so a new request is never answered with the old result.
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      cstate <= C_IDLE;
      core_req <= 1'b0;
      withdrawn <= 1'b0;
      ack_c <= 1'b0;
      resp_rdata <= 32'd0;
      resp_err <= 1'b0;
    end else begin
      core_req <= 1'b0;
      unique case (cstate)
        C_IDLE: begin
          if (armed && req_c && core_ready) begin
            core_req <= 1'b1;
            withdrawn <= 1'b0;
            cstate <= C_BUSY;
          end
        end
        C_BUSY: begin
          if (!req_c) withdrawn <= 1'b1;
          if (core_done) begin
            resp_rdata <= core_rdata;
            resp_err <= core_err;
            if (withdrawn || !req_c) begin
              cstate <= C_IDLE;
            end else begin
              ack_c <= 1'b1;
              cstate <= C_ACK;
            end
          end
        end
        C_ACK: begin
          if (!req_c) begin
            ack_c <= 1'b0;
            cstate <= C_IDLE;
          end
        end
        default: begin
          cstate <= C_IDLE;
        end
      endcase
    end
  end

endmodule
