// Record access router: boundary registers toward the four partitions and the handoff queues.
module dar_recport
  import dar_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              test_mode,

  // ARRIVAL CLAIM
  input  logic              claim_ok,
  input  logic [5:0]        claim_slot,
  input  logic [27:0]       claim_header,

  // HOST ACCESS
  input  logic              op_wr,
  input  logic              op_rd,
  input  logic              op_req,
  input  logic [1:0]        op_wr_kind,
  input  logic              op_req_kind,
  input  logic [5:0]        op_slot,
  input  logic [2:0]        op_word,
  input  logic [63:0]       op_data,
  input  logic [6:0]        op_link,
  output logic              op_grant,

  // SLOT MAP
  input  logic [63:0][1:0]  slot_map,
  output logic              act_go,
  output logic [5:0]        act_slot,
  output logic              handoff_go,
  output logic [5:0]        handoff_slot,
  output logic              ask_go,
  output logic [5:0]        ask_slot,
  output logic [3:0]        rel_valid,
  output logic [3:0][3:0]   rel_slot,
  input  logic [3:0]        rel_taken,
  output logic              link_error,

  // PARTITIONS
  output logic [3:0]        rec_wr_valid,
  output logic [3:0][1:0]   rec_wr_kind,
  output logic [3:0][3:0]   rec_wr_slot,
  output logic [3:0][2:0]   rec_wr_word,
  output logic [3:0][63:0]  rec_wr_data,
  output logic [3:0]        rec_rd_valid,
  output logic [3:0]        rec_req_valid,
  output logic [3:0]        rec_req_kind,
  output logic [3:0][6:0]   rec_req_link,
  input  logic [3:0]        rec_rep_valid,
  input  logic [3:0][3:0]   rec_rep_slot,
  input  logic [3:0][6:0]   rec_rep_link,
  input  logic [3:0][127:0] rec_rep_state
);

  logic port_clk;                            // stops while no access or report is under way

  // RELEASES
  always_ff @(posedge port_clk or negedge rst_n) begin
    if (!rst_n) begin
      rel_valid <= 4'd0;
      rel_slot <= '0;
    end else begin
      rel_valid <= rec_rep_valid;
      rel_slot <= rec_rep_slot;
    end
  end

  // HANDOFF QUEUES
  // One queue per reporting partition. A partition reports at most two slots per 64-cycle block, and the sender
  // takes at most three cycles per handoff, so two entries are enough.
  logic [3:0][1:0][5:0] queue_link;
  logic [3:0][1:0][127:0] queue_state;
  logic [3:0][1:0] queue_ok;                   // allocator took the report
  logic [3:0] queue_wr;
  logic [3:0] queue_rd;
  logic [3:0][1:0] queue_count;
  logic [3:0] queue_push;
  logic [3:0] queue_pop;
  logic [3:0] queue_busy;
  logic [3:0] pushed;

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      queue_push[p] = rec_rep_valid[p] && rec_rep_link[p][6];
      queue_busy[p] = queue_count[p] != 2'd0;
    end
  end

  always_ff @(posedge port_clk) begin
    for (int p = 0; p < 4; p++) begin
      if (queue_push[p]) begin
        queue_link[p][queue_wr[p]] <= rec_rep_link[p][5:0];
        queue_state[p][queue_wr[p]] <= rec_rep_state[p];
      end
    end
  end

  // The allocator's verdict on a report is written into its queue entry one cycle after the push, to keep the
  // slot lookup off the path from the partition.
  always_ff @(posedge port_clk or negedge rst_n) begin
    if (!rst_n) begin
      pushed <= 4'd0;
      queue_ok <= '0;
    end else begin
      pushed <= queue_push;
      for (int p = 0; p < 4; p++) begin
        if (pushed[p]) queue_ok[p][!queue_wr[p]] <= rel_taken[p];
      end
    end
  end

  always_ff @(posedge port_clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_wr <= 4'd0;
      queue_rd <= 4'd0;
      queue_count <= '0;
    end else begin
      for (int p = 0; p < 4; p++) begin
        // In test mode the partitions' report ports carry scan data, so the queue bound holds only in use.
        if (queue_push[p] && !test_mode) begin
          assert (queue_count[p] != 2'd2 || queue_pop[p]);
        end
        if (queue_push[p]) queue_wr[p] <= !queue_wr[p];
        if (queue_pop[p]) queue_rd[p] <= !queue_rd[p];
        queue_count[p] <= queue_count[p] + 2'(queue_push[p]) - 2'(queue_pop[p]);
      end
    end
  end

  // HANDOFF SENDER
  logic [3:0] arrival_to;
  logic [1:0] source;
  logic load;
  logic load_ok;
  logic current_valid;
  logic current_ok;
  logic [5:0] current_link;
  logic [127:0] current_state;
  logic second_word;
  logic link_staged;
  logic [1:0] handoff_dest;
  logic handoff_want;
  logic handoff_send;

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      arrival_to[p] = claim_ok && claim_slot[5:4] == 2'(p);
    end
  end

  always_comb begin
    source = 2'd0;
    for (int p = 3; p >= 0; p--) begin
      if (queue_busy[p]) source = 2'(p);
    end
  end

  // The queue head is moved into its own register first, to keep the queue selection off the map update.
  assign load = !current_valid && |queue_busy;

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      queue_pop[p] = load && source == 2'(p);
    end
  end

  always_ff @(posedge port_clk) begin
    if (load) begin
      current_link <= queue_link[source][queue_rd[source]];
      current_state <= queue_state[source][queue_rd[source]];
    end
  end

  // head pushed in the last cycle
  always_comb begin
    load_ok = queue_ok[source][queue_rd[source]];
    if (pushed[source] && queue_rd[source] != queue_wr[source]) load_ok = rel_taken[source];
  end

  assign link_staged = slot_map[current_link] == SLOT_STAGED;
  assign handoff_dest = current_link[5:4];

  // The link is checked when its first word is due. The slot turns live with that word, not before, so that the
  // partition never serves it ahead of the handed state.
  assign handoff_want = current_valid && current_ok && (second_word || link_staged);
  assign handoff_send = handoff_want && !arrival_to[handoff_dest];
  assign handoff_go = handoff_send && !second_word;
  assign handoff_slot = current_link;
  assign link_error = current_valid && current_ok && !second_word && !link_staged;

  always_ff @(posedge port_clk or negedge rst_n) begin
    if (!rst_n) begin
      current_valid <= 1'b0;
      current_ok <= 1'b0;
      second_word <= 1'b0;
    end else begin
      if (load) begin
        current_valid <= 1'b1;
        current_ok <= load_ok;
      end else if ((handoff_send && second_word) || link_error || !current_ok) begin
        current_valid <= 1'b0;
      end
      if (handoff_send) second_word <= !second_word;
    end
  end

  // HOST ACCESS GRANT
  logic op_any;
  logic [1:0] op_dest;

  assign op_any = op_wr || op_rd || op_req;
  assign op_dest = op_slot[5:4];
  assign op_grant = op_any && !arrival_to[op_dest] && !(handoff_want && handoff_dest == op_dest);
  assign act_go = op_grant && op_wr && op_wr_kind == WR_ACTIVATE;
  assign act_slot = op_slot;
  assign ask_go = op_grant && op_req && !op_req_kind;
  assign ask_slot = op_slot;

  // BOUNDARY REGISTERS
  always_ff @(posedge port_clk or negedge rst_n) begin
    if (!rst_n) begin
      rec_wr_valid <= 4'd0;
      rec_wr_kind <= '0;
      rec_wr_slot <= '0;
      rec_wr_word <= '0;
      rec_rd_valid <= 4'd0;
      rec_req_valid <= 4'd0;
      rec_req_kind <= 4'd0;
      rec_req_link <= '0;
    end else begin
      for (int p = 0; p < 4; p++) begin
        rec_wr_valid[p] <= 1'b0;
        rec_rd_valid[p] <= 1'b0;
        rec_req_valid[p] <= 1'b0;
        if (arrival_to[p]) begin
          rec_wr_valid[p] <= 1'b1;
          rec_wr_kind[p] <= WR_ARRIVAL;
          rec_wr_slot[p] <= claim_slot[3:0];
          rec_wr_word[p] <= 3'd0;
        end else if (handoff_send && handoff_dest == 2'(p)) begin
          rec_wr_valid[p] <= 1'b1;
          rec_wr_kind[p] <= WR_HANDOFF;
          rec_wr_slot[p] <= current_link[3:0];
          rec_wr_word[p] <= second_word ? 3'd4 : 3'd3;
        end else if (op_grant && op_dest == 2'(p)) begin
          rec_wr_valid[p] <= op_wr;
          rec_rd_valid[p] <= op_rd;
          rec_req_valid[p] <= op_req;
          rec_wr_kind[p] <= op_wr_kind;
          rec_wr_slot[p] <= op_slot[3:0];
          rec_wr_word[p] <= op_word;
          rec_req_kind[p] <= op_req_kind;
          rec_req_link[p] <= op_link;
        end
      end
    end
  end

  always_ff @(posedge port_clk) begin
    for (int p = 0; p < 4; p++) begin
      if (arrival_to[p]) begin
        rec_wr_data[p] <= {36'd0, claim_header};
      end else if (handoff_send && handoff_dest == 2'(p)) begin
        rec_wr_data[p] <= second_word ? current_state[127:64] : current_state[63:0];
      end else if (op_grant && op_dest == 2'(p)) begin
        rec_wr_data[p] <= op_data;
      end
    end
  end

  // CLOCK GATE
  // Every register here holds its value while no claim, host access, handoff
  // or boundary report is under way and the boundary valid bits are low.
  logic port_en;

  assign port_en = claim_ok || op_any || current_valid || |queue_busy || |pushed || |rec_rep_valid || |rel_valid
                   || |rec_wr_valid || |rec_rd_valid || |rec_req_valid || !rst_n;

  dar_clk_gate u_gate (
    .clk     (clk),
    .en      (port_en),
    .test_en (test_mode),
    .gclk    (port_clk)
  );

endmodule
