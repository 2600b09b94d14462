// Queue of handoff words waiting for a free external cycle of their context bank.
module dar_handq (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,  // qualifies assertions only

  input  logic         push,
  input  logic [3:0]   push_slot,
  input  logic [2:0]   push_word,
  input  logic [63:0]  push_data,

  output logic         head_valid,
  output logic [3:0]   head_slot,
  output logic [2:0]   head_word,
  output logic [63:0]  head_data,
  input  logic         pop,

  output logic [15:0]  queued,
  output logic         busy
);

  localparam int DEPTH = 8;

  logic [DEPTH-1:0]        valid;
  logic [DEPTH-1:0][3:0]   slot;
  logic [DEPTH-1:0][2:0]   word;
  logic [DEPTH-1:0][63:0]  data;
  logic [2:0]              rd;
  logic [2:0]              wr;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid <= '0;
      rd <= '0;
      wr <= '0;
    end else begin
      if (pop) begin
        valid[rd] <= 1'b0;
        rd <= rd + 3'd1;
      end
      if (push) begin
        valid[wr] <= 1'b1;
        wr <= wr + 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      slot[wr] <= push_slot;
      word[wr] <= push_word;
      data[wr] <= push_data;
    end
  end

  a_room: assert property (@(posedge clk) disable iff (!rst_n || test_mode)
    !(push && valid[wr] && !(pop && rd == wr)));

  assign head_valid = valid[rd];
  assign busy = |valid;
  assign head_slot = slot[rd];
  assign head_word = word[rd];
  assign head_data = data[rd];

  always_comb begin
    queued = '0;
    for (int e = 0; e < DEPTH; e++) begin
      if (valid[e]) begin
        queued[slot[e]] = 1'b1;
      end
    end
  end

endmodule
