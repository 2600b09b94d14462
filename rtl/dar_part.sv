// Partition: two despreader lanes with their record sequencers and a shared loop filter.
module dar_part (
  input  logic         clk,
  input  logic         rst_n,

  // RING WRITE BUS
  input  logic         bc_valid,
  input  logic [9:0]   bc_addr,
  input  logic [31:0]  bc_data,

  // LANE ENABLES
  input  logic [1:0]   lane_en,

  // RECORD ACCESS
  input  logic [15:0]  rec_live,
  input  logic         rec_wr_valid,
  input  logic [1:0]   rec_wr_kind,
  input  logic [3:0]   rec_wr_slot,
  input  logic [2:0]   rec_wr_word,
  input  logic [63:0]  rec_wr_data,
  input  logic         rec_rd_valid,
  input  logic         rec_req_valid,
  input  logic         rec_req_kind,
  input  logic [6:0]   rec_req_link,
  output logic         rec_host_done,
  output logic [63:0]  rec_rd_data,
  output logic         rec_rep_valid,
  output logic [3:0]   rec_rep_slot,
  output logic [6:0]   rec_rep_link,
  output logic [127:0] rec_rep_state,

  // SYMBOL REPORTS
  output logic         pq_valid,
  output logic [31:0]  pq_data,
  input  logic         pq_ready,

  // TEST
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [1:0]   scan_in,
  output logic [1:0]   scan_out
);
endmodule
