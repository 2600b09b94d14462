// Carrier and code loop filter shared by both lanes, writing record words 1 and 2.
module dar_loop
  import dar_pkg::*;
(
  input  logic                               clk,
  input  logic                               rst_n,
  input  logic                               test_mode,  // qualifies assertions only

  // EVENTS
  input  logic [1:0]                         ev_dump,
  input  logic [1:0]                         ev_dump_par,
  input  logic [1:0]                         ev_fresh,
  input  logic [1:0][2:0]                    ev_fresh_rec,

  // LANE DUMPS
  input  logic [1:0][1:0][6*SUM_BITS-1:0]    dump_sums,
  input  logic [1:0][1:0][2:0]               dump_rec,
  input  logic [1:0][1:0][31:0]              dump_icar,
  input  logic [1:0][1:0][31:0]              dump_icode,

  // RECORD WRITES
  output logic [1:0]                         lf_valid,
  output logic [2:0]                         lf_rec,
  output logic [2:0]                         lf_word,
  output logic [63:0]                        lf_data,
  input  logic [1:0]                         lf_take,
  output logic                               busy
);

  localparam int EW = 5;                          // lane, fresh, record or parity
  localparam int DEPTH = 8;

  // EVENT QUEUE
  logic [DEPTH-1:0][EW-1:0] evq;
  logic [2:0]               evq_rd;
  logic [2:0]               evq_wr;
  logic [3:0]               evq_count;
  logic [3:0][EW-1:0]       push_data;
  logic [3:0]               push_v;
  logic [2:0]               push_n;
  logic                     pop;

  assign push_v = {ev_fresh[1], ev_dump[1], ev_fresh[0], ev_dump[0]};
  assign push_data[0] = {1'b0, 1'b0, 2'd0, ev_dump_par[0]};
  assign push_data[1] = {1'b0, 1'b1, ev_fresh_rec[0]};
  assign push_data[2] = {1'b1, 1'b0, 2'd0, ev_dump_par[1]};
  assign push_data[3] = {1'b1, 1'b1, ev_fresh_rec[1]};

  always_comb begin
    push_n = 3'd0;
    for (int k = 0; k < 4; k++) begin
      push_n = push_n + {2'd0, push_v[k]};
    end
  end

  always_ff @(posedge clk) begin
    logic [2:0] at;
    at = evq_wr;
    for (int k = 0; k < 4; k++) begin
      if (push_v[k]) begin
        evq[at] <= push_data[k];
        at = at + 3'd1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      evq_rd <= '0;
      evq_wr <= '0;
      evq_count <= '0;
    end else begin
      evq_wr <= evq_wr + push_n;
      evq_rd <= evq_rd + {2'd0, pop};
      evq_count <= evq_count + {1'b0, push_n} - {3'd0, pop};
    end
  end

  a_event_room: assert property (@(posedge clk) disable iff (!rst_n || test_mode)
    evq_count + {1'b0, push_n} - {3'd0, pop} <= 4'(DEPTH));

  // HEAD EVENT
  logic [EW-1:0] head;
  logic          head_lane;
  logic          head_fresh;
  logic          head_par;
  logic [2:0]    head_rec;

  assign head = evq[evq_rd];
  assign head_lane = head[4];
  assign head_fresh = head[3];
  assign head_par = head[0];
  assign head_rec = head_fresh ? head[2:0] : dump_rec[head_lane][head_par];

  // STEP SEQUENCE
  logic [5:0] step;
  logic       res_busy;
  logic       idle;

  assign idle = (step == 6'd0) && !res_busy;
  assign pop = idle && (evq_count != 4'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step <= '0;
    end else begin
      step <= {step[4:0], pop && !head_fresh};
    end
  end

  // DISCRIMINATORS
  logic [6*SUM_BITS-1:0] pel;
  logic signed [17:0]    e_i;
  logic signed [17:0]    e_q;
  logic signed [17:0]    p_i;
  logic signed [17:0]    p_q;
  logic signed [17:0]    l_i;
  logic signed [17:0]    l_q;

  assign pel = dump_sums[head_lane][head_par];
  assign e_i = pel[17:0];
  assign e_q = pel[35:18];
  assign p_i = pel[53:36];
  assign p_q = pel[71:54];
  assign l_i = pel[89:72];
  assign l_q = pel[107:90];

  logic               lane_r;
  logic [2:0]         rec_r;
  logic signed [18:0] ec;
  logic [17:0]        abs_ei;
  logic [17:0]        abs_eq;
  logic [17:0]        abs_li;
  logic [17:0]        abs_lq;
  logic [31:0]        icar;
  logic [31:0]        icode;
  logic [18:0]        env_e;
  logic [18:0]        env_l;
  logic signed [19:0] ed;
  logic [31:0]        icar_n;
  logic [31:0]        icode_n;
  logic [31:0]        crate;
  logic signed [33:0] code_adj;
  logic signed [33:0] code_sum;

  function automatic logic [17:0] magnitude(input logic signed [17:0] x);
    return x[17] ? 18'(-x) : 18'(x);
  endfunction

  always_ff @(posedge clk) begin
    if (pop && !head_fresh) begin
      lane_r <= head_lane;
      rec_r <= head_rec;
      ec <= (p_i >= 0) ? 19'(p_q) : -19'(p_q);
      abs_ei <= magnitude(e_i);
      abs_eq <= magnitude(e_q);
      abs_li <= magnitude(l_i);
      abs_lq <= magnitude(l_q);
      icar <= dump_icar[head_lane][head_par];
      icode <= dump_icode[head_lane][head_par];
    end
    if (step[0]) begin
      env_e <= {1'b0, abs_ei} + {1'b0, abs_eq};
      env_l <= {1'b0, abs_li} + {1'b0, abs_lq};
      icar_n <= icar + {{11{ec[18]}}, ec, 2'd0};
    end
    if (step[1]) begin
      ed <= $signed({1'b0, env_e}) - $signed({1'b0, env_l});
      crate <= icar_n + {{7{ec[18]}}, ec, 6'd0};
    end
    if (step[2]) begin
      icode_n <= icode + {{12{ed[19]}}, ed};
    end
    if (step[3]) begin
      code_adj <= 34'($signed(icode_n[31:4])) + 34'($signed({ed, 2'd0}));
    end
    if (step[4]) begin
      code_sum <= code_adj + $signed(34'(CODE_NOMINAL));
    end
  end

  // CODE RATE LIMIT
  logic [24:0] code_lim;

  always_comb begin
    if (code_sum < $signed(34'(CODE_RATE_MIN))) begin
      code_lim = CODE_RATE_MIN;
    end else if (code_sum > $signed(34'(CODE_RATE_MAX))) begin
      code_lim = CODE_RATE_MAX;
    end else begin
      code_lim = code_sum[24:0];
    end
  end

  // RESULT WORDS
  logic        res_w1;
  logic        res_w2;
  logic        res_lane;
  logic [2:0]  res_rec;
  logic [63:0] word1;
  logic [63:0] word2;
  logic        take;

  assign res_busy = res_w1 || res_w2;
  assign take = lf_take[res_lane];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      res_w1 <= 1'b0;
      res_w2 <= 1'b0;
      res_lane <= 1'b0;
      res_rec <= '0;
    end else begin
      if (pop && head_fresh) begin
        res_w1 <= 1'b1;
        res_w2 <= 1'b1;
        res_lane <= head_lane;
        res_rec <= head_rec;
      end else if (step[5]) begin
        res_w1 <= 1'b1;
        res_w2 <= 1'b1;
        res_lane <= lane_r;
        res_rec <= rec_r;
      end else if (take) begin
        if (res_w1) begin
          res_w1 <= 1'b0;
        end else begin
          res_w2 <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pop && head_fresh) begin
      word1 <= 64'd0;
      word2 <= {39'd0, CODE_NOMINAL};
    end else if (step[5]) begin
      word1 <= {icar_n, crate};
      word2 <= {icode_n, 7'd0, code_lim};
    end
  end

  assign lf_valid[0] = res_busy && !res_lane;
  assign lf_valid[1] = res_busy && res_lane;
  assign lf_rec = res_rec;
  assign lf_word = res_w1 ? 3'd1 : 3'd2;
  assign lf_data = res_w1 ? word1 : word2;

  // Without events, queued or in flight, no register changes.
  assign busy = (evq_count != 4'd0) || (step != 6'd0) || res_busy;

endmodule
