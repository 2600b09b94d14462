// Sample broadcast: pair count, time index, history write and the ring write bus of each partition.
module dar_bcast (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_mode,
  input  logic             beat_valid,
  input  logic             beat_frame,
  input  logic [31:0]      beat_data,
  output logic             frame_slip,
  output logic             tick,                // time index has advanced
  output logic [7:0]       write_time,          // time index of the last word
  output logic             word_valid,
  output logic [7:0]       hist_addr,           // {T[5:0], pair}
  output logic [31:0]      word_data,
  output logic [3:0]       bc_valid,
  output logic [3:0][9:0]  bc_addr,
  output logic [3:0][31:0] bc_data
);

  logic [1:0] expect_pair;
  logic       started;
  logic [1:0] pair;
  logic       advance;
  logic [7:0] time_index;
  logic [9:0] word_addr;

  // PAIR COUNT AND TIME INDEX
  // A missing frame bit on pair 0 leaves the pair at 0, so only the slip count tells it apart.
  assign pair = beat_frame ? 2'd0 : expect_pair;
  assign advance = started && (expect_pair == 2'd0);
  assign time_index = advance ? write_time + 8'd1 : write_time;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      expect_pair <= 2'd0;
      started <= 1'b0;
      write_time <= 8'd0;
      frame_slip <= 1'b0;
      tick <= 1'b0;
      word_valid <= 1'b0;
    end else begin
      frame_slip <= beat_valid && (beat_frame != (expect_pair == 2'd0));
      tick <= beat_valid && advance;
      word_valid <= beat_valid;
      if (beat_valid) begin
        expect_pair <= pair + 2'd1;
        started <= 1'b1;
        write_time <= time_index;
      end
    end
  end

  // A word arrives every other cycle, so the word and stage registers take
  // gated clocks in place of enables, which would switch every cycle.
  logic word_clk;

  dar_clk_gate u_word_gate (
    .clk     (clk),
    .en      (beat_valid),
    .test_en (test_mode),
    .gclk    (word_clk)
  );

  always_ff @(posedge word_clk) begin
    word_addr <= {time_index, pair};
    word_data <= beat_data;
  end

  assign hist_addr = word_addr[7:0];

  // PARTITION STAGES
  // Every partition has its own register stage, placed at its edge, so all four see a word in the same cycle.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bc_valid <= '0;
    end else begin
      bc_valid <= {4{word_valid}};
    end
  end

  // One gate per stage, so that each stays beside its partition.
  for (genvar p = 0; p < 4; p++) begin : g_stage
    logic stage_clk;

    dar_clk_gate u_gate (
      .clk     (clk),
      .en      (word_valid),
      .test_en (test_mode),
      .gclk    (stage_clk)
    );

    always_ff @(posedge stage_clk) begin
      bc_addr[p] <= word_addr;
      bc_data[p] <= word_data;
    end
  end

endmodule
