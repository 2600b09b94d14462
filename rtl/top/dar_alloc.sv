// Slot map with the registered first-free search for arrival claims and reserves.
module dar_alloc
  import dar_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              test_mode,

  // CLAIMS
  input  logic              arr_valid,
  output logic              claim_ok,
  output logic [5:0]        claim_slot,
  input  logic              res_go,
  output logic              res_ok,
  output logic [5:0]        res_slot,

  // STATE CHANGES
  input  logic              free_go,
  input  logic [5:0]        free_slot,
  input  logic              act_go,
  input  logic [5:0]        act_slot,
  input  logic              handoff_go,
  input  logic [5:0]        handoff_slot,
  input  logic              ask_go,
  input  logic [5:0]        ask_slot,
  input  logic [3:0]        rel_valid,
  input  logic [3:0][3:0]   rel_slot,
  output logic [3:0]        rel_taken,

  // MAP
  output logic [63:0][1:0]  slot_map,
  output logic [3:0][15:0]  rec_live,
  output logic [3:0][1:0]   lane_en,
  output logic [6:0]        free_count,
  output logic [6:0]        live_count
);

  logic map_clk;                             // stops while the map and its counts are settled

  function automatic logic [2:0] lowest(input logic [7:0] bits);
    lowest = 3'd0;
    for (int i = 7; i >= 0; i--) begin
      if (bits[i]) lowest = 3'(i);
    end
  endfunction

  // FIRST AND SECOND FREE
  logic first_ok;
  logic [5:0] first;
  logic second_ok;
  logic [5:0] second;

  assign claim_ok = arr_valid && first_ok;
  assign claim_slot = first;
  assign res_ok = arr_valid ? second_ok : first_ok;
  assign res_slot = arr_valid ? second : first;

  // MAP UPDATE
  logic [63:0] asked;                          // reload outstanding
  logic [63:0] claim_arrival;
  logic [63:0] claim_reserve;
  logic [63:0] release_hit;
  logic [63:0] free_hit;
  logic [63:0] live_hit;
  logic [63:0] free_next;
  logic [63:0] live_next;
  logic [63:0][1:0] map_next;

  always_comb begin
    for (int k = 0; k < 64; k++) begin
      claim_arrival[k] = claim_ok && first == 6'(k);
      claim_reserve[k] = res_go && res_ok && res_slot == 6'(k);
      release_hit[k] = rel_valid[k / 16] && rel_slot[k / 16] == 4'(k % 16) && asked[k];
      free_hit[k] = free_go && free_slot == 6'(k);
      live_hit[k] = (act_go && act_slot == 6'(k)) || (handoff_go && handoff_slot == 6'(k));

      if (claim_arrival[k]) map_next[k] = SLOT_LIVE;
      else if (claim_reserve[k]) map_next[k] = SLOT_STAGED;
      else if (release_hit[k] || free_hit[k]) map_next[k] = SLOT_FREE;
      else if (live_hit[k]) map_next[k] = SLOT_LIVE;
      else map_next[k] = slot_map[k];

      // Written out apart from map_next to keep the search input shallow. A live_hit only ever meets a staged slot.
      free_next[k] = !claim_arrival[k] && !claim_reserve[k] && (slot_map[k] == SLOT_FREE || release_hit[k] || free_hit[k]);
      live_next[k] = map_next[k] == SLOT_LIVE;
    end
  end

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      rel_taken[p] = |release_hit[16 * p +: 16];
    end
  end

  // RELOAD MARKS
  // A boundary report is acted on only while its slot has a reload outstanding, so that a late report never
  // frees the slot of a new user. The mark is set on a live slot and cleared on every way out of live.
  always_ff @(posedge map_clk or negedge rst_n) begin
    if (!rst_n) begin
      asked <= '0;
    end else begin
      for (int k = 0; k < 64; k++) begin
        asked[k] <= (asked[k] || (ask_go && ask_slot == 6'(k))) && !release_hit[k] && !free_hit[k];
      end
    end
  end

  // TWO-LEVEL SEARCH
  logic [7:0] group_any;
  logic [7:0] group_two;
  logic [7:0][2:0] group_first;
  logic [7:0][2:0] group_second;
  logic [7:0] groups_after_first;
  logic [2:0] group1;
  logic [2:0] group2;
  logic [5:0] first_next;
  logic [5:0] second_next;
  logic second_ok_next;

  always_comb begin
    for (int g = 0; g < 8; g++) begin
      logic [7:0] bits;
      logic [7:0] rest;
      bits = free_next[8 * g +: 8];
      rest = bits & (bits - 8'd1);
      group_any[g] = |bits;
      group_two[g] = |rest;
      group_first[g] = lowest(bits);
      group_second[g] = lowest(rest);
    end
    groups_after_first = group_any & (group_any - 8'd1);
    group1 = lowest(group_any);
    group2 = lowest(groups_after_first);
    first_next = {group1, group_first[group1]};
    if (group_two[group1]) begin
      second_next = {group1, group_second[group1]};
    end else begin
      second_next = {group2, group_first[group2]};
    end
    second_ok_next = group_two[group1] || |groups_after_first;
  end

  // MAP REGISTERS
  logic [7:0] lane_live;

  always_ff @(posedge map_clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_map <= '0;
      first_ok <= 1'b1;
      first <= 6'd0;
      second_ok <= 1'b1;
      second <= 6'd1;
      lane_live <= 8'd0;
    end else begin
      slot_map <= map_next;
      first_ok <= |group_any;
      first <= first_next;
      second_ok <= second_ok_next;
      second <= second_next;
      for (int g = 0; g < 8; g++) begin
        lane_live[g] <= |live_next[8 * g +: 8];
      end
    end
  end

  assign lane_en = lane_live;

  logic [63:0] live_slots;

  always_comb begin
    for (int k = 0; k < 64; k++) begin
      live_slots[k] = slot_map[k] == SLOT_LIVE;
      rec_live[k / 16][k % 16] = live_slots[k];
    end
  end

  a_asked_live: assert property (@(posedge clk) disable iff (!rst_n)
    (asked & ~live_slots) == '0);

  // SLOT COUNTS
  logic [7:0][3:0] group_free;
  logic [7:0][3:0] group_live;
  logic [7:0][3:0] group_free_next;
  logic [7:0][3:0] group_live_next;
  logic [6:0]      free_count_next;
  logic [6:0]      live_count_next;

  always_comb begin
    for (int g = 0; g < 8; g++) begin
      group_free_next[g] = 4'd0;
      group_live_next[g] = 4'd0;
      for (int i = 0; i < 8; i++) begin
        group_free_next[g] = group_free_next[g] + 4'(slot_map[8 * g + i] == SLOT_FREE);
        group_live_next[g] = group_live_next[g] + 4'(slot_map[8 * g + i] == SLOT_LIVE);
      end
    end
    free_count_next = 7'(group_free[0]) + 7'(group_free[1]) + 7'(group_free[2]) + 7'(group_free[3])
                    + 7'(group_free[4]) + 7'(group_free[5]) + 7'(group_free[6]) + 7'(group_free[7]);
    live_count_next = 7'(group_live[0]) + 7'(group_live[1]) + 7'(group_live[2]) + 7'(group_live[3])
                    + 7'(group_live[4]) + 7'(group_live[5]) + 7'(group_live[6]) + 7'(group_live[7]);
  end

  always_ff @(posedge map_clk or negedge rst_n) begin
    if (!rst_n) begin
      group_free <= {8{4'd8}};
      group_live <= '0;
      free_count <= 7'd64;
      live_count <= 7'd0;
    end else begin
      group_free <= group_free_next;
      group_live <= group_live_next;
      free_count <= free_count_next;
      live_count <= live_count_next;
    end
  end

  // CLOCK GATE
  // The map, the marks and the search change only with a request or a
  // release. The counts follow the map one and two cycles later, so the
  // clock also runs while they differ from the map. As every gate of the
  // top, it opens in reset, so that reset values are taken under Verilator.
  logic map_en;

  assign map_en = arr_valid || res_go || free_go || act_go || handoff_go || ask_go || |rel_valid
                  || group_free != group_free_next || group_live != group_live_next
                  || free_count != free_count_next || live_count != live_count_next || !rst_n;

  dar_clk_gate u_gate (
    .clk     (clk),
    .en      (map_en),
    .test_en (test_mode),
    .gclk    (map_clk)
  );

endmodule
