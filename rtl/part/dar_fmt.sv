// Symbol formatter: turns each lane dump into a 32-bit report and queues it toward the top.
module dar_fmt
  import dar_pkg::*;
(
  input  logic                               clk,
  input  logic                               rst_n,
  input  logic                               test_mode,  // qualifies assertions only

  // EVENTS
  input  logic [1:0]                         ev_dump,
  input  logic [1:0]                         ev_dump_par,

  // LANE DUMPS
  input  logic [1:0][1:0][6*SUM_BITS-1:0]    dump_sums,
  input  logic [1:0][1:0][2:0]               dump_rec,
  input  logic [1:0][1:0][7:0]               dump_symbols,
  input  logic [1:0][1:0]                    dump_partial,

  // REPORT PORT
  output logic                               pq_valid,
  output logic [31:0]                        pq_data,
  input  logic                               pq_ready,
  output logic                               busy
);

  // DUMP QUEUE
  logic [3:0][1:0] dq;
  logic [1:0]      dq_rd;
  logic [1:0]      dq_wr;
  logic [2:0]      dq_count;
  logic [1:0]      push_n;
  logic            pop;

  assign push_n = {1'b0, ev_dump[0]} + {1'b0, ev_dump[1]};

  always_ff @(posedge clk) begin
    if (ev_dump[0]) begin
      dq[dq_wr] <= {1'b0, ev_dump_par[0]};
    end
    if (ev_dump[1]) begin
      dq[dq_wr + {1'b0, ev_dump[0]}] <= {1'b1, ev_dump_par[1]};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dq_rd <= '0;
      dq_wr <= '0;
      dq_count <= '0;
    end else begin
      dq_wr <= dq_wr + push_n;
      dq_rd <= dq_rd + {1'b0, pop};
      dq_count <= dq_count + {1'b0, push_n} - {2'd0, pop};
    end
  end

  a_dump_room: assert property (@(posedge clk) disable iff (!rst_n || test_mode)
    dq_count + {1'b0, push_n} - {2'd0, pop} <= 3'd4);

  // HEAD DUMP
  logic                  h_lane;
  logic                  h_par;
  logic [6*SUM_BITS-1:0] pel;

  assign h_lane = dq[dq_rd][1];
  assign h_par = dq[dq_rd][0];
  assign pel = dump_sums[h_lane][h_par];

  function automatic logic [17:0] magnitude(input logic [17:0] x);
    return x[17] ? -x : x;
  endfunction

  // STAGE 1: MAGNITUDES
  logic        s1;
  logic [5:0]  slot;
  logic [9:0]  soft_i;
  logic [9:0]  soft_q;
  logic        partial;
  logic [2:0]  symbol;
  logic [17:0] abs_ei;
  logic [17:0] abs_eq;
  logic [17:0] abs_pi;
  logic [17:0] abs_pq;
  logic [17:0] abs_li;
  logic [17:0] abs_lq;

  always_ff @(posedge clk) begin
    if (pop) begin
      slot <= {2'b00, h_lane, dump_rec[h_lane][h_par]};
      soft_i <= pel[53:44];
      soft_q <= pel[71:62];
      partial <= dump_partial[h_lane][h_par];
      symbol <= dump_symbols[h_lane][h_par][2:0];
      abs_ei <= magnitude(pel[17:0]);
      abs_eq <= magnitude(pel[35:18]);
      abs_pi <= magnitude(pel[53:36]);
      abs_pq <= magnitude(pel[71:54]);
      abs_li <= magnitude(pel[89:72]);
      abs_lq <= magnitude(pel[107:90]);
    end
  end

  // STAGE 2: ENVELOPES
  logic        s2;
  logic [18:0] env_e;
  logic [18:0] env_p;
  logic [18:0] env_l;
  logic [18:0] abs_pi2;
  logic [18:0] twice_pq;

  always_ff @(posedge clk) begin
    if (s1) begin
      env_e <= {1'b0, abs_ei} + {1'b0, abs_eq};
      env_p <= {1'b0, abs_pi} + {1'b0, abs_pq};
      env_l <= {1'b0, abs_li} + {1'b0, abs_lq};
      abs_pi2 <= {1'b0, abs_pi};
      twice_pq <= {abs_pq, 1'b0};
    end
  end

  // REPORT
  logic [31:0] report;
  logic        carrier_lock;
  logic        code_lock;

  assign carrier_lock = abs_pi2 > twice_pq;
  assign code_lock = (env_p > env_e) && (env_p > env_l);
  assign report = {slot, soft_i, soft_q, partial, carrier_lock, code_lock, symbol};

  // REPORT QUEUE
  logic [3:0][31:0] rq;
  logic [1:0]       rq_rd;
  logic [1:0]       rq_wr;
  logic [2:0]       rq_count;
  logic             rq_pop;

  assign pop = (dq_count != 3'd0) && !s1 && !s2 && (rq_count != 3'd4);
  assign rq_pop = (rq_count != 3'd0) && (!pq_valid || pq_ready);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s1 <= 1'b0;
      s2 <= 1'b0;
      rq_rd <= '0;
      rq_wr <= '0;
      rq_count <= '0;
      pq_valid <= 1'b0;
    end else begin
      s1 <= pop;
      s2 <= s1;
      rq_wr <= rq_wr + {1'b0, s2};
      rq_rd <= rq_rd + {1'b0, rq_pop};
      rq_count <= rq_count + {2'd0, s2} - {2'd0, rq_pop};
      if (rq_pop) begin
        pq_valid <= 1'b1;
      end else if (pq_ready) begin
        pq_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (s2) begin
      rq[rq_wr] <= report;
    end
    if (rq_pop) begin
      pq_data <= rq[rq_rd];
    end
  end

  // Without dumps, queued or in flight, no register changes.
  assign busy = (dq_count != 3'd0) || s1 || s2 || (rq_count != 3'd0) || pq_valid;

endmodule
